set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set design spf_former

# paths
set build_dir $root_dir/build/$design
if {[info exists ::env(SPF_BUILD_DIR)]} {
  set build_dir $::env(SPF_BUILD_DIR)
}
set netlist $build_dir/synth/synth.v
if {[info exists ::env(SPF_NETLIST)]} {
  set netlist $::env(SPF_NETLIST)
}
set sdc_file $root_dir/constraints/${design}_func.sdc
if {[info exists ::env(SPF_SDC)]} {
  set sdc_file $::env(SPF_SDC)
}

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
# run-time copy with the set flops' hidden contact, from scripts/cell_lef.py
set cell_lef $root_dir/build/corner/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
# run-time copies with a gate area on each input pin, from scripts/sram_lef.py
set macro_lefs {}
foreach master $sram_masters {
  lappend macro_lefs $root_dir/build/corner/lef/$master.lef
}
set rc_script $platform_dir/setRC.tcl
# the kit's extraction rules, max at the slow corner and min at the fast one
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create \
  slow $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
  typical $rc_rules_dir/rules.openrcx.sky130A.nom.calibre \
  fast $rc_rules_dir/rules.openrcx.sky130A.min.calibre]

# slow corner: the aged views once the corner is derived, else the kit's
set corner_dir $root_dir/build/corner
set aged_lib $corner_dir/sky130_fd_sc_hd__ss_100C_1v60_aged.lib
if {[file exists $aged_lib]} {
  set slow_libs [list $aged_lib]
  foreach master $sram_masters {
    lappend slow_libs $corner_dir/flow/${master}_ss_100C_1v60_aged.lib
  }
} else {
  set slow_libs [list $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
  foreach master $sram_masters {
    lappend slow_libs $kit_dir/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
  }
}

# late-only ageing: the unscaled slow views with the 6% on late delays alone, on top of the common
# derates (5% on cells, 15% on the typical-only SRAM views)
set unaged_libs [list $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
foreach master $sram_masters {
  lappend unaged_libs $kit_dir/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}
set ageing_cell_derates {0.95 1.113}
set ageing_sram_derates {0.85 1.219}

set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# floorplan (um, die origin at 0 0)
set die_area {0 0 3300 1728}
set core_margin 30
set core_area [list $core_margin $core_margin \
  [expr {[lindex $die_area 2] - $core_margin}] [expr {[lindex $die_area 3] - $core_margin}]]
set site unithd
set site_width 0.46
set row_height 2.72
set manufacturing_grid 0.005
set north_strip_height 20

# macros (core coordinates)
set queue_order {u_a u_b v_a v_b x_a x_b}
set queue_orient {u_a R90 u_b R270 v_a R90 v_b R270 x_a R90 x_b R270}
set queue_x0 150
set queue_channel 80
set table_order {0 1 2 3}
set store_order {lo hi}
set south_x0 0
set south_y0 40
set south_gap 72
set table_orient MX
set store_orient R0
set macro_halo 10

# sram pins on tracks route best with each top edge this far above a multiple of the grid step
set sram_top_step 6.9
set sram_top_offset 0.8

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4

# pins
set north_pin_layer met2
set north_pin_pitch 0.92
set west_pin_layer met3
set west_pin_pitch 2.72
set pin_size_north {0.28 2.0}
set pin_size_west {2.0 0.30}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set ring_width 10.0
set ring_spacing 2.0
set ring_core_offset 4.0
set strap4_width 3.2
set strap4_pitch 54.4
# at this phase every channel of the north row holds as many straps of each net, which pdn.tcl checks
set strap4_offset 4.2
set strap4_spacing 2.0
# met5 covers a tenth of the core per rail
set strap5_width 5.44
set strap5_pitch 54.4
set strap5_spacing 2.0
set bar5_width 4.0
set bar5_clearance 4.0
set sram_grid_halo 2.0

# placement
set target_utilization 0.56
set utilization_tolerance 0.03
set place_density 0.62
set north_channel_density 35
set south_channel_density 15
set west_margin_density 25
set east_strip_density 50
# second placement pass over the v array
set v_array_share 0.9
set v_array_margin 60
set v_array_density 45

# reset tree of the clk domain
set reset_columns 6
set reset_rows 3
set reset_groups 3
set reset_buffer sky130_fd_sc_hd__buf_16
# and the unit reset nets of at least this many loads, by regions of this size (um)
set unit_reset_tree_loads 200
set unit_reset_region 200
# and grouped again until the stage drives at most this many buffers
set unit_reset_top_buffers 4

# scan
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_pclk_chain 7
set sync_first_stage {*sync.stage1*}

# pclk flops and the APB slave beside the APB pins
set apb_region_width 130
set apb_region_margin 20

# registers ahead of SRAM inputs that move to their logic: data input slack at placement under this
# (ns), output slack at least this much more, and further than this from the driver (um)
set sram_input_pull_slack 1.0
set sram_input_pull_spare 2.0
set sram_input_pull_distance 50

# clock tree
set trunk_cell sky130_fd_sc_hd__clkinv_16
# a tap drives a light net, and its small input keeps the column-half nets light
set clock_tap_cell sky130_fd_sc_hd__clkinv_8
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
# close to the gate's delay and slew at the leaf load, so gated and ungated groups start together
set leaf_cell sky130_fd_sc_hd__clkbuf_4
set pclk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_root_offset 5
# leaf groups: weight (a flop 1, an SRAM clock pin 4) and half perimeter in um, from the typical
# corner's 150 ps at the register clock pins
set leaf_load 9
set leaf_span 70
set sram_clock_weight 4
set clock_columns 16
# leaf cells under one tap at most, so that a column half of 65 to 128 keeps its eight taps of about 13
set tap_leaves 16
set tap_span 400
set column_pull 0.4
set centre_pull 0.5
# taps under one column-half inverter, few enough that the taps the balance keeps large leave its net light
set column_taps 4
set clock_cell_padding 2
# balance by size: a cell whose output rises more than the step ahead of its level's latest takes
# the next smaller size, while its output slew at the slow corner stays within these (the leaf's
# from the typical corner's 150 ps at the clock pins)
set clock_balance_step 0.06
set clock_leaf_balance_slew 0.22
set clock_tap_balance_slew 0.31

# the ECO delays leaf groups, gated or not, that start more than this ahead of the latest sink
set eco_balance_window 0.45
# The smaller cell, ahead of one leaf input, is the shorter delay, for a group whose launched paths
# cannot take the usual one. On t76 the group of lanes 2 and 3's table read registers sat 0.75 ns
# ahead of the latest sink, with 0.267 ns of setup slack on one path that it launches. There clkbuf_4
# added 0.223 ns, clkbuf_16 0.232 ns and clkbuf_2 0.174 ns.
set eco_delay_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
# and adds none that leaves a path launched from the group with less setup slack than this
set eco_delay_setup_margin 0.05
# A delay cell keeps its group this far ahead of the latest sink, since routing its new nets made
# groups up to 0.039 ns later than their estimates (s13).
set eco_balance_guard 0.05
# A capture group delayed for setup stays no later than the latest sink, or within this of the earliest
# one, short of the 0.6 ns skew limit. The later rounds' routes and sign-off's extraction took the group
# of the u ingress's position flops 0.136 ns past 0.55 ns (s18, 0.686 ns).
set eco_capture_skew 0.45
# A delay cell that the legalizer put further than this from its loads is taken out (um).
set eco_delay_displacement 50
# and the taps ahead of groups within this of the latest sink are sized up first
set eco_latest_tap_window 0.06
set eco_latest_tap_passes 3
# The ECO sizes up tree cells whose extracted slew passes these, inner nets and nets into clock pins.
# Inner nets are held to 0.36 ns, which sized up one tap on t58. Under eight taps to a column-half
# inverter, the taps sized up from 0.35 ns overloaded the column-half nets (t45, t47).
# The typical corner reads 0.6 to 0.64 of the slow corner's slew at the clock pins, so 0.23 ns keeps
# them under 150 ps there (161 ps at 0.27 ns on t31, 151.7 ps at 0.239 ns on s13).
set clock_repair_slew 0.36
set clock_repair_sink_slew 0.23

# timing repair
# the ECO buffers SRAM address and mask pins whose slew passes this
set sram_pin_eco_slew 0.55
# and the nets after input buffers whose slew passes this
set port_buffer_eco_slew 0.65
set sram_pin_buffer sky130_fd_sc_hd__buf_4
set setup_margin 0.0
# the ECO's later rounds size up cells in place on paths with less setup slack than this, while the
# nets into them keep 15% of the data slew limit in hand
set eco_sizing_slack 0.15
set eco_sizing_data_slew 0.6375
set hold_margin 0.05

# routing
set route_layer_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
# The signal route holds the routed trunk, except the nets with a pin in the west margin or within
# this distance of the north row's west end, where the APB, pclk and entry-gate nets need room round it.
set trunk_free_width 120

# finishing
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
