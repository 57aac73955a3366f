# Release 1.2: own checks, hand-off views, notes and sign-off runs of the ECO

# This file is read before freq.mk, so the paths that come from there are
# expanded in recipes only.
FREQ_CHECKS_DIR = $(FREQ_DIR)/checks
FREQ_FAILS_DIR = $(FREQ_CHECKS_DIR)/fails
FREQ_NOTES_DIR = $(FREQ_DIR)/notes
FREQ_CELLS = $(FREQ_FLOW_DIR)/reports/freq_cells.txt
FREQ_SIGNOFF_DIR ?= build/signoff
FREQ_DRC_SEEDS ?= 1 2 3 4 5 6
FREQ_DRC_FULL = $(FREQ_SIGNOFF_DIR)/freq_full
FREQ_DRC_PREFIX = $(FREQ_SIGNOFF_DIR)/freq_drc_seed

# The own checks on the ECO's folders, with the patched RTL and the ECO's
# hold buffers (hold_freq_N) counted as hold buffers
FREQ_CHECKS_VARS = FLOW_DIR=$(FREQ_FLOW_DIR) CHECKS_DESIGN=$(FREQ_SOURCE)/design.json \
  CHECKS_EXTRA_HOLD_NAMES='|_freq_[0-9]+'

.PHONY: freq-final-inputs freq-checks freq-checks-fails freq-floorplan freq-floorplan-fails \
  freq-handoff freq-model-check freq-model-check-fails freq-clock-note freq-drc-draws freq-drc-cells \
  freq-bench freq-early

# The release 1.1 checks pass over a missing database, so ask for the
# routed ECO here
freq-final-inputs:
	@for file in $(FREQ_FLOW_DIR)/1_synth.v $(FREQ_FLOW_DIR)/6_final.odb $(FREQ_FLOW_DIR)/6_final.v $(FREQ_CELLS); do \
	  test -f $$file || { echo "FAIL no $$file, so the ECO's checks cannot run"; exit 1; }; done

# Own checks and floorplan
freq-checks: freq-source freq-final-inputs
	$(MAKE) -k checks $(FREQ_CHECKS_VARS) CHECKS_DIR=$(FREQ_CHECKS_DIR); status=$$?; \
	  $(MAKE) freq-floorplan || status=1; exit $$status

# The ECO has no placed database, so the faulty copies start from the
# final one. The clock tree check's faulty input is a database without a
# tree, which only release 1.1's checks-fails has. The faulty runs keep
# their own folder, so that they can run beside freq-checks.
freq-checks-fails: freq-source freq-final-inputs
	$(MAKE) -k checks-scan-fails checks-reset-fails checks-cells-fails checks-clock-spacing-fails $(FREQ_CHECKS_VARS) \
	  CHECKS_DIR=$(FREQ_FAILS_DIR) CHECKS_BREAK_NETLIST=$(FREQ_FLOW_DIR)/6_final.v \
	  CHECKS_BREAK_CHAINS=$(FREQ_FAILS_DIR)/final/chains.json CHECKS_BREAK_DB=$(FREQ_FLOW_DIR)/6_final.odb; status=$$?; \
	  $(MAKE) freq-floorplan-fails || status=1; \
	  echo "not run on the ECO: the clock tree check's faulty input, since the ECO has no database before the tree"; \
	  exit $$status

# The frozen floorplan check fails its keep-out section on every routed
# database, since fillers lie in the pin channels. Keep its report and judge
# the other sections and the new cells.
freq-floorplan:
	@mkdir -p $(FREQ_CHECKS_DIR)
	$(FLOW_ODB_PYTHON) flow/check_floorplan.py $(FREQ_FLOW_DIR)/6_final.odb > $(FREQ_CHECKS_DIR)/floorplan_report.txt 2>&1 || true
	@cat $(FREQ_CHECKS_DIR)/floorplan_report.txt
	@$(call checks_report,$(FLOW_ODB_PYTHON) eco/freq_load/floorplan_final.py $(FREQ_CHECKS_DIR)/floorplan_report.txt \
	  $(FREQ_FLOW_DIR)/6_final.odb $(FREQ_CELLS),$(FREQ_CHECKS_DIR)/floorplan.txt)

# Flipped macro, clock pin on a strap, and a cell in a pin channel listed
# as new
freq-floorplan-fails:
	@mkdir -p $(FREQ_FAILS_DIR)/bad
	$(FLOW_ODB_PYTHON) flow/flip_macro.py $(FREQ_FLOW_DIR)/6_final.odb $(FREQ_FAILS_DIR)/bad/flipped.odb
	$(FLOW_ODB_PYTHON) flow/check_floorplan.py $(FREQ_FAILS_DIR)/bad/flipped.odb > $(FREQ_FAILS_DIR)/bad/floorplan_flipped_report.txt 2>&1 || true
	$(call checks_must_fail,$(FLOW_ODB_PYTHON) eco/freq_load/floorplan_final.py $(FREQ_FAILS_DIR)/bad/floorplan_flipped_report.txt \
	  $(FREQ_FAILS_DIR)/bad/flipped.odb $(FREQ_CELLS),$(FREQ_FAILS_DIR)/bad/floorplan_flipped.txt,the ECO floorplan check,^FAIL section 'macro rows)
	$(FLOW_ODB_PYTHON) flow/shift_clock_pin.py $(FREQ_FLOW_DIR)/6_final.odb $(FREQ_FAILS_DIR)/bad/clock_pin.odb
	$(FLOW_ODB_PYTHON) flow/check_floorplan.py $(FREQ_FAILS_DIR)/bad/clock_pin.odb > $(FREQ_FAILS_DIR)/bad/floorplan_clock_pin_report.txt 2>&1 || true
	@grep -q "clk's M5 track" $(FREQ_FAILS_DIR)/bad/floorplan_clock_pin_report.txt || { echo "the moved clock pin was not reported"; exit 1; }
	$(call checks_must_fail,$(FLOW_ODB_PYTHON) eco/freq_load/floorplan_final.py $(FREQ_FAILS_DIR)/bad/floorplan_clock_pin_report.txt \
	  $(FREQ_FAILS_DIR)/bad/clock_pin.odb $(FREQ_CELLS),$(FREQ_FAILS_DIR)/bad/floorplan_clock_pin.txt,the ECO floorplan check,^FAIL section 'pin sides and layers' failed)
	$(FLOW_ODB_PYTHON) flow/check_floorplan.py $(FREQ_FLOW_DIR)/6_final.odb > $(FREQ_FAILS_DIR)/bad/floorplan_report.txt 2>&1 || true
	@name=$$(grep -m1 -o "^ *[^ ]* ([A-Za-z0-9_]*) lies in a pin channel" $(FREQ_FAILS_DIR)/bad/floorplan_report.txt | awk '{print $$1}'); \
	  test -n "$$name" || { echo "no cell in a pin channel to list as new"; exit 1; }; \
	  { cat $(FREQ_CELLS); echo "$$name 0 0 1 1"; } > $(FREQ_FAILS_DIR)/bad/freq_cells.txt; \
	  echo "listed $$name, which lies in a pin channel, as a new cell"
	$(call checks_must_fail,$(FLOW_ODB_PYTHON) eco/freq_load/floorplan_final.py $(FREQ_FAILS_DIR)/bad/floorplan_report.txt \
	  $(FREQ_FLOW_DIR)/6_final.odb $(FREQ_FAILS_DIR)/bad/freq_cells.txt,$(FREQ_FAILS_DIR)/bad/floorplan_cells.txt,the ECO floorplan check,^FAIL new cell .* lies in a pin channel)

# Hand-off views and the model check. The scripts write into the flow
# folder's handoff and handoff_work, as for release 1.1. The model checks
# wait for the views, so that two makes never run a stage at once.
freq-handoff:
	$(MAKE) handoff FLOW_DIR=$(FREQ_FLOW_DIR)

freq-model-check: freq-handoff
	$(MAKE) model-check FLOW_DIR=$(FREQ_FLOW_DIR) HANDOFF_CHECK_DIR=$(FREQ_CHECKS_DIR)/model

freq-model-check-fails: freq-handoff
	$(MAKE) model-check-fails FLOW_DIR=$(FREQ_FLOW_DIR) HANDOFF_CHECK_DIR=$(FREQ_CHECKS_DIR)/model

# Clock note, with the ECO's hold buffers in its table. The report script
# is frozen, so a patched copy is written and kept while it is unchanged.
freq-clock-note:
	@mkdir -p $(FREQ_NOTES_DIR)
	@{ echo "# Generated by eco/freq_load/views.mk from flow/clock_report.tcl and eco/freq_load/views/clock_report.patch"; \
	  patch -s -o - flow/clock_report.tcl eco/freq_load/views/clock_report.patch; } > $(FREQ_NOTES_DIR)/clock_report.tcl.new
	@cmp -s $(FREQ_NOTES_DIR)/clock_report.tcl.new $(FREQ_NOTES_DIR)/clock_report.tcl \
	  && rm $(FREQ_NOTES_DIR)/clock_report.tcl.new || mv $(FREQ_NOTES_DIR)/clock_report.tcl.new $(FREQ_NOTES_DIR)/clock_report.tcl
	$(MAKE) clock-note FLOW_DIR=$(FREQ_FLOW_DIR) CLOCK_NOTE_SCRIPT=$(FREQ_NOTES_DIR)/clock_report.tcl

# DRC draws of the ECO, and the windows that hold its new cells
freq-drc-draws:
	$(MAKE) drc-draws CONFIG=$(FREQ_CONFIG) DRC_SEEDS="$(FREQ_DRC_SEEDS)" DRC_FULL_DIR=$(FREQ_DRC_FULL) \
	  DRC_DRAW_PREFIX=$(FREQ_DRC_PREFIX) DRC_WINDOWS=$(FREQ_SIGNOFF_DIR)/freq_drc_windows.txt; status=$$?; \
	  $(MAKE) freq-drc-cells || status=1; exit $$status

freq-drc-cells:
	$(PYTHON_EXE) eco/freq_load/drc_cells.py $(FREQ_CELLS) $(FREQ_DRC_FULL) $(addprefix $(FREQ_DRC_PREFIX),$(FREQ_DRC_SEEDS)) \
	  > $(FREQ_SIGNOFF_DIR)/freq_drc_cells.txt; status=$$?; cat $(FREQ_SIGNOFF_DIR)/freq_drc_cells.txt; exit $$status

# Testbench of the patched copy, and the constraints on its reference netlist
freq-bench: freq-source
	$(SIGNOFF) run $(FREQ_CONFIG) --only lock,design,bench --out $(FREQ_SIGNOFF_DIR)/freq_bench

freq-early: freq-synth
	$(SIGNOFF) run $(FREQ_CONFIG) --early $(FREQ_FLOW_DIR)/1_synth.v --out $(FREQ_SIGNOFF_DIR)/freq_early
