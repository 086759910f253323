# Tuolumne-NPRACH timing ECO

# Write a variant of its own, because the base's final results are the ECO's inputs
ECO_VARIANT ?= eco
ifeq ($(filter-out base,$(strip $(ECO_VARIANT))),)
$(error ECO_VARIANT must name a variant other than base)
endif
# Setup margin in ps: the block keeps 20 ps at SS, and 5 ps cover the ECO's reroute
ECO_SETUP_MARGIN ?= 25
# Hold margin in ps: the block keeps 10 ps at FF for flat timing at the top, which reads
# hold inside a block 4 to 6 ps worse (run margins-1), and 2 ps cover the ECO's reroute
ECO_HOLD_MARGIN ?= 12
# Slew margin in percent of the Liberty limit (320 ps). The specification asks for every
# pin 10% under the limit at each corner. The nets that the repair splits are timed by
# placement estimates until the ECO's own extraction, and estimates read up to 1.5 times
# low against extraction on the register file's read address nets (run regfile-1), so
# the ECO aims 5 points further down.
ECO_SLEW_MARGIN ?= 15
ECO_ROUTE_ITERATIONS ?= 20
# Clock-pin slew target at the typical corner for the clock leaf repair, under the
# specification's 60 ps, because sign-off extracts the layout on its own
ECO_LEAF_TARGET ?= 50

# The ECO runs in two rounds. The first repairs the routed base into the variant
# $(ECO_VARIANT)_1; the second repairs that variant's own extraction into $(ECO_VARIANT).
# Each round times the nets that it changes by placement estimates and the rest by the
# extraction that it starts from, but its reroute also changes the coupling of nets
# that it did not touch: in run eco-9 the first round read +12.1 ps of hold at FF
# before its reroute, and its extraction +4.4 ps, because the input net apb_wdata[10]
# kept its wires but lost 4.6 of its 20.0 fF once its neighbour apb_wdata[11] was routed
# away through a new hold buffer. The second round starts from an extraction that holds
# those changes, and has little to change.
ECO_FIRST := $(ECO_VARIANT)_1
variant_dir = $(FLOW_WORK)/$(1)/asap7/nprach/$(2)
ECO_RESULTS := $(call variant_dir,results,$(ECO_VARIANT))
ECO_LOGS := $(call variant_dir,logs,$(ECO_VARIANT))
ECO_REPORTS := $(call variant_dir,reports,$(ECO_VARIANT))
ECO_INPUTS := eco.mk flow/eco.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/eco_report.tcl flow/clock_leaf_tt.tcl \
	constraints/nprach_func.sdc constraints/nprach_shift.sdc
ECO_SETTINGS := $(ROUTE_DONT_USE) variant=$(ECO_VARIANT) setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) slew=$(ECO_SLEW_MARGIN) \
	iterations=$(ECO_ROUTE_ITERATIONS) leaf=$(ECO_LEAF_TARGET) rounds=2

# ORFS on a variant
eco_orfs = $(ORFS) FLOW_VARIANT=$(1) DONT_USE_CELLS="$(ROUTE_DONT_USE)" \
	ECO_FUNC_SDC=$(CURDIR)/constraints/nprach_func.sdc ECO_SHIFT_SDC=$(CURDIR)/constraints/nprach_shift.sdc
# The ECO's settings for a round from variant $(1), whose detailed route log is $(2) and
# whose routing violations report is $(3), into variant $(4)
eco_args = ECO_BASE_RESULTS=$(call variant_dir,results,$(1)) ECO_BASE_ROUTE_LOG=$(2) ECO_BASE_DRC=$(3) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_LEAF_FILE=$(call variant_dir,results,$(4))/clock_leaves.txt

# Choose the clock leaf repairs at the typical corner, on a database and its extraction
clock_leaves = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEAF_ODB=$(1) LEAF_SPEF=$(2) \
	LEAF_SDC=$(CURDIR)/constraints/nprach_func.sdc LEAF_TARGET=$(ECO_LEAF_TARGET) LEAF_OUT=$(3) \
	$(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/clock_leaf_tt.tcl

# Route a round's repairs into variant $(1) in up to three attempts, with the settings
# $(2): an attempt that stops with DRT-1231 writes 5_eco_retry.odb and the next attempt's
# number into 5_eco_retry.next. The log of the attempt that ends is kept as 5_eco_route.log.
define eco_route_attempts
{ attempt=1; \
  while true; do \
    if $(call eco_orfs,$(1)) $(2) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route_$$attempt \
      ECO_ROUTE_ATTEMPT=$$attempt run; then break; fi; \
    if ! test -s $(call variant_dir,results,$(1))/5_eco_retry.next; then \
      echo "ECO detailed routing failed in attempt $$attempt"; exit 1; fi; \
    attempt=$$(cat $(call variant_dir,results,$(1))/5_eco_retry.next); \
    echo "DRT-1231 in the ECO's detailed routing: attempt $$attempt on $(call variant_dir,results,$(1))/5_eco_retry.odb"; \
  done; \
  cp $(call variant_dir,logs,$(1))/5_eco_route_$$attempt.log $(call variant_dir,logs,$(1))/5_eco_route.log; }
endef

# One round: repair variant $(1) (detailed route log $(2), violations report $(3)) into
# variant $(4), run the final stage on the result and time its extraction
define eco_round
	@test -s $(call variant_dir,results,$(1))/6_final.odb || { echo "missing $(call variant_dir,results,$(1))/6_final.odb"; exit 1; }
	@test -s $(call variant_dir,results,$(1))/6_final.spef || { echo "missing $(call variant_dir,results,$(1))/6_final.spef"; exit 1; }
	@echo "== timing ECO from the $(1) variant into the $(4) variant on $(NUM_CORES) threads"
	rm -rf $(call variant_dir,results,$(4)) $(call variant_dir,logs,$(4)) $(call variant_dir,reports,$(4))
	mkdir -p $(call variant_dir,results,$(4)) $(call variant_dir,logs,$(4)) $(call variant_dir,reports,$(4))
	@echo "== clock leaves of the $(1) variant at the typical corner"
	$(call clock_leaves,$(call variant_dir,results,$(1))/6_final.odb,$(call variant_dir,results,$(1))/6_final.spef,$(call variant_dir,results,$(4))/clock_leaves.txt) \
	  > $(call variant_dir,logs,$(4))/5_clock_leaves.log || { tail -n 20 $(call variant_dir,logs,$(4))/5_clock_leaves.log; exit 1; }
	@grep -E "^Typical corner|^Leaf drivers" $(call variant_dir,logs,$(4))/5_clock_leaves.log
	$(call timed,$(4),$(call eco_orfs,$(4)) $(call eco_args,$(1),$(2),$(3),$(4)) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco run)
	@echo "== detailed routing of the ECO, each attempt in a process of its own (flow/eco_route.tcl)"
	$(call timed,$(4)_route,$(call eco_route_attempts,$(4),$(call eco_args,$(1),$(2),$(3),$(4))))
	@echo "== extraction, final report and GDS of the $(4) variant"
	$(call timed,$(4)_final,$(call eco_orfs,$(4)) do-finish do-gds)
	@$(call eco_orfs,$(4)) RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report run > /dev/null || \
	  { tail -n 30 $(call variant_dir,logs,$(4))/6_eco_report.log; echo "timing of the $(4) variant failed"; exit 1; }
	@cat $(call variant_dir,reports,$(4))/5_eco.rpt $(call variant_dir,reports,$(4))/6_eco_timing.rpt
	@echo "== clock leaves of the $(4) variant at the typical corner, for the record"
	$(call clock_leaves,$(call variant_dir,results,$(4))/6_final.odb,$(call variant_dir,results,$(4))/6_final.spef,$(call variant_dir,reports,$(4))/clock_leaves_after.txt) \
	  > $(call variant_dir,logs,$(4))/6_clock_leaves.log || { tail -n 20 $(call variant_dir,logs,$(4))/6_clock_leaves.log; exit 1; }
	@grep -E "^Typical corner" $(call variant_dir,logs,$(4))/6_clock_leaves.log
endef

# Both rounds
define eco_run
	$(call eco_round,base,$(FLOW_LOGS)/5_2_route.log,$(FLOW_REPORTS)/5_route_drc.rpt,$(ECO_FIRST))
	$(call eco_round,$(ECO_FIRST),$(call variant_dir,logs,$(ECO_FIRST))/5_eco_route.log,$(call variant_dir,reports,$(ECO_FIRST))/5_eco_drc.rpt,$(ECO_VARIANT))
endef

$(STAMPS)/eco.key: $(STAMPS)/final.key FORCE
	$(call write_key,$(ECO_INPUTS),$(ECO_SETTINGS),$(STAMPS)/final.key)

$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/final.done
	$(eco_run)
	touch $@

.PHONY: eco eco-run eco-second
eco: $(STAMPS)/eco.done

# Run the ECO on the base as it stands, without the flow's stamps
eco-run:
	$(eco_run)

# Run the second round alone, on the first round's variant as it stands
eco-second:
	$(call eco_round,$(ECO_FIRST),$(call variant_dir,logs,$(ECO_FIRST))/5_eco_route.log,$(call variant_dir,reports,$(ECO_FIRST))/5_eco_drc.rpt,$(ECO_VARIANT))
