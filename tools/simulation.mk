# four-state simulation of the RTL

SIM_DIR ?= build/spf_former/sim
SIM_KIT := $(KIT_REF)/sky130_fd_sc_hd/verilog
SIM_MODELS := $(sort $(wildcard sim/*.v)) $(SIM_KIT)/primitives.v $(SIM_KIT)/sky130_fd_sc_hd.v
SIM_FLAGS := -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 4

bench_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[2]))["bench"][sys.argv[1]]; print(value if isinstance(value, str) else " ".join(value))' $(1) $(DESIGN_JSON) 2>/dev/null)
BENCH_TOP := $(call bench_field,top)
BENCH_FILES := $(call bench_field,files)
CLK_PERIOD_NS := $(shell python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' $(DESIGN_JSON) 2>/dev/null)

# top-level testbench, every run of design.json. A run that asks Verilator for a random start
# (+verilator+rand+reset+2) gets the simulator's two-state random start of the design, with the same seed.
.PHONY: bench-sim
bench-sim: $(DESIGN_JSON) $(SYNTH_RTL) $(BENCH_FILES)
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_FILES)" -a -n "$(CLK_PERIOD_NS)" || { echo "bench-sim: design.json lacks the bench or the clk period" >&2; exit 1; }
	rm -rf $(SIM_DIR)/bench
	mkdir -p $(SIM_DIR)/bench
	printf '%s\n' $(SYNTH_RTL) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/bench/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) \
		> $(SIM_DIR)/bench/runs.txt
	test -s $(SIM_DIR)/bench/runs.txt
	failed=0; run=0; while read -r args; do \
		run=$$((run + 1)); log=$(SIM_DIR)/bench/run$$run.log; \
		start=; case " $$args " in *" +verilator+rand+reset+2 "*) \
			draw=$$(printf '%s\n' $$args | sed -n 's/^+verilator+seed+//p' | tail -n 1); \
			start="--two-state=random:$${draw:-1} --two-state-module $(SYNTH_TOP)";; esac; \
		/usr/bin/time -f '%e' -o $(SIM_DIR)/bench/run$$run.time \
			poppy sim -f $(SIM_DIR)/bench/files.f $(SIM_FLAGS) $$start --top $(BENCH_TOP) $$args +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; \
		status=$$?; seconds=$$(cat $(SIM_DIR)/bench/run$$run.time | tail -n 1); \
		if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass  $$seconds s  $$args"; \
		else \
			echo "FAIL  $$seconds s  $$args (exit $$status, $$log)"; failed=$$((failed + 1)); \
		fi; \
	done < $(SIM_DIR)/bench/runs.txt; \
	echo "$$run runs, $$failed failed"; test $$run -gt 0 -a $$failed -eq 0

# workload and register runs at another lane count, outside the signed-off runs (make bench-lanes3).
# The bench is copied with the lane count changed, since the signed-off bench keeps the design's default.
LANES_DIR = $(SIM_DIR)/lanes$*

bench-lanes%: $(SYNTH_RTL) $(BENCH_FILES)
	rm -rf $(LANES_DIR)
	mkdir -p $(LANES_DIR)
	sed 's/^  localparam int LANES = 4;$$/  localparam int LANES = $*;/' tb/spf_model_pkg.sv > $(LANES_DIR)/spf_model_pkg.sv
	sed 's/^  spf_former dut ($$/  spf_former #(.LANES($*)) dut (/' tb/spf_former_tb.sv > $(LANES_DIR)/spf_former_tb.sv
	! cmp -s tb/spf_model_pkg.sv $(LANES_DIR)/spf_model_pkg.sv
	! cmp -s tb/spf_former_tb.sv $(LANES_DIR)/spf_former_tb.sv
	printf '%s\n' $(SYNTH_RTL) $(SIM_MODELS) $(LANES_DIR)/spf_model_pkg.sv $(LANES_DIR)/spf_former_tb.sv > $(LANES_DIR)/files.f
	for test in workload registers; do \
		poppy sim -f $(LANES_DIR)/files.f $(SIM_FLAGS) --top $(BENCH_TOP) +test=$$test +period_ns=$(CLK_PERIOD_NS) \
			> $(LANES_DIR)/$$test.log 2>&1 && grep -qx 'BENCH PASS' $(LANES_DIR)/$$test.log \
			|| { grep -E -m 12 'ERROR|FAIL|error' $(LANES_DIR)/$$test.log >&2; exit 1; }; \
		echo "pass  LANES=$*  +test=$$test"; \
	done
	seen=$$(sed -n 's/^FIGURE pair_cycles //p' $(LANES_DIR)/workload.log); expected=$$((64 * ((16 + $* - 1) / $*))); \
		echo "LANES=$*: pair_cycles $$seen, a full slice takes $$expected"; test "$$seen" = "$$expected"

# outputs known after reset, from an unknown start
XCHECK_DIR := $(SIM_DIR)/reset_xcheck
XCHECK_BENCH := tests/reset_xcheck_tb.sv

.PHONY: reset-xcheck
reset-xcheck: $(SYNTH_RTL) $(XCHECK_BENCH)
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(SYNTH_RTL) $(SIM_MODELS) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	/usr/bin/time -f 'reset-xcheck %e s' -o $(XCHECK_DIR)/xcheck.time \
		poppy sim -f $(XCHECK_DIR)/files.f $(SIM_FLAGS) --top reset_xcheck_tb > $(XCHECK_DIR)/xcheck.log 2>&1 \
		|| { grep -E -m 12 'ERROR|FAIL|error' $(XCHECK_DIR)/xcheck.log >&2; exit 1; }
	grep -x 'RESET XCHECK PASS' $(XCHECK_DIR)/xcheck.log
	grep 'edges checked' $(XCHECK_DIR)/xcheck.log
	cat $(XCHECK_DIR)/xcheck.time

# The bad case drops the reset of the egress word count in a copy of the RTL, which leaves
# sp_valid unknown after reset. The bench must end with its failure line, not a compile error.
	sed "/^      count <= '0;$$/d" rtl/spf_egress.sv > $(XCHECK_DIR)/spf_egress.sv
	! cmp -s rtl/spf_egress.sv $(XCHECK_DIR)/spf_egress.sv
	printf '%s\n' $(patsubst rtl/spf_egress.sv,$(XCHECK_DIR)/spf_egress.sv,$(SYNTH_RTL)) $(SIM_MODELS) $(XCHECK_BENCH) \
		> $(XCHECK_DIR)/fault.f
	! poppy sim -f $(XCHECK_DIR)/fault.f $(SIM_FLAGS) --top reset_xcheck_tb > $(XCHECK_DIR)/fault.log 2>&1
	grep -q 'RESET XCHECK FAIL' $(XCHECK_DIR)/fault.log
	grep -m 1 'sp_valid unknown' $(XCHECK_DIR)/fault.log
