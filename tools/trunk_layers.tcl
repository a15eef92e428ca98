# keep the clock trunk on the clock layers through detailed routing
# the router may still drop below met3 for the way into a pin inside the cell
set_net_routing -layers $::clock_layers $::clock_trunk_nets
puts "router: [llength $::clock_trunk_nets] trunk nets held to $::clock_layers"

# the later full route loads the trunk's wires and should move them last
set ::clock_trunk_route_args [list -first_nets $::clock_trunk_nets]

# The trunk is routed in a pass of its own ahead of the signal nets, while there is still room beside
# its pins for the double spacing. Among the signal nets the router wrote a fifth of the trunk as taper.
# The router leaves nets that are marked special as they are, so the signal nets are marked for this pass.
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
  detailed_route {*}$args -no_timing -skip_antennas -first_nets $::clock_trunk_nets
  foreach net $held {
    $net clearSpecial
  }
  puts "router: trunk routed ahead of [llength $held] signal nets"
}
