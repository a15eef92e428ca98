# equivalence of the last netlist with the RTL

EQ_DIR ?= $(LAYOUT_DIR)/equivalence
EQ_NETLIST ?= $(if $(wildcard $(LAYOUT_DIR)/final.v),$(LAYOUT_DIR)/final.v,$(EQ_DIR)/placed.v)
EQ_CLOCKS := clk pclk
EQ_THREADS ?= 4
EQ_WALL_S ?= 1800
# Registers are paired one to one with the RTL's, each copy of a clock gate counts as the gate, and
# a gate is compared as the enable of its flops, since copies of three sizes were left unpaired (t20).
EQ_CLAIM ?= registers=paired cloned_gates=allow clock_gates=as_enables

# placed netlist, after the scan chains are stitched
$(EQ_DIR)/placed.v: $(LAYOUT_DIR)/detail_place.odb scripts/write_netlist.tcl
	mkdir -p $(EQ_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ laypnr -threads $(EQ_THREADS) -no_init -exit -log $(EQ_DIR)/placed.log \
		scripts/write_netlist.tcl > /dev/null || { tail -n 20 $(EQ_DIR)/placed.log >&2; exit 1; }

# reference and netlist copy without scan_out, job file
# The checker refuses inputs in its working folder and paths through the build link, so each
# run has its own folder with the inputs in in/ and is started from the resolved path.
# Listing both clocks needs control_rule off, so glitches on clocks and resets and the clock
# domain crossings go unchecked here.
define equivalence_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(SYNTH_RTL) > $(1)/ref.log 2>&1 \
		|| { tail -n 20 $(1)/ref.log >&2; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/\boutput\s*\[7:0\]\s*scan_out\s*;/wire [7:0] scan_out;/' \
		$(2) > $(1)/in/net.v
	! grep -Eq '^\s*output\b.*\bscan_out\b' $(1)/in/net.v
	cp -r $(SYNTH_STAGES) $(1)/in/stages
	libraries=$$(realpath $(SYNTH_LIBS) | paste -sd,) && printf '%s\n' \
		'input_paths:' \
		'  - [in/ref.v, in/ref.v.boxes]' \
		'  - [in/net.v, in/ref.v.boxes]' \
		'verilog_design1_top: $(SYNTH_TOP)' \
		'verilog_design2_top: $(SYNTH_TOP)' \
		"liberty_files: [$$libraries]" \
		$(foreach key,$(EQ_CLAIM),'$(subst =,: ,$(key))') \
		'golden_x: free' \
		'coarse_cells: true' \
		'clock: [$(call join_commas,$(EQ_CLOCKS))]' \
		'control_rule: off' \
		'constants: {scan_en: 0, test_mode: 0}' \
		'hints: [in/stages]' \
		'threads: $(EQ_THREADS)' \
		'budget_wall_s: $(EQ_WALL_S)' \
		'report_json: report.json' \
		'log_file: eqcheck.log' > $(1)/job.yaml
endef

.PHONY: equivalence equivalence-fault equivalence-fault-gate
equivalence: $(EQ_NETLIST) $(SYNTH_DIR)/synth.v $(SYNTH_LIBS)
	$(call equivalence_inputs,$(EQ_DIR)/run,$(EQ_NETLIST))
	cd "$$(realpath $(EQ_DIR)/run)" && /usr/bin/time -f 'eqcheck %e s %M kB' -o eqcheck.time \
		eqcheck --config job.yaml > eqcheck.out 2>&1 \
		|| { grep -E 'Verdict|difference|diagnosis' eqcheck.out | head -n 12 >&2; cat eqcheck.time >&2; exit 1; }
	grep -o 'Verdict: .*(exit 0)' $(EQ_DIR)/run/eqcheck.out
	cat $(EQ_DIR)/run/eqcheck.time

# Under paired registers the checker names the differing points of a fault but cannot pair every
# register in a counterexample, so a fault ends as exit 2 with a found difference, or as exit 1.
fault_found = { test $(1) -eq 1 || { test $(1) -eq 2 && grep -q 'Found difference: NOT VERIFIED (INCONCLUSIVE: unmatched-registers)' eqcheck.out; }; }

# one and2 of the netlist turned into an or2 must be found as a difference
equivalence-fault: $(EQ_NETLIST) $(SYNTH_DIR)/synth.v $(SYNTH_LIBS)
	$(call equivalence_inputs,$(EQ_DIR)/fault,$(EQ_NETLIST))
	perl -pi -e 'if (!$$swapped && s/\bsky130_fd_sc_hd__and2_(\d+) /sky130_fd_sc_hd__or2_$$1 /) { $$swapped = 1; print STDERR "swapped: $$_" } END { exit !$$swapped }' \
		$(EQ_DIR)/fault/in/net.v
	cd "$$(realpath $(EQ_DIR)/fault)" && { /usr/bin/time -f 'eqcheck %e s %M kB' -o eqcheck.time \
		eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; } \
		&& grep -E 'Found difference|Verdict' eqcheck.out && cat eqcheck.time && $(call fault_found,$$status)

# one copied clock gate given another gate's enable must be found as a difference
equivalence-fault-gate: $(EQ_NETLIST) $(SYNTH_DIR)/synth.v $(SYNTH_LIBS) scripts/gate_enable_fault.py
	$(call equivalence_inputs,$(EQ_DIR)/fault_gate,$(EQ_NETLIST))
	python3 scripts/gate_enable_fault.py $(EQ_DIR)/fault_gate/in/net.v > $(EQ_DIR)/fault_gate/net.v
	mv $(EQ_DIR)/fault_gate/net.v $(EQ_DIR)/fault_gate/in/net.v
	cd "$$(realpath $(EQ_DIR)/fault_gate)" && { /usr/bin/time -f 'eqcheck %e s %M kB' -o eqcheck.time \
		eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; } \
		&& grep -E 'Found difference|Verdict' eqcheck.out && cat eqcheck.time && $(call fault_found,$$status)
