source [file dirname [info script]]/settings.tcl
source $flow_dir/procs.tcl

set def_file $::env(VIEWS_DEF)
set views_dir $::env(VIEWS_DIR)
set part $::env(VIEWS_PART)
file mkdir $views_dir

set corner_names [dict create slow ss_100C_1v60_aged typical tt_025C_1v80 fast ff_n40C_1v95]
set layout_lefs [concat [list $tech_lef $cell_lef] $macro_lefs]

proc corner_libs {corner} {
  if {$corner eq "slow"} {
    return $::slow_libs
  }
  set name [dict get $::corner_names $corner]
  set libs [list $::kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$name.lib]
  foreach master $::sram_masters {
    lappend libs $::corner_dir/flow/${master}_$name.lib
  }
  return $libs
}

proc read_layout {libs} {
  foreach lef $::layout_lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_def $::def_file
}

proc lef_um {dbu} {
  return [format %.3f [um $dbu]]
}

proc rect_text {box} {
  return "[lef_um [lindex $box 0]] [lef_um [lindex $box 1]] [lef_um [lindex $box 2]] [lef_um [lindex $box 3]]"
}

# pin shapes are {layer xmin ymin xmax ymax} in database units
proc port_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc edge_of {shape} {
  lassign $shape layer xmin ymin xmax ymax
  set die [[ord::get_db_block] getDieArea]
  if {$ymax == [$die yMax]} {
    return north
  } elseif {$xmin == [$die xMin]} {
    return west
  } elseif {$ymin == [$die yMin]} {
    return south
  } elseif {$xmax == [$die xMax]} {
    return east
  }
  return inside
}

# gate and diffusion areas of every cell pin, from the cell and macro LEFs
proc read_antenna_areas {} {
  set areas [dict create]
  foreach lef $::layout_lefs {
    set fh [open $lef]
    set macro ""
    set pin ""
    while {[gets $fh line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        dict set areas $macro $pin [string tolower $kind] $value
      }
    }
    close $fh
  }
  return $areas
}

proc pin_area {areas iterm kind} {
  set master [[$iterm getInst] getMaster]
  set key [list [$master getName] [[$iterm getMTerm] getName] $kind]
  if {[dict exists $areas {*}$key]} {
    return [dict get $areas {*}$key]
  }
  return 0.0
}

# obstruction rectangles of one layer: the die less the cut-outs, in horizontal slabs
proc obstruction_rects {die cutouts} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set ys [list $die_y0 $die_y1]
  foreach cut $cutouts {
    lappend ys [expr {max($die_y0, min($die_y1, [lindex $cut 1]))}] [expr {max($die_y0, min($die_y1, [lindex $cut 3]))}]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set spans {}
    foreach cut $cutouts {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cy0 < $y1 && $cy1 > $y0} {
        lappend spans [list [expr {max($die_x0, $cx0)}] [expr {min($die_x1, $cx1)}]]
      }
    }
    set x $die_x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend rects [list $x $y0 $sx0 $y1]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $die_x1} {
      lappend rects [list $x $y0 $die_x1 $y1]
    }
  }
  return $rects
}

if {$part eq "abstract"} {
  read_layout $slow_libs
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set core [$block getCoreArea]

  # netlists
  write_verilog $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_pg.v

  # signal pins with their antenna areas
  set areas [read_antenna_areas]
  set pins {}
  set misplaced 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes [port_shapes $bterm]
    if {[llength $shapes] != 1} {
      puts "views: port [$bterm getName] has [llength $shapes] shapes"
      incr misplaced
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set gate [expr {$gate + [pin_area $areas $iterm gate]}]
      }
      set diff [expr {$diff + [pin_area $areas $iterm diff]}]
    }
    set edge [edge_of [lindex $shapes 0]]
    if {$edge ni {north west}} {
      puts "views: port [$bterm getName] lies on the $edge edge"
      incr misplaced
    }
    lappend pins [list [$bterm getName] [$bterm getIoType] $edge [lindex $shapes 0] $gate $diff]
  }
  if {$misplaced} {
    error "$misplaced ports are not single shapes on the north or west edge"
  }

  # supply pins at the feed points: west ends of the met5 straps and north ends of the met4 straps
  set supplies [dict create]
  foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "met5" && [$box xMin] < [$core xMin] && [$box getDX] > 100 * [$block getDbUnitsPerMicron]} {
          dict lappend supplies $net_name [list met5 [$box xMin] [$box yMin] [$core xMin] [$box yMax] west]
        } elseif {$layer eq "met4" && [$box yMax] > [$core yMax] && [$box getDY] > 100 * [$block getDbUnitsPerMicron]} {
          dict lappend supplies $net_name [list met4 [$box xMin] [$core yMax] [$box xMax] [$box yMax] north]
        }
      }
    }
  }

  # cut-outs: each pin at its layer's spacing, and a supply pin's lane out to the die edge
  set cutouts [dict create]
  foreach pin $pins {
    lassign [lindex $pin 3] layer x0 y0 x1 y1
    set space [[$tech findLayer $layer] getSpacing]
    dict lappend cutouts $layer [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
  }
  dict for {net_name shapes} $supplies {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1 edge
      set space [[$tech findLayer $layer] getSpacing]
      if {$edge eq "west"} {
        set x0 [lindex $die_box 0]
      } else {
        set y1 [lindex $die_box 3]
      }
      dict lappend cutouts $layer [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
    }
  }

  set fh [open $views_dir/$design.lef w]
  puts $fh "# written by flow/views.tcl from [file normalize $def_file]"
  puts $fh "VERSION 5.8 ;"
  puts $fh "BUSBITCHARS \"\[\]\" ;"
  puts $fh "DIVIDERCHAR \"/\" ;"
  puts $fh ""
  puts $fh "MACRO $design"
  puts $fh "  CLASS BLOCK ;"
  puts $fh "  ORIGIN 0 0 ;"
  puts $fh "  FOREIGN $design 0 0 ;"
  puts $fh "  SIZE [lef_um [expr {[lindex $die_box 2] - [lindex $die_box 0]}]] BY [lef_um [expr {[lindex $die_box 3] - [lindex $die_box 1]}]] ;"
  puts $fh "  SYMMETRY X Y ;"
  foreach pin $pins {
    lassign $pin name direction edge shape gate diff
    puts $fh "  PIN $name"
    puts $fh "    DIRECTION $direction ;"
    puts $fh "    USE [expr {$name in {clk pclk} ? "CLOCK" : "SIGNAL"}] ;"
    if {$direction eq "INPUT" && $gate > 0} {
      puts $fh "    ANTENNAGATEAREA [format %.4f $gate] ;"
    }
    if {$diff > 0} {
      puts $fh "    ANTENNADIFFAREA [format %.4f $diff] ;"
    }
    puts $fh "    PORT"
    puts $fh "      LAYER [lindex $shape 0] ;"
    puts $fh "        RECT [rect_text [lrange $shape 1 4]] ;"
    puts $fh "    END"
    puts $fh "  END $name"
  }
  dict for {net_name shapes} $supplies {
    puts $fh "  PIN $net_name"
    puts $fh "    DIRECTION INOUT ;"
    puts $fh "    USE [expr {$net_name eq $power_net ? "POWER" : "GROUND"}] ;"
    foreach shape $shapes {
      puts $fh "    PORT"
      puts $fh "      LAYER [lindex $shape 0] ;"
      puts $fh "        RECT [rect_text [lrange $shape 1 4]] ;"
      puts $fh "    END"
    }
    puts $fh "  END $net_name"
  }
  # every layer the block uses is closed to the top's wiring but for the pins and the supply lanes
  puts $fh "  OBS"
  foreach layer {li1 met1 met2 met3 met4 met5} {
    puts $fh "    LAYER $layer ;"
    set layer_cutouts [expr {[dict exists $cutouts $layer] ? [dict get $cutouts $layer] : {}}]
    foreach rect [obstruction_rects $die_box $layer_cutouts] {
      puts $fh "      RECT [rect_text $rect] ;"
    }
  }
  puts $fh "  END"
  puts $fh "END $design"
  puts $fh ""
  puts $fh "END LIBRARY"
  close $fh

  # pin order with offsets along each edge: north from the west end, west from the south end
  set fh [open $views_dir/${design}_pins.txt w]
  puts $fh "# written by flow/views.tcl from [file normalize $def_file]"
  puts $fh "# pin edge layer order offset_um; north runs west to east, west runs north to south"
  set north [lsearch -all -inline -index 2 $pins north]
  set west [lsearch -all -inline -index 2 $pins west]
  set north [lsort -command {apply {{a b} {expr {[lindex $a 3 1] - [lindex $b 3 1]}}}} $north]
  set west [lsort -command {apply {{a b} {expr {[lindex $b 3 2] - [lindex $a 3 2]}}}} $west]
  foreach {edge group} [list north $north west $west] {
    set order 1
    foreach pin $group {
      lassign [lindex $pin 3] layer x0 y0 x1 y1
      set centre [expr {$edge eq "north" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
      puts $fh [format "%-14s %-6s %-5s %4d %10.3f" [lindex $pin 0] $edge $layer $order [um $centre]]
      incr order
    }
  }
  close $fh
  puts "views: [llength $north] pins north, [llength $west] west, [dict size $supplies] supplies"
  exit
}

# integrator's constraints: the mode's SDC as written out before the tree, less the driving cells and
# the derates that name the block's own libraries
if {[regexp {^sdc-(\w+)$} $part -> mode]} {
  foreach lef $layout_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $views_dir/$design.v
  link_design $design
  read_sdc $root_dir/constraints/${design}_$mode.sdc
  write_sdc -no_timestamp -digits 4 $views_dir/${design}_$mode.sdc.raw
  set in [open $views_dir/${design}_$mode.sdc.raw]
  set out [open $views_dir/${design}_$mode.sdc w]
  puts $out "# written by flow/views.tcl from constraints/${design}_$mode.sdc"
  puts $out "# budgets count from the mean clock arrival at the block's registers, which the Liberty views give"
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^set_driving_cell\M} $line] || [regexp {^set_timing_derate\M.*get_lib_cells} $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $views_dir/${design}_$mode.sdc.raw
  puts "views: $mode constraints written, $dropped lines dropped"
  exit
}

# one corner a session: extraction, SPEF and the timing model in func mode
if {![dict exists $corner_names $part]} {
  error "views: unknown part $part"
}
set corner_name [dict get $corner_names $part]
read_layout [corner_libs $part]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $rc_rules $part]
write_spef $views_dir/${design}_$corner_name.spef
read_spef $views_dir/${design}_$corner_name.spef

read_sdc $views_dir/${design}_func.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set mean_arrival [dict create]
foreach clock {clk pclk} {
  dict set mean_arrival $clock [mean_clock_arrival $clock]
}

set raw $views_dir/${design}_$corner_name.lib.raw
write_timing_model -library_name ${design}_$corner_name -cell_name $design $raw
set in [open $raw]
set out [open $views_dir/${design}_$corner_name.lib w]
gets $in first
puts $out $first
puts $out "  /* written by flow/views.tcl from [file normalize $def_file] with extracted parasitics, func mode */"
puts $out [format "  /* mean clock arrival at the registers: clk %.3f ns, pclk %.3f ns */" \
  [dict get $mean_arrival clk] [dict get $mean_arrival pclk]]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*comment\s*:\s*"";} $line]} {
    set line "  comment : \"paths through the SRAM macros rest on their typical-only views and are estimates\";"
  }
  puts $out $line
}
close $in
close $out
file delete $raw
report_clock_latency -clocks {clk pclk}
puts [format "views: %s written, mean arrival clk %.3f ns, pclk %.3f ns" $corner_name \
  [dict get $mean_arrival clk] [dict get $mean_arrival pclk]]
