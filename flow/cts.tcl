source [file dirname [info script]]/settings.tcl
source $flow_dir/procs.tcl
source $flow_dir/corners.tcl

open_stage_corners detail_place
set block [ord::get_db_block]
set ::flow_scan_free 1
read_constraints
source $corner_dir/trunk_rule.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set dbu [$block getDbUnitsPerMicron]

# floorplan lines of the tree
lassign [band_edges] north_row_bottom south_row_top
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set band_y [expr {($north_row_bottom + $south_row_top) / 2}]
set column_width [expr {($core_x1 - $core_x0) / $clock_columns}]
set half_y [list [expr {($south_row_top + $band_y) / 2}] [expr {($band_y + $north_row_bottom) / 2}]]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}

# items are {weight x y iterm}
proc centre {items} {
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    lassign $item weight x y
    set total [expr {$total + $weight}]
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
  }
  return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

# Groups of at most limit weight and span (half perimeter), split across the longer side so that the
# groups come out nearly equal and compact.
proc split_groups {items limit span} {
  set total 0
  foreach item $items {
    incr total [lindex $item 0]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {($total <= $limit && $width + $height <= $span) || [llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set count [expr {max(2, ($total + $limit - 1) / $limit)}]
  set share [expr {double($total) * ($count / 2) / $count}]
  set sorted [lsort -real -index $axis $items]
  set sum 0
  set cut 0
  foreach item $sorted {
    if {$sum >= $share} {
      break
    }
    incr sum [lindex $item 0]
    incr cut
  }
  set cut [expr {max(1, min($cut, [llength $sorted] - 1))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_groups [lrange $sorted $cut end] $limit $span]]
}

proc place_centred {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# a new cell at x y that drives the given loads, all on one net, from that net
proc drive {master_name name loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set source [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  place_centred $inst $x $y
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set output [expr {[string match *inv* $master_name] ? "Y" : "X"}]
  [$inst findITerm A] connect $source
  [$inst findITerm $output] connect $net
  lappend ::clock_cells $name
  return $inst
}

proc sink_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [sink_pin $iterm]} {
      set weight [expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK" ? $::sram_clock_weight : 1}]
      lappend items [concat $weight [pin_xy $iterm] $iterm]
    }
  }
  return $items
}

proc input_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![diode_cell [$iterm getInst]]} {
      lappend items [concat 1 [pin_xy $iterm] $iterm]
    }
  }
  return $items
}

# leaf buffers for the clock pins of a net
proc leaf_level {net} {
  set leaves {}
  foreach group [split_groups [sink_items $net] $::leaf_load $::leaf_span] {
    set name clk_leaf_[incr ::leaf_count]
    lappend leaves [drive $::leaf_cell $name [lmap item $group {lindex $item 3}] {*}[centre $group]]
  }
  return $leaves
}

set clock_cells {}
set leaf_count 0

# Gates: every gate takes the largest gate cell, and a gate with more flops than a few leaf buffers
# can take is cloned, one copy for each group of its flops. Each copy sits at the centre of its flops.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
set gated_leaves 0
foreach gate $gates {
  if {[$gate getMaster] ne $gate_master} {
    $gate swapMaster $gate_master
  }
  set output [[$gate findITerm GCLK] getNet]
  set groups [split_groups [sink_items $output] $gate_flop_limit $gate_span]
  place_centred $gate {*}[centre [lindex $groups 0]]
  lappend clock_cells [$gate getName]
  set copies [list $gate]
  foreach group [lrange $groups 1 end] {
    set name clk_gate_copy_[incr clones]
    set copy [odb::dbInst_create $block $gate_master $name]
    place_centred $copy {*}[centre $group]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $net
    }
    lappend clock_cells $name
    lappend copies $copy
  }
  foreach copy $copies {
    incr gated_leaves [llength [leaf_level [[$copy findITerm GCLK] getNet]]]
  }
}
puts "clock gates: [llength $gates] sized to $clock_gate_cell, $clones copies, $gated_leaves leaf buffers below them"

# Ungated clock pins get leaf buffers, and groups of those leaves a cluster buffer, which stands at
# the level of the gates so that every register sees the same number of stages.
set clk_net [[$block findBTerm clk] getNet]
set leaves [leaf_level $clk_net]
set clusters 0
foreach group [split_groups [lmap leaf $leaves {concat 1 [pin_xy [$leaf findITerm A]] [$leaf findITerm A]}] $cluster_leaves $cluster_span] {
  drive $cluster_cell clk_cluster_[incr clusters] [lmap item $group {lindex $item 3}] {*}[centre $group]
}
puts "clock leaves: [llength $leaves] leaf buffers on ungated clock pins in $clusters clusters"

# Taps: the gates and cluster buffers of each column half, in groups, each under a tap buffer at
# its centre. Each column half has a driver at a fixed place between the band's centre line and the
# macro row. The trunk cannot cross a macro, so pins under the south row hang from a driver in the
# nearest gap between its macros.
set south_macros {}
foreach inst [find_insts "*" $sram_masters] {
  if {[um [[$inst getBBox] yMax]] <= $south_row_top} {
    lappend south_macros [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMin]]]
  }
}
set south_macros [lsort -real -index 0 $south_macros]
set gaps {}
foreach west [lrange $south_macros 0 end-1] east [lrange $south_macros 1 end] {
  lappend gaps [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
set gap_y [expr {([lindex $south_macros 0 2] + $south_row_top) / 2}]
set endpoints [dict create]
foreach item [input_items $clk_net] {
  lassign $item weight x y
  if {$y < $south_row_top} {
    set nearest 0
    foreach gap $gaps {
      if {abs($x - $gap) < abs($x - [lindex $gaps $nearest])} {
        set nearest [lsearch -exact $gaps $gap]
      }
    }
    dict lappend endpoints [list gap $nearest] $item
    continue
  }
  set column [expr {max(0, min($clock_columns - 1, int(($x - $core_x0) / $column_width)))}]
  set half [expr {$y >= $band_y}]
  dict lappend endpoints [list $column $half] $item
}
set taps 0
set column_loads [dict create]
dict for {key items} $endpoints {
  lassign $key column half
  set tap_inputs {}
  foreach group [split_groups $items $tap_endpoints $tap_span] {
    set tap [drive $trunk_cell clk_tap_[incr taps] [lmap item $group {lindex $item 3}] {*}[centre $group]]
    lappend tap_inputs [$tap findITerm A]
  }
  if {$column eq "gap"} {
    set x [lindex $gaps $half]
    set y $gap_y
    set name clk_gap_$half
    set column [expr {max(0, min($clock_columns - 1, int(($x - $core_x0) / $column_width)))}]
  } else {
    set x [expr {$core_x0 + ($column + 0.5) * $column_width}]
    set y [lindex $half_y $half]
    set name clk_column_${column}_$half
  }
  # a column half with many taps gets one driver for each group of them
  set groups [split_groups [lmap pin $tap_inputs {concat 1 [pin_xy $pin] $pin}] $column_taps 1e9]
  set part 0
  foreach group $groups {
    set driver [drive $trunk_cell ${name}_[incr part] [lmap item $group {lindex $item 3}] $x $y]
    dict lappend column_loads $column [$driver findITerm A]
  }
  puts [format "clock %-18s %3d endpoints under %2d taps and %d drivers" $name [llength $items] [llength $tap_inputs] $part]
}

# Above the columns the tree is an H-tree along the band's centre line: an inverter at each column,
# at each quarter for its four columns, at each half and at the centre. With the root's two there are
# eight inverters on every path, so the registers see the clock unchanged. An inverter takes about
# half the time of a buffer on the trunk's loads.
set quarter_loads [dict create]
dict for {column inputs} $column_loads {
  set x [expr {$core_x0 + ($column + 0.5) * $column_width}]
  set driver [drive $trunk_cell clk_column_$column $inputs $x $band_y]
  dict lappend quarter_loads [expr {$column * 4 / $clock_columns}] [$driver findITerm A]
}
set half_loads [dict create]
dict for {quarter inputs} $quarter_loads {
  set x [expr {$core_x0 + ($quarter + 0.5) * ($core_x1 - $core_x0) / 4}]
  set driver [drive $trunk_cell clk_quarter_$quarter $inputs $x $band_y]
  dict lappend half_loads [expr {$quarter / 2}] [$driver findITerm A]
}
set centre_loads {}
dict for {half inputs} $half_loads {
  set x [expr {$core_x0 + ($half + 0.5) * ($core_x1 - $core_x0) / 2}]
  set driver [drive $trunk_cell clk_half_$half $inputs $x $band_y]
  set driver [drive $trunk_cell clk_centre_$half [list [$driver findITerm A]] $centre_x $band_y]
  lappend centre_loads [$driver findITerm A]
}

# The root is an inverter at the pin and one halfway to the centre.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {[um [$pin_box xMax]] + $trunk_root_offset}]
set pin_y [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
set driver [drive $trunk_cell clk_root_1 $centre_loads [expr {($pin_x + $centre_x) / 2}] [expr {($pin_y + $band_y) / 2}]]
drive $trunk_cell clk_root_0 [list [$driver findITerm A]] $pin_x $pin_y

# pclk: leaf buffers and one driver beside the pin
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_leaves [leaf_level $pclk_net]
set pin_box [[$block findBTerm pclk] getBBox]
drive $cluster_cell clk_pclk_root [lmap leaf $pclk_leaves {$leaf findITerm A}] \
  [expr {[um [$pin_box xMax]] + $trunk_root_offset + 10}] [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
puts "pclk: [llength $pclk_leaves] leaf buffers"
puts "clock tree: [llength $clock_cells] cells placed by script"

global_connect
pad_clock_cells
detailed_placement
check_placement

# budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc_file
hold_test_mode

# Each level is balanced by size. Loads differ most where the sink map is thin, at the east end and in
# the channels, and a lightly loaded cell is fast. A cell much faster than the slowest of its level
# takes the next smaller size of its family while its output slew stays within the limit.
proc stage_delay {inst} {
  set name [get_full_name $inst]
  if {[get_property $inst ref_name] eq $::trunk_cell || [string match *inv* [get_property $inst ref_name]]} {
    set input [get_property [get_pins $name/A] arrival_max_fall]
    set output [get_pins $name/Y]
  } else {
    set input [get_property [get_pins $name/A] arrival_max_rise]
    set output [get_pins $name/X]
  }
  return [list [expr {[get_property $output arrival_max_rise] - $input}] [get_full_name $output]]
}

proc balance_level {pattern} {
  estimate_parasitics -placement
  set cells [get_cells $pattern]
  set delays [dict create]
  set slowest 0
  foreach inst $cells {
    lassign [stage_delay $inst] delay output
    dict set delays [get_full_name $inst] [list $delay $output]
    set slowest [expr {max($slowest, $delay)}]
  }
  set swapped {}
  foreach inst $cells {
    set name [get_full_name $inst]
    lassign [dict get $delays $name] delay output
    if {$delay > $slowest - $::clock_balance_step} {
      continue
    }
    set db_inst [[ord::get_db_block] findInst $name]
    set master [$db_inst getMaster]
    regexp {^(.*_)(\d+)$} [$master getName] -> family size
    set smaller [[ord::get_db] findMaster $family[expr {$size / 2}]]
    if {$size / 2 >= $::clock_balance_smallest && $smaller ne "NULL"} {
      $db_inst swapMaster $smaller
      lappend swapped [list $db_inst $master $output]
    }
  }
  estimate_parasitics -placement
  set resized 0
  foreach entry $swapped {
    lassign $entry db_inst master output
    if {[get_property [get_pins $output] slew_max_rise] > $::clock_balance_slew} {
      $db_inst swapMaster $master
    } else {
      incr resized
    }
  }
  puts [format "clock balance %-18s %4d cells, slowest %.3f ns, %d made smaller" $pattern [llength $cells] $slowest $resized]
}

foreach pattern {clk_leaf_* clk_cluster_* clk_tap_* {clk_column_*_* clk_gap_*} {clk_column_? clk_column_??}} {
  foreach pass {1 2 3} {
    balance_level $pattern
  }
}


estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_skew -corner slow
foreach pin [get_pins {clk_root_*/Y clk_centre_*/Y clk_half_*/Y clk_quarter_*/X}] {
  puts [format "arrival %-28s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# repair at the aged corner for setup and at ff for hold, with the tree as built
hold_clock_tree
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
release_clock_tree
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing
report_design_area
save_stage cts
