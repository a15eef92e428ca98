# keep the clock trunk on the clock layers through detailed routing
# the router may still drop below met3 for the way into a pin inside the cell
set_net_routing -layers $::clock_layers $::clock_trunk_nets
puts "router: [llength $::clock_trunk_nets] trunk nets held to $::clock_layers"

# The trunk is routed in a pass of its own ahead of the signal nets, while there is still room beside
# its pins for the double spacing. The router leaves nets that are marked special as they are, and
# routes round their wires, so the other nets are marked for this pass. The signal pass leaves most
# of the trunk alone, so this pass cures the trunk's own antennas, with metal bridges only.
suppress_message DRT 9828
proc route_clock_trunk {args} {
  set trunk [dict create]
  foreach name $::clock_trunk_nets {
    dict set trunk $name 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $trunk [$net getName]]} {
      $net setSpecial
      lappend held $net
    }
  }
  detailed_route {*}$args -no_timing -bridge_antennas -first_nets $::clock_trunk_nets
  foreach net $held {
    $net clearSpecial
  }
  puts "router: trunk routed ahead of [llength $held] signal nets"
}

# Routed again among the signal nets, the trunk came out tapered on 76 nets (1,944 um of wire on r35),
# where the router moved it to make way. The signal pass therefore holds the routed trunk nets as
# special nets, except those with a pin in the west zone: held there, the trunk left the APB and
# pclk nets no way round it, and a data net went to the die's edge and back (1.814 ns, s6).
proc route_signals {args} {
  set block [ord::get_db_block]
  set west_edge [expr {round($::trunk_free_west * [$block getDbUnitsPerMicron])}]
  set held {}
  set free 0
  foreach name $::clock_trunk_nets {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set edges {}
    foreach iterm [$net getITerms] {
      lappend edges [[[$iterm getInst] getBBox] xMin]
    }
    foreach bterm [$net getBTerms] {
      lappend edges [[$bterm getBBox] xMin]
    }
    if {[tcl::mathfunc::min {*}$edges] < $west_edge} {
      incr free
      continue
    }
    $net setSpecial
    lappend held $net
  }
  detailed_route {*}$args
  foreach net $held {
    $net clearSpecial
  }
  puts "router: signal nets routed round [llength $held] held trunk nets, $free trunk nets free in the west zone"
  close_route {*}$args
}

# The ECO routes with the trunk free to move.
proc route_eco {args} {
  detailed_route {*}$args
  close_route {*}$args
}

# With the trunk held, one route left four shorts between signal nets in the crowded west margin (r36),
# and without it, one of the ECO left three, which ten rounds did not mend (r37). A second call goes on
# from those wires with the trunk free to move.
proc close_route {args} {
  detailed_route -check_only {*}$args
  set left [drt::detailed_route_num_drvs]
  if {$left > 0} {
    puts "router: $left violations left, routed again"
    detailed_route {*}$args
  }
}
