# Tuolumne-NPRACH verification targets

SIGNOFF_OUT ?= build/signoff
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: model-cases model-check xcheck xcheck-selftest bench signoff-ci signoff ci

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

# Everything that CI runs, in order of cost
ci:
	@echo "== ci: model"
	$(MAKE) --no-print-directory model-check
	@echo "== ci: four-state reset check"
	$(MAKE) --no-print-directory xcheck xcheck-selftest
	@echo "== ci: sign-off of the sources"
	$(MAKE) --no-print-directory signoff-ci
	@echo "== ci: flow through global placement"
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory floorplan-check-fail PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
	@echo "== ci: early sign-off of the placed design"
	$(MAKE) --no-print-directory flow-early PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
	@echo "ci: 6 passed, 0 failed"
