# Update count carry test

COUNT_DIR := build/count
IVERILOG ?= iverilog
VVP ?= vvp

COUNT_SOURCES := tests/count/update_count_tb.sv rtl/eq_clock_gate.sv checks/icg_model.v

# The bit mutants hold one bit of the incremented count at 0, so the first
# failure must show that bit missing. The last mutant never commits, which
# only the watchdog can catch.
COUNT_MUTANTS := bit18 bit31 no_commit
COUNT_EDIT_bit18 := s/update_count <= update_count + 32'd1;/update_count <= (update_count + 32'd1) \& ~32'h0004_0000;/
COUNT_MARK_bit18 := (update_count + 32'd1) & ~32'h0004_0000;
COUNT_EXPECTED_bit18 := got 00000000, expected 00040000
COUNT_EDIT_bit31 := s/update_count <= update_count + 32'd1;/update_count <= (update_count + 32'd1) \& ~32'h8000_0000;/
COUNT_MARK_bit31 := (update_count + 32'd1) & ~32'h8000_0000;
COUNT_EXPECTED_bit31 := got 00000000, expected 80000000
COUNT_EDIT_no_commit := s/assign commit = shadow_done/assign commit = 1'b0 \&\& shadow_done/
COUNT_MARK_no_commit := assign commit = 1'b0 && shadow_done
COUNT_EXPECTED_no_commit := no commit in

COUNT_RTL_RUNS := $(addprefix count-rtl-,2 3)
COUNT_MUTANT_RUNS := $(addprefix count-mutant-,$(COUNT_MUTANTS))

.PHONY: count-check count-check-fails $(COUNT_RTL_RUNS) $(COUNT_MUTANT_RUNS)

# Compile the testbench on one copy of the updater and run it, logging into
# the build folder. The old log goes first, so a run that dies early leaves
# no stale PASS or FAIL line behind.
define count_run
( rm -f $(COUNT_DIR)/$(1).log; echo "update_count: $(1) started"; start=$$(date +%s); \
  $(IVERILOG) -g2012 -P update_count_tb.TAPS=$(3) -o $(COUNT_DIR)/$(1).vvp $(COUNT_SOURCES) $(2) \
    > $(COUNT_DIR)/$(1).compile.log 2>&1 \
    || { cat $(COUNT_DIR)/$(1).compile.log; echo "update_count: $(1) did not compile"; exit 2; }; \
  $(VVP) -n -l $(COUNT_DIR)/$(1).log $(COUNT_DIR)/$(1).vvp; status=$$?; \
  echo "update_count: $(1) took $$(($$(date +%s) - start)) s"; exit $$status )
endef

count-check: $(COUNT_RTL_RUNS)
	@echo "update_count: RTL passed at TAPS = 2 and 3"

$(COUNT_RTL_RUNS): count-rtl-%:
	@mkdir -p $(COUNT_DIR)
	@$(call count_run,rtl_taps$*,rtl/eq_updater.sv,$*)
	@grep -q -s "^update_count: PASS" $(COUNT_DIR)/rtl_taps$*.log || { echo "update_count: rtl_taps$* ended without a PASS line"; exit 1; }

# Copy the updater with one edit applied, and check that the edit took
$(addprefix $(COUNT_DIR)/eq_updater_,$(addsuffix .sv,$(COUNT_MUTANTS))): $(COUNT_DIR)/eq_updater_%.sv: rtl/eq_updater.sv
	@mkdir -p $(@D)
	sed -e "$(COUNT_EDIT_$*)" $< > $@
	@grep -q -F "$(COUNT_MARK_$*)" $@ || { echo "update_count: the edit of $< for $* did not apply"; rm -f $@; exit 1; }

# Each mutant must fail the testbench for its own reason
count-check-fails: $(COUNT_MUTANT_RUNS)
	@echo "update_count: $(words $(COUNT_MUTANTS)) of $(words $(COUNT_MUTANTS)) mutants caught, as they must be"

$(COUNT_MUTANT_RUNS): count-mutant-%: $(COUNT_DIR)/eq_updater_%.sv
	@if $(call count_run,mutant_$*,$<,2); then echo "update_count: mutant $* passed the testbench"; exit 1; fi
	@grep -q -s "^update_count: FAIL.*$(COUNT_EXPECTED_$*)" $(COUNT_DIR)/mutant_$*.log || { echo "update_count: mutant $* did not fail for its own reason"; exit 1; }
	@echo "update_count: mutant $* caught, as it must be"
