# keep the clock trunk on the clock layers through detailed routing
# the router may still drop below met3 for the way into a pin inside the cell
set_net_routing -layers $::clock_layers $::clock_trunk_nets
puts "router: [llength $::clock_trunk_nets] trunk nets held to $::clock_layers"

# The trunk is routed in a pass of its own ahead of the signal nets, while there is still room beside
# its pins for the double spacing. The router leaves nets that are marked special as they are, and
# routes round their wires, so the other nets are marked for this pass. Trunk nets that still have
# wires (in the ECO) are loaded as they stand. The signal pass leaves the trunk alone, so this pass
# cures the trunk's own antennas, with metal bridges only.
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
# special nets. In the ECO the trunk nets whose pins changed have no wires, and are routed with the
# signal nets: a pass of their own found no way into pins under the signal wires (DRT-0073).
proc route_signals {args} {
  set held {}
  foreach name $::clock_trunk_nets {
    set net [[ord::get_db_block] findNet $name]
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net setSpecial
      lappend held $net
    }
  }
  detailed_route {*}$args
  foreach net $held {
    $net clearSpecial
  }
  puts "router: signal nets routed round [llength $held] held trunk nets"

  # With the trunk held, the ECO's route left four shorts between signal nets in the crowded west
  # margin, which finish_route did not mend (r36). A second call, with the trunk free to move, goes on
  # from those wires.
  detailed_route -check_only {*}$args
  set left [drt::detailed_route_num_drvs]
  if {$left > 0} {
    puts "router: $left violations left with the trunk held, routed again without the hold"
    detailed_route {*}$args
  }
}
