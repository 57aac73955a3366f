# Gingham-EQ block

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/gingham_eq.toml
CASES := tests/cases

.PHONY: all vectors vectors-check bench decisions-fails mutants coverage early flow-ci signoff drc-draws clean

all: bench

# Regenerate the model's vectors
vectors:
	$(PYTHON) -m model.scenarios $(CASES)

# Check that the committed vectors are the model's
vectors-check:
	rm -rf build/vectors
	$(PYTHON) -m model.scenarios build/vectors
	diff -r -q $(CASES) build/vectors

# Run the testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# The bench's decision check must reject a faulty decisions.txt, and accept
# one with every symbol turned by 90 degrees. It uses the bench that make
# bench built.
BENCH_BINARY := build/signoff/bench/bench/obj/bench
DECISIONS_FAILS_DIR := build/decisions_fails
DECISIONS_FAILS_TEST := phase_step

decisions-fails:
	@test -x $(BENCH_BINARY) || { echo "FAIL no $(BENCH_BINARY), so the decision check cannot be tried; run make bench first"; exit 1; }
	rm -rf $(DECISIONS_FAILS_DIR)
	mkdir -p $(DECISIONS_FAILS_DIR)
	$(PYTHON) checks/break_decisions.py $(CASES) $(DECISIONS_FAILS_TEST) $(DECISIONS_FAILS_DIR) > $(DECISIONS_FAILS_DIR)/variants.txt
	@status=0; while read variant outcome message; do \
	  log=$(DECISIONS_FAILS_DIR)/$$variant.log; \
	  $(BENCH_BINARY) +test=$(DECISIONS_FAILS_TEST) +cases=$(DECISIONS_FAILS_DIR)/$$variant +period_ns=1 > $$log 2>&1; \
	  if grep -q "BENCH FAIL" $$log; then result=fail; elif grep -q "BENCH PASS" $$log; then result=pass; else result=crash; fi; \
	  if [ $$result != $$outcome ]; then echo "FAIL $$variant: the bench's result is $$result, it must $$outcome; see $$log"; status=1; \
	  elif [ $$outcome = fail ] && ! grep -q -e "$$message" $$log; then echo "FAIL $$variant: no \"$$message\" in $$log"; status=1; \
	  elif [ $$outcome = fail ]; then echo "$$variant: the decision check rejects it, as it must: $$(grep -m1 -e "$$message" $$log)"; \
	  else echo "$$variant: the decision check accepts it, as it must: $$(grep -m1 "tb: decisions of" $$log)"; fi; \
	done < $(DECISIONS_FAILS_DIR)/variants.txt; exit $$status

# Run the mutants and coverage
mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j 8 --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include checks/checks.mk
include flow/notes.mk
include eco/freq_load/views.mk
include eco/freq_load/freq.mk
include taps3/taps3.mk
include tests/proofs/proofs.mk
include tests/proofs/config.mk
include tests/proofs/sram.mk
include taps3/proofs.mk
include tests/count/count.mk

# Hold the placed database's constraints and taps to the limits
early: flow-detail-place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/3_3_place.odb --out build/signoff/early

# Run the flow through placement with every check that CI needs
flow-ci: flow-timing flow-check flow-check-fails early

# Build release 1.1, the frequency-load ECO and the three-tap derivative to
# GDS, and run each one's sign-off, own checks and hand-off views. The
# derivative runs beside release 1.1, and the ECO waits for release 1.1's
# routed database.
.PHONY: signoff-release signoff-base signoff-freq
signoff:
	$(MAKE) -k -j 2 signoff-release taps3-signoff

signoff-release: flow-backend
	$(MAKE) -k -j 2 signoff-base signoff-freq

signoff-base:
	$(SIGNOFF) run $(CONFIG) -j 7 --out build/signoff/full; status=$$?; \
	  $(MAKE) -k checks checks-fails handoff model-check model-check-fails proofs proofs-fails count-check count-check-fails || status=1; exit $$status

signoff-freq: freq-backend
	$(SIGNOFF) run $(FREQ_CONFIG) -j 7 --out build/signoff/freq_full; status=$$?; \
	  $(MAKE) -k freq-checks freq-checks-fails freq-handoff freq-model-check freq-model-check-fails freq-pull-in freq-pull-in-fails || status=1; exit $$status

clean:
	rm -rf build/*

# Further DRC draws on a routed build, each with its own folder, and the
# windows that they and the full run's draw covered together
DRC_SEEDS ?= 1 2 3 4
DRC_DRAW_CORES ?= 4
DRC_FULL_DIR ?= build/signoff/full
DRC_DRAW_PREFIX ?= build/signoff/drc_seed
DRC_WINDOWS ?= build/signoff/drc_windows.txt
.PHONY: $(addprefix drc-draw-,$(DRC_SEEDS))
drc-draws: $(addprefix drc-draw-,$(DRC_SEEDS))
	$(PYTHON_EXE) flow/drc_windows.py $(DRC_FULL_DIR) $(addprefix $(DRC_DRAW_PREFIX),$(DRC_SEEDS)) \
	  > $(DRC_WINDOWS); status=$$?; cat $(DRC_WINDOWS); exit $$status

$(addprefix drc-draw-,$(DRC_SEEDS)): drc-draw-%:
	$(SIGNOFF) run $(CONFIG) --only drc --seed $* -j $(DRC_DRAW_CORES) --out $(DRC_DRAW_PREFIX)$*

# Further mutant draws on both configurations, each with its own folder
MUTANT_SEEDS ?= 1 2 3 4 5 6
MUTANT_DRAW_CORES ?= 4
MUTANT_DRAW_PREFIX ?= build/signoff/mutants_seed
.PHONY: mutant-draws $(addprefix mutant-draw-,$(MUTANT_SEEDS)) $(addprefix freq-mutant-draw-,$(MUTANT_SEEDS))
mutant-draws: $(addprefix mutant-draw-,$(MUTANT_SEEDS)) $(addprefix freq-mutant-draw-,$(MUTANT_SEEDS))

$(addprefix mutant-draw-,$(MUTANT_SEEDS)): mutant-draw-%:
	$(SIGNOFF) run $(CONFIG) --only mutants --seed $* -j $(MUTANT_DRAW_CORES) --out $(MUTANT_DRAW_PREFIX)$*

$(addprefix freq-mutant-draw-,$(MUTANT_SEEDS)): freq-mutant-draw-%: freq-source
	$(SIGNOFF) run $(FREQ_CONFIG) --only mutants --seed $* -j $(MUTANT_DRAW_CORES) --out build/signoff/freq_mutants_seed$*

# Compare the final DEF, netlist and GDS of two flow folders
LAYOUT_A ?= build/flow
LAYOUT_B ?= build/freq/flow
.PHONY: same-layout
same-layout:
	$(PYTHON) flow/same_layout.py $(LAYOUT_A) $(LAYOUT_B)
