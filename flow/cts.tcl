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
set macro_boxes {}
foreach inst [find_insts "*" $sram_masters] {
  set box [$inst getBBox]
  set margin [expr {$macro_halo + 2}]
  lappend macro_boxes [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
    [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}

# register and SRAM clock pins, not the clock gates
proc sink_pin {iterm} {
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    return 0
  }
  return [regexp {^(CLK|CLK_N|GATE|GATE_N|clk[0-9])$} [[$iterm getMTerm] getName]]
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

# Cut across the longer side into parts that carry whole multiples of the weight limit, until every
# part is within the limit and the span (half perimeter, um).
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

proc group_weight {group} {
  set total 0
  foreach item $group {
    incr total [lindex $item 0]
  }
  return $total
}

proc group_span {group} {
  set xs [lsort -real [lmap item $group {lindex $item 1}]]
  set ys [lsort -real [lmap item $group {lindex $item 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# A light group, split off by its span, joins the nearest group that stays within the weight
# limit and a quarter more than the span, so that leaf loads stay close to one another.
proc merge_light {groups limit} {
  set groups [lsort -command {apply {{a b} {expr {[group_weight $a] - [group_weight $b]}}}} $groups]
  set kept {}
  foreach group $groups {
    if {[group_weight $group] * 2 > $limit || ![llength $kept]} {
      lappend kept $group
      continue
    }
    lassign [centre $group] x y
    set best -1
    set best_distance 1e9
    for {set i 0} {$i < [llength $kept]} {incr i} {
      set other [lindex $kept $i]
      if {[group_weight $other] + [group_weight $group] > $limit || [group_span [concat $other $group]] > 1.25 * $::leaf_span} {
        continue
      }
      lassign [centre $other] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best < 0} {
      lappend kept $group
    } else {
      lset kept $best [concat [lindex $kept $best] $group]
    }
  }
  return $kept
}

proc leaf_groups {items} {
  return [merge_light [split_groups $items $::leaf_load $::leaf_span] $::leaf_load]
}

# exactly count parts of equal weight, cut at medians along one axis (1 x, 2 y)
proc split_equal {items count axis} {
  set sorted [lsort -real -index $axis $items]
  set total 0
  foreach item $sorted {
    incr total [lindex $item 0]
  }
  set parts {}
  set part {}
  set sum 0
  set index 1
  foreach item $sorted {
    if {$sum >= $total * $index / double($count) && $index < $count} {
      lappend parts $part
      set part {}
      incr index
    }
    lappend part $item
    incr sum [lindex $item 0]
  }
  lappend parts $part
  return $parts
}

# a place on a macro or its halo moves to the nearest point beside it
proc free_place {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
    }
  }
  return [list $x $y]
}

proc place_centred {inst x y} {
  lassign [free_place $x $y] x y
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

proc input_item {inst} {
  set iterm [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  return [concat 1 [pin_xy $iterm] $iterm]
}

set clock_cells {}
set leaf_cells {}

# Leaf cells. A clock gate drives its flops itself, one copy of the gate for each leaf group of
# its flops, at the group's centre. The copies take the gate's clock, enable and test enable nets.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  if {[$gate getMaster] ne $gate_master} {
    $gate swapMaster $gate_master
  }
  set output [[$gate findITerm GCLK] getNet]
  set groups [leaf_groups [sink_items $output]]
  place_centred $gate {*}[centre [lindex $groups 0]]
  lappend clock_cells [$gate getName]
  lappend leaf_cells $gate
  foreach group [lrange $groups 1 end] {
    set name clk_gate_copy_[incr copies]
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
    lappend leaf_cells $copy
  }
}
puts "clock gates: [llength $gates] sized to $clock_gate_cell, $copies copies"

# Ungated clock pins, the SRAMs' included, get leaf buffers on the same groups.
proc leaf_buffers {net prefix} {
  set leaves {}
  foreach group [leaf_groups [sink_items $net]] {
    set name ${prefix}_[incr ::leaf_count]
    lappend leaves [drive $::leaf_cell $name [lmap item $group {lindex $item 3}] {*}[centre $group]]
  }
  return $leaves
}
set leaf_count 0
set clk_net [[$block findBTerm clk] getNet]
set leaves [leaf_buffers $clk_net clk_leaf]
set leaf_cells [concat $leaf_cells $leaves]
puts "clock leaves: [llength $leaves] leaf buffers, [llength $leaf_cells] leaf cells in all"

# Regions. The trunk cannot cross a macro, so leaf cells under the south row belong to the nearest
# gap between its macros. The rest form columns of equal count, each cut at its own median height
# into two halves.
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

# Leaf cells in the north row's channels, the west margin and the east strip above the band form
# north regions, each a column of its own, so that no column half reaches up a channel. Column
# halves that reached 700 um into a channel read 0.42 ns at their taps (t21).
set north_macros {}
foreach inst [find_insts "*" $sram_masters] {
  if {[um [[$inst getBBox] yMin]] >= $north_row_bottom - 1} {
    lappend north_macros [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
  }
}
set north_edges [list $core_x0]
foreach macro [lsort -real -index 0 $north_macros] {
  lappend north_edges {*}$macro
}
lappend north_edges $core_x1
set north_regions {}
foreach {x0 x1} $north_edges {
  lappend north_regions [list $x0 $x1]
}

set band_items {}
set gap_items [dict create]
set north_items [dict create]
foreach inst $leaf_cells {
  set item [input_item $inst]
  lassign $item weight x y
  if {$y < $south_row_top} {
    set nearest 0
    for {set i 0} {$i < [llength $gaps]} {incr i} {
      if {abs($x - [lindex $gaps $i]) < abs($x - [lindex $gaps $nearest])} {
        set nearest $i
      }
    }
    dict lappend gap_items $nearest $item
  } elseif {$y > $north_row_bottom} {
    set nearest 0
    for {set i 0} {$i < [llength $north_regions]} {incr i} {
      lassign [lindex $north_regions $i] x0 x1
      lassign [lindex $north_regions $nearest] n0 n1
      if {abs($x - ($x0 + $x1) / 2) < abs($x - ($n0 + $n1) / 2)} {
        set nearest $i
      }
    }
    dict lappend north_items $nearest $item
  } else {
    lappend band_items $item
  }
}
set columns [split_equal $band_items $clock_columns 1]
set column_x {}
foreach items $columns {
  lappend column_x [lindex [centre $items] 0]
}

# Taps. Every column half gets the same number of taps, cut at medians, so that the taps carry
# equal counts of leaf cells, and a gap region as many as keep its taps near that count.
set half_count [expr {[llength $band_items] / (2.0 * $clock_columns)}]
set taps_per_half [expr {$column_taps * int(ceil($half_count / $tap_leaves / $column_taps))}]
set band_tap_leaves [expr {$half_count / $taps_per_half}]
set taps 0
proc tap_level {items count name} {
  set inputs {}
  if {$count < 1} {
    set count 1
  }
  set parts [list $items]
  while {[llength $parts] < $count} {
    set heaviest 0
    for {set i 1} {$i < [llength $parts]} {incr i} {
      if {[llength [lindex $parts $i]] > [llength [lindex $parts $heaviest]]} {
        set heaviest $i
      }
    }
    set part [lindex $parts $heaviest]
    set xs [lsort -real [lmap item $part {lindex $item 1}]]
    set ys [lsort -real [lmap item $part {lindex $item 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set parts [lreplace $parts $heaviest $heaviest {*}[split_equal $part 2 $axis]]
  }
  # a part that reaches into a channel of the north row is cut again by span
  set parts [concat {*}[lmap part $parts {split_groups $part 1e9 $::tap_span}]]
  foreach part $parts {
    set tap [drive $::clock_tap_cell clk_tap_[incr ::taps] [lmap item $part {lindex $item 3}] {*}[centre $part]]
    lappend inputs [input_item $tap]
  }
  return $inputs
}

# column-half and gap drivers, one for each group of column_taps taps, at the centre of its taps
set column_loads [dict create]
proc driver_level {tap_inputs name column {x ""} {y ""}} {
  set part 0
  set drivers {}
  foreach group [split_equal $tap_inputs [expr {max(1, int(ceil([llength $tap_inputs] / double($::column_taps))))}] 1] {
    lassign [centre $group] centre_x centre_y
    if {$x ne ""} {
      set centre_x $x
      set centre_y $y
    }
    set driver [drive $::trunk_cell ${name}_[incr part] [lmap item $group {lindex $item 3}] $centre_x $centre_y]
    dict lappend ::column_loads $column [$driver findITerm A]
  }
  return $part
}

for {set column 0} {$column < $clock_columns} {incr column} {
  set halves [split_equal [lindex $columns $column] 2 2]
  foreach items $halves half {0 1} {
    set tap_inputs [tap_level $items $taps_per_half clk_column_${column}_$half]
    set parts [driver_level $tap_inputs clk_column_${column}_$half $column]
    puts [format "clock %-18s %4d leaf cells under %2d taps and %d drivers" clk_column_${column}_$half [llength $items] [llength $tap_inputs] $parts]
  }
}
# A gap region hangs from a column driver of its own on the centre line above the gap, which the
# quarter of the nearest column drives. Hung from a band column, it made that column the latest.
set gap_columns [dict create]
dict for {gap items} $gap_items {
  set x [lindex $gaps $gap]
  set nearest 0
  for {set i 0} {$i < $clock_columns} {incr i} {
    if {abs($x - [lindex $column_x $i]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $i
    }
  }
  dict set gap_columns gap_$gap [list $x [expr {$nearest * 4 / $clock_columns}]]
  set count [expr {int(ceil([llength $items] / $band_tap_leaves))}]
  set tap_inputs [tap_level $items $count clk_gap_$gap]
  set parts [driver_level $tap_inputs clk_gap_$gap gap_$gap $x $gap_y]
  puts [format "clock %-18s %4d leaf cells under %2d taps and %d drivers, in quarter %d" clk_gap_$gap [llength $items] [llength $tap_inputs] $parts [expr {$nearest * 4 / $clock_columns}]]
}
set north_columns [dict create]
dict for {region items} $north_items {
  lassign [lindex $north_regions $region] x0 x1
  dict set north_columns north_$region [expr {($x0 + $x1) / 2}]
  set count [expr {int(ceil([llength $items] / $band_tap_leaves))}]
  set tap_inputs [tap_level $items $count clk_north_$region]
  set parts [driver_level $tap_inputs clk_north_$region north_$region]
  puts [format "clock %-18s %4d leaf cells under %2d taps and %d drivers, north of the band" clk_north_$region [llength $items] [llength $tap_inputs] $parts]
}

# Above the columns the tree is an H-tree on the band's centre line: an inverter at each column,
# two at each quarter, one at each half for each of its quarters, and one for each half at the
# centre. With the root's two there are eight inverters on every path, ahead of a leaf cell that
# does not invert. A column driver stands part of the way from its column's centre towards its
# quarter's centre, which shortens the quarter's wire at the cost of the column's. The gap regions'
# column drivers hang from the quarter of the nearest column like the band's own. On a quarter
# driver of their own in each half they came 0.4 ns after the band's columns once the quarter nets
# were split.
set quarter_x {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  lappend quarter_x [expr {([lindex $column_x [expr {$quarter * 4 + 1}]] + [lindex $column_x [expr {$quarter * 4 + 2}]]) / 2}]
}
set quarter_loads [dict create]
dict for {column inputs} $column_loads {
  if {[dict exists $north_columns $column]} {
    # A north region hangs from the quarter nearest to it, as a column of that quarter. On a driver
    # of its own in each half, the west half's regions made a net of 0.49 ns (t30).
    set x [dict get $north_columns $column]
    set quarter 0
    for {set i 1} {$i < 4} {incr i} {
      if {abs($x - [lindex $quarter_x $i]) < abs($x - [lindex $quarter_x $quarter])} {
        set quarter $i
      }
    }
    set x [expr {$x + $column_pull * ([lindex $quarter_x $quarter] - $x)}]
    set driver [drive $trunk_cell clk_column_$column $inputs $x $band_y]
    dict lappend quarter_loads $quarter [$driver findITerm A]
  } elseif {[dict exists $gap_columns $column]} {
    lassign [dict get $gap_columns $column] x quarter
    set x [expr {$x + $column_pull * ([lindex $quarter_x $quarter] - $x)}]
    set driver [drive $trunk_cell clk_column_$column $inputs $x $band_y]
    dict lappend quarter_loads $quarter [$driver findITerm A]
  } else {
    set quarter [expr {$column * 4 / $clock_columns}]
    set x [expr {[lindex $column_x $column] + $column_pull * ([lindex $quarter_x $quarter] - [lindex $column_x $column])}]
    set driver [drive $trunk_cell clk_column_$column $inputs $x $band_y]
    dict lappend quarter_loads $quarter [$driver findITerm A]
  }
}
# Each quarter has two inverters at its centre, one for the columns on either side, and each half
# one inverter at its centre for each of its quarters. One inverter for all six loads of a quarter
# read 0.39 ns on its net, and one for a half's three quarters 0.393 ns (s9).
set half_loads [dict create]
dict for {quarter inputs} $quarter_loads {
  set x [lindex $quarter_x $quarter]
  set sides [dict create]
  foreach iterm $inputs {
    dict lappend sides [expr {[lindex [pin_xy $iterm] 0] < $x ? "west" : "east"}] $iterm
  }
  set quarter_inputs {}
  dict for {side loads} $sides {
    set driver [drive $trunk_cell clk_quarter_${quarter}_$side $loads $x $band_y]
    lappend quarter_inputs [$driver findITerm A]
  }
  dict lappend half_loads [expr {$quarter / 2}] $quarter_inputs
}

# The west half's centre is 975 um from the band's centre, so its inverter on the centre line stands
# partway along the root's wire towards it, which leaves the root's net as long as before.
set centre_loads {}
dict for {half groups} $half_loads {
  set x [expr {([lindex $column_x [expr {$half * 8 + 3}]] + [lindex $column_x [expr {$half * 8 + 4}]]) / 2}]
  set inputs {}
  set part 0
  foreach group $groups {
    set driver [drive $trunk_cell clk_half_${half}_[incr part] $group $x $band_y]
    lappend inputs [$driver findITerm A]
  }
  set pull [expr {$x < $centre_x ? $centre_pull : 0}]
  set driver [drive $trunk_cell clk_centre_$half $inputs [expr {$centre_x + $pull * ($x - $centre_x)}] $band_y]
  lappend centre_loads [$driver findITerm A]
}

# The root is an inverter at the pin and one halfway to the centre.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {[um [$pin_box xMax]] + $trunk_root_offset}]
set pin_y [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
set driver [drive $trunk_cell clk_root_1 $centre_loads [expr {($pin_x + $centre_x) / 2}] [expr {($pin_y + $band_y) / 2}]]
drive $trunk_cell clk_root_0 [list [$driver findITerm A]] $pin_x $pin_y

# pclk: leaf buffers, two drivers at the centres of their halves and one beside the pin, all
# buffers, since an inverter's input loads the port's driver past the limit
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_leaves [leaf_buffers $pclk_net clk_pclk_leaf]
set pclk_inputs {}
set part 0
foreach half [split_equal [lmap leaf $pclk_leaves {input_item $leaf}] 2 2] {
  set driver [drive $pclk_cell clk_pclk_half_[incr part] [lmap item $half {lindex $item 3}] {*}[centre $half]]
  lappend pclk_inputs [$driver findITerm A]
}
set pin_box [[$block findBTerm pclk] getBBox]
drive $pclk_cell clk_pclk_root $pclk_inputs \
  [expr {[um [$pin_box xMax]] + $trunk_root_offset}] [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
puts "pclk: [llength $pclk_leaves] leaf buffers"
puts "clock tree: [llength $clock_cells] cells placed by script, $taps taps"

global_connect
pad_clock_cells
detailed_placement
check_placement

# budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc_file
hold_test_mode
# What equal counts leave is mostly the spread of wire: taps split off by their span, and leaf
# groups of few pins, run ahead. Level by level, a cell whose output rises more than a step ahead of
# the level's latest takes the next smaller size of its family, while its output slew at the slow
# corner stays within the level's limit.
proc output_pin {inst} {
  set ref [get_property $inst ref_name]
  set pin [expr {[string match *inv* $ref] ? "Y" : ([string match *sdlclkp* $ref] ? "GCLK" : "X")}]
  return [get_pins [get_full_name $inst]/$pin]
}

proc balance_level {cells smallest slew_limit} {
  estimate_parasitics -placement
  set latest 0
  foreach inst $cells {
    set latest [expr {max($latest, [get_property [output_pin $inst] arrival_max_rise])}]
  }
  set swapped {}
  foreach inst $cells {
    if {[get_property [output_pin $inst] arrival_max_rise] > $latest - $::clock_balance_step} {
      continue
    }
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    set master [$db_inst getMaster]
    regexp {^(.*_)(\d+)$} [$master getName] -> family size
    set smaller [[ord::get_db] findMaster $family[expr {$size / 2}]]
    if {$size / 2 >= $smallest && $smaller ne "NULL"} {
      $db_inst swapMaster $smaller
      lappend swapped [list $db_inst $master $inst]
    }
  }
  estimate_parasitics -placement
  set resized 0
  foreach entry $swapped {
    lassign $entry db_inst master inst
    if {[get_property [output_pin $inst] slew_max] > $slew_limit} {
      $db_inst swapMaster $master
    } else {
      incr resized
    }
  }
  puts [format "clock balance %5d cells, latest %.3f ns, %d made smaller" [llength $cells] $latest $resized]
}

foreach pass {1 2} {
  balance_level [get_cells clk_tap_*] 4 $clock_tap_balance_slew
}
foreach pass {1 2 3} {
  balance_level [get_cells clk_leaf_*] 2 $clock_leaf_balance_slew
  balance_level [get_cells [lmap inst $leaf_cells {$inst getName}]] 2 $clock_leaf_balance_slew
}

estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_skew -corner slow
foreach pin [get_pins {clk_root_*/Y clk_centre_*/Y clk_half_*/Y clk_quarter_*/Y}] {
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
