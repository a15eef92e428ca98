SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN := spf_former
CONFIG := signoff/$(DESIGN).toml
PYTHON ?= python3

# stages rebuild when the content of an input changes, not its date
HASH_DIR := build/hash
content = $(patsubst %,$(HASH_DIR)/%.sha,$(1))

$(HASH_DIR)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha1sum $* | cut -d' ' -f1 > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:
.PRECIOUS: $(HASH_DIR)/%.sha

# aged corner and trunk rule
CORNER_DIR := build/corner
CORNER_STAMP := $(CORNER_DIR)/.done

$(CORNER_STAMP): $(call content,scripts/derive_corner.py)
	$(PYTHON) scripts/derive_corner.py --out $(CORNER_DIR)
	touch $@

.PHONY: corner
corner: $(CORNER_STAMP)

include tools/tools.mk

# reference model
.PHONY: model-test cases
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/make_cases.py

# floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(LAYOUT_DIR)/detail_place.def $(LAYOUT_DIR)/scan_swap.def
	$(PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/detail_place.def --start-def $(LAYOUT_DIR)/scan_swap.def
	! $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad.def > /dev/null

# sign-off
.PHONY: signoff-function early signoff
signoff-function: $(CORNER_STAMP) $(SRAM_LEF_COPIES)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

early: $(LAYOUT_DIR)/detail_place.def
	signoff run $(CONFIG) --early $(LAYOUT_DIR)/detail_place.def --out build/signoff/ci-early

# the scripted ECO runs once on each new routed database and writes the final views again
$(LAYOUT_DIR)/eco.done: $(LAYOUT_DIR)/final.def $(call content,flow/eco.tcl flow/eco_aged_hold.tcl)
	$(MAKE) eco
	touch $@

# SIGNOFF_ARGS=--record renews runs/signoff.csv in the same run
SIGNOFF_ARGS ?=
signoff: $(LAYOUT_DIR)/eco.done
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-clock-tree check-trunk check-aged-timing scan-shift reset-xcheck bench-sim || status=1; \
	exit $$status

# routed layout: router violations, antennas, unrouted nets and slack
.PHONY: check-route
check-route: $(LAYOUT_DIR)/final.def
	$(PYTHON) scripts/check_route.py --route-log $(LAYOUT_DIR)/route.log \
		--final-log $(LAYOUT_DIR)/finish.log --def $(LAYOUT_DIR)/final.def
	! $(PYTHON) scripts/check_route.py --route-log tests/cases/route_bad/route.log \
		--final-log tests/cases/route_bad/final.log --def tests/cases/route_bad/final.def \
		--pending /dev/null > /dev/null

# own checks on the final layout
# setup, hold and removal with the ageing on late delays only, on sign-off's parasitics, in each mode
AGED_SPEF ?= build/signoff/$(DESIGN)/parasitics/ss_100C_1v60_aged.spef
AGED_MODES := func shift

.PHONY: check-aged-timing
check-aged-timing: $(foreach mode,$(AGED_MODES),$(LAYOUT_DIR)/aged_timing_$(mode).txt)

# the report stays in .rpt, and the .txt copy marks a pass
$(LAYOUT_DIR)/aged_timing_%.txt: $(LAYOUT_DIR)/final.def scripts/check_aged_timing.tcl FORCE
	@test $(AGED_SPEF) -nt $(LAYOUT_DIR)/final.def \
		|| { echo "aged timing: $(AGED_SPEF) is missing or older than the layout" >&2; exit 1; }
	AGED_MODE=$* AGED_DEF=$(LAYOUT_DIR)/final.def AGED_SPEF=$(AGED_SPEF) \
		openroad -exit -no_init -threads 8 scripts/check_aged_timing.tcl > $(LAYOUT_DIR)/aged_timing_$*.rpt 2>&1; \
	status=$$?; rm -f $@; grep '^aged timing:' $(LAYOUT_DIR)/aged_timing_$*.rpt; \
	test $$status -eq 0 && cp $(LAYOUT_DIR)/aged_timing_$*.rpt $@

# continuous integration
.PHONY: ci
ci: model-test signoff-function check-floorplan early check-route equivalence

# views of the final layout for chip integration, each corner's timing in a session of its own
VIEWS_DIR ?= $(LAYOUT_DIR)/views
VIEWS_THREADS ?= 4
VIEWS_INPUTS := $(LAYOUT_DIR)/final.def $(call content,flow/views.tcl flow/settings.tcl flow/procs.tcl) $(SRAM_LEF_COPIES)
VIEWS_CORNERS := slow:ss_100C_1v60_aged typical:tt_025C_1v80 fast:ff_n40C_1v95

define run_views
	mkdir -p $(VIEWS_DIR)
	VIEWS_DEF=$(LAYOUT_DIR)/final.def VIEWS_DIR=$(VIEWS_DIR) VIEWS_PART=$(1) /usr/bin/time -f '$(1) %e s %M kB' \
		openroad -threads $(VIEWS_THREADS) -no_init -exit flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
		|| { tail -n 30 $(VIEWS_DIR)/$(1).log >&2; exit 1; }
	grep -E '^views:|^$(1) [0-9.]+ s ' $(VIEWS_DIR)/$(1).log
endef

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v $(VIEWS_DIR)/$(DESIGN)_pins.txt &: $(VIEWS_INPUTS)
	$(call run_views,abstract)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN).v $(call content,constraints/$(DESIGN)_%.sdc constraints/$(DESIGN)_common.tcl) $(CORNER_STAMP)
	$(call run_views,sdc-$*)

define view_corner
$(VIEWS_DIR)/$(DESIGN)_$(2).lib $(VIEWS_DIR)/$(DESIGN)_$(2).spef &: $(VIEWS_INPUTS) $(VIEWS_DIR)/$(DESIGN)_func.sdc $(CORNER_STAMP)
	$$(call run_views,$(1))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call view_corner,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))))

$(VIEWS_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _pg.v _pins.txt _func.sdc _shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),_$(word 2,$(subst :, ,$(corner))).lib _$(word 2,$(subst :, ,$(corner))).spef))

.PHONY: views
views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

# the views read as the chip would, against the layout's own timing at the slow corner; a copy of
# the LEF with one pin moved to another edge must fail
# The reference timing reads the slow SPEF of the views, which comes from the same extraction as the
# sign-off's. The router's own extraction differs by up to 13% on single nets.
ACCEPT_DIR := $(VIEWS_DIR)/accept
ACCEPT_SPEF ?= $(VIEWS_DIR)/$(DESIGN)_ss_100C_1v60_aged.spef
ACCEPT_ENV := ACCEPT_VIEWS=$(VIEWS_DIR) ACCEPT_REFERENCE=$(ACCEPT_DIR)/layout_arcs.txt

.PHONY: accept-views
accept-views: $(VIEW_FILES) $(LAYOUT_DIR)/final.v scripts/accept_views.tcl tests/cases/views_wrapper.v tests/cases/views_moved_pin.awk
	mkdir -p $(ACCEPT_DIR)
	rm -f $(ACCEPT_DIR)/layout_arcs.txt
	ACCEPT_STEP=reference $(ACCEPT_ENV) ACCEPT_NETLIST=$(LAYOUT_DIR)/final.v ACCEPT_SPEF=$(ACCEPT_SPEF) \
		sta -threads $(VIEWS_THREADS) -no_init -exit scripts/accept_views.tcl > $(ACCEPT_DIR)/reference.log 2>&1 \
		|| { tail -n 20 $(ACCEPT_DIR)/reference.log >&2; exit 1; }
	awk -f tests/cases/views_moved_pin.awk $(VIEWS_DIR)/$(DESIGN).lef > $(ACCEPT_DIR)/moved_pin.lef
	ACCEPT_STEP=views $(ACCEPT_ENV) ACCEPT_LEF=$(ACCEPT_DIR)/moved_pin.lef \
		openroad -threads $(VIEWS_THREADS) -no_init -exit scripts/accept_views.tcl > $(ACCEPT_DIR)/moved_pin.log 2>&1; \
		test $$? -eq 1 && grep -q '^FAIL u_valid lies on the west edge' $(ACCEPT_DIR)/moved_pin.log \
		|| { echo "the LEF with a moved pin did not fail" >&2; exit 1; }
	ACCEPT_STEP=views $(ACCEPT_ENV) openroad -threads $(VIEWS_THREADS) -no_init -exit scripts/accept_views.tcl \
		> $(ACCEPT_DIR)/accept.log 2>&1; status=$$?; grep -E '^(FAIL|accept views|  )' $(ACCEPT_DIR)/accept.log; exit $$status
