proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_libs
}

proc read_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {stage} {
  read_libs
  read_db $::build_dir/$stage.odb
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

# flat names hold the hierarchy as escaped text, so compare them with dots only
proc plain_name {name} {
  return [string map {"\\" "" "/" "." "\[" "." "\]" ""} $name]
}

proc find_insts {pattern {masters {}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[llength $masters] && [lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    if {[string match $pattern [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the router's own hook ties its estimates to the extraction rules
proc use_extraction_estimates {} {
  if {[info exists ::env(SPF_ESTIMATE_HOOK)]} {
    source $::env(SPF_ESTIMATE_HOOK)
  } else {
    puts "warning: no estimate hook, so wires are estimated from the platform's values"
  }
}

# lower edge of the north macro row and upper edge of the south row
proc band_edges {} {
  set north_row_bottom 1e9
  foreach inst [find_insts "*u_queue_*" $::sram_masters] {
    set north_row_bottom [expr {min($north_row_bottom, [um [[$inst getBBox] yMin]])}]
  }
  set south_row_top 0
  foreach inst [find_insts "*" $::sram_masters] {
    set top [um [[$inst getBBox] yMax]]
    if {$top < $north_row_bottom} {
      set south_row_top [expr {max($south_row_top, $top)}]
    }
  }
  return [list $north_row_bottom $south_row_top]
}

# The layout leaves test_mode free with the scan enable, which would time the reset bypass from rst_n
# and test_mode into every reset pin. Both modes hold it, so the layout takes the functional value.
proc hold_test_mode {} {
  set_case_analysis 0 [get_ports test_mode]
}

# Timing holds test_mode by case analysis, which also hides its buffer tree from the slew and load
# repair. Sign-off reads the limits on every net, so the repair runs with the port free.
proc repair_limits {} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  hold_test_mode
}

# pins of every net, to find the nets whose wires an edit left stale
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

# Nets whose pins changed since the snapshot, and the nets named, are routed again. The fillers then
# go back and the final views are written.
proc finish_eco {before rerouted} {
  set block [ord::get_db_block]
  set after [net_pins]
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]
        || [dict exists $rerouted $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco: $changed nets to route again"
  global_route -end_incremental
  repair_antennas_outside_clocks
  route_eco -output_drc $::build_dir/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer $::top_signal_layer

  check_antennas -report_file $::build_dir/eco_antenna.rpt

  filler_placement $::fill_cells
  global_connect
  check_placement

  write_db $::build_dir/eco.odb
  write_db $::build_dir/final.odb
  write_def $::build_dir/final.def
  write_verilog $::build_dir/final.v
  write_verilog -include_pwr_gnd $::build_dir/final_pg.v
}
