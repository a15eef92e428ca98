source [file dirname [info script]]/settings.tcl
source $flow_dir/procs.tcl
source $flow_dir/corners.tcl

# The first round starts from the finished layout each time, so repeating it gives the same result.
# A second round starts from the first one's layout and parasitics: some data nets came out slower than
# their estimates, through detours round the crowded west margin (1.1 ns of slew at a queue's read
# capture register).
set eco_round [expr {[info exists ::env(SPF_ECO_ROUND)] ? $::env(SPF_ECO_ROUND) : 1}]
open_stage_corners [expr {$eco_round == 1 ? "finish" : "eco"}]
set block [ord::get_db_block]
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hold_clock_trunk

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# timing on the parasitics of the finished layout, since a new extraction here would drop the router's patches
remove_fillers
read_corner_spefs [expr {$eco_round == 1 ? "finish" : "final"}]
report_stage_timing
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
set resized_clock_nets [dict create]
proc size_up_clock_cells {} {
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
    if {$driver eq "" || ![tree_cell $driver] || $worst <= $limit} {
      continue
    }
    set bigger [larger_master [[$driver getMaster] getName]]
    if {$bigger eq ""} {
      puts "eco: no larger cell for [$driver getName] at [format %.3f $worst] ns"
      continue
    }
    puts [format "eco: %s from %s to %s at %.3f ns" [$driver getName] [[$driver getMaster] getName] $bigger $worst]
    replace_cell [$driver getName] $bigger
    $driver setPlacementStatus PLACED
    foreach iterm [$driver getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        dict set ::resized_clock_nets [[$iterm getNet] getName] 1
      }
    }
    incr resized
  }
  return $resized
}

# One pass only. A second one sized up the nets ahead of the first and moved the skew from 0.55 to 0.75 ns.
if {$eco_round == 1} {
  size_up_clock_cells
} else {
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
if {$eco_round == 2} {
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
}

repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of nets whose pins changed are routed again
set after [net_pins]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]
      || [dict exists $resized_clock_nets $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental
repair_antennas_outside_clocks
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_signal_layer

check_antennas -report_file $build_dir/eco_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/eco.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

extract_corners final
report_stage_timing
