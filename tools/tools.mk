# synthesis

# inputs from the checkout count by content where the top Makefile provides it
src = $(if $(value content),$(call content,$(1)),$(1))

SYNTH_TOP ?= spf_former
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_DIR ?= build/spf_former/synth
SYNTH_STAGES ?= $(SYNTH_DIR)/stages
SYNTH_SDC ?= constraints/spf_former_func.sdc
# top parameters of a study build (LANES=3), which needs its own SYNTH_DIR since the rule does not see them
SYNTH_PARAMETERS ?=
CORNER_DIR ?= build/corner
DESIGN_JSON ?= design.json

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[2])).get(sys.argv[1]) or []))' $(1) $(DESIGN_JSON) 2>/dev/null)
SYNTH_RTL := $(call design_list,files)
SYNTH_INCLUDES := $(call design_list,inc)
SYNTH_DEFINES := $(call design_list,defines)

KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SYNTH_LIBS := $(CORNER_DIR)/sky130_fd_sc_hd__ss_100C_1v60_aged.lib \
	$(foreach macro,$(SRAM_MACROS),$(CORNER_DIR)/flow/$(macro)_ss_100C_1v60_aged.lib)
SYNTH_LEFS := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sky130_sram_macros/lef/$(macro).lef)

# the derived views come with the stamp
$(SYNTH_LIBS) $(CORNER_DIR)/trunk_rule.tcl: $(CORNER_STAMP) ;

$(SYNTH_DIR)/synth.v: $(call src,$(DESIGN_JSON) $(SYNTH_RTL) $(SYNTH_SDC) constraints/spf_former_common.tcl tools/synth.tcl) $(SYNTH_LIBS) $(CORNER_STAMP)
	@test -n "$(SYNTH_RTL)" || { echo "synthesis: design.json lists no RTL files" >&2; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP='$(SYNTH_TOP)' SYNTH_OUT='$(SYNTH_DIR)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_STAGES='$(SYNTH_STAGES)' SYNTH_SDC='$(SYNTH_SDC)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_RTL='$(SYNTH_RTL)' \
	SYNTH_INCLUDES='$(SYNTH_INCLUDES)' SYNTH_DEFINES='$(SYNTH_DEFINES)' SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log >&2; exit 1; }
	grep -E 'FLOW-04[012]|PROOF-001' $(SYNTH_DIR)/synth.log || true

.PHONY: synth
synth: $(SYNTH_DIR)/synth.v

# layout

LAYOUT_DIR ?= build/spf_former
LAYOUT_THREADS ?= 7
LAYOUT_STAGES := floorplan macros pins pdn scan_swap place scan_stitch detail_place
LAYOUT_COMMON := flow/settings.tcl flow/procs.tcl
TRUNK_HOOK := tools/trunk_layers.tcl
ESTIMATE_HOOK := tools/estimates.tcl
LAYOUT_ENV := SPF_BUILD_DIR=$(abspath $(LAYOUT_DIR)) SPF_NETLIST=$(abspath $(SYNTH_DIR)/synth.v) \
	SPF_SDC=$(abspath $(SYNTH_SDC)) SPF_TRUNK_HOOK=$(abspath $(TRUNK_HOOK)) \
	SPF_ESTIMATE_HOOK=$(abspath $(ESTIMATE_HOOK))

$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_DIR)/synth.v
$(LAYOUT_DIR)/macros.odb: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/pins.odb: $(LAYOUT_DIR)/macros.odb $(call src,flow/pin_order.txt)
$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pins.odb
$(LAYOUT_DIR)/scan_swap.odb: $(LAYOUT_DIR)/pdn.odb
$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/scan_swap.odb $(call src,$(SYNTH_SDC)) $(SYNTH_LIBS)
$(LAYOUT_DIR)/scan_stitch.odb: $(LAYOUT_DIR)/place.odb
$(LAYOUT_DIR)/detail_place.odb: $(LAYOUT_DIR)/scan_stitch.odb $(call src,$(SYNTH_SDC) $(ESTIMATE_HOOK)) $(SYNTH_LIBS)
$(LAYOUT_DIR)/scan_swap.def: $(LAYOUT_DIR)/scan_swap.odb
$(LAYOUT_DIR)/detail_place.def: $(LAYOUT_DIR)/detail_place.odb

$(LAYOUT_DIR)/%.odb: $(call src,flow/%.tcl $(LAYOUT_COMMON))
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) /usr/bin/time -f '$* %e s %M kB' -o $(LAYOUT_DIR)/$*.time \
		laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $(LAYOUT_DIR)/$*.log flow/$*.tcl > /dev/null \
		|| { tail -n 30 $(LAYOUT_DIR)/$*.log >&2; exit 1; }
	cat $(LAYOUT_DIR)/$*.time

.PHONY: $(LAYOUT_STAGES)
$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage): $(LAYOUT_DIR)/$(stage).odb))

# sram views with antenna gate areas, read from the floorplan on
SRAM_LEF_DIR := $(CORNER_DIR)/lef
SRAM_LEF_COPIES := $(foreach macro,$(SRAM_MACROS),$(SRAM_LEF_DIR)/$(macro).lef)

$(SRAM_LEF_COPIES) &: $(call src,scripts/sram_lef.py)
	python3 scripts/sram_lef.py --out $(SRAM_LEF_DIR)

$(LAYOUT_DIR)/floorplan.odb: $(SRAM_LEF_COPIES)

# cell views with the set flops' hidden contact, read from the floorplan on
CELL_LEF_COPY := $(SRAM_LEF_DIR)/sky130_fd_sc_hd_merged.lef

$(CELL_LEF_COPY): $(call src,scripts/cell_lef.py)
	python3 scripts/cell_lef.py --out $(SRAM_LEF_DIR)

$(LAYOUT_DIR)/floorplan.odb: $(CELL_LEF_COPY)

# clock tree, routing, finishing
LAYOUT_LATE := $(call src,flow/corners.tcl $(ESTIMATE_HOOK)) $(CORNER_DIR)/trunk_rule.tcl

define run_layout_stage
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) /usr/bin/time -f '$(1) %e s %M kB' -o $(LAYOUT_DIR)/$(1).time \
		laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl > /dev/null \
		|| { tail -n 30 $(LAYOUT_DIR)/$(1).log >&2; exit 1; }
	cat $(LAYOUT_DIR)/$(1).time
endef

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/detail_place.odb $(LAYOUT_LATE) $(call src,$(SYNTH_SDC)) $(SYNTH_LIBS)
$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/cts.odb $(LAYOUT_LATE) $(call src,$(TRUNK_HOOK))

# extracted parasitics of the final layout at each corner
CLOCK_CORNERS := slow typical fast
FINAL_SPEF := $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_DIR)/final_$(corner).spef)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(FINAL_SPEF) &: $(call src,flow/finish.tcl $(LAYOUT_COMMON)) $(LAYOUT_DIR)/route.odb $(LAYOUT_LATE)
	$(call run_layout_stage,finish)

comma := ,
space := $(subst ,, )
join_commas = $(subst $(space),$(comma),$(strip $(1)))
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_LEFS := $(call join_commas,$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF_COPIES)))
GDS_CELLS := $(call join_commas,$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sky130_sram_macros/gds/$(macro).gds))

stream_gds = QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/stream_gds.py -rd def_file=$(LAYOUT_DIR)/final.def \
		-rd out=$(LAYOUT_DIR)/final.gds -rd lyt=$(KLAYOUT_TECH) -rd lefs=$(GDS_LEFS) -rd cells=$(GDS_CELLS)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(call src,scripts/stream_gds.py)
	$(stream_gds)

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/final.def $(call src,scripts/layout_picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$@ \
		openroad -gui -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/layout_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/layout_picture.log >&2; exit 1; }

$(LAYOUT_DIR)/clock_tree.png: $(LAYOUT_DIR)/final.def $(call src,scripts/layout_picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_MODE=clock PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$@ \
		openroad -gui -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/clock_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/clock_picture.log >&2; exit 1; }

.PHONY: cts route finish gds picture clock_picture eco
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
finish: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
picture: $(LAYOUT_DIR)/layout.png
clock_picture: $(LAYOUT_DIR)/clock_tree.png

# The ECO runs in up to four rounds, each on the wires and parasitics of the one before, then
# repairs hold and removal on the late-only ageing derates in each mode.
define run_eco_round
	$(LAYOUT_ENV) SPF_ECO_ROUND=$(1) /usr/bin/time -f 'eco round $(1) %e s %M kB' -o $(LAYOUT_DIR)/eco.time \
		laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $(LAYOUT_DIR)/eco_round$(1).log flow/eco.tcl > /dev/null \
		|| { tail -n 30 $(LAYOUT_DIR)/eco_round$(1).log >&2; exit 1; }
	cat $(LAYOUT_DIR)/eco.time
endef

define run_eco_aged_hold
	$(LAYOUT_ENV) SPF_ECO_MODE=$(1) /usr/bin/time -f 'eco late-only hold $(1) %e s %M kB' -o $(LAYOUT_DIR)/eco.time \
		laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $(LAYOUT_DIR)/eco_aged_hold_$(1).log flow/eco_aged_hold.tcl > /dev/null \
		|| { tail -n 30 $(LAYOUT_DIR)/eco_aged_hold_$(1).log >&2; exit 1; }
	cat $(LAYOUT_DIR)/eco.time
endef

# scripted ECO on the routed database; it writes the final views again
# The GDS is streamed here and not by a second make, which would rebuild the stages before the ECO
# whenever an input had changed since, and write the unrepaired layout over the ECO's.
eco: $(LAYOUT_DIR)/final.odb
	$(call run_eco_round,1)
	$(call run_eco_round,2)
	$(call run_eco_round,3)
	$(call run_eco_round,4)
	$(call run_eco_aged_hold,func)
	$(call run_eco_aged_hold,shift)
	rm -f $(LAYOUT_DIR)/final.gds
	$(stream_gds)

# clock tree and trunk checks on the extracted final layout, each seen to fail on its bad case
CLOCK_MODES := func shift
BAD_CLOCK_CASE := tests/cases/clock_tree_bad
CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(LAYOUT_DIR)/clock_tree_$(corner)_$(mode).txt))

# the report stays in .rpt, and the .txt copy marks a pass
$(LAYOUT_DIR)/clock_tree_%.txt: $(LAYOUT_DIR)/final.def $(FINAL_SPEF) scripts/check_clock_tree.tcl
	corner=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DEF=$(LAYOUT_DIR)/final.def \
	CHECK_SPEF=$(LAYOUT_DIR)/final_$$corner.spef openroad -no_init -exit scripts/check_clock_tree.tcl \
		> $(LAYOUT_DIR)/clock_tree_$*.rpt 2>&1; \
	status=$$?; grep -E '^(FAIL|PASS)|insertion|worst' $(LAYOUT_DIR)/clock_tree_$*.rpt; \
	test $$status -eq 0 && cp $(LAYOUT_DIR)/clock_tree_$*.rpt $@

.PHONY: check-clock-tree check-trunk
check-clock-tree: $(CLOCK_REPORTS)
	CHECK_CORNER=typical CHECK_MODE=func CHECK_DEF=$(BAD_CLOCK_CASE).def CHECK_SDC=$(BAD_CLOCK_CASE).sdc \
		CHECK_SPEF=$(BAD_CLOCK_CASE).spef openroad -no_init -exit scripts/check_clock_tree.tcl > $(LAYOUT_DIR)/clock_tree_bad.txt 2>&1; \
		test $$? -eq 1 || { echo "the bad clock case did not fail its checks" >&2; exit 1; }

check-trunk: $(LAYOUT_DIR)/final.def
	python3 scripts/check_trunk.py $(LAYOUT_DIR)/final.def --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
	for case in $(BAD_CLOCK_CASE) tests/cases/trunk_gate_bad; do \
		python3 scripts/check_trunk.py $$case.def --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef > /dev/null; \
		test $$? -eq 1 || { echo "the bad trunk case $$case did not fail its check" >&2; exit 1; }; \
	done

include tools/scan.mk
include tools/equivalence.mk tools/simulation.mk
