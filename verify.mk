# Tuolumne-NPRACH verification targets

SIGNOFF_OUT ?= build/signoff
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: model-cases model-check xcheck xcheck-selftest bench signoff-ci eco1-ci signoff ci block-report block-report-fail picture signoff-own

# Regenerate the schedule include and the testbench cases from the model
model-cases:
	python3 model/test_model.py
	python3 model/schedule.py --out build/model --out model/generated --out rtl
	python3 model/cases.py --out tests/cases

# Hold the committed generated files to the model
model-check:
	python3 model/test_model.py
	rm -rf build/model/check && mkdir -p build/model/check/schedule build/model/check/cases
	python3 model/schedule.py --out build/model/check/schedule
	python3 model/cases.py --out build/model/check/cases
	diff -q build/model/check/schedule/fft_schedule.vh rtl/fft_schedule.vh
	diff -q build/model/check/schedule/fft_schedule.vh model/generated/fft_schedule.vh
	diff -rq build/model/check/cases tests/cases
	@echo "model: generated files are current"

# Four-state reset check on the RTL, and its self-test on a broken copy
xcheck:
	scripts/reset_xcheck.sh

xcheck-selftest:
	scripts/reset_xcheck.sh --selftest

# Sign-off groups that need only the sources
bench:
	signoff run signoff/nprach.toml --only design,bench --out $(SIGNOFF_OUT)/bench

signoff-ci:
	signoff run signoff/nprach.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci

# ECO 1's sources: the patches apply, the patched bench passes, the proofs hold and fail on
# their wrong copies, release 1.1's locked bench gives only its known finding, and the
# model's cases pass at one and three lanes
eco1-ci: eco1-source
	signoff run signoff/nprach_eco1.toml --only design,bench --out $(SIGNOFF_OUT)/eco1-ci
	$(MAKE) --no-print-directory eco1-formal eco1-formal-fail eco1-bench-locked eco1-lanes

# Everything that CI runs, in order of cost
CI_STEPS := model-check xcheck xcheck-selftest signoff-ci eco1-ci flow-ci floorplan-check-fail flow-early

# Run the steps in order, stop at the first failure, and count what ran
ci:
	@passed=0; failed=0; left=0; \
	for step in $(CI_STEPS); do \
	  if [ $$failed -gt 0 ]; then left=$$((left + 1)); continue; fi; \
	  echo "== ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed, $$left not run"; \
	[ $$failed -eq 0 ]

# Register file area and slack, insertion delay and skew, SLVT share of a built stage
BLOCK_STAGE ?= route
block-report:
	$(ORFS) DONT_USE_CELLS="$(ROUTE_DONT_USE)" REPORT_STAGE=$(BLOCK_STAGE) \
		FLOW_VARIANT=$(if $(filter route,$(BLOCK_STAGE)),$(RELEASE_VARIANT),base) \
		RUN_SCRIPT=$(CURDIR)/scripts/block_report.tcl RUN_LOG_NAME_STEM=block_report_$(BLOCK_STAGE) run
	cat $(FLOW_WORK)/block_report_$(BLOCK_STAGE).txt

# The same report with an SLVT limit of 1%, which must fail
block-report-fail:
	@if $(MAKE) --no-print-directory block-report SLVT_LIMIT_PCT=1 > $(FLOW_WORK)/block_report_fail.log 2>&1; then \
	    echo "block report passed an SLVT limit of 1%"; exit 1; \
	else grep "FLW-0957" $(FLOW_WORK)/block_report_fail.log && echo "block report failed on the lowered SLVT limit, as it must"; fi

# Layout picture of a placed or routed database, coloured by unit
PICTURE_ODB ?= $(RELEASE_RESULTS)/6_final.odb
PICTURE_PNG ?= runs/layout.png
picture:
	@mkdir -p build/picture
	PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE_BOXES=$(CURDIR)/build/picture/boxes.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/placement_dump.tcl > build/picture/dump.log
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/placement_picture.py build/picture/boxes.txt $(PICTURE_PNG)

# Sign-off of both releases: release 1.1, the timing ECO's variant (signoff/nprach.toml), and
# release 1.2, ECO 1 on release 1.1's final database (signoff/nprach_eco1.toml), each with the
# checks of the project's own on ECO 1's layout, its proofs, and the views of ECO 1's layout.
# Release 1.1's sign-off runs on SIGNOFF_CORES beside ECO 1's layout, which only reads release
# 1.1's final database. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures. The release bars run last, on ECO 1's configuration.
SIGNOFF_CORES ?= 6
# ECO 1's layout runs on 8 threads, the count of its trial (run eco-11), so that the
# detailed router repeats it
ECO1_CORES_LAYOUT ?= 8
signoff: $(STAMPS)/eco.done eco1-source
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	{ signoff run signoff/nprach.toml -D variant=eco -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/nprach $(SIGNOFF_ARGS) \
	    > $(SIGNOFF_OUT)/nprach.log 2>&1; echo $$? > $(SIGNOFF_OUT)/nprach.exit; } & \
	$(MAKE) --no-print-directory eco1 NUM_CORES=$(ECO1_CORES_LAYOUT) || status=1; \
	wait; \
	cat $(SIGNOFF_OUT)/nprach.log; \
	[ "$$(cat $(SIGNOFF_OUT)/nprach.exit)" = 0 ] || status=1; \
	signoff run signoff/nprach_eco1.toml --out $(SIGNOFF_OUT)/nprach_eco1 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own RELEASE_VARIANT=eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-formal eco1-formal-fail eco1-bench-locked || status=1; \
	$(MAKE) --no-print-directory views views-check-fail RELEASE_VARIANT=eco1 VIEWS_SIGNOFF=$(SIGNOFF_OUT)/nprach_eco1 || status=1; \
	signoff run signoff/nprach_eco1.toml --release --out $(SIGNOFF_OUT)/nprach_eco1_release || status=1; \
	exit $$status

# Checks of the project's own on the released layout. XCHECK_RTL names the RTL of that layout,
# ECO 1's patched copy for its variant.
XCHECK_RTL ?= $(if $(filter eco1,$(RELEASE_VARIANT)),$(ECO1_SRC)/rtl)
signoff-own:
	scripts/scan_flush.sh $(RELEASE_RESULTS)/6_final.odb $(FLOW_WORK)/scan_chains_tree.txt
	scripts/scan_flush.sh --selftest $(RELEASE_RESULTS)/6_final.odb $(FLOW_WORK)/scan_chains_tree.txt
	scripts/reset_xcheck.sh $(if $(XCHECK_RTL),--run $(XCHECK_RTL))
	scripts/reset_xcheck.sh --netlist $(RELEASE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory block-report BLOCK_STAGE=route
	$(MAKE) --no-print-directory floorplan-check PLACED_ODB=$(RELEASE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory picture
