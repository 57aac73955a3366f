# Integration notes

# The clock note reads the final database and parasitics of any build:
# make clock-note FLOW_DIR=path/to/flow CLOCK_NOTE_RUN=r13
CLOCK_NOTE_RUN ?=
CLOCK_NOTE_SCRIPT ?= flow/clock_report.tcl
CLOCK_NOTE_DIR = $(FLOW_REPORTS)/clock_note
CLOCK_NOTE_CORNERS := SS TT FF
CLOCK_NOTE_MODES := func shift
CLOCK_NOTE_DB = $(FLOW_DIR)/6_final.odb
CLOCK_NOTE_SPEF = $(FLOW_DIR)/6_final.spef
CLOCK_NOTE_PARTS = $(CLOCK_NOTE_DIR)/tree.part \
  $(foreach corner,$(CLOCK_NOTE_CORNERS),$(foreach mode,$(CLOCK_NOTE_MODES),$(CLOCK_NOTE_DIR)/$(corner)-$(mode).part))

# A missing database is left to the script, which fails with the reason
CLOCK_NOTE_INPUTS = $(wildcard $(CLOCK_NOTE_DB) $(CLOCK_NOTE_SPEF)) $(CLOCK_NOTE_SCRIPT)

.PHONY: clock-note

clock-note: $(FLOW_REPORTS)/clock_note.txt

# Table of every corner and mode
$(FLOW_REPORTS)/clock_note.txt: $(CLOCK_NOTE_PARTS)
	CLOCK_NOTE_STEP=table CLOCK_NOTE_PARTS="$^" CLOCK_NOTE_RUN="$(CLOCK_NOTE_RUN)" CLOCK_NOTE_OUT=$@ \
	  $(FLOW_OPENROAD) $(CLOCK_NOTE_SCRIPT)

# Tree structure, clock wires and hold buffers
$(CLOCK_NOTE_DIR)/tree.part: $(CLOCK_NOTE_INPUTS)
	CLOCK_NOTE_STEP=tree CLOCK_NOTE_DB=$(CLOCK_NOTE_DB) CLOCK_NOTE_OUT=$@ \
	  $(FLOW_OPENROAD) $(CLOCK_NOTE_SCRIPT)

# Insertion, skew and slew, one corner and mode per session
$(CLOCK_NOTE_DIR)/%.part: $(CLOCK_NOTE_INPUTS) constraints/func.sdc constraints/shift.sdc
	CLOCK_NOTE_STEP=timing CLOCK_NOTE_DB=$(CLOCK_NOTE_DB) CLOCK_NOTE_SPEF=$(CLOCK_NOTE_SPEF) \
	  CLOCK_NOTE_CORNER=$(word 1,$(subst -, ,$*)) CLOCK_NOTE_MODE=$(word 2,$(subst -, ,$*)) \
	  CLOCK_NOTE_SDC=constraints/$(word 2,$(subst -, ,$*)).sdc CLOCK_NOTE_OUT=$@ \
	  $(FLOW_OPENROAD) $(CLOCK_NOTE_SCRIPT)
