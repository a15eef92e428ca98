source [file dirname [info script]]/settings.tcl
source $flow_dir/procs.tcl
source $flow_dir/corners.tcl

open_stage_corners detail_place
set block [ord::get_db_block]
set ::flow_scan_free 1
read_constraints
source $corner_dir/trunk_rule.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# band between the macro rows
lassign [band_edges] north_row_bottom south_row_top
set core [$block getCoreArea]
set branch_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
set branch_y [expr {($north_row_bottom + $south_row_top) / 2}]

# sinks of clk by branch
set clk_net [[$block findBTerm clk] getNet]
set branches [dict create]
foreach iterm [$clk_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set x [um $x]
  set y [um $y]
  set side [expr {$x >= $branch_x ? "east" : "west"}]
  if {$y > $north_row_bottom} {
    set branch north_$side
  } elseif {$y < $south_row_top} {
    set branch south_$side
  } else {
    set branch $side
  }
  dict lappend branches $branch "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The trunk from the pin to the branch drivers is built of inverter pairs, because at the aged
# corner an inverter drives the long wire in about half the time of a buffer.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [um [$pin_box xMax]]
set pin_y [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
set length [expr {$branch_x - $pin_x - $trunk_root_offset}]
set stages [expr {2 * max(1, int(ceil($length / $trunk_repeater_distance / 2)))}]
set last_stage_x [expr {$pin_x + $trunk_root_offset + $length * ($stages - 1) / $stages}]

# The east branches start at the centre of the band. The west ones start at the last trunk stage,
# which the trunk passes anyway, because the west margin's gated flops set the insertion delay.
dict for {branch pins} $branches {
  puts [format "clock branch %-5s %6d sinks" $branch [llength $pins]]
  set x [expr {[string match *west $branch] ? $last_stage_x : $branch_x}]
  set buffer [insert_buffer -buffer_cell $branch_cell -load_pins $pins -location [list $x $branch_y] \
    -buffer_name clk_branch_$branch -net_name clk_branch_$branch]
  lappend trunk_cells [get_full_name $buffer]
}

# insert_buffer takes no inverters, so the trunk cells are made and wired here and legalized before the tree.
# Cells and nets must not share a name, or the parasitics file cannot be read back.
set branch_inputs [$clk_net getITerms]
set inverter [[ord::get_db] findMaster $trunk_cell]
set dbu [$block getDbUnitsPerMicron]
set input_net $clk_net
for {set i 0} {$i < $stages} {incr i} {
  set x [expr {$pin_x + $trunk_root_offset + $length * $i / $stages}]
  set y [expr {$pin_y + ($branch_y - $pin_y) * $i / $stages}]
  set inst [odb::dbInst_create $block $inverter clk_trunk_inv_$i]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set input_net [odb::dbNet_create $block clk_trunk_$i]
  $input_net setSigType CLOCK
  [$inst findITerm Y] connect $input_net
  lappend trunk_cells clk_trunk_inv_$i
  lappend trunk_nets clk_trunk_$i
}
foreach iterm $branch_inputs {
  $iterm disconnect
  $iterm connect $input_net
}

# Synthesis sized the clock gates for their enables, and the weakest passed 0.46 ns of slew at the
# slow corner, so every gate enters the tree at the largest size. The tree builder then sizes each
# gate for its subtree. Held at the largest size through the tree, the gates got deeper subtrees,
# with 358 more trunk nets and 0.86 ns less setup at global route (r37).
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set resized_gates 0
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr resized_gates
  }
}
puts "clock gates: $resized_gates sized up to $clock_gate_cell"
global_connect
detailed_placement

# the tree builder would buffer the trunk wires again, so they are held until the tree stands
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets

# the tree builder fills in below the branch drivers, through the clock gates
clock_tree_synthesis -apply_ndr none -buf_list $clock_tree_cells -max_skew $clock_max_skew \
  -max_slew $clock_tree_slew -max_sink_slew $clock_sink_slew
report_cts

unset_dont_touch $trunk_nets

# The tree builder balances only registers that share paths, so some leaf groups come out early.
# A delay cell ahead of such a leaf buffer brings it within the balance window of the latest sink.
proc clock_sink {iterm} {
  set inst [$iterm getInst]
  return [expr {![tree_cell $inst] && ![diode_cell $inst] && ![string match *sdlclkp* [[$inst getMaster] getName]]}]
}

proc leaf_groups {} {
  set groups {}
  foreach name [clock_tree_nets clk] {
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [clock_sink $iterm]} {
        lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver ne "" && [llength $sinks] && [tree_cell $driver]} {
      lappend groups [list $driver $sinks]
    }
  }
  return $groups
}

proc latest_arrival {pins} {
  set latest 0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set groups [leaf_groups]
set floor [expr {[latest_arrival [concat {*}[lmap group $groups {lindex $group 1}]]] - $clock_balance_window}]
set delays 0
foreach group $groups {
  lassign $group driver sinks
  set count [expr {int(round(($floor - [latest_arrival $sinks]) / $clock_delay_step))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [list "[$driver getName]/A"] \
      -buffer_name clk_delay_$delays -net_name clk_delay_$delays
    incr delays
  }
}
puts "clock balance: $delays delay cells ahead of early leaf buffers"

# budgets follow the tree from here on
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_skew -corner slow
foreach pin [get_pins {clk_trunk_inv_*/Y clk_branch_*/X}] {
  puts [format "arrival %-28s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# repair at the aged corner for setup and at ff for hold
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing
report_design_area
save_stage cts
