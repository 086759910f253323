# Tuolumne-NPRACH ECO 1: saturating error counters on release 1.1

# Release 1.1's rtl/, tb/, tests/, model/ and design.json stay as they are. The ECO's
# sources are a copy with the patches of eco/eco1 applied, and its design JSON names that copy.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-source
eco1-source: $(ECO1_DIR)/design.json

# Copy the sources, apply the patches, and rewrite the design JSON to the copy. The
# copy is rewritten only when a source or a patch changes content, so that synthesis
# (keyed by content) does not run again on a fresh checkout.
$(ECO1_DIR)/source.key: FORCE
	@mkdir -p $(ECO1_DIR)
	@( sha256sum $(ECO1_PATCHES) design.json scripts/eco_design.py; find rtl tb tests model -type f -not -path '*__pycache__*' | sort | xargs sha256sum ) \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 sources changed"; fi

# Besides the ECO's own design JSON, write two for the benches across releases:
# locked_bench.json runs release 1.1's locked testbench, cases and runs on the patched
# RTL, and release_bench.json runs the ECO's testbench on release 1.1's RTL.
$(ECO1_DIR)/design.json: $(ECO1_DIR)/source.key
	@echo "== ECO 1 sources: release 1.1's files with $(notdir $(ECO1_PATCHES)) applied"
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests model design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 scripts/eco_design.py design design.json $(ECO1_SRC) --only rtl > $(ECO1_DIR)/locked_bench.json
	python3 scripts/eco_design.py design $(ECO1_SRC)/design.json $(ECO1_SRC) --only bench > $(ECO1_DIR)/release_bench.json
	python3 scripts/eco_design.py design $(ECO1_SRC)/design.json $(ECO1_SRC) > $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Benches across releases

ECO1_SIGNOFF := build/signoff
ECO1_CORES ?= 4

# The one expected finding of release 1.1's locked bench on the patched RTL
ECO1_LOCKED_FINDING := bench:run/test=registers,pclk_ns=10.7:after 65,600 discarded beats: DISCARD_COUNT 65535, expected 69, after: registers: DISCARD_COUNT wraps at 16 bits

.PHONY: eco1-bench-locked eco1-bench-release

# Run the locked bench on the patched RTL. It passes only if the registers run fails at
# its DISCARD_COUNT step with that one error, and every other run and design item passes.
eco1-bench-locked: eco1-source
	@echo "== ECO 1: release 1.1's locked bench on the patched RTL"
	signoff run signoff/nprach_eco1.toml -D bench=locked_bench --only design,bench -j $(ECO1_CORES) \
	  --out $(ECO1_SIGNOFF)/eco1-locked-bench || echo "signoff exited with $$?, so the report decides"
	python3 scripts/eco_design.py findings $(ECO1_SIGNOFF)/eco1-locked-bench/report.json \
	  --check design --check bench --errors 1 --finding "$(ECO1_LOCKED_FINDING)"

# Run the ECO's bench on release 1.1's RTL. The registers and saturation runs must both fail there.
eco1-bench-release: eco1-source
	@echo "== ECO 1: the ECO's bench on release 1.1's RTL"
	signoff run signoff/nprach_eco1.toml -D bench=release_bench --only design,bench -j $(ECO1_CORES) \
	  --out $(ECO1_SIGNOFF)/eco1-release-bench || echo "signoff exited with $$?, so the report decides"
	python3 scripts/eco_design.py findings $(ECO1_SIGNOFF)/eco1-release-bench/report.json \
	  --check design --check bench \
	  --finding "bench:run/test=registers,pclk_ns=10.7:DISCARD_COUNT 69, expected 65535" \
	  --finding "bench:run/test=saturation,seed=9:after 65,835 discarded beats: DISCARD_COUNT 299, expected 65535"

# ---------------------------------------------------------------------------
# Proofs of the counters and of the unchanged logic, on the copy

ECO1_FORMAL := $(ECO1_DIR)/formal
ECO1_FORMAL_TESTS := $(ECO1_SRC)/tests/formal/eco1

# Proofs, as file:task, each of which must end in PASS
ECO1_PROOFS := counters:ingress counters:ingress_step counters:arbiter counters:arbiter_step \
	equal:ingress equal:ingress_step equal:ingress_others equal:ingress_others_step \
	equal:arbiter equal:arbiter_step equal:arbiter_others equal:arbiter_others_step

# Runs on faulty copies and without the assumption, with the status each must end in. A
# prove task from reset cannot reach a count of 0xFFFE, so on those copies it must end
# UNKNOWN (the induction fails) and the step task must fail.
ECO1_FAILS := counters:ingress_step_fffe:FAIL counters:arbiter_step_fffe:FAIL \
	counters:ingress_step_release:FAIL counters:arbiter_step_release:FAIL \
	counters:ingress_noreset:FAIL counters:arbiter_noreset:FAIL \
	counters:ingress_fffe:UNKNOWN counters:arbiter_fffe:UNKNOWN \
	equal:ingress_step_fffe:FAIL equal:arbiter_step_fffe:FAIL \
	equal:ingress_step_open:FAIL equal:arbiter_step_open:FAIL \
	equal:ingress_noreset:FAIL equal:arbiter_noreset:FAIL \
	equal:ingress_others_step_leak:FAIL equal:arbiter_others_step_leak:FAIL \
	equal:ingress_fffe:UNKNOWN equal:arbiter_fffe:UNKNOWN \
	equal:ingress_others_leak:UNKNOWN equal:arbiter_others_leak:UNKNOWN

.PHONY: eco1-formal eco1-formal-fail eco1-formal-sources

# Check that only the two units differ from release 1.1, and write the renamed and faulty units
eco1-formal-sources: eco1-source
	@bash $(ECO1_FORMAL_TESTS)/sources.sh rtl $(ECO1_SRC)/rtl $(ECO1_FORMAL)/sources

# Run one SBY task and print its status word
define eco1_formal_run
	(cd $(ECO1_FORMAL_TESTS) && nice -n 19 sby -f -j 1 --prefix $(abspath $(ECO1_FORMAL))/$(1) $(1).sby $(2)) \
		> $(ECO1_FORMAL)/$(1)_$(2).log 2>&1; \
	result=$$(cut -d' ' -f1 $(ECO1_FORMAL)/$(1)_$(2)/status 2>/dev/null || echo ERROR); \
	grep -E "summary: (engine.* returned|successful|Elapsed clock|.*failed assertion)" $(ECO1_FORMAL)/$(1)_$(2).log \
		| sed 's/^.*summary: /   /'
endef

eco1-formal: eco1-formal-sources
	@failed=0; \
	for run in $(ECO1_PROOFS); do \
	  file=$${run%%:*}; task=$${run#*:}; \
	  echo "== eco1 formal: $$file $$task"; \
	  $(call eco1_formal_run,$${file},$${task}); \
	  echo "   $$result"; \
	  if [ "$$result" != PASS ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "eco1 formal: $$failed of $(words $(ECO1_PROOFS)) proofs not proved"; \
	[ $$failed -eq 0 ]

eco1-formal-fail: eco1-formal-sources
	@failed=0; \
	for run in $(ECO1_FAILS); do \
	  file=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; expected=$${rest#*:}; \
	  echo "== eco1 formal: $$file $$task, expecting $$expected"; \
	  $(call eco1_formal_run,$${file},$${task}); \
	  echo "   $$result"; \
	  if [ "$$result" != "$$expected" ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "eco1 formal: $$failed of $(words $(ECO1_FAILS)) runs ended otherwise than expected"; \
	[ $$failed -eq 0 ]
