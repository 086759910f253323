# Tuolumne-NPRACH ECO 1 layout: saturating error counters on release 1.1's routed block

# The variant holds the patched RTL's synthesis and the patched layout. Its start is the
# timing ECO's variant, release 1.1's final database.
ECO1_VARIANT := eco1
ECO1_START := eco
ECO1_RESULTS := $(call variant_dir,results,$(ECO1_VARIANT))
ECO1_LOGS := $(call variant_dir,logs,$(ECO1_VARIANT))
ECO1_REPORTS := $(call variant_dir,reports,$(ECO1_VARIANT))
ECO1_START_RESULTS := $(call variant_dir,results,$(ECO1_START))
ECO1_BASE_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.v))
ECO1_INCLUDES = $(sort $(wildcard $(ECO1_SRC)/rtl/*.vh))

# Registers that the patch changes, and the reset synchronizer whose second stage
# gives the core reset
ECO1_COUNTERS := u_tone_ingress.discard_count u_arbiter.drop_count
ECO1_COUNTER_WIDTH := 16
ECO1_RESET_SYNC := u_core_reset_sync

# Liberty for the register difference: logic with its functions at the slow corner,
# registers, clock gates and SRAMs as black boxes
ECO1_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LOGIC_LIBS = $(sort $(wildcard $(ECO1_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib.gz $(ECO1_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib.gz))
ECO1_BLACKBOX_LIBS = $(ECO1_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ECO1_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(ECO1_LIB_DIR)/fakeram_256x128.lib
YOSYS ?= yosys
YOSYS_ABC ?= yosys-abc

ECO1_SYNTH_INPUTS := $(filter-out $(RTL_FILES) rtl/%.vh,$(SYNTH_INPUTS))
ECO1_INPUTS := eco1_flow.mk flow/eco1.tcl flow/eco1_diff.tcl flow/eco_route.tcl flow/eco_report.tcl flow/eco_timing.tcl \
	constraints/nprach_func.sdc constraints/nprach_shift.sdc
ECO1_SETTINGS := $(ROUTE_DONT_USE) start=$(ECO1_START) counters=$(ECO1_COUNTERS) width=$(ECO1_COUNTER_WIDTH) \
	reset=$(ECO1_RESET_SYNC) setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) slew=$(ECO_SLEW_MARGIN) \
	iterations=$(ECO_ROUTE_ITERATIONS)

# ORFS synthesis on the variant
eco1_orfs_synth = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	FLOW_VARIANT=$(ECO1_VARIANT) \
	VERILOG_FILES="$(abspath $(ECO1_RTL))" \
	VERILOG_INCLUDE_DIRS=$(abspath $(ECO1_SRC)/rtl) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# Settings of the layout scripts
ECO1_ARGS = ECO1_START_RESULTS=$(ECO1_START_RESULTS) ECO1_REGISTERS=$(ECO1_RESULTS)/eco1_registers.txt \
	ECO1_COUNTERS="$(ECO1_COUNTERS)" ECO1_COUNTER_WIDTH=$(ECO1_COUNTER_WIDTH) ECO1_RESET_SYNC=$(ECO1_RESET_SYNC) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_BASE_ROUTE_LOG=$(call variant_dir,logs,$(ECO1_START))/5_eco_route.log

# Compare netlist $(2) with the base's netlist $(1), write the changed registers to $(3)
# and the log to $(4)
eco1_diff = ECO1_BASE_NETLIST=$(1) ECO1_NETLIST=$(2) ECO1_REGISTERS=$(3) ECO1_DIFF_DIR=$(dir $(3))diff \
	ECO1_TOP=nprach ECO1_ABC=$(YOSYS_ABC) ECO1_COUNTERS="$(ECO1_COUNTERS)" ECO1_COUNTER_WIDTH=$(ECO1_COUNTER_WIDTH) \
	ECO1_LOGIC_LIBS="$(ECO1_LOGIC_LIBS)" ECO1_BLACKBOX_LIBS="$(ECO1_BLACKBOX_LIBS)" \
	$(YOSYS) -q -l $(4) -c flow/eco1_diff.tcl

define eco1_synth
	@echo "== synthesis of the patched RTL into the $(ECO1_VARIANT) variant on $(NUM_CORES) threads"
	@test -n "$(ECO1_RTL)" || { echo "no RTL in $(ECO1_SRC)/rtl"; exit 1; }
	$(eco1_orfs_synth) clean_synth
	$(call timed,eco1_synth,$(eco1_orfs_synth) do-yosys-canonicalize do-yosys do-1_synth)
endef

# Patch the start into the variant, route, extract, stream and time it
define eco1_layout
	@for file in $(ECO1_START_RESULTS)/6_final.odb $(ECO1_START_RESULTS)/6_final.spef \
	    $(call variant_dir,logs,$(ECO1_START))/5_eco_route.log $(ECO1_BASE_NETLIST) $(ECO1_RESULTS)/1_2_yosys.v; do \
	  test -s $$file || { echo "missing $$file"; exit 1; }; \
	done
	@echo "== functional ECO 1 from the $(ECO1_START) variant into the $(ECO1_VARIANT) variant on $(NUM_CORES) threads"
	rm -rf $(ECO1_RESULTS)/5_* $(ECO1_RESULTS)/6_* $(ECO1_RESULTS)/eco1_registers.txt $(ECO1_RESULTS)/diff \
	  $(ECO1_LOGS)/5_* $(ECO1_LOGS)/6_*
	mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	find $(ECO1_REPORTS) -mindepth 1 -maxdepth 1 ! -name 'synth_*' -exec rm -rf {} +
	@echo "== registers whose next state differs between the base's and the variant's synthesis"
	$(call timed,eco1_diff,$(call eco1_diff,$(ECO1_BASE_NETLIST),$(ECO1_RESULTS)/1_2_yosys.v,$(ECO1_RESULTS)/eco1_registers.txt,$(ECO1_LOGS)/5_eco1_diff.log))
	@echo "== patch, repair and global route (flow/eco1.tcl)"
	$(call timed,eco1,$(call eco_orfs,$(ECO1_VARIANT)) $(ECO1_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_eco1 run)
	@echo "== detailed routing of the ECO, each attempt in a process of its own (flow/eco_route.tcl)"
	$(call timed,eco1_route,$(call eco_route_attempts,$(ECO1_VARIANT),$(ECO1_ARGS)))
	@echo "== extraction, final report and GDS of the $(ECO1_VARIANT) variant"
	$(call timed,eco1_final,$(call eco_orfs,$(ECO1_VARIANT)) do-finish do-gds)
	@$(call eco_orfs,$(ECO1_VARIANT)) RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report run > /dev/null || \
	  { tail -n 30 $(ECO1_LOGS)/6_eco_report.log; echo "timing of the $(ECO1_VARIANT) variant failed"; exit 1; }
	@cat $(ECO1_REPORTS)/5_eco.rpt $(ECO1_REPORTS)/6_eco_timing.rpt
endef

$(STAMPS)/eco1_synth.key: $(ECO1_DIR)/design.json FORCE
	$(call write_key,$(ECO1_RTL) $(ECO1_INCLUDES) $(ECO1_SYNTH_INPUTS),$(SYNTH_DONT_USE))

$(STAMPS)/eco1_synth.done: $(STAMPS)/eco1_synth.key
	$(eco1_synth)
	touch $@

$(STAMPS)/eco1.key: $(STAMPS)/eco.key $(STAMPS)/eco1_synth.key FORCE
	$(call write_key,$(ECO1_INPUTS),$(ECO1_SETTINGS),$(STAMPS)/eco.key $(STAMPS)/eco1_synth.key)

$(STAMPS)/eco1.done: $(STAMPS)/eco1.key $(STAMPS)/eco.done $(STAMPS)/eco1_synth.done
	$(eco1_layout)
	touch $@

.PHONY: eco1-synth eco1 eco1-run eco1-diff-fail
eco1-synth: $(STAMPS)/eco1_synth.done
eco1: $(STAMPS)/eco1.done

# Synthesise and patch on the flow folder as it stands, without the flow's stamps
eco1-run: $(ECO1_DIR)/design.json
	$(eco1_synth)
	$(eco1_layout)

# The register difference of the base's synthesis with itself must fail
eco1-diff-fail:
	@test -s $(ECO1_BASE_NETLIST) || { echo "missing $(ECO1_BASE_NETLIST)"; exit 1; }
	@mkdir -p $(FLOW_WORK)/mutated
	@if $(call eco1_diff,$(ECO1_BASE_NETLIST),$(ECO1_BASE_NETLIST),$(FLOW_WORK)/mutated/eco1_registers.txt,$(FLOW_WORK)/mutated/eco1_diff.log); then \
	  echo "the register difference passed the base's synthesis against itself"; exit 1; \
	else echo "the register difference failed on the base's synthesis against itself, as it must"; fi
