proc read_corners {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $::kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach master $::sram_masters {
    read_liberty -corner fast $::corner_dir/flow/${master}_ff_n40C_1v95.lib
  }
}

proc open_stage_corners {stage} {
  read_corners
  read_db $::build_dir/$stage.odb
}

proc read_constraints {} {
  read_sdc $::sdc_file
  hold_test_mode
  source $::rc_script
  use_extraction_estimates
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc report_stage_timing {} {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc tree_cell {inst} {
  return [regexp {__(clk)?(buf|inv|invlp|bufbuf|bufinv|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]
}

proc diode_cell {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

# A trunk net drives no register or SRAM clock pin: its loads are tree cells and clock gates.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk pclk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set trunk {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set tree_loads_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [diode_cell [$iterm getInst]]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match *sdlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        set tree_loads_only 0
      }
    }
    if {$tree_loads_only} {
      lappend trunk $net
    }
  }
  return $trunk
}

# without the router's hook the trunk is routed along with the signal nets
proc route_clock_trunk {args} {}
proc route_signals {args} {
  detailed_route {*}$args
}
proc route_eco {args} {
  detailed_route {*}$args
}

# double width and spacing on the trunk, and the router's own hook holds it on met3 and met4
proc hold_clock_trunk {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    source $::corner_dir/trunk_rule.tcl
  }
  set ::clock_trunk_nets {}
  foreach net [trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend ::clock_trunk_nets [$net getName]
  }
  puts "clock trunk: [llength $::clock_trunk_nets] nets on met3 and met4 at double width and spacing"

  # west zone of the trunk hold in the signal route
  set west_queue [lindex [find_insts "*u_queue_u.u_sram_a.*" $::sram_masters] 0]
  set ::trunk_free_west [expr {[um [[$west_queue getBBox] xMin]] + $::trunk_free_width}]
  if {[info exists ::env(SPF_TRUNK_HOOK)]} {
    source $::env(SPF_TRUNK_HOOK)
  } else {
    puts "warning: no router hook, so the trunk layers are left to the global routes"
  }
}

# every net from the clock ports down to the clock pins
proc clock_tree_nets {{ports {clk pclk}}} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || !([tree_cell $inst] || [string match *sdlclkp* [[$inst getMaster] getName]])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}

# The repairs would buffer the tree's nets again and add stages to some branches, so the tree's nets
# and cells are held while they run.
proc hold_clock_tree {} {
  set ::held_clock_nets [get_nets [clock_tree_nets]]
  set ::held_clock_cells {}
  foreach net $::held_clock_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend ::held_clock_cells [get_cells -of_objects $pin]
    }
  }
  set_dont_touch $::held_clock_nets
  set_dont_touch $::held_clock_cells
}

proc release_clock_tree {} {
  unset_dont_touch $::held_clock_nets
  unset_dont_touch $::held_clock_cells
}

# Tree cells and gates keep empty sites beside them, so that the router can reach their pins from met3
# without a jog on met1 or met2 outside the cell.
proc pad_clock_cells {} {
  set cells {}
  foreach name [clock_tree_nets] {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [[$iterm getInst] getName]
      }
    }
  }
  set_placement_padding -instances [get_cells $cells] -left $::clock_cell_padding -right $::clock_cell_padding
  puts "clock cells: [llength $cells] padded by $::clock_cell_padding sites on each side"
}

# Repeaters, load gates and diodes from the antenna repair would change the tree, so the clock
# nets are held while it runs and then get metal bridges alone.
proc repair_antennas_outside_clocks {} {
  set clock_nets [get_nets [clock_tree_nets]]
  set_dont_touch $clock_nets
  repair_antennas $::diode_cell -ratio_margin $::antenna_ratio_margin
  unset_dont_touch $clock_nets
  repair_antennas $::diode_cell -ratio_margin $::antenna_ratio_margin -jumper_only
}

# parasitics of the routed layout at each corner, of which the timer takes the slow and fast ones
proc extract_corners {prefix} {
  dict for {corner rules} $::rc_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $::build_dir/${prefix}_$corner.spef
  }
  read_corner_spefs $prefix
}

proc read_corner_spefs {prefix} {
  read_spef -corner slow $::build_dir/${prefix}_slow.spef
  read_spef -corner fast $::build_dir/${prefix}_fast.spef
}

# the ageing on late delays alone, on the unscaled slow views
proc set_late_only_ageing {} {
  lassign $::ageing_cell_derates early late
  set_timing_derate -early -cell_delay $early
  set_timing_derate -late -cell_delay $late
  lassign $::ageing_sram_derates early late
  set_timing_derate -early -cell_delay $early [get_lib_cells */sky130_sram_*]
  set_timing_derate -late -cell_delay $late [get_lib_cells */sky130_sram_*]
}
