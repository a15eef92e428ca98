# keep the clock trunk on the clock layers through detailed routing
# the router may still drop below met3 for the way into a pin inside the cell
set_net_routing -layers $::clock_layers $::clock_trunk_nets
puts "router: [llength $::clock_trunk_nets] trunk nets held to $::clock_layers"

# The trunk is routed in a pass of its own ahead of the signal nets, while there is still room beside
# its pins for the double spacing. Among the signal nets the router wrote a fifth of the trunk as taper.
# The router leaves nets that are marked special as they are, so the signal nets are marked for this pass.
# The signal pass leaves the trunk alone, so this pass cures the trunk's own antennas, with metal bridges
# only: six leaf inputs on long trunk nets broke the rule when it skipped them.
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

# The signal route leaves the trunk as the first pass laid it. Routed again among the signal nets,
# a trunk net near crowded pins came out tapered, so the trunk nets are marked special for that pass.
proc route_signals {args} {
  set held {}
  foreach name $::clock_trunk_nets {
    set net [[ord::get_db_block] findNet $name]
    if {![$net isSpecial]} {
      $net setSpecial
      lappend held $net
    }
  }
  detailed_route {*}$args
  foreach net $held {
    $net clearSpecial
  }
  puts "router: signal nets routed around [llength $held] held trunk nets"
}
