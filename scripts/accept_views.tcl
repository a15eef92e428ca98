source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl

foreach name {ACCEPT_STEP ACCEPT_VIEWS ACCEPT_REFERENCE} {
  if {![info exists ::env($name)]} {
    puts "accept views: $name is not set"
    exit 2
  }
}
set views_dir $::env(ACCEPT_VIEWS)
set reference_file $::env(ACCEPT_REFERENCE)
set period 9.523
set tolerance [expr {0.02 * $period}]
set input_budget 3.8
set output_budget 4.8
set setup_uncertainty 0.30

proc need {path} {
  if {![file exists $path]} {
    puts "accept views: missing $path"
    exit 2
  }
  return $path
}

proc link_ports {} {
  return [list [get_ports {u_data* u_valid v_data* v_valid x_data* x_valid sp_ready}] \
    [get_ports {u_ready v_ready x_ready sp_data* sp_valid}]]
}

# Each arc is read as slack against a zero port delay with no uncertainty or derate, so the
# flat layout and the Liberty view are measured the same way.
proc port_arcs {} {
  lassign [link_ports] inputs outputs
  set_clock_uncertainty 0 [all_clocks]
  unset_timing_derate
  set_input_delay 0 -clock clk $inputs
  set_input_delay 0 -clock pclk [get_ports {paddr* psel penable pwrite pwdata*}]
  set_output_delay 0 -clock clk $outputs
  set_output_delay 0 -clock pclk [get_ports {prdata* pready pslverr}]
  set arcs [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} {
      continue
    }
    set period [expr {[string match p* $name] ? [get_property [get_clocks pclk] period] : $::period}]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {[get_property $port direction] eq "input"} {
      dict set arcs $name [list setup [expr {$period - $setup}] hold [expr {-$hold}]]
    } else {
      dict set arcs $name [list output [expr {$period - $setup}] early_output $hold]
    }
  }
  return $arcs
}

# the flat routed block at the slow corner with the layout's own extraction
if {$::env(ACCEPT_STEP) eq "reference"} {
  foreach name {ACCEPT_NETLIST ACCEPT_SPEF} {
    if {![info exists ::env($name)]} {
      puts "accept views: $name is not set"
      exit 2
    }
  }
  foreach lib $slow_libs {
    read_liberty [need $lib]
  }
  read_verilog [need $::env(ACCEPT_NETLIST)]
  link_design $design
  read_sdc [need $views_dir/${design}_func.sdc]
  set_propagated_clock [all_clocks]
  read_spef [need $::env(ACCEPT_SPEF)]
  set arcs [port_arcs]
  set fh [open $reference_file w]
  dict for {name values} $arcs {
    puts $fh [list $name {*}$values]
  }
  close $fh
  puts "accept views: reference arcs of [dict size $arcs] ports written"
  exit 0
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# pins of the LEF view
set lef_file [need [expr {[info exists ::env(ACCEPT_LEF)] ? $::env(ACCEPT_LEF) : "$views_dir/$design.lef"}]]
read_lef $tech_lef
read_lef $cell_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set lef_pins [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $shapes
    continue
  }
  if {[llength $shapes] != 1} {
    fail "[$mterm getName] has [llength $shapes] shapes in the LEF"
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  if {abs($y1 - $height) < 0.001} {
    set edge north
    set offset [expr {($x0 + $x1) / 2}]
  } elseif {abs($x0) < 0.001} {
    set edge west
    set offset [expr {($y0 + $y1) / 2}]
  } elseif {abs($y0) < 0.001} {
    set edge south
    set offset [expr {($x0 + $x1) / 2}]
  } elseif {abs($x1 - $width) < 0.001} {
    set edge east
    set offset [expr {($y0 + $y1) / 2}]
  } else {
    set edge inside
    set offset 0
  }
  dict set lef_pins [$mterm getName] [list $edge $layer $offset]
}

# stated order: north runs west to east, west runs north to south
set stated [dict create north {} west {}]
set fh [open [need $flow_dir/pin_order.txt]]
while {[gets $fh line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  foreach item [lrange $line 2 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base from to]} {
      set step [expr {$to >= $from ? 1 : -1}]
      for {set i $from} {$i != $to + $step} {incr i $step} {
        dict lappend stated [lindex $line 0] "$base\[$i\]"
      }
    } else {
      dict lappend stated [lindex $line 0] $item
    }
  }
}
close $fh

dict for {edge names} $stated {
  foreach name $names {
    if {![dict exists $lef_pins $name]} {
      fail "$name is not in the LEF"
    } elseif {[lindex [dict get $lef_pins $name] 0] ne $edge} {
      fail "$name lies on the [lindex [dict get $lef_pins $name] 0] edge, not $edge"
    }
  }
  set placed {}
  dict for {name pin} $lef_pins {
    if {[lindex $pin 0] eq $edge} {
      lappend placed [list $name [lindex $pin 2]]
    }
  }
  set placed [lsort -real -index 1 [expr {$edge eq "west" ? "-decreasing" : "-increasing"}] $placed]
  set found [lmap item $placed {lindex $item 0}]
  if {$found ne $names} {
    fail "pins on the $edge edge are not in the stated order"
  }
}
dict for {name pin} $lef_pins {
  if {[lindex $pin 0] ni {north west}} {
    fail "$name lies on the [lindex $pin 0] edge"
  }
}

# the views' pin file gives each pin's edge, layer, order and offset
set listed 0
set fh [open [need $views_dir/${design}_pins.txt]]
while {[gets $fh line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name edge layer order offset
  incr listed
  if {![dict exists $lef_pins $name]} {
    fail "$name of the pin file is not in the LEF"
    continue
  }
  lassign [dict get $lef_pins $name] lef_edge lef_layer lef_offset
  if {$lef_edge ne $edge || $lef_layer ne $layer || abs($lef_offset - $offset) > 0.005} {
    fail "$name is $edge $layer at $offset in the pin file and $lef_edge $lef_layer at [format %.3f $lef_offset] in the LEF"
  }
  if {[lsearch -exact [dict get $stated $edge] $name] + 1 != $order} {
    fail "$name is number $order on the $edge edge in the pin file"
  }
}
close $fh
if {$listed != [dict size $lef_pins]} {
  fail "the pin file lists $listed pins and the LEF [dict size $lef_pins]"
}

# supply feeds on met5 at the west edge and met4 at the north edge
foreach net {VDD VSS} {
  set west_feeds 0
  set north_feeds 0
  foreach shape [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : {}}] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq "met5" && $x0 < 30} {
      incr west_feeds
    } elseif {$layer eq "met4" && $y1 > $height - 30} {
      incr north_feeds
    }
  }
  if {!$west_feeds || !$north_feeds} {
    fail "$net has $west_feeds met5 feeds on the west edge and $north_feeds met4 feeds on the north edge"
  }
}

# outline against the GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set gds_box [exec $python -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
box = layout.cell(sys.argv[2]).dbbox()
print(box.left, box.bottom, box.right, box.top)
} [need $views_dir/$design.gds] $design]
lassign $gds_box gds_x0 gds_y0 gds_x1 gds_y1
if {abs($gds_x0) > 0.001 || abs($gds_y0) > 0.001 || abs($gds_x1 - $width) > 0.001 || abs($gds_y1 - $height) > 0.001} {
  fail "LEF size $width x $height against the GDS's box $gds_box"
}
puts [format "accept views: LEF %.3f x %.3f um, GDS box %s, %d signal pins, %d supply nets" \
  $width $height $gds_box [dict size $lef_pins] [dict size $supplies]]

# the block placed in a die of the wrapper, timed through its slow Liberty view
set lib_file [need $views_dir/${design}_ss_100C_1v60_aged.lib]
read_liberty $lib_file
read_verilog [need $root_dir/tests/cases/views_wrapper.v]
link_design ${design}_wrapper
set margin 100
initialize_floorplan -site unithd -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
set block [ord::get_db_block]
set former [$block findInst u_former]
$former setLocation [expr {$margin * $dbu}] [expr {$margin * $dbu}]
$former setPlacementStatus FIRM

read_sdc [need $views_dir/${design}_func.sdc]
set_propagated_clock [all_clocks]
set fh [open $lib_file]
set lib_text [read $fh]
close $fh
if {![regexp {mean clock arrival at the registers: clk ([0-9.]+) ns} $lib_text -> mean_arrival]} {
  fail "the Liberty view gives no mean clock arrival"
  set mean_arrival 0
}
set lib_arcs [port_arcs]

set reference [dict create]
set fh [open [need $reference_file]]
while {[gets $fh line] >= 0} {
  dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $fh

# every link and apb port has its arcs
foreach port [get_ports {u_* v_* x_* sp_* p*}] {
  set name [get_full_name $port]
  if {$name in {pclk presetn}} {
    continue
  }
  foreach {kind value} [dict get $lib_arcs $name] {
    if {![string is double $value] || abs($value) > 1e6} {
      fail "$name has no $kind arc in the Liberty view"
    }
  }
}

# link ports against the layout and their budgets
lassign [link_ports] inputs outputs
set worst [dict create]
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  if {![dict exists $reference $name]} {
    fail "$name has no reference timing"
    continue
  }
  foreach {kind value} [dict get $lib_arcs $name] {
    set layout_value [dict get $reference $name $kind]
    # the view's clock-to-output arcs hold the late delay alone, so the early one is only reported
    if {$kind eq "early_output"} {
      set gap [expr {[dict get $reference $name output] - $layout_value}]
      if {![dict exists $worst early_output] || $gap > [lindex [dict get $worst early_output] 1]} {
        dict set worst early_output [list $name $gap]
      }
      continue
    }
    set gap [expr {$value - $layout_value}]
    if {abs($gap) > $tolerance} {
      fail [format "%s %s %.3f ns in the view, %.3f ns in the layout" $name $kind $value $layout_value]
    }
    if {![dict exists $worst $kind] || abs($gap) > abs([lindex [dict get $worst $kind] 1])} {
      dict set worst $kind [list $name $gap $value $layout_value]
    }
    if {$kind eq "setup"} {
      set slack [expr {$period - $setup_uncertainty - $value - $input_budget - $mean_arrival}]
    } elseif {$kind eq "output"} {
      set slack [expr {$period - $setup_uncertainty - ($value - $mean_arrival) - $output_budget}]
    } else {
      continue
    }
    if {$slack < 0} {
      fail [format "%s misses its budget by %.3f ns" $name [expr {-$slack}]]
    }
    if {![dict exists $worst budget_$kind] || $slack < [lindex [dict get $worst budget_$kind] 1]} {
      dict set worst budget_$kind [list $name $slack]
    }
  }
}
puts [format "accept views: mean clk arrival %.3f ns, tolerance %.3f ns" $mean_arrival $tolerance]
dict for {kind item} $worst {
  if {$kind eq "early_output"} {
    puts [format "  %-14s layout's early arc up to %.3f ns below its late one, at %s" $kind [lindex $item 1] [lindex $item 0]]
  } elseif {[string match budget_* $kind]} {
    puts [format "  %-14s worst slack %+.3f ns at %s" $kind [lindex $item 1] [lindex $item 0]]
  } else {
    lassign $item name gap value layout_value
    puts [format "  %-14s largest gap %+.3f ns at %s (view %.3f, layout %.3f)" $kind $gap $name $value $layout_value]
  }
}

if {$failures} {
  puts "accept views: FAIL, $failures problems"
  exit 1
}
puts "accept views: PASS"
exit 0
