source [file dirname [info script]]/settings.tcl
source $flow_dir/procs.tcl

open_stage pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_uy [um [$core yMax]]

add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# supply bars of the rotated queues, as distances from a queue's lower edge
set queue [lindex [find_insts "*u_queue_u.u_sram_a.*" $sram_masters] 0]
set queue_y [um [[$queue getBBox] yMin]]
set queue_width [um [[$queue getMaster] getWidth]]
set bars [dict create]
foreach mterm [[$queue getMaster] getMTerms] {
  set name [$mterm getName]
  if {$name ni {vccd1 vssd1}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met4"} {
        continue
      }
      set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      dict lappend bars $name $centre [expr {$queue_width - $centre}]
      set bar_width [um [$box getDX]]
    }
  }
}
set bar_ground [tcl::mathfunc::min {*}[dict get $bars vssd1]]
set bar_ground_top [tcl::mathfunc::max {*}[dict get $bars vssd1]]
set bar_power [tcl::mathfunc::max {*}[dict get $bars vccd1]]

# met5 pairs keep clear of both bar straps (offsets are strap centres)
set pair_span [expr {2 * $strap5_width + $strap5_spacing}]
set bar_low [expr {$queue_y + $bar_ground - $bar5_width / 2 - $core_ly}]
set pair_low [expr {fmod($bar_low - $bar5_clearance - $pair_span, $strap5_pitch)}]
if {$pair_low < 0} {
  set pair_low [expr {$pair_low + $strap5_pitch}]
}
set strap5_offset [expr {$pair_low + $strap5_width / 2}]
foreach {bar width} [list $bar_ground $bar5_width $bar_ground_top $bar_width $bar_power $bar_width] {
  set low [expr {$queue_y + $bar - $width / 2 - $bar5_clearance - $core_ly}]
  set start [expr {fmod($low - $pair_low, $strap5_pitch)}]
  set end [expr {$start + $width + 2 * $bar5_clearance}]
  if {$start < $pair_span - 0.001 || $end > $strap5_pitch} {
    error "met5 strap pattern crosses the queue supply bar at [format %.2f $bar]"
  }
}

# core grid
define_pdn_grid -name core -starts_with POWER
add_pdn_ring -grid core -layers {met4 met5} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer met4 -width $strap4_width -spacing $strap4_spacing \
  -pitch $strap4_pitch -offset $strap4_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width $strap5_width -spacing $strap5_spacing \
  -pitch $strap5_pitch -offset $strap5_offset -extend_to_core_ring

# the queues' supply bars get met5 across the whole core, so the channels' met4 straps feed them.
# The top bars of both nets lie beside the north feeds and only 1.66 um apart, so they share one
# strap pair as wide as the bars. The grid builder drops the second of two such straps made by
# separate commands. The bottom ground bar also gets a full strap into the band's grid.
add_pdn_stripe -grid core -layer met5 -width $bar5_width -nets $ground_net \
  -offset [expr {$queue_y + $bar_ground - $core_ly}] -pitch $strap5_pitch -number_of_straps 1 -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width $bar_width -spacing [expr {$bar_ground_top - $bar_power - $bar_width}] \
  -nets [list $power_net $ground_net] -offset [expr {$queue_y + $bar_power - $core_ly}] -pitch $strap5_pitch \
  -number_of_straps 1 -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram supply pins join the met5 above them
define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $sram_grid_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# each channel of the north row feeds both nets from the north edge, so neither may have fewer straps there
set queues [lsort -real -index 0 [lmap inst [find_insts "*u_queue_*" $sram_masters] {
  list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
}]]
foreach west [lrange $queues 0 end-1] east [lrange $queues 1 end] {
  set channel [list [lindex $west 1] [lindex $east 0]]
  set counts {}
  foreach net_name [list $power_net $ground_net] {
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [um [$box yMax]] > $core_uy
            && [um [$box xMin]] > [lindex $channel 0] && [um [$box xMax]] < [lindex $channel 1]
            && [um [$box getDY]] > 100} {
          incr count
        }
      }
    }
    lappend counts $count
  }
  puts [format "north channel %.2f to %.2f: %d %s and %d %s straps at the north edge" {*}$channel \
    [lindex $counts 0] $power_net [lindex $counts 1] $ground_net]
  if {[lindex $counts 0] != [lindex $counts 1] || [lindex $counts 0] == 0} {
    error "north channel [format {%.2f to %.2f} {*}$channel] does not feed both nets alike"
  }
}

# feed points: west ends of met5, north ends of met4
set sources [open $build_dir/power_sources.txt w]
foreach net_name [list $power_net $ground_net] {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {min([um [$box getDX]], [um [$box getDY]])}]
      if {$layer eq "met5" && [um [$box xMin]] < $core_lx && [um [$box getDX]] > 100} {
        lappend points [format {["met5", %.2f, %.2f]} [expr {[um [$box xMin]] + $width / 2}] \
          [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
      } elseif {$layer eq "met4" && [um [$box yMax]] > $core_uy && [um [$box getDY]] > 100} {
        lappend points [format {["met4", %.2f, %.2f]} [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] \
          [expr {[um [$box yMax]] - $width / 2}]]
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: [llength $points] feed points at the west and north strap ends"
}
close $sources

save_stage pdn
