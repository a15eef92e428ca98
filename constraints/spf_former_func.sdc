# clocks
create_clock -name clk -period 9.523 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# test controls
set flow_scan_free [expr {[info exists ::flow_scan_free] && $::flow_scan_free}]
if {!$flow_scan_free} {
    # Functional operation holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation holds test mode low, which puts the reset synchronizers in the reset path.
    set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] spf_former_common.tcl]

# cluster links and space-point output
set_input_delay {*}$clk_outside -max 3.8 $link_inputs
set_input_delay {*}$clk_outside -min 0.0 $link_inputs
set_output_delay {*}$clk_outside -max 4.8 $link_outputs
set_output_delay {*}$clk_outside -min 0.0 $link_outputs

# apb
set_input_delay {*}$pclk_outside -max 20.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 20.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# resets
# Both resets assert asynchronously and are released through two-stage synchronizers, and each reaches both bridge halves, so the raw pins only need to settle within one clk period.
set_max_delay 9.523 -ignore_clock_latency -from $resets
# Assertion is asynchronous and release is synchronized, so no hold requirement exists at the raw pins.
set_false_path -hold -from $resets


# Layout repair may leave the test pins free so that the shift paths get hold repair too. The pins
# are then held to settle within one clk cycle, which is no looser than any test needs.
if {$flow_scan_free} {
    set_input_delay {*}$clk_outside -max 0.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en test_mode}]
    # The scan ports get the shift mode's hold budget, and no setup budget within the functional period.
    set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
    set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
    set_input_delay {*}$pclk_outside -min 0.0 $pclk_scan_inputs
    set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_outputs
}
