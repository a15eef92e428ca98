# scan shift through every chain of the stitched netlist

# the routed layout after the ECO
SCAN_DB ?= $(LAYOUT_DIR)/eco.odb
SCAN_DIR ?= $(LAYOUT_DIR)/scan_shift
SCAN_BYPASS ?= 3:1000
SCAN_MARGIN ?= 64

$(SCAN_DIR)/netlist.v: $(LAYOUT_DIR)/eco.done scripts/write_netlist.tcl
	mkdir -p $(SCAN_DIR)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@ laypnr -threads 4 -no_init -exit -log $(SCAN_DIR)/netlist.log \
		scripts/write_netlist.tcl > /dev/null || { tail -n 20 $(SCAN_DIR)/netlist.log >&2; exit 1; }

$(SCAN_DIR)/chains.args $(SCAN_DIR)/chains.txt $(SCAN_DIR)/bypass.v &: $(SCAN_DIR)/netlist.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --args $(SCAN_DIR)/chains.args --order $(SCAN_DIR)/chains.txt \
		--bypass $(SCAN_BYPASS) --bypass-out $(SCAN_DIR)/bypass.v

# flops get a 1 ns clock-to-output delay, so that a flop behind a clock gate, whose edge
# comes some delta cycles late, cannot sample the new value of an ungated neighbour
SCAN_SIM := poppy sim --top scan_shift_tb --threads 4 --build-threads 4 -nospecify \
	-DFUNCTIONAL -DUNIT_DELAY=\#1 \
	$(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(wildcard sim/*.v)

# the bad copy skips one flop of a chain, and must fail on that chain alone
.PHONY: scan-shift
scan-shift: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.args $(SCAN_DIR)/bypass.v tests/scan_shift_tb.sv
	/usr/bin/time -f 'scan shift %e s %M kB' -o $(SCAN_DIR)/shift.time \
		$(SCAN_SIM) $(SCAN_DIR)/netlist.v tests/scan_shift_tb.sv $$(cat $(SCAN_DIR)/chains.args) +margin=$(SCAN_MARGIN) \
		> $(SCAN_DIR)/shift.log 2>&1 || { grep -v warning: $(SCAN_DIR)/shift.log | tail -n 30 >&2; exit 1; }
	grep -E '^(chain [0-9]|scan:)' $(SCAN_DIR)/shift.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log
	cat $(SCAN_DIR)/shift.time
	! $(SCAN_SIM) $(SCAN_DIR)/bypass.v tests/scan_shift_tb.sv $$(cat $(SCAN_DIR)/chains.args) +margin=$(SCAN_MARGIN) \
		> $(SCAN_DIR)/bypass.log 2>&1
	grep -q '^scan: 7 passed, 1 failed' $(SCAN_DIR)/bypass.log
