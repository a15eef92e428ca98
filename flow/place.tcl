source [file dirname [info script]]/settings.tcl
source $flow_dir/procs.tcl

open_stage scan_swap
set block [ord::get_db_block]
set ::flow_scan_free 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# partial blockages over the channels keep room for the trunks and read data,
# while the capture registers can still sit at the macro pins
proc row_channels {pattern_list} {
  set boxes {}
  foreach pattern $pattern_list {
    lappend boxes [[lindex [find_insts $pattern $::sram_masters] 0] getBBox]
  }
  set channels {}
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lappend channels [list [expr {[um [$west xMax]] + $::macro_halo}] [um [$west yMin]] \
      [expr {[um [$east xMin]] - $::macro_halo}] [um [$west yMax]]]
  }
  return $channels
}
set north_row {}
foreach queue $queue_order {
  lassign [split $queue _] view half
  lappend north_row "*u_queue_$view.u_sram_$half.*"
}
set south_row {}
foreach lane $table_order {
  lappend south_row "*gen_lane.$lane.u_lane.u_table.*"
}
foreach half $store_order {
  lappend south_row "*u_store.u_sram_$half.*"
}
foreach channel [row_channels $north_row] {
  create_blockage -region $channel -max_density $north_channel_density
}
foreach channel [row_channels $south_row] {
  create_blockage -region $channel -max_density $south_channel_density
}

# the west margin and east strip sit where the pair generator and arbiter pull
# their cells, and full margins left more nets across them than tracks
set west_queue [lindex [find_insts "*u_queue_u.u_sram_a.*" $sram_masters] 0]
set east_queue [lindex [find_insts "*u_queue_x.u_sram_b.*" $sram_masters] 0]
set core [$block getCoreArea]
set margin_top [expr {[um [$core yMax]] - $north_strip_height}]
set margin_bottom [expr {[um [[$west_queue getBBox] yMin]] - $macro_halo}]
create_blockage -region [list [um [$core xMin]] $margin_bottom \
  [expr {[um [[$west_queue getBBox] xMin]] - $macro_halo}] $margin_top] -max_density $west_margin_density
create_blockage -region [list [expr {[um [[$east_queue getBBox] xMax]] + $macro_halo}] $margin_bottom \
  [um [$core xMax]] $margin_top] -max_density $east_strip_density

global_placement -timing_driven -density $place_density -skip_io

# The v array and the lanes' select trees behind it pack into one dense block, whose wires overflowed the
# band around it. A second pass caps the density over the box that the array took, and spreads it in place.
proc unit_box {pattern share margin} {
  set xs {}
  set ys {}
  foreach inst [find_insts $pattern] {
    lassign [$inst getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set last [expr {[llength $xs] - 1}]
  set low [expr {int((1 - $share) / 2 * $last)}]
  set high [expr {int((1 + $share) / 2 * $last)}]
  return [list [expr {[lindex $xs $low] - $margin}] [expr {[lindex $ys $low] - $margin}] \
    [expr {[lindex $xs $high] + $margin}] [expr {[lindex $ys $high] + $margin}]]
}
set spread_box [unit_box "u_pair_gen.gen_v_entry.*" $v_array_share $v_array_margin]

# An array placed at the core's edge would give a box past the die, which stops the flow (ODB-1014).
lassign $spread_box box_left box_bottom box_right box_top
set spread_box [list [expr {max($box_left, [um [$core xMin]])}] [expr {max($box_bottom, [um [$core yMin]])}] \
  [expr {min($box_right, [um [$core xMax]])}] [expr {min($box_top, [um [$core yMax]])}]]
puts "v array box $spread_box, density at most $v_array_density%"
create_blockage -region $spread_box -max_density $v_array_density
global_placement -timing_driven -density $place_density -skip_io -incremental

save_stage place
