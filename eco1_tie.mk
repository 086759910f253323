# ECO 1: register file tie at one to three lanes

ECO1_TIE_OUT := $(ECO1_DIR)/formal-tie

.PHONY: eco1-formal-tie eco1-formal-tie-fail

# Prove the rule at two lanes and the copy's top equal to the frozen top at every lane count
eco1-formal-tie: eco1-source
	@bash $(ECO1_SRC)/tests/formal/regfile_tie.sh $(CURDIR) $(abspath $(ECO1_TIE_OUT))

# Check that the equivalence fails on release 1.1's top at one and three lanes and on a tie high at two
eco1-formal-tie-fail: eco1-source
	@bash $(ECO1_SRC)/tests/formal/regfile_tie.sh $(CURDIR) $(abspath $(ECO1_TIE_OUT)) wrong
