# the aged corner scales every cell delay by 1.06, the capture clock and the hold launch included,
# which makes setup and hold optimistic; this run reads the unscaled slow library and puts the
# ageing on the late side alone, on top of the 5% (cells) and 15% (SRAM) derates
source [file dirname [info script]]/../flow/settings.tcl
source $flow_dir/corners.tcl

set mode $::env(AGED_MODE)
set def_file $::env(AGED_DEF)
set spef_file $::env(AGED_SPEF)
set mode_sdc $root_dir/constraints/${design}_${mode}.sdc
foreach file [list $def_file $spef_file $mode_sdc] {
  if {![file exists $file]} {
    puts "aged timing: missing $file"
    exit 2
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $unaged_libs {
  read_liberty $lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# late 1.06 x 1.05 on cells and 1.06 x 1.15 on the typical-only SRAM views
set_late_only_ageing
read_spef $spef_file

# removal is read with hold, so both must be on
set sta_recovery_removal_checks_enabled 1
set endpoints [llength [get_pins -hierarchical */D]]
if {$endpoints == 0} {
  puts "aged timing: no register endpoints in $def_file"
  exit 2
}

report_checks -path_delay max -digits 3 -format full_clock_expanded
report_checks -path_delay min -digits 3 -format full_clock_expanded
report_check_types -min_delay -max_delay -recovery -removal -digits 3 -violators

set failed 0
foreach {check kind} {max setup min "hold and removal"} {
  set slack [sta::worst_slack_cmd $check]
  if {$slack > 1e20} {
    puts "aged timing: $mode has no $kind paths"
    exit 2
  }
  set slack [expr {$slack * 1e9}]
  puts [format "aged timing: %s %s worst slack %.3f ns (late-only ageing)" $mode $kind $slack]
  if {$slack < 0} {
    set failed 1
  }
}
exit $failed
