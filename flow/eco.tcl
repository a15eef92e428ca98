source [file dirname [info script]]/settings.tcl
source $flow_dir/procs.tcl
source $flow_dir/corners.tcl

# The first round starts from the finished layout each time, so repeating it gives the same result.
# A second round starts from the first one's layout and parasitics: some data nets came out slower than
# their estimates, through detours round the crowded west margin (1.1 ns of slew at a queue's read
# capture register).
set eco_round [expr {[info exists ::env(SPF_ECO_ROUND)] ? $::env(SPF_ECO_ROUND) : 1}]
set delay_cell_prefix [expr {$eco_round == 1 ? "clk_delay_eco_" : "clk_delay_eco_r${eco_round}_"}]
open_stage_corners [expr {$eco_round == 1 ? "finish" : "eco"}]
set block [ord::get_db_block]
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hold_clock_trunk

# timing on the parasitics of the finished layout, since a new extraction here would drop the router's patches
remove_fillers
read_corner_spefs [expr {$eco_round == 1 ? "finish" : "final"}]
report_stage_timing

# A third round runs only where the second left a slew or load over its limit, or a setup miss. The
# second round's repairs can land in the crowded west margin, where the router took one new net
# 1.2 mm round it and left 0.85 ns at its load (r37). A fourth round mends only slews and loads that
# the third one's routes left over their limits, as on s14, where one net read 0.80 ns at its load.
if {$eco_round >= 3} {
  set left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$left == 0 && ($eco_round >= 4 || [sta::worst_slack_cmd max] >= 0)} {
    puts "eco: round $eco_round not needed"
    exit
  }
  puts "eco: round $eco_round for $left slew and load violations, setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
}
set before [net_pins]

# the only cells that move are new or resized ones
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental

# Tree cells whose extracted slew misses the clock limits are sized up in their own family. The tree
# was built on estimates, which leave out the trunk rule's width.
proc larger_master {name} {
  if {![regexp {^(.*_)(\d+)$} $name -> family size]} {
    return ""
  }
  foreach step {2 4 6 8 12 16} {
    if {$step >= 2 * $size && [[ord::get_db] findMaster $family$step] ne "NULL"} {
      return $family$step
    }
  }
  return ""
}
set rerouted_nets [dict create]
set moved_clock_cells {}
# a move shifts every sink below the cell, so only a miss of the clock limit itself is worth one
set clock_move_slew 0.40

# A largest cell that drives one long wire moves halfway along it, so that the stage ahead takes
# part of the wire and the tree keeps its stage count. The move comes after the repairs, since the
# parasitics read from the finished layout no longer fit the moved cell's nets.
proc move_to_midpoint {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} {
    set output_net [[$inst findITerm X] getNet]
  }
  set ends {}
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend ends $x $y
    }
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend ends $x $y
    }
  }
  if {[llength $ends] != 4} {
    puts "eco: [$inst getName] has more than one load, left in place"
    return
  }
  lassign $ends x0 y0 x1 y1
  lassign [$inst getLocation] old_x old_y
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  puts [format "eco: %s moved from %.1f %.1f to %.1f %.1f" [$inst getName] [um $old_x] [um $old_y] [um $x] [um $y]]
  foreach net [list $input_net $output_net] {
    dict set ::rerouted_nets [$net getName] 1
  }
}

proc clock_gate {inst} {
  return [string match *sdlclkp* [[$inst getMaster] getName]]
}

# A gate already at the largest size whose clock pins still pass the limit is split in two, the new
# copy taking the half of the flops east or west of their median, on the gate's own clock, enable and
# test enable nets. On t76 a gate copy of lane 2's x array drove 8 flops in a 50 um box at 0.281 ns,
# and 160 ps at typical.
set gate_splits 0
proc split_clock_gate {gate net} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  set sinks [lsort -integer -index 0 $sinks]
  set half [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set name clk_gate_split_r${::eco_round}_[incr ::gate_splits]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    dict set ::rerouted_nets [[[$gate findITerm $pin] getNet] getName] 1
  }
  set new_net [odb::dbNet_create $block clknet_$name]
  $new_net setSigType CLOCK
  [$copy findITerm GCLK] connect $new_net
  set sum_x 0
  set sum_y 0
  foreach sink $half {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $new_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
  $copy setPlacementStatus PLACED
  dict set ::rerouted_nets [$net getName] 1
  dict set ::rerouted_nets [$new_net getName] 1
  puts "eco: [$gate getName] split, [llength $half] of [llength $sinks] clock pins to $name"
  return 1
}

proc size_up_clock_cells {{gates_only 0}} {
  set resized 0
  foreach name [clock_tree_nets] {
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    set sinks 0
    set worst 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {![tree_cell $inst] && ![diode_cell $inst] && ![string match *sdlclkp* [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    set limit [expr {$sinks ? $::clock_repair_sink_slew : $::clock_repair_slew}]
    if {$driver eq "" || $worst <= $limit} {
      continue
    }
    if {$gates_only ? ![clock_gate $driver] : ![tree_cell $driver]} {
      continue
    }
    set bigger [larger_master [[$driver getMaster] getName]]
    if {$bigger eq "" && !$gates_only && [llength [$net getITerms]] == 2 && $worst > $::clock_move_slew} {
      puts "eco: no larger cell for [$driver getName] at [format %.3f $worst] ns, to move after the repairs"
      lappend ::moved_clock_cells $driver
      continue
    }
    if {$bigger eq "" && $sinks && [clock_gate $driver] && $::eco_round >= 2} {
      incr resized [split_clock_gate $driver $net]
      continue
    }
    if {$bigger eq ""} {
      puts "eco: no larger cell for [$driver getName] at [format %.3f $worst] ns"
      continue
    }
    puts [format "eco: %s from %s to %s at %.3f ns" [$driver getName] [[$driver getMaster] getName] $bigger $worst]
    replace_cell [$driver getName] $bigger
    $driver setPlacementStatus PLACED
    foreach iterm [$driver getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        dict set ::rerouted_nets [[$iterm getNet] getName] 1
      }
    }
    incr resized
  }
  return $resized
}

# The tree stage balances by size on estimated wires, and extracted, the leaf groups spread again
# by up to 0.63 ns (t34), with copies of gates that drive one to three flops first. Here they are
# balanced once more on the extracted arrivals. A group later than every group without a delay
# cell loses its own, nearest the leaf first, while it stays no earlier than the earliest sink.
# Then a group that starts more than the window ahead of the latest sink, behind a leaf buffer or a
# gate copy, gets as many delay cells ahead of that leaf cell as keep it the guard ahead of that sink.
proc clock_sink {iterm} {
  set inst [$iterm getInst]
  return [expr {![tree_cell $inst] && ![diode_cell $inst] && ![string match *sdlclkp* [[$inst getMaster] getName]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sink_arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

# a leaf cell's clock input: a gate's CLK or a buffer's A
proc leaf_input {inst} {
  return [expr {[clock_gate $inst] ? "CLK" : "A"}]
}

proc leaf_delay_groups {} {
  set groups {}
  foreach name [clock_tree_nets clk] {
    set net [[ord::get_db_block] findNet $name]
    set driver [net_driver $net]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_sink $iterm]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver eq "" || !([tree_cell $driver] || [clock_gate $driver]) || ![llength $pins]} {
      continue
    }
    set chain {}
    set cell $driver
    while {[set input [$cell findITerm [leaf_input $cell]]] ne "NULL" && [set upstream [net_driver [$input getNet]]] ne ""
           && [string match clk_delay_* [$upstream getName]]} {
      lappend chain $upstream
      set cell $upstream
    }
    set arrivals [sink_arrivals $pins]
    lappend groups [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $chain $driver $pins]
  }
  return $groups
}

proc remove_delay_cell {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm connect $input_net
    $load setDoNotTouch $held
  }
  odb::dbNet_destroy $output_net
  dict set ::rerouted_nets [$input_net getName] 1
}

proc remove_late_delay_cells {} {
  set groups [leaf_delay_groups]
  set earliest [tcl::mathfunc::min {*}[lmap group $groups {lindex $group 0}]]
  set reference 0
  foreach group $groups {
    if {![llength [lindex $group 2]]} {
      set reference [expr {max($reference, [lindex $group 1])}]
    }
  }
  set removed {}
  foreach group $groups {
    lassign $group early late chain
    foreach cell $chain {
      set step [expr {[get_property [get_pins [$cell getName]/X] arrival_max_rise] \
        - [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
      if {$late <= $reference || $early - $step < $earliest} {
        break
      }
      puts [format "eco: delay cell %s removed, group %.3f to %.3f ns against %.3f" [$cell getName] $late [expr {$late - $step}] $reference]
      set late [expr {$late - $step}]
      set early [expr {$early - $step}]
      lappend removed $cell
    }
  }
  foreach cell $removed {
    remove_delay_cell $cell
  }
  puts "eco: [llength $removed] delay cells removed, latest group without one at [format %.3f $reference] ns"
}

# The latest groups set the reference for every delay cell. A tap ahead of a group within the window
# of the latest sink takes the next size, so that fewer groups need a delay cell, and the pass repeats
# on the new arrivals. On s13 the five latest groups hung from one clkinv_4 tap in the east strip,
# 0.45 ns after most of the band, and the ECO put delay cells ahead of 985 groups.
proc size_up_latest_taps {} {
  set groups [leaf_delay_groups]
  set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
  set taps [dict create]
  foreach group $groups {
    lassign $group early late chain driver
    if {$late < $latest - $::eco_latest_tap_window || [llength $chain]} {
      continue
    }
    set tap [net_driver [[$driver findITerm [leaf_input $driver]] getNet]]
    if {$tap ne "" && [string match clk_tap_* [$tap getName]]} {
      dict set taps [$tap getName] $tap
    }
  }
  set resized 0
  dict for {name tap} $taps {
    set bigger [larger_master [[$tap getMaster] getName]]
    if {$bigger eq ""} {
      continue
    }
    incr resized
    puts [format "eco: %s from %s to %s ahead of the latest groups" $name [[$tap getMaster] getName] $bigger]
    replace_cell $name $bigger
    $tap setPlacementStatus PLACED
    foreach iterm [$tap getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        dict set ::rerouted_nets [[$iterm getNet] getName] 1
      }
    }
  }
  return $resized
}

# worst setup slack of the paths that a group's registers launch
proc launch_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Each new delay cell is timed where it stands, and one that would make its group the latest, or
# leave a path that the group launches short of the margin, is taken out again. On t52 the delay cells
# left two paths short, and the first round's repair of them on estimates put inverter pairs behind
# weak gates on a lane path, which missed setup by 0.366 ns once routed.
proc add_early_delay_cells {} {
  set groups [leaf_delay_groups]
  set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
  set added 0
  foreach group $groups {
    lassign $group early late chain driver pins
    if {$early >= $latest - $::eco_balance_window} {
      continue
    }
    set input [leaf_input $driver]
    lassign [[$driver findITerm $input] getAvgXY] found x y
    set count 0
    set cells $::eco_delay_cells
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    while {$early < $latest - $::eco_balance_window && [llength $cells]} {
      set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list [get_pins "[$driver getName]/$input"]] \
        -location [list [um $x] [um $y]] -buffer_name $::delay_cell_prefix$added -net_name $::delay_cell_prefix$added]
      set arrivals [sink_arrivals $pins]
      if {[tcl::mathfunc::max {*}$arrivals] > $latest - $::eco_balance_guard || [launch_slack $pins] < $::eco_delay_setup_margin} {
        remove_delay_cell [[ord::get_db_block] findInst [get_full_name $buffer]]
        set cells [lrange $cells 1 end]
        continue
      }
      set early [tcl::mathfunc::min {*}$arrivals]
      incr added
      incr count
    }
    $driver setDoNotTouch $held
    if {$count} {
      puts [format "eco: %d delay cells ahead of %s, group from %.3f to %.3f ns" $count [$driver getName] [lindex $group 0] $early]
    }
  }
  puts [format "eco: %d delay cells added, latest sink %.3f ns" $added $latest]
}

# A register that still misses setup on extracted wires takes one delay cell ahead of its leaf cell,
# where the paths that its group launches keep the margin and the group stays no later than the
# latest sink, or within the skew aim of the earliest. On t76 the head sets' write_next[5] missed by
# 0.203 ns at the end of a wire-bound path that the repairs left as it was. A leaf held from an
# earlier round is let go for the insertion alone.
proc delay_late_captures {} {
  set groups [leaf_delay_groups]
  set earliest [tcl::mathfunc::min {*}[lmap group $groups {lindex $group 0}]]
  set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
  set bound [expr {max($latest, $earliest + $::eco_capture_skew)}]
  set group_of [dict create]
  foreach group $groups {
    foreach pin [lindex $group 4] {
      dict set group_of [get_full_name [get_cells -of_objects $pin]] $group
    }
  }
  set added 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path_end endpoint]
    set cell [get_full_name [get_cells -of_objects $endpoint]]
    if {![dict exists $group_of $cell]} {
      continue
    }
    lassign [dict get $group_of $cell] early late chain driver pins
    dict unset group_of $cell
    # a delay cell earlier in this pass may have met it already
    set slack [get_property $endpoint slack_max]
    if {$slack >= 0} {
      continue
    }
    set input [leaf_input $driver]
    lassign [[$driver findITerm $input] getAvgXY] found x y
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    foreach delay_cell $::eco_delay_cells {
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins "[$driver getName]/$input"]] \
        -location [list [um $x] [um $y]] -buffer_name clk_delay_capture_r${::eco_round}_$added \
        -net_name clk_delay_capture_r${::eco_round}_$added]
      set arrivals [sink_arrivals $pins]
      if {[tcl::mathfunc::max {*}$arrivals] > $bound || [launch_slack $pins] < $::eco_delay_setup_margin
          || [get_property $endpoint slack_max] <= $slack} {
        remove_delay_cell [[ord::get_db_block] findInst [get_full_name $buffer]]
        continue
      }
      puts [format "eco: %s ahead of %s for %s, setup %.3f to %.3f ns" $delay_cell [$driver getName] $cell \
        $slack [get_property $endpoint slack_max]]
      incr added
      break
    }
    $driver setDoNotTouch $held
  }
  puts "eco: $added delay cells ahead of late captures"
}

# The first round repairs on estimates, and the setup margin that sign-off and the late-only ageing
# need is taken on the extracted wires of the later rounds. Each cell on a path under the margin
# takes the next size where that gains slack at the endpoint, costs no other short endpoint any,
# keeps the nets into it within the later rounds' data slew margin, and adds no slew or load miss.
# A placed cell grows only where it fits beside its neighbours: moved 20 to 30 um by the legalizer
# in the lanes, such cells lost 0.9 ns once routed again (t54). New cells are left to the repairs.
proc data_path_drivers {path_end} {
  set start [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  set drivers {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] eq $start} {
      break
    }
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_full_name $cell]
    }
  }
  return $drivers
}

# occupied spans of each row: cells, conb_1 with its padding, hard blockages, and the row's own ends
proc row_cells {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSpacing]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set pad [expr {[string match *conb_1 [[$inst getMaster] getName]] ? $site : 0}]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
  }
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y spans} $segments {
    set edge -1e12
    foreach span [lsort -integer -index 0 $spans] {
      dict lappend rows $y [list $edge [lindex $span 0] ""]
      set edge [lindex $span 1]
    }
    dict lappend rows $y [list $edge 1e12 ""]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    dict for {y spans} $segments {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend rows $y [list [$box xMin] [$box xMax] ""]
      }
    }
  }
  dict for {y cells} $rows {
    dict set rows $y [lsort -real -index 0 $cells]
  }
  return $rows
}

# new lower left corner for a cell that grows by the given width within its row, or "" if it cannot
proc grow_in_row {rows inst extra} {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "LOCKED" || ![dict exists $rows [$box yMin]]} {
    return ""
  }
  set cells [dict get $rows [$box yMin]]
  set index [lsearch -exact -index 2 $cells [$inst getName]]
  if {$index < 1} {
    return ""
  }
  set left [tcl::mathfunc::max {*}[lmap span [lrange $cells 0 $index-1] {lindex $span 1}]]
  set right [lindex $cells $index+1 0]
  if {[$box xMax] + $extra <= $right} {
    return [list [$box xMin] [$box yMin]]
  }
  if {[$box xMin] - $extra >= $left} {
    return [list [expr {[$box xMin] - $extra}] [$box yMin]]
  }
  return ""
}

# worst slew over the loads of the nets into a cell
proc input_net_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[llength $pin]} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
  }
  return $worst
}

proc move_held {inst corner} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$corner
  $inst setPlacementStatus $status
}

proc size_up_short_paths {} {
  set block [ord::get_db_block]
  set rows [row_cells]
  set resized 0
  set path_ends [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $::eco_sizing_slack]
  set endpoints [lmap path_end $path_ends {get_property $path_end endpoint}]
  foreach path_end $path_ends {
    set endpoint [get_property $path_end endpoint]
    foreach name [data_path_drivers $path_end] {
      if {[get_property $endpoint slack_max] >= $::eco_sizing_slack} {
        break
      }
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set bigger [larger_master $master]
      if {$bigger eq "" || [string match clk_* $name]} {
        continue
      }
      set extra [expr {[[[ord::get_db] findMaster $bigger] getWidth] - [[$inst getMaster] getWidth]}]
      set corner [grow_in_row $rows $inst $extra]
      if {$corner eq ""} {
        continue
      }
      set slack [get_property $endpoint slack_max]
      set slacks [lmap pin $endpoints {get_property $pin slack_max}]
      set setup [sta::worst_slack_cmd max]
      set hold [sta::worst_slack_cmd min]
      set input_slew [input_net_slew $inst]
      set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
      set old_corner [$inst getLocation]
      replace_cell $name $bigger
      move_held $inst $corner
      set lost 0
      foreach pin $endpoints before $slacks {
        if {$before < $::eco_sizing_slack && [get_property $pin slack_max] < $before - 0.001} {
          set lost 1
        }
      }
      if {[get_property $endpoint slack_max] < $slack + 0.001 || $lost || [sta::worst_slack_cmd max] < $setup - 1e-12
          || [sta::worst_slack_cmd min] < min($hold, $::hold_margin * 1e-9)
          || [input_net_slew $inst] > max($input_slew, $::eco_sizing_data_slew)
          || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $limit_misses} {
        replace_cell $name $master
        move_held $inst $old_corner
        continue
      }
      puts [format "eco: %s from %s to %s, %s from %.3f to %.3f ns" $name $master $bigger [get_full_name $endpoint] \
        $slack [get_property $endpoint slack_max]]
      set box [$inst getBBox]
      set y [$box yMin]
      set cells [dict get $rows $y]
      set index [lsearch -exact -index 2 $cells $name]
      dict set rows $y [lreplace $cells $index $index [list [$box xMin] [$box xMax] $name]]
      foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
          dict set ::rerouted_nets [[$iterm getNet] getName] 1
        }
      }
      incr resized
    }
  }
  puts [format "eco: %d cells sized up in place on paths under %.2f ns, setup %.3f ns" $resized $::eco_sizing_slack \
    [expr {[sta::worst_slack_cmd max] * 1e9}]]
}

# One pass only. A second one sized up the nets ahead of the first and moved the skew from 0.55 to 0.75 ns.
if {$eco_round == 1} {
  remove_late_delay_cells
  size_up_clock_cells
  for {set pass 0} {$pass < $eco_latest_tap_passes && [size_up_latest_taps]} {incr pass} {}
  add_early_delay_cells
  hold_clock_trunk
} else {
  # The tree builder leaves most gates at sdlclkp_1 or _2. Behind a root inverter that the first round
  # had sized up, and rerouted, a gate's output read 0.426 ns (r36), so on the first round's wires the
  # gates over the limit take the next size.
  if {$eco_round <= 3} {
    size_up_clock_cells 1
  }

  # Round 1 balances on the finished layout's wires, and its new routes can move a group again. On
  # t76 one group under clk_tap_273 read 2.994 ns after it, 0.75 ns ahead of the latest sink, so
  # the later rounds take the same pass on the extracted wires.
  if {$eco_round <= 3} {
    add_early_delay_cells
    delay_late_captures
  }
  # The second round mends data nets only. Without a hold on the tree, its repairs took back the
  # first round's sizes on the clock nets.
  set tree_cells {}
  foreach name [clock_tree_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal] && [tree_cell [$iterm getInst]]} {
        lappend tree_cells [get_cells [[$iterm getInst] getName]]
      }
    }
  }
  set_dont_touch $tree_cells
  puts "eco: [llength $tree_cells] tree cells held"
}

# The placer sets the gate that resets the bridge's pclk half among the clk half's logic in the
# middle band, 0.9 mm from the three bridge flops that it resets, and presetn ran there and back
# through 35 buffers, 9.95 ns against its one-period bound (s18). In the first round the gate moves
# beside those flops and takes presetn from the port's input buffer, and the buffers of its branch
# to them are taken out, so that the repairs below buffer the new nets.
proc tree_fanout {net} {
  set sinks {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![tree_cell $inst]} {
      lappend sinks $inst
      continue
    }
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [tree_fanout [$output getNet]] more_sinks more_cells
        lappend sinks {*}$more_sinks
        lappend cells {*}$more_cells
      }
    }
  }
  return [list $sinks $cells]
}

proc tree_root {iterm} {
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![tree_cell $driver]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}

proc move_bridge_reset_gate {} {
  set block [ord::get_db_block]
  set anchor [lindex [find_insts "u_bridge.u_ack_sync.stage1*"] 0]
  if {$anchor eq ""} {
    error "eco: no bridge acknowledge synchronizer found"
  }
  set gate [tree_root [$anchor findITerm RESET_B]]
  if {$gate eq ""} {
    error "eco: no gate drives the bridge's pclk half reset"
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }

  # branches of the gate's fanout that reach bridge flops only
  set branches {}
  set flops {}
  foreach iterm [[$output getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![tree_cell $inst]} {
      continue
    }
    set queue [list $inst]
    while {[llength $queue]} {
      set cell [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set cell_net [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      lassign [tree_fanout $cell_net] sinks cells
      set bridge [lsearch -all -inline -not -glob [lmap sink $sinks {$sink getName}] "u_bridge.*"]
      if {![llength $bridge]} {
        lappend branches [list $cell {*}$cells]
        lappend flops {*}$sinks
        continue
      }
      foreach next [$cell_net getITerms] {
        if {[$next isInputSignal] && [tree_cell [$next getInst]]} {
          lappend queue [$next getInst]
        }
      }
    }
  }
  if {![llength $flops]} {
    puts "eco: no branch of [$gate getName] reaches bridge flops alone, left in place"
    return
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  lassign [$gate getLocation] old_x old_y

  # presetn from the port's input buffer
  set port_net [[$block findBTerm presetn] getNet]
  set input_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [tree_cell [$iterm getInst]]} {
      set input_buffer [$iterm getInst]
    }
  }
  if {$input_buffer eq ""} {
    error "eco: presetn has no input buffer"
  }
  set presetn_net [[$input_buffer findITerm X] getNet]
  set held [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain_from_port 0
    set cell [net_driver [$iterm getNet]]
    while {$cell ne "" && [tree_cell $cell]} {
      if {$cell eq $input_buffer} {
        set chain_from_port 1
        break
      }
      set cell [net_driver [[$cell findITerm A] getNet]]
    }
    if {$chain_from_port && [[$iterm getNet] getName] ne [$presetn_net getName]} {
      dict set ::rerouted_nets [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $presetn_net
      puts "eco: [$gate getName]/[[$iterm getMTerm] getName] takes presetn from [$input_buffer getName]"
    }
  }
  $gate setPlacementStatus PLACED
  $gate setLocation $x $y
  $gate setDoNotTouch $held
  dict set ::rerouted_nets [$presetn_net getName] 1
  dict set ::rerouted_nets [[$output getNet] getName] 1

  # the branches hang from the gate itself, their buffers go, and their inverters move with the gate
  set buffers {}
  foreach branch $branches {
    set root_input [[lindex $branch 0] findITerm A]
    if {[[$root_input getNet] getName] ne [[$output getNet] getName]} {
      dict set ::rerouted_nets [[$root_input getNet] getName] 1
      $root_input disconnect
      $root_input connect [$output getNet]
    }
    foreach cell $branch {
      if {[$cell findITerm X] ne "NULL"} {
        lappend buffers [get_cells [$cell getName]]
      } else {
        $cell setPlacementStatus PLACED
        $cell setLocation $x $y
      }
      foreach iterm [$cell getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
          dict set ::rerouted_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  unset_dont_touch $buffers
  set removed [dict create]
  foreach buffer $buffers {
    dict set removed [$block findInst [get_full_name $buffer]] 1
  }
  set ::held [lmap inst $::held {expr {[dict exists $removed $inst] ? [continue] : $inst}}]
  remove_buffers $buffers
  puts [format "eco: %s moved from %.1f %.1f to %.1f %.1f beside %d bridge flops, %d buffers taken out" \
    [$gate getName] [um $old_x] [um $old_y] [um $x] [um $y] [llength $flops] [llength $buffers]]
}

if {$eco_round == 1} {
  move_bridge_reset_gate
}

# In shift mode presetn is timed against pclk with no input delay, so it reaches the pclk reset
# synchronizer inside the flops' removal window. Two buffers ahead of those reset pins give it the
# margin, and in functional mode presetn is bounded by set_max_delay alone.
# The repairs may have split those pins over two nets, so each net gets its own pair.
if {$eco_round == 1} {
  set removal_pins [dict create]
  foreach inst [find_insts "u_pclk_reset_sync.u_sync.*"] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm ne "NULL"} {
      dict lappend removal_pins [[$iterm getNet] getName] [get_pins "[$inst getName]/RESET_B"]
    }
  }
  if {[dict size $removal_pins] == 0} {
    error "eco: no reset pins found in the pclk reset synchronizer"
  }
  set removal_group 0
  dict for {net pins} $removal_pins {
    foreach stage {0 1} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $pins \
        -buffer_name presetn_removal_${removal_group}_$stage -net_name presetn_removal_${removal_group}_$stage
    }
    incr removal_group
  }
}
set_dont_touch [get_cells presetn_removal_*]

# Sign-off read 0.82 ns at a store address pin that the flow's timer put under 0.75 ns, on a long net.
# In the second round a buffer beside each SRAM address or mask pin whose slew passes the margin takes
# that wire off the pin.
if {$eco_round >= 2} {
  set sram_buffers 0
  foreach pin [get_pins -quiet {*u_macro/addr* *u_macro/wmask*}] {
    if {[get_property $pin slew_max] <= $sram_pin_eco_slew} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $sram_pin_buffer -load_pins [list $pin] -location [list [um $x] [um $y]] \
      -buffer_name sram_pin_$sram_buffers -net_name sram_pin_$sram_buffers
    incr sram_buffers
  }
  puts "eco: $sram_buffers buffers beside SRAM address and mask pins"

  # The hold repair makes some input buffers delay cells, too weak for a long wire. Sign-off read
  # 0.769 ns at the end of the scan_in[6] net, which the flow's timer put at 0.718 ns (rel11).
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set input_buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![tree_cell $input_buffer] || [set output [$input_buffer findITerm X]] eq "NULL"
          || [$output getNet] eq "NULL"} {
        continue
      }
      set loads {}
      set worst 0
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          lappend loads $pin
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst <= $port_buffer_eco_slew} {
        continue
      }
      lassign [$output getAvgXY] found x y
      insert_buffer -buffer_cell $sram_pin_buffer -load_pins $loads -location [list [um $x] [um $y]] \
        -buffer_name port_buffer_$port_buffers -net_name port_buffer_$port_buffers
      puts [format "eco: buffer after %s at %.3f ns" [$input_buffer getName] $worst]
      incr port_buffers
    }
  }
  puts "eco: $port_buffers buffers after weak input buffers"
}

# Sign-off's extraction put 0.172 pF on a 440 um scan net where the flow's put 0.148 pF, and read
# 0.752 ns at its end against 0.649 ns (s8). The later rounds' repairs therefore keep 15% of the data
# limit in hand. The tighter limits of the clock paths and the SRAM pins keep theirs, and the tree
# is held in those rounds.
if {$eco_round >= 2} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 15 -spare_tight_limits
  hold_test_mode
} else {
  repair_limits
}
# The fourth round's slew repairs can cost setup: on e9 they buffered the presetn net and left the
# bridge's synchronizer 0.316 ns short of its one-period bound, so that round repairs setup as well.
repair_timing -setup -setup_margin $setup_margin
if {$eco_round == 2 || $eco_round == 3} {
  size_up_short_paths
}
repair_timing -hold -hold_margin $hold_margin
foreach inst $moved_clock_cells {
  move_to_midpoint $inst
}
detailed_placement

# A delay cell that the legalizer moved far from its loads drives a long clock wire. On t85 one of
# the second round's went 290 um east of its leaf in the crowded strip under the south row, its group
# came 0.7 ns after the rest, and the third round added 14,361 delay cells to follow it. Such a cell
# is taken out again, and its group stays early.
set displaced 0
foreach inst [$block getInsts] {
  if {![string match "${delay_cell_prefix}*" [$inst getName]] && ![string match "clk_delay_capture_r${eco_round}_*" [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] cell_x cell_y
  set distance 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {max($distance, abs($x - $cell_x) + abs($y - $cell_y))}]
    }
  }
  if {[um $distance] > $eco_delay_displacement} {
    puts [format "eco: %s taken out, %.0f um from its loads after legalization" [$inst getName] [um $distance]]
    $inst setDoNotTouch 0
    remove_delay_cell $inst
    incr displaced
  }
}
puts "eco: $displaced displaced delay cells taken out"

foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

finish_eco $before $rerouted_nets
extract_corners final
report_stage_timing
