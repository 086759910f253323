# Tuolumne-NPRACH ECO 1: testbench cases at one and three lanes

ECO1_LANES := $(ECO1_DIR)/lanes
ECO1_LANES_FAIL := $(ECO1_DIR)/lanes-fail
ECO1_LANES_RUN := nice -n 19 bash $(ECO1_SRC)/tests/lanes/run.sh

.PHONY: eco1-lanes eco1-lanes-fail

# The mended copy must pass at both lane counts
eco1-lanes: eco1-source
	@echo "== ECO 1: the model's cases at LANES 1 and 3 on the mended copy"
	@start=$$(date +%s); \
	$(ECO1_LANES_RUN) $(ECO1_SRC) $(ECO1_LANES); status=$$?; \
	echo "eco1 lanes: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The copy with release 1.1's rtl/nprach.v (the unmended tie) must fail at both lane
# counts on a report that differs from the case, and not by a build error or a time-out
eco1-lanes-fail: eco1-source
	@echo "== ECO 1: the model's cases at LANES 1 and 3 with release 1.1's rtl/nprach.v, which must fail"
	@rm -rf $(ECO1_LANES_FAIL) && mkdir -p $(ECO1_LANES_FAIL)
	@cp -r $(ECO1_SRC) $(ECO1_LANES_FAIL)/src && cp rtl/nprach.v $(ECO1_LANES_FAIL)/src/rtl/nprach.v
	@if cmp -s $(ECO1_SRC)/rtl/nprach.v $(ECO1_LANES_FAIL)/src/rtl/nprach.v; then \
	  echo "eco1 lanes: release 1.1's rtl/nprach.v is the mended one"; exit 1; fi
	@start=$$(date +%s); \
	$(ECO1_LANES_RUN) $(ECO1_LANES_FAIL)/src $(ECO1_LANES_FAIL)/out; status=$$?; \
	echo "eco1 lanes: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "eco1 lanes: the unmended copy PASSED, so the test does not catch the tie"; exit 1; fi; \
	wrong=0; \
	for lanes in 1 3; do \
	  result=$$(cat $(ECO1_LANES_FAIL)/out/lanes$$lanes/result 2>/dev/null || echo NONE); \
	  first=$$(grep -m 1 -E '^BENCH FAIL .*: report [0-9]+ is ' $(ECO1_LANES_FAIL)/out/lanes$$lanes/run.log 2>/dev/null); \
	  echo "eco1 lanes: LANES=$$lanes failed with $$result: $${first:-no report mismatch}"; \
	  [ "$$result" = MISMATCH ] || wrong=$$((wrong + 1)); \
	done; \
	if [ $$wrong -gt 0 ]; then echo "eco1 lanes: $$wrong lane counts did not fail on a report mismatch"; exit 1; fi; \
	echo "eco1 lanes: the unmended copy failed on a report mismatch at both lane counts, as it must"
