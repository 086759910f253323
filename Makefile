# Tuolumne-NPRACH

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
# Threads of every stage. The release run pins 14 on this 15-core machine, since the
# detailed router repeats exactly only at a fixed count (route-4 took 3 h 24 min on 8).
NUM_CORES ?= 14
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

.PHONY: help
help:
	@echo "make synth        synthesis (yosys, LVT)"
	@echo "make floorplan    floorplan, scan swap, SRAM band, taps and power grid"
	@echo "make place        global placement, scan stitch, pins, resize, timing repair, detailed placement"
	@echo "make cts          clock tree, SRAM clocks on the register tree, setup and hold repair"
	@echo "make grt          global route with repair"
	@echo "make route        detailed route and filler cells"
	@echo "make final        metal fill, extraction, the final report and GDS of the base"
	@echo "make eco          timing and clock leaf ECO in two rounds on the routed base, to GDS (variant eco)"
	@echo "make eco1         ECO 1 (saturating error counters) on the timing ECO's variant, to GDS (variant eco1)"
	@echo "make gds          the released variant's 6_final.gds (RELEASE_VARIANT, eco1 by default)"
	@echo "make layout-image build/flow/layout.png from 6_final.gds"
	@echo "make views        hand-off views in build/views: GDS, LEF, netlists, SPEF, SDC by mode, Liberty at SS, TT and FF"
	@echo "make flow         synthesis to GDS"
	@echo "make flow-ci      synthesis to global placement, with the CI checks"
	@echo "make flow-checks  the CI checks on the placed database"
	@echo "make flow-early   signoff --early on the placed database"
	@echo "make floorplan-check       floorplan and scan targets on the placed database"
	@echo "make floorplan-check-fail  the same check on a mutated copy of the settings, which must fail"

# ---------------------------------------------------------------------------
# Implementation flow (OpenROAD-flow-scripts), synthesis to GDS

FLOW_DIR ?= build/flow
FLOW_WORK := $(abspath $(FLOW_DIR))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/nprach/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/nprach/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/nprach/base
STAMPS := $(FLOW_WORK)/stamps

# The released block: ECO 1's variant (eco1_flow.mk, release 1.2), which patches release
# 1.1's layout, the timing ECO's variant of the routed base (eco.mk). RELEASE_VARIANT=eco
# gives release 1.1 and RELEASE_VARIANT=base the routed base itself. The own checks, the
# picture and the views read it; make signoff signs off release 1.1 and ECO 1 each with its
# own configuration.
RELEASE_VARIANT ?= eco1
RELEASE_RESULTS := $(FLOW_WORK)/results/asap7/nprach/$(RELEASE_VARIANT)
RELEASE_DONE := $(STAMPS)/$(if $(filter base,$(RELEASE_VARIANT)),final,$(RELEASE_VARIANT)).done

# Yosys maps every flop to DFFHQx4, which has no scan twin, and the platform's own
# DONT_USE_CELLS overrides the design's, so the list goes on the command line.
# SLVT is barred from synthesis and the tree, and enters only through timing repair.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) *_ASAP7_75t_SL SDF*
PLACE_DONT_USE := $(PLATFORM_DONT_USE) *_ASAP7_75t_SL DFFHQN* DFFLQN* DFFLQx4_ASAP7_75t_*
ROUTE_DONT_USE := $(PLATFORM_DONT_USE) DFFHQN* DFFLQN* DFFLQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))"

SYNTH_INPUTS := $(RTL_FILES) $(sort $(wildcard rtl/*.vh)) flow/config.mk flow/synth.mk flow/synth_keep.tcl \
	constraints/nprach_func.sdc
FLOORPLAN_INPUTS := flow/floorplan.mk flow/dont_use.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS := flow/place.mk flow/fh_place.tcl flow/scan_stitch.tcl flow/pins.tcl flow/after_global_place.tcl \
	flow/place_repair.tcl
CTS_INPUTS := flow/cts.mk flow/cts.tcl flow/post_cts.tcl
ROUTE_INPUTS := flow/route.mk flow/global_route.tcl flow/post_grt.tcl flow/eco_timing.tcl flow/clock_leaf_tt.tcl \
	constraints/nprach_func.sdc constraints/nprach_shift.sdc
FINAL_INPUTS := flow/final.mk flow/final_report.tcl

# Rewrite a key only when the hash of its inputs changes, so that a fresh
# checkout with new file dates reruns only the stages whose inputs differ. The
# previous stage's key enters by content, so that the build folder can move.
define write_key
	@mkdir -p $(STAMPS)
	@( $(if $(3),cat $(3);) $(if $(strip $(1)),sha256sum $(1);) echo "$(2)" ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Run a stage and note its time
define timed
	@start=$$(date +%s); \
	$(2) && \
	echo "$(1) $$(( $$(date +%s) - start )) s on $(NUM_CORES) threads" >> $(FLOW_WORK)/times.txt
endef

# Report a stage's timing into build/flow/stages.txt
define stage_report
	$(ORFS) DONT_USE_CELLS="$(ROUTE_DONT_USE)" REPORT_STAGE=$(1) \
		RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=stage_report_$(1) run
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.key: FORCE
	$(call write_key,$(SYNTH_INPUTS),$(SYNTH_DONT_USE))

$(STAMPS)/floorplan.key: $(STAMPS)/synth.key FORCE
	$(call write_key,$(FLOORPLAN_INPUTS),$(PLACE_DONT_USE),$(STAMPS)/synth.key)

$(STAMPS)/place.key: $(STAMPS)/floorplan.key FORCE
	$(call write_key,$(PLACE_INPUTS),$(PLACE_DONT_USE),$(STAMPS)/floorplan.key)

$(STAMPS)/cts.key: $(STAMPS)/place.key FORCE
	$(call write_key,$(CTS_INPUTS),$(PLACE_DONT_USE),$(STAMPS)/place.key)

$(STAMPS)/route.key: $(STAMPS)/cts.key FORCE
	$(call write_key,$(ROUTE_INPUTS),$(ROUTE_DONT_USE),$(STAMPS)/cts.key)

$(STAMPS)/final.key: $(STAMPS)/detail.key FORCE
	$(call write_key,$(FINAL_INPUTS),$(ROUTE_DONT_USE),$(STAMPS)/detail.key)

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	@echo "== synthesis on $(NUM_CORES) threads"
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(ORFS) clean_synth
	$(call timed,synth,$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth)
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	@echo "== floorplan on $(NUM_CORES) threads"
	$(ORFS) clean_floorplan
	$(call timed,floorplan,$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-floorplan)
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/place.key $(STAMPS)/floorplan.done
	@echo "== global placement on $(NUM_CORES) threads"
	$(ORFS) clean_place
	$(call timed,global_place,$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	touch $@

$(STAMPS)/place.done: $(STAMPS)/global_place.done
	@echo "== resize, detailed placement and timing repair on $(NUM_CORES) threads"
	$(call timed,place,$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call stage_report,place)
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done
	@echo "== clock tree on $(NUM_CORES) threads"
	$(ORFS) clean_cts
	$(call timed,cts,$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-cts)
	$(call stage_report,cts)
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/route.key $(STAMPS)/cts.done
	@echo "== global route on $(NUM_CORES) threads"
	$(ORFS) clean_route
	$(call timed,grt,$(ORFS) DONT_USE_CELLS="$(ROUTE_DONT_USE)" do-5_1_grt)
	$(call stage_report,grt)
	touch $@

# The detailed router stops after iteration ROUTE_END_ITERATION (iterations 0 to 12, in
# place of route.mk's 64), so that the route ends in a known time. In run route-3 the
# router took 3 h 20 min on 8 threads and left 2 violations in the register file, the last
# iteration alone 21 minutes; route-1 still held one of them after 30 iterations. Those
# that remain go to the ECO (eco.mk), which routes their nets again.
ROUTE_END_ITERATION ?= 12

$(STAMPS)/detail.key: $(STAMPS)/route.key FORCE
	$(call write_key,,end_iteration=$(ROUTE_END_ITERATION),$(STAMPS)/route.key)

$(STAMPS)/route.done: $(STAMPS)/detail.key $(STAMPS)/grt.done
	@echo "== detailed route on $(NUM_CORES) threads, at most $(ROUTE_END_ITERATION) iterations"
	$(call timed,route,$(ORFS) DONT_USE_CELLS="$(ROUTE_DONT_USE)" DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.key $(STAMPS)/route.done
	@echo "== fill, extraction, final report and GDS on $(NUM_CORES) threads"
	$(ORFS) clean_finish
	$(call timed,final,$(ORFS) DONT_USE_CELLS="$(ROUTE_DONT_USE)" do-finish do-gds)
	$(call stage_report,route)
	touch $@

.PHONY: synth floorplan global-place place cts grt route final gds flow
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global-place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done
gds: $(RELEASE_DONE)
flow: gds

# Layout picture
.PHONY: layout-image
layout-image: $(RELEASE_DONE)
	$(PYTHON_EXE) flow/layout_image.py $(RELEASE_RESULTS)/6_final.gds $(FLOW_WORK)/layout.png

# CI: through global placement, then the checks and the early sign-off
.PHONY: flow-ci flow-checks flow-checks-fail flow-early
# The keep-outs hold only once cells are legal, so CI places to the end of detailed placement.
flow-ci: place
	$(MAKE) --no-print-directory flow-checks PLACED_ODB=$(FLOW_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory floorplan-check PLACED_ODB=$(FLOW_RESULTS)/3_place.odb

PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

flow-checks:
	@test -f $(PLACED_ODB) || { echo "missing $(PLACED_ODB)"; exit 1; }
	for sdc in constraints/nprach_func.sdc constraints/nprach_shift.sdc; do \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" PLACED_ODB=$(PLACED_ODB) MODE_SDC=$(CURDIR)/$$sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$(basename $$sdc .sdc) run || exit 1; \
	done

flow-checks-fail:
	@test -f $(PLACED_ODB) || { echo "missing $(PLACED_ODB)"; exit 1; }
	@mkdir -p $(FLOW_WORK)/mutated
	sed -e 's/get_ports report_ready/get_ports report_redy/' -e '/get_ports tone_ready/d' \
	    constraints/nprach_func.sdc > $(FLOW_WORK)/mutated/nprach_func.sdc
	@if $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" PLACED_ODB=$(PLACED_ODB) MODE_SDC=$(FLOW_WORK)/mutated/nprach_func.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_mutated run; then \
	    echo "flow checks passed a mutated SDC"; exit 1; \
	else echo "flow checks failed on the mutated SDC, as they must"; fi

flow-early:
	@test -f $(PLACED_ODB) || { echo "missing $(PLACED_ODB)"; exit 1; }
	signoff run signoff/nprach.toml -j 4 --out $(FLOW_WORK)_early --early $(PLACED_ODB)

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
	    -e 's/^export CORE_AREA = .*/&\nexport CORE_UTILIZATION = 60/' $(FLOW_WORK)/mutated/floorplan.mk
	@if FLOW_CONFIG=$(FLOW_WORK)/mutated/config.mk SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
	    PLACED_ODB=$(PLACED_ODB) $(FLOORPLAN_CHECK); then \
	    echo "floorplan check passed a mutated configuration"; exit 1; \
	else echo "floorplan check failed on the mutated configuration, as it must"; fi

# ---------------------------------------------------------------------------
# Other targets (bench, model, signoff) go below.
include verify.mk
include views.mk
include eco.mk
include formal.mk
include formal_tie.mk
include eco1.mk
include eco1_lanes.mk
include eco1_tie.mk
include eco1_flow.mk
