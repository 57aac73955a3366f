# Release 2.0: the three-tap derivative gingham_eq_taps3

TAPS3_DIR := build/taps3
TAPS3_SOURCE := $(TAPS3_DIR)/src
TAPS3_FLOW_DIR := $(TAPS3_DIR)/flow
TAPS3_CONFIG := signoff/gingham_eq_taps3.toml
TAPS3_PATCHES := $(sort $(wildcard eco/freq_load/*.patch)) taps3/top.patch
TAPS3_RTL = $(addprefix $(TAPS3_SOURCE)/,$(shell $(PYTHON3) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

# Outline of the derivative, derived in the specification from its first
# synthesis by the rule of release 1.0
TAPS3_CORE_SIZE ?= 252.720 126.360

TAPS3_ENV = FLOW_DIR=$(TAPS3_FLOW_DIR) FLOW_RTL="$(TAPS3_RTL)" FLOW_CORE_SIZE="$(TAPS3_CORE_SIZE)"

.PHONY: taps3-rtl taps3-source taps3-synth taps3-place taps3-flow-ci

# Patch a copy of the RTL, bench and model: WRITE_FREQ, then TAPS = 3
taps3-rtl: $(TAPS3_SOURCE)/patched

$(TAPS3_SOURCE)/patched: $(TAPS3_PATCHES) $(wildcard rtl/* tb/* model/*.py)
	rm -rf $(TAPS3_SOURCE)
	mkdir -p $(TAPS3_SOURCE)/tests
	cp -r rtl tb model $(TAPS3_SOURCE)/
	for patch in $(TAPS3_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(TAPS3_SOURCE) < $$patch || exit 1; done
	touch $@

# Generate the copy's vectors with its own model, and its design file
taps3-source: $(TAPS3_SOURCE)/design.json

$(TAPS3_SOURCE)/design.json: $(TAPS3_SOURCE)/patched design.json eco/freq_load/design.py
	rm -rf $(TAPS3_SOURCE)/tests/cases
	cd $(TAPS3_SOURCE) && $(PYTHON3) -m model.scenarios tests/cases
	$(PYTHON3) eco/freq_load/design.py design.json $(TAPS3_SOURCE) > $@.tmp
	mv $@.tmp $@

# Synthesize the copy with the frozen script
taps3-synth: taps3-rtl
	$(MAKE) flow-synth $(TAPS3_ENV)

# Floorplan to detailed placement with the release 1.1 scripts
taps3-place: taps3-rtl
	$(MAKE) flow-detail-place flow-timing $(TAPS3_ENV)

# Through placement with the checks that CI needs, the floorplan check
# holding the derivative to its own outline
taps3-flow-ci: taps3-rtl
	$(MAKE) flow-timing flow-check flow-check-fails $(TAPS3_ENV)

# The floorplan check must reject the derivative's placement against the
# outline of release 1.1
.PHONY: taps3-outline-fails
taps3-outline-fails: taps3-place
	@if FLOW_CORE_SIZE="$(FLOW_RELEASE_CORE_SIZE)" $(FLOW_ODB_PYTHON) flow/check_floorplan.py $(TAPS3_FLOW_DIR)/3_3_place.odb \
	  > $(TAPS3_FLOW_DIR)/reports/check_outline.txt 2>&1; then \
	  echo "check_floorplan passed the derivative at release 1.1's outline"; exit 1; fi
	@grep -q "not the frozen outline" $(TAPS3_FLOW_DIR)/reports/check_outline.txt || { cat $(TAPS3_FLOW_DIR)/reports/check_outline.txt; exit 1; }
	@echo "check_floorplan rejects the derivative at release 1.1's outline, as it must"

# Clock tree to GDS, with its pictures
.PHONY: taps3-cts taps3-global-route taps3-detail-route taps3-final taps3-backend
taps3-cts: taps3-rtl
	$(MAKE) flow-cts $(TAPS3_ENV)

taps3-global-route: taps3-rtl
	$(MAKE) flow-global-route $(TAPS3_ENV)

taps3-detail-route: taps3-rtl
	$(MAKE) flow-detail-route $(TAPS3_ENV)

taps3-final: taps3-rtl
	$(MAKE) flow-final $(TAPS3_ENV)

taps3-backend: taps3-rtl
	$(MAKE) flow-backend flow-image $(TAPS3_ENV)

# Testbench, mutants and coverage of the patched copy
.PHONY: taps3-bench taps3-early taps3-mutants taps3-coverage
TAPS3_SIGNOFF_DIR ?= build/signoff

taps3-bench: taps3-source
	$(SIGNOFF) run $(TAPS3_CONFIG) --only lock,design,bench --out $(TAPS3_SIGNOFF_DIR)/taps3_bench

taps3-early: taps3-synth
	$(SIGNOFF) run $(TAPS3_CONFIG) --early $(TAPS3_FLOW_DIR)/1_synth.v --out $(TAPS3_SIGNOFF_DIR)/taps3_early

taps3-mutants: taps3-source
	$(SIGNOFF) run $(TAPS3_CONFIG) --only mutants -j 4 --out $(TAPS3_SIGNOFF_DIR)/taps3_mutants

taps3-coverage: taps3-source
	$(SIGNOFF) run $(TAPS3_CONFIG) --only coverage --out $(TAPS3_SIGNOFF_DIR)/taps3_coverage

# Own checks on the derivative's build
TAPS3_CHECKS_DIR := $(TAPS3_DIR)/checks
TAPS3_CHECKS_VARS = $(TAPS3_ENV) CHECKS_DESIGN=$(TAPS3_SOURCE)/design.json

.PHONY: taps3-final-inputs taps3-checks taps3-checks-fails taps3-signoff
taps3-final-inputs:
	@for file in $(TAPS3_FLOW_DIR)/1_synth.v $(TAPS3_FLOW_DIR)/3_3_place.odb $(TAPS3_FLOW_DIR)/6_final.odb $(TAPS3_FLOW_DIR)/6_final.v; do \
	  test -f $$file || { echo "FAIL no $$file, so the derivative's checks cannot run"; exit 1; }; done

taps3-checks: taps3-source taps3-final-inputs
	$(MAKE) -k checks $(TAPS3_CHECKS_VARS) CHECKS_DIR=$(TAPS3_CHECKS_DIR)

taps3-checks-fails: taps3-source taps3-final-inputs
	$(MAKE) -k checks-fails taps3-outline-fails $(TAPS3_CHECKS_VARS) CHECKS_DIR=$(TAPS3_CHECKS_DIR)/fails

# Build the derivative to GDS and run its sign-off, mutants and coverage
# included, its own checks, hand-off views, model check, clock note and
# survivor proofs
taps3-signoff: taps3-backend taps3-source
	$(SIGNOFF) run $(TAPS3_CONFIG) -j 7 --out $(TAPS3_SIGNOFF_DIR)/taps3_full; status=$$?; \
	  $(MAKE) -k taps3-checks taps3-checks-fails taps3-model-check taps3-model-check-fails taps3-clock-note \
	    taps3-proofs taps3-proofs-fails || status=1; exit $$status

# Cell density of the west region and the band, release 1.1 beside the
# derivative
.PHONY: taps3-regions
taps3-regions: flow-detail-place taps3-place
	$(FLOW_ODB_PYTHON) flow/region_density.py $(FLOW_DIR)/3_3_place.odb
	$(FLOW_ODB_PYTHON) flow/region_density.py $(TAPS3_FLOW_DIR)/3_3_place.odb

# Clock figures of the derivative's routed build, SRAM lead included
.PHONY: taps3-clock-note
taps3-clock-note: taps3-rtl
	$(MAKE) clock-note $(TAPS3_ENV) CLOCK_NOTE_RUN=$(CLOCK_NOTE_RUN)

# Further mutant draws on the derivative, each with its own folder
TAPS3_MUTANT_SEEDS ?= 1 2 3 4 5 6
.PHONY: taps3-mutant-draws $(addprefix taps3-mutant-draw-,$(TAPS3_MUTANT_SEEDS))
taps3-mutant-draws: $(addprefix taps3-mutant-draw-,$(TAPS3_MUTANT_SEEDS))

$(addprefix taps3-mutant-draw-,$(TAPS3_MUTANT_SEEDS)): taps3-mutant-draw-%: taps3-source
	$(SIGNOFF) run $(TAPS3_CONFIG) --only mutants --seed $* -j $(MUTANT_DRAW_CORES) --out $(TAPS3_SIGNOFF_DIR)/taps3_mutants_seed$*

# Hand-off views of the derivative and the model check, written into its
# flow folder's handoff and handoff_work as for release 1.1. The model
# checks wait for the views, so that two makes never run a stage at once.
.PHONY: taps3-handoff taps3-model-check taps3-model-check-fails
taps3-handoff: taps3-rtl taps3-final-inputs
	$(MAKE) handoff $(TAPS3_ENV)

taps3-model-check: taps3-handoff
	$(MAKE) model-check $(TAPS3_ENV) HANDOFF_CHECK_DIR=$(TAPS3_CHECKS_DIR)/model

taps3-model-check-fails: taps3-handoff
	$(MAKE) model-check-fails $(TAPS3_ENV) HANDOFF_CHECK_DIR=$(TAPS3_CHECKS_DIR)/model

# Further DRC draws on the derivative's build, each with its own folder,
# and the windows that they and the full run's draw covered together
TAPS3_DRC_SEEDS ?= 5 6 7 8
.PHONY: taps3-drc-draws
taps3-drc-draws:
	$(MAKE) drc-draws CONFIG=$(TAPS3_CONFIG) DRC_SEEDS="$(TAPS3_DRC_SEEDS)" DRC_FULL_DIR=$(TAPS3_SIGNOFF_DIR)/taps3_full \
	  DRC_DRAW_PREFIX=$(TAPS3_SIGNOFF_DIR)/taps3_drc_seed DRC_WINDOWS=$(TAPS3_SIGNOFF_DIR)/taps3_drc_windows.txt
