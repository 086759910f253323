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

ECO_RESULTS := $(FLOW_WORK)/results/asap7/nprach/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/nprach/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/nprach/$(ECO_VARIANT)
ECO_INPUTS := eco.mk flow/eco.tcl flow/eco_timing.tcl flow/eco_report.tcl flow/clock_leaf_tt.tcl \
	constraints/nprach_func.sdc constraints/nprach_shift.sdc
ECO_SETTINGS := $(ROUTE_DONT_USE) variant=$(ECO_VARIANT) setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) slew=$(ECO_SLEW_MARGIN) \
	iterations=$(ECO_ROUTE_ITERATIONS) leaf=$(ECO_LEAF_TARGET)

ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS="$(ROUTE_DONT_USE)" \
	ECO_FUNC_SDC=$(CURDIR)/constraints/nprach_func.sdc ECO_SHIFT_SDC=$(CURDIR)/constraints/nprach_shift.sdc
ECO_ARGS = RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco ECO_BASE_RESULTS=$(FLOW_RESULTS) ECO_BASE_LOGS=$(FLOW_LOGS) \
	ECO_BASE_REPORTS=$(FLOW_REPORTS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	ECO_LEAF_FILE=$(ECO_RESULTS)/clock_leaves.txt

# Choose the clock leaf repairs at the typical corner, on a database and its extraction
clock_leaves = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEAF_ODB=$(1) LEAF_SPEF=$(2) \
	LEAF_SDC=$(CURDIR)/constraints/nprach_func.sdc LEAF_TARGET=$(ECO_LEAF_TARGET) LEAF_OUT=$(3) \
	$(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/clock_leaf_tt.tcl

# Repair the base, run the final stage on the result and time its extraction
define eco_run
	@test -s $(FLOW_RESULTS)/6_final.odb || { echo "missing $(FLOW_RESULTS)/6_final.odb"; exit 1; }
	@test -s $(FLOW_RESULTS)/6_final.spef || { echo "missing $(FLOW_RESULTS)/6_final.spef"; exit 1; }
	@echo "== timing ECO into the $(ECO_VARIANT) variant on $(NUM_CORES) threads"
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	@echo "== clock leaves of the base at the typical corner"
	$(call clock_leaves,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef,$(ECO_RESULTS)/clock_leaves.txt) \
	  > $(ECO_LOGS)/5_clock_leaves.log || { tail -n 20 $(ECO_LOGS)/5_clock_leaves.log; exit 1; }
	@grep -E "^Typical corner|^Leaf drivers" $(ECO_LOGS)/5_clock_leaves.log
	$(call timed,eco,$(ECO_ORFS) $(ECO_ARGS) run)
	@echo "== extraction, final report and GDS of the $(ECO_VARIANT) variant"
	$(call timed,eco_final,$(ECO_ORFS) do-finish do-gds)
	@$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report run > /dev/null || \
	  { tail -n 30 $(ECO_LOGS)/6_eco_report.log; echo "timing of the $(ECO_VARIANT) variant failed"; exit 1; }
	@cat $(ECO_REPORTS)/5_eco.rpt $(ECO_REPORTS)/6_eco_timing.rpt
	@echo "== clock leaves of the $(ECO_VARIANT) variant at the typical corner, for the record"
	$(call clock_leaves,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,$(ECO_REPORTS)/clock_leaves_after.txt) \
	  > $(ECO_LOGS)/6_clock_leaves.log || { tail -n 20 $(ECO_LOGS)/6_clock_leaves.log; exit 1; }
	@grep -E "^Typical corner" $(ECO_LOGS)/6_clock_leaves.log
endef

$(STAMPS)/eco.key: $(STAMPS)/final.key FORCE
	$(call write_key,$(ECO_INPUTS),$(ECO_SETTINGS),$(STAMPS)/final.key)

$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/final.done
	$(eco_run)
	touch $@

.PHONY: eco eco-run
eco: $(STAMPS)/eco.done

# Run the ECO on the base as it stands, without the flow's stamps
eco-run:
	$(eco_run)
