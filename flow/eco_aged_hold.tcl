source [file dirname [info script]]/settings.tcl
source $flow_dir/procs.tcl
source $flow_dir/corners.tcl

# The other rounds repair hold at the scaled slow corner and at ff. The scaled views put 1.06 on the
# launch side of a hold check as well, and a derate applies to every corner of a session, so this
# round times the finished layout on its own, on the unscaled slow views with the ageing on late
# delays alone, as the late-only ageing check does, and repairs hold there. It runs once for each
# mode, since in shift mode the reset pins reach the flops directly through the test mode bypass.
set mode [expr {[info exists ::env(SPF_ECO_MODE)] ? $::env(SPF_ECO_MODE) : "func"}]
if {$mode eq "shift"} {
  set sdc_file $root_dir/constraints/${design}_shift.sdc
}
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}
foreach lib $unaged_libs {
  read_liberty $lib
}
read_db $build_dir/eco.odb
set block [ord::get_db_block]
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}
set_late_only_ageing
# removal is timed with hold
set sta_recovery_removal_checks_enabled 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hold_clock_trunk
read_spef $build_dir/final_slow.spef

set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "eco: late-only hold and removal in %s mode %.3f ns against the margin of %.3f ns" $mode $hold $hold_margin]
if {$hold >= $hold_margin} {
  puts "eco: late-only hold repair not needed in $mode mode"
  exit
}

remove_fillers
set before [net_pins]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
hold_clock_tree
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
finish_eco $before {}

# the parasitics of every corner, as the other rounds leave them
dict for {corner rules} $rc_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/final_$corner.spef
}
read_spef $build_dir/final_slow.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
