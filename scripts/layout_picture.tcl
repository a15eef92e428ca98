set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]

# display controls and highlights need the gui, even offscreen
if {![gui::enabled]} {
  error "run openroad with -gui"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# nets from a clock port through buffers, inverters and clock gates
proc clock_nets {block port} {
  set pending [list [[$block findBTerm $port] getNet]]
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!([regexp {__(clk)?(buf|inv|dly)} $master] && $pin eq "A")
          && !([regexp {__sdlclkp_} $master] && $pin eq "CLK")} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# clock view: macros as outlines, the trunk above the taps yellow, the taps' nets green and pclk
# cyan; the nets into the clock pins would hide the rest
if {[info exists ::env(PICTURE_MODE)] && $::env(PICTURE_MODE) eq "clock"} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach net [clock_nets $block clk] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set group 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^clk_(tap|delay)_} [[$iterm getInst] getName]]} {
        set group 5
      }
    }
    gui::highlight_net [$net getName] $group
  }
  foreach net [clock_nets $block pclk] {
    gui::highlight_net [$net getName] 2
  }
}

# the gui saves its window unless an area is given
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1400 $::env(PICTURE_PNG)
