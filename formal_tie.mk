# Register file tie against the frozen top

FORMAL_TIE_OUT ?= build/formal-tie

.PHONY: formal-regfile-tie formal-regfile-tie-fail

# Prove the lane 0 rule and the equivalence
formal-regfile-tie:
	@FORMAL_TIE_OUT=$(abspath $(FORMAL_TIE_OUT)) tests/formal/regfile_tie.sh

# Check that a tie to 1 fails the equivalence
formal-regfile-tie-fail:
	@FORMAL_TIE_OUT=$(abspath $(FORMAL_TIE_OUT)) tests/formal/regfile_tie.sh wrong; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "formal: the wrong copy failed the equivalence, as it must"; \
	else \
	  echo "formal: the wrong copy ended with status $$status, not a failed equivalence"; \
	  exit 1; \
	fi
