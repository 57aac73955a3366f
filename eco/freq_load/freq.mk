# Release 1.2: frequency load as a functional ECO on release 1.1

FREQ_DIR := build/freq
FREQ_SOURCE := $(FREQ_DIR)/src
FREQ_FLOW_DIR := $(FREQ_DIR)/flow
FREQ_CONFIG := signoff/gingham_eq_freq.toml
FREQ_PATCHES := $(sort $(wildcard eco/freq_load/*.patch))
FREQ_RTL = $(addprefix $(FREQ_SOURCE)/,$(shell $(PYTHON3) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: freq-source freq-synth

# Patch a copy of the RTL, bench and model, and generate its vectors
freq-source: $(FREQ_SOURCE)/design.json

$(FREQ_SOURCE)/design.json: design.json $(FREQ_PATCHES) eco/freq_load/design.py \
  $(wildcard rtl/* tb/* model/*.py) $(shell find tests/cases -type f)
	rm -rf $(FREQ_SOURCE)
	mkdir -p $(FREQ_SOURCE)/tests
	cp -r rtl tb model $(FREQ_SOURCE)/
	for patch in $(FREQ_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FREQ_SOURCE) < $$patch || exit 1; done
	cd $(FREQ_SOURCE) && $(PYTHON3) -m model.scenarios tests/cases
	$(PYTHON3) eco/freq_load/design.py design.json $(FREQ_SOURCE) > $@.tmp
	mv $@.tmp $@

# Synthesize the patched RTL with the frozen script into the reference netlist
freq-synth: freq-source
	$(MAKE) flow-synth FLOW_DIR=$(FREQ_FLOW_DIR) FLOW_RTL="$(FREQ_RTL)"

# The ECO stages write into their own folder. The edit starts from the
# release 1.1 database that make rebuilds from the frozen scripts.
FREQ_STAGE = $(PYTHON3) flow/stage.py --dir $(FREQ_FLOW_DIR)
FREQ_ENV = FLOW_DIR=$(FREQ_FLOW_DIR) FLOW_RESULTS=$(FREQ_FLOW_DIR) FLOW_REPORTS=$(FREQ_FLOW_DIR)/reports

.PHONY: freq-eco freq-cuts freq-final freq-gds freq-route-image freq-backend

freq-backend: flow-klayout freq-gds freq-route-image

freq-eco: freq-synth flow-final
	$(FREQ_ENV) FREQ_START_DB=$(FLOW_DIR)/6_final.odb FREQ_START_SPEF=$(FLOW_DIR)/6_final.spef \
	  $(FREQ_STAGE) 5_3_eco --after 1_synth \
	  --inputs eco/freq_load/eco.tcl flow/corners.tcl flow/load.tcl $(FLOW_SDC) $(FLOW_DIR)/6_final.key \
	  --vars $(FLOW_BACKEND_VARS) FLOW_ROUTE_ITERATIONS \
	  --outputs 5_3_eco.odb -- $(FLOW_OPENROAD) eco/freq_load/eco.tcl

# The frozen cut and final stages, run on the ECO's folder
freq-cuts: freq-eco
	$(FREQ_ENV) $(FREQ_STAGE) 5_4_cuts --after 5_3_eco --inputs flow/cuts.tcl flow/corners.tcl flow/load.tcl \
	  --vars $(FLOW_BACKEND_VARS) FLOW_ROUTE_ITERATIONS \
	  --outputs 5_4_cuts.odb -- $(FLOW_OPENROAD) flow/cuts.tcl

freq-final: freq-cuts
	$(FREQ_ENV) $(FREQ_STAGE) 6_final --after 5_4_cuts --inputs flow/final.tcl flow/corners.tcl flow/load.tcl $(FLOW_SDC) \
	  --vars $(FLOW_BACKEND_VARS) FLOW_FILL_CELLS \
	  --outputs 6_final.odb 6_final.def 6_final.v -- $(FLOW_OPENROAD) flow/final.tcl

freq-gds: freq-final
	$(FREQ_STAGE) 6_gds --after 6_final --inputs flow/stream.py \
	  --vars FLOW_TECH_LEF FLOW_LEFS FLOW_LAYER_MAP FLOW_GDS FLOW_TOP \
	  --outputs 6_final.gds -- $(FLOW_KLAYOUT_PYTHON) flow/stream.py $(FREQ_FLOW_DIR)/6_final.def $(FREQ_FLOW_DIR)/6_final.gds

freq-route-image: freq-final
	$(FLOW_KLAYOUT_PYTHON) eco/freq_load/mark_image.py $(FREQ_FLOW_DIR)/6_final.def \
	  $(FREQ_FLOW_DIR)/reports/freq_cells.txt $(FREQ_FLOW_DIR)/reports/final.png

# Model test: a large offset locks only with a loaded estimate. It must
# fail when the load is skipped.
.PHONY: freq-pull-in freq-pull-in-fails
freq-pull-in: freq-source
	cd $(FREQ_SOURCE) && $(PYTHON3) -m model.pull_in

freq-pull-in-fails: freq-source
	@if cd $(FREQ_SOURCE) && $(PYTHON3) -m model.pull_in --skip-load > pull_in_skip.txt 2>&1; then \
	  cat pull_in_skip.txt; echo "the pull-in test passed without the load"; exit 1; fi
	@grep -q "does not lock with the load" $(FREQ_SOURCE)/pull_in_skip.txt || { cat $(FREQ_SOURCE)/pull_in_skip.txt; exit 1; }
	@echo "the pull-in test fails without the load, as it must"

# Acquisition and pull-in over noise draws and start phases: the figures
# of the specification, section Acquisition. It prints figures and checks
# nothing. In run r43 its trials took 3 h 14 min at 14 jobs.
PHASE_SWEEP_JOBS ?= 14
.PHONY: freq-phase-sweep
freq-phase-sweep: freq-source
	cd $(FREQ_SOURCE) && PYTHONPATH=. $(PYTHON3) $(CURDIR)/eco/freq_load/phase_sweep.py -j $(PHASE_SWEEP_JOBS) \
	  > $(CURDIR)/$(FREQ_DIR)/phase_sweep.log
	grep -v ": lock within" $(FREQ_DIR)/phase_sweep.log
