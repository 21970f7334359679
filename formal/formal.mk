# ------------------------------------------------------------------
# formal.mk   formal proofs of mutant survivors, and their failure runs
# ------------------------------------------------------------------
#
# Each formal-NAME prints one PASS or FAIL line. Each formal-NAME-broken
# runs the same proof on a visible change and passes only if it fails.
# To run one alone: make -f formal/formal.mk formal-NAME

BUILD_ROOT  ?= build
FORMAL_DIR  := $(BUILD_ROOT)/formal
EXPECT_FAIL := scripts/expect_failure.sh
RUN_SBY     := formal/run_sby.sh

.PHONY: formal formal-broken \
        formal-mutant17 formal-mutant17-broken formal-mutant17-every-cycle

formal: formal-mutant17

formal-broken: formal-mutant17-broken formal-mutant17-every-cycle

# ------------------------------------------------------------------
# Mutant 17: read_pending of sram_512x32 stuck at 1
# ------------------------------------------------------------------

# The mutation as the sign-off command's draw records it, applied to a
# renamed copy so that both wrappers stand in one miter.
MUTANT17_DIR    := $(FORMAL_DIR)/mutant17
MUTANT17_RENAME := s/^module sram_512x32 (/module sram_512x32_mutant (/

$(MUTANT17_DIR)/sram_512x32_mutant.sv: rtl/sram_512x32.sv
	mkdir -p $(@D)
	sed -e '$(MUTANT17_RENAME)' -e "s/if (read_pending) begin/if (1'b1) begin/" $< > $@.new
	grep -q "^module sram_512x32_mutant (" $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 2
	mv $@.new $@

formal-mutant17: $(MUTANT17_DIR)/sram_512x32_mutant.sv
	$(RUN_SBY) formal-mutant17 formal/mutant17.sby windowed $< $(MUTANT17_DIR)/windowed

# Bad input: the capture stuck at 0 instead (the change of mutant 112),
# which the unchanged wrapper shows at the first captured read.
$(MUTANT17_DIR)/sram_512x32_visible.sv: rtl/sram_512x32.sv
	mkdir -p $(@D)
	sed -e '$(MUTANT17_RENAME)' -e "s/if (read_pending) begin/if (1'b0) begin/" $< > $@.new
	grep -q "^module sram_512x32_mutant (" $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 2
	mv $@.new $@

formal-mutant17-broken: $(MUTANT17_DIR)/sram_512x32_visible.sv
	$(EXPECT_FAIL) formal-mutant17 "ended in FAIL" "failed assertion mutant17_miter.a_equal" -- \
	    $(RUN_SBY) formal-mutant17 formal/mutant17.sby windowed $< $(MUTANT17_DIR)/visible

# Mutant 17 compared in every cycle, reads cut by a reset included:
# this must fail, which is why formal-mutant17 leaves those reads out.
formal-mutant17-every-cycle: $(MUTANT17_DIR)/sram_512x32_mutant.sv
	$(EXPECT_FAIL) formal-mutant17 "ended in FAIL" "failed assertion mutant17_miter.a_equal" -- \
	    $(RUN_SBY) formal-mutant17 formal/mutant17.sby every_cycle $< $(MUTANT17_DIR)/every_cycle
