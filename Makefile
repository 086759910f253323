# Tuolumne-NPRACH

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

.PHONY: help
help:
	@echo "make synth        synthesis (yosys, LVT)"
	@echo "make floorplan    floorplan, scan swap, SRAM band, taps and power grid"
	@echo "make place        global placement, scan stitch, pins, resize, detailed placement"
	@echo "make flow         all of the above"
	@echo "make flow-ci      synthesis to global placement, with the CI checks"
	@echo "make flow-checks  the CI checks on the placed database"
	@echo "make flow-early   signoff --early on the placed database"
	@echo "make floorplan-check       floorplan and scan targets on the placed database"
	@echo "make floorplan-check-fail  the same check on a mutated copy of the settings, which must fail"

# ---------------------------------------------------------------------------
# Implementation flow (OpenROAD-flow-scripts), synthesis to placement

FLOW_DIR ?= build/flow
FLOW_WORK := $(abspath $(FLOW_DIR))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/nprach/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/nprach/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/nprach/base
STAMPS := $(FLOW_WORK)/stamps

# Yosys maps every flop to DFFHQx4, which has no scan twin, and the platform's own
# DONT_USE_CELLS overrides the design's, so the list goes on the command line.
# SLVT stays barred until timing repair after the clock tree.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF*
PLACE_DONT_USE := $(PLATFORM_DONT_USE) DFFHQN* DFFLQN* DFFLQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))"

SYNTH_INPUTS := $(RTL_FILES) $(sort $(wildcard rtl/*.vh)) flow/config.mk flow/synth.mk flow/synth_keep.tcl \
	constraints/nprach_func.sdc
FLOORPLAN_INPUTS := flow/floorplan.mk flow/dont_use.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS := flow/place.mk flow/fh_place.tcl flow/scan_stitch.tcl flow/pins.tcl flow/after_global_place.tcl \
	flow/supply_connect.tcl flow/place_report.tcl

# Rewrite a key only when the hash of its inputs changes, so that a fresh
# checkout with new file dates reruns only the stages whose inputs differ.
define write_key
	@mkdir -p $(STAMPS)
	@( sha256sum $(1); echo "$(2)" ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.key: FORCE
	$(call write_key,$(SYNTH_INPUTS),$(SYNTH_DONT_USE))

$(STAMPS)/floorplan.key: $(STAMPS)/synth.key FORCE
	$(call write_key,$(STAMPS)/synth.key $(FLOORPLAN_INPUTS),$(PLACE_DONT_USE))

$(STAMPS)/place.key: $(STAMPS)/floorplan.key FORCE
	$(call write_key,$(STAMPS)/floorplan.key $(PLACE_INPUTS),$(PLACE_DONT_USE))

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	@echo "== synthesis on $(NUM_CORES) threads"
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(ORFS) clean_synth
	@start=$$(date +%s); \
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth && \
	echo "synth $$(( $$(date +%s) - start )) s on $(NUM_CORES) threads" >> $(FLOW_WORK)/times.txt
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	@echo "== floorplan on $(NUM_CORES) threads"
	$(ORFS) clean_floorplan
	@start=$$(date +%s); \
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-floorplan && \
	echo "floorplan $$(( $$(date +%s) - start )) s on $(NUM_CORES) threads" >> $(FLOW_WORK)/times.txt
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/place.key $(STAMPS)/floorplan.done
	@echo "== global placement on $(NUM_CORES) threads"
	$(ORFS) clean_place
	@start=$$(date +%s); \
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	echo "global_place $$(( $$(date +%s) - start )) s on $(NUM_CORES) threads" >> $(FLOW_WORK)/times.txt
	touch $@

$(STAMPS)/place.done: $(STAMPS)/global_place.done
	@echo "== resize and detailed placement on $(NUM_CORES) threads"
	@start=$$(date +%s); \
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	echo "detail_place $$(( $$(date +%s) - start )) s on $(NUM_CORES) threads" >> $(FLOW_WORK)/times.txt
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" \
		RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report run
	touch $@

.PHONY: synth floorplan global-place place flow
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global-place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done
flow: place

# CI: through global placement, then the checks and the early sign-off
.PHONY: flow-ci flow-checks flow-early
flow-ci: global-place
	$(MAKE) --no-print-directory flow-checks PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory floorplan-check PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

flow-checks:
	@test -f $(PLACED_ODB) || { echo "missing $(PLACED_ODB)"; exit 1; }
	for sdc in constraints/nprach_func.sdc constraints/nprach_shift.sdc; do \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" PLACED_ODB=$(PLACED_ODB) MODE_SDC=$(CURDIR)/$$sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$(basename $$sdc .sdc) run || exit 1; \
	done

flow-early:
	@test -f $(PLACED_ODB) || { echo "missing $(PLACED_ODB)"; exit 1; }
	signoff run signoff/nprach.toml --early $(PLACED_ODB)

# Floorplan and scan targets against the placed design
FLOORPLAN_CHECK = $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

.PHONY: floorplan-check floorplan-check-fail
floorplan-check:
	FLOW_CONFIG=flow/config.mk SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb PLACED_ODB=$(PLACED_ODB) \
	$(FLOORPLAN_CHECK)

floorplan-check-fail:
	@mkdir -p $(FLOW_WORK)/mutated
	cp flow/*.mk $(FLOW_WORK)/mutated/
	sed -i -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M9/' \
	    -e 's/^export CORE_UTILIZATION = .*/export CORE_UTILIZATION = 60/' $(FLOW_WORK)/mutated/floorplan.mk
	@if FLOW_CONFIG=$(FLOW_WORK)/mutated/config.mk SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
	    PLACED_ODB=$(PLACED_ODB) $(FLOORPLAN_CHECK); then \
	    echo "floorplan check passed a mutated configuration"; exit 1; \
	else echo "floorplan check failed on the mutated configuration, as it must"; fi

# ---------------------------------------------------------------------------
# Other targets (bench, model, signoff) go below.
include verify.mk
