source [file dirname [info script]]/settings.tcl
source $flow_dir/procs.tcl

open_stage scan_stitch
set block [ord::get_db_block]
set ::flow_scan_free 1
read_sdc $sdc_file
hold_test_mode
source $rc_script
use_extraction_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The clk reset synchronizer and its test bypass drive every flop of the domain. They are moved to
# the centre of the band, where the clock branches too, so the reset tree reaches the far corners in
# half the length it needs from the west edge.
lassign [band_edges] north_row_bottom south_row_top
set core [$block getCoreArea]
set centre_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
set centre_y [expr {($north_row_bottom + $south_row_top) / 2}]
set dbu [$block getDbUnitsPerMicron]
set released [[[lindex [find_insts "u_clk_reset_sync.u_sync.q*"] 0] findITerm Q] getNet]
set bypass {}
foreach iterm [$released getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend bypass [$iterm getInst]
  }
}
if {[llength $bypass] != 1} {
  error "the clk reset synchronizer drives [llength $bypass] cells besides the scan chain, not one bypass"
}
foreach inst [concat [find_insts "u_clk_reset_sync.*"] $bypass] {
  $inst setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
  puts "moved [$inst getName] to the band centre"
}

# Each unit's reset stage and its test bypass go to the middle of the flops that they reset. Left where
# the placer put them, a stage sat 1.5 mm from the arbiter and its reset net became a chain of 30 buffers.
foreach stage [find_insts "*u_reset_*.released*"] {
  set bypass_mux ""
  foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
      set bypass_mux [$iterm getInst]
    }
  }
  if {$bypass_mux eq ""} {
    error "reset stage [$stage getName] drives no bypass mux"
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$bypass_mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  set x [expr {round($sum_x / $loads)}]
  set y [expr {round($sum_y / $loads)}]
  foreach inst [list $stage $bypass_mux] {
    $inst setLocation $x $y
  }
  puts [format "reset stage %-44s %5d loads, moved to %.1f %.1f" [$stage getName] $loads [um $x] [um $y]]
}

# The pclk flops and the APB slave go beside the APB pins, so that the pclk tree is one driver and a
# few leaf buffers. Left free, the placer drew them 1 mm east, towards the bridge's clk half.
set apb_ys {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(p[a-z]+|presetn)(\[|$)} [$bterm getName]]} {
    lappend apb_ys [um [[$bterm getBBox] yMin]]
  }
}
set apb_ys [lsort -real $apb_ys]
set apb_cells [find_insts "u_apb_slave.*"]
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  lappend apb_cells [$iterm getInst]
}
set apb_cells [lsort -unique $apb_cells]
set apb_columns [expr {int(ceil(sqrt([llength $apb_cells] * $apb_region_width / ([lindex $apb_ys end] - [lindex $apb_ys 0]))))}]
set apb_rows [expr {int(ceil(double([llength $apb_cells]) / $apb_columns))}]
set apb_step_x [expr {$apb_region_width / $apb_columns}]
set apb_step_y [expr {([lindex $apb_ys end] - [lindex $apb_ys 0]) / $apb_rows}]
set index 0
foreach inst $apb_cells {
  set x [expr {[um [$core xMin]] + $apb_region_margin + ($index % $apb_columns) * $apb_step_x}]
  set y [expr {[lindex $apb_ys 0] + ($index / $apb_columns) * $apb_step_y}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr index
}
puts "apb: [llength $apb_cells] cells moved beside the APB pins"

# Left to repair_design, the reset net became chains of 30 and more slew buffers. Its loads are
# split first into a grid of regions, each with a buffer at its centre of mass, and the regions
# into column groups, so that repair_design only fills in below the region buffers.
set reset_net [[[lindex $bypass 0] findITerm X] getNet]
proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [um [expr {$sum_x / [llength $pins]}]] [um [expr {$sum_y / [llength $pins]}]]]
}
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set column_width [expr {([um [$core xMax]] - $core_lx) / $reset_columns}]
set row_height [expr {([um [$core yMax]] - $core_ly) / $reset_rows}]
set regions [dict create]
foreach iterm [$reset_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min($reset_columns - 1, int(([um $x] - $core_lx) / $column_width))}]
  set row [expr {min($reset_rows - 1, int(([um $y] - $core_ly) / $row_height))}]
  dict lappend regions [list $column $row] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set groups [dict create]
set reset_tree {}
dict for {region pins} $regions {
  lassign $region column row
  set buffer [insert_buffer -buffer_cell $reset_buffer -load_pins $pins -location [centroid $pins] \
    -buffer_name reset_region_${column}_$row -net_name reset_region_${column}_$row]
  dict lappend groups [expr {$column * $reset_groups / $reset_columns}] "[get_full_name $buffer]/A"
  lappend reset_tree $buffer
}
dict for {group pins} $groups {
  lappend reset_tree [insert_buffer -buffer_cell $reset_buffer -load_pins $pins -location [centroid $pins] \
    -buffer_name reset_group_$group -net_name reset_group_$group]
}

# The raw rst_n reaches the synchronizer and its test bypass at the band centre within one clk period.
# Left to the repairs it became a chain of 45 buffers and 11.9 ns, so two large repeaters carry it there.
set raw_net [[$block findBTerm rst_n] getNet]
set raw_pins {}
foreach iterm [$raw_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend raw_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
lassign [centroid $raw_pins] raw_x raw_y
set pin_box [[$block findBTerm rst_n] getBBox]
set pin_x [um [$pin_box xMax]]
set pin_y [um [$pin_box yMin]]
set raw_far [insert_buffer -buffer_cell $reset_buffer -load_pins $raw_pins -location [list $raw_x $raw_y] \
  -buffer_name reset_raw_far -net_name reset_raw_far]
set raw_near [insert_buffer -buffer_cell $reset_buffer -load_pins [list "[get_full_name $raw_far]/A"] \
  -location [list [expr {($pin_x + $raw_x) / 2}] [expr {($pin_y + $raw_y) / 2}]] \
  -buffer_name reset_raw_near -net_name reset_raw_near]
lappend reset_tree $raw_far $raw_near
puts [format "raw reset: %d loads, repeaters at %.0f %.0f and halfway from the pin" [llength $raw_pins] $raw_x $raw_y]

# A unit's reset net of many loads gets a buffer at the centre of mass of each square region of its
# loads. Left to repair_design, the arbiter's net of 926 loads became a chain of 35 buffers, 9 ns
# after routing, and missed recovery at the free map by 0.67 ns.
foreach stage [find_insts "*u_reset_*.released*"] {
  set unit_net ""
  foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
      set unit_net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set unit_regions [dict create]
  set loads 0
  foreach iterm [$unit_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set key [list [expr {int([um $x] / $unit_reset_region)}] [expr {int([um $y] / $unit_reset_region)}]]
      dict lappend unit_regions $key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr loads
    }
  }
  if {$loads < $unit_reset_tree_loads} {
    continue
  }
  regexp {u_reset_(\w+)} [$stage getName] -> unit
  set part 0
  set level {}
  dict for {key pins} $unit_regions {
    set buffer [insert_buffer -buffer_cell $reset_buffer -load_pins $pins -location [centroid $pins] \
      -buffer_name reset_${unit}_region_[incr part] -net_name reset_${unit}_region_$part]
    lappend reset_tree $buffer
    lappend level [list $key "[get_full_name $buffer]/A"]
  }

  # The region buffers are grouped again in squares twice as wide at each level, each group under a
  # buffer at its centre, until a level holds at most a few buffers. Left to repair_design, the
  # ranker's 29 region buffers hung from one chain of 20 buffers, 6.5 ns after routing, which missed
  # recovery by 0.78 ns (t70), and 17 group buffers from a chain of 27 (t73).
  set grouped 0
  while {[llength $level] > $unit_reset_top_buffers} {
    set groups [dict create]
    foreach item $level {
      lassign $item key pin
      lassign $key column row
      dict lappend groups [list [expr {$column / 2}] [expr {$row / 2}]] $pin
    }
    set level {}
    dict for {group pins} $groups {
      if {[llength $pins] == 1} {
        lappend level [list $group [lindex $pins 0]]
        continue
      }
      set buffer [insert_buffer -buffer_cell $reset_buffer -load_pins $pins -location [centroid $pins] \
        -buffer_name reset_${unit}_group_[incr grouped] -net_name reset_${unit}_group_$grouped]
      lappend reset_tree $buffer
      lappend level [list $group "[get_full_name $buffer]/A"]
    }
  }
  puts "reset tree of $unit: $loads loads under $part region buffers in $grouped groups"
}

# the repairs would take the tree apart again
set_dont_touch $reset_tree
puts "reset tree: [dict size $groups] groups, [dict size $regions] regions"

# A register between a deep cone and an SRAM input has time to spare on its output wire, but both of
# its nets have two pins, so the placer may leave it anywhere between its logic and the macro. The
# head sets' write_next sat 550 um south of its logic, beside the store, and its wire took the 0.9 ns
# that the cone lacked under the late-only ageing (s16). Such a register moves to its data driver,
# ahead of the port buffers and repairs, while it still drives the macro pin itself.
estimate_parasitics -placement
set pulled 0
set seen [dict create]
foreach sram [find_insts "*" $sram_masters] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set register ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
        set register [$driver getInst]
        set output [$driver getMTerm]
      }
    }
    if {$register eq "" || [dict exists $seen [$register getName]]
        || [set data [$register findITerm D]] eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    dict set seen [$register getName] 1
    set source ""
    foreach driver [[$data getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set source [$driver getInst]
      }
    }
    if {$source eq "" || [[$source getMaster] isBlock]} {
      continue
    }
    set name [$register getName]
    set data_slack [get_property [get_pins $name/D] slack_max]
    set output_slack [get_property [get_pins $name/[$output getName]] slack_max]
    lassign [$register getLocation] register_x register_y
    lassign [$source getLocation] source_x source_y
    set distance [um [expr {abs($register_x - $source_x) + abs($register_y - $source_y)}]]
    if {$data_slack >= $sram_input_pull_slack || $output_slack < $data_slack + $sram_input_pull_spare
        || $distance <= $sram_input_pull_distance} {
      continue
    }
    $register setLocation $source_x $source_y
    incr pulled
    puts [format "sram input register %s moved %.0f um to its logic (data slack %.3f ns, output %.3f ns)" \
      $name $distance $data_slack $output_slack]
  }
}
puts "sram input registers moved to their logic: $pulled"

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# repair_design also builds the scan_en buffer tree, from the slew and load limits
estimate_parasitics -placement
repair_limits

# the channel limits are for global placement only, and legalization keeps to the halos and the strip
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# setup repair with ideal clocks, keeping logic and pins
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# scan enable tree
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
set buffers 0
set widest 0
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set loads [llength [$net getITerms]]
  set widest [expr {max($widest, $loads)}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
puts "scan_en tree: $buffers buffers, largest fanout $widest"
report_design_area

save_stage detail_place
write_def $build_dir/detail_place.def
