set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Probe cells block every metal layer, lpflow cells need a second supply and the scan flops come in by the later swap.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}

# register rules
# The lanes hold equal copies of the x array from reset on, and they must stay four copies so that each lane reads its own.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set options {}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
    lappend options -define $define
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$::env(SYNTH_RTL)

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# Always-enabled clock gates would otherwise be removed, and the tree relies on every gate.
set clock_gates {}
foreach cell [get_cells -hierarchical *.u_cell] {
    if {[string match sky130_fd_sc_hd__sdlclkp* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {$clock_gates eq ""} {
    error "synthesis: no spf_clock_gate cell found"
}
set_dont_touch $clock_gates
puts "synthesis: [llength $clock_gates] clock gates kept"

# The SRAM read data leaves on the falling edge, and a half-cycle path loses about a tenth of the tree latency more in layout than the estimate shows.
set_clock_uncertainty -setup 0.75 -fall_from [get_clocks clk] -rise_to [get_clocks clk]
set_clock_uncertainty -setup 0.75 -rise_from [get_clocks clk] -fall_to [get_clocks clk]

# synthesis, with the inner stages kept for the equivalence check
set stages {}
if {$::env(SYNTH_STAGES) ne ""} {
    set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stages

# results
set out $::env(SYNTH_OUT)
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
report_check_types -violators > $out/limits.txt
