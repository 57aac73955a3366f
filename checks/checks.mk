# Own sign-off checks

CHECKS_DIR := build/checks
CHECKS_DESIGN := design.json
CHECKS_EXTRA_HOLD_NAMES :=
CHECKS_HOLD_NAMES := ^hold([0-9]+|_eco_[0-9]+_[0-9]+|_port_[0-9]+_[0-9]+|_sram_[0-9]+_[0-9]+$(CHECKS_EXTRA_HOLD_NAMES))$$
CHECKS_PLACE_DB := $(FLOW_DIR)/3_3_place.odb
CHECKS_CTS_DB := $(FLOW_DIR)/4_1_cts.odb
CHECKS_FINAL_DB := $(FLOW_DIR)/6_final.odb
CHECKS_FINAL_NETLIST := $(FLOW_DIR)/6_final.v
CHECKS_SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v

# Faulty copies start from the placed design
CHECKS_BREAK_NETLIST := $(CHECKS_DIR)/place/netlist.v
CHECKS_BREAK_CHAINS := $(CHECKS_DIR)/place/chains.json
CHECKS_BREAK_DB := $(CHECKS_PLACE_DB)

# The clock tree is judged on the final database, or on the tree alone
# until routing is done
CHECKS_TREE_DB := $(firstword $(wildcard $(CHECKS_FINAL_DB) $(CHECKS_CTS_DB)))
CHECKS_CLOCK_RUNS := slow-func slow-shift fast-func fast-shift

# Run a check into its report and keep its exit status
checks_report = $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# Run a check that must fail, and look for its message
define checks_must_fail
	@if $(1) > $(2) 2>&1; then cat $(2); echo "$(3) passed a faulty input"; exit 1; fi
	@grep -q -e "$(4)" $(2) || { cat $(2); echo "$(3) failed without the expected message"; exit 1; }
	@echo "$(3) rejects the faulty input, as it must: $$(grep -m1 -e "$(4)" $(2))"
endef

CHECKS_TARGETS := checks-reset-rtl
CHECKS_TARGETS += $(if $(wildcard $(CHECKS_SYNTH_NETLIST)),checks-reset-synth)
CHECKS_TARGETS += $(if $(wildcard $(CHECKS_PLACE_DB)),checks-scan-place checks-reset-place checks-cells-place)
CHECKS_TARGETS += $(if $(wildcard $(CHECKS_CTS_DB)),checks-cells-cts)
CHECKS_TARGETS += $(if $(wildcard $(CHECKS_FINAL_DB)),checks-scan-final checks-reset-final checks-cells-final checks-clock-spacing checks-floorplan-final)
CHECKS_TARGETS += $(if $(CHECKS_TREE_DB),$(addprefix checks-clock-,$(CHECKS_CLOCK_RUNS)) checks-shift-endpoints)

.PHONY: checks checks-fails checks-reset-rtl checks-reset-synth checks-reset-place checks-reset-final \
  checks-scan-place checks-scan-final checks-cells-place checks-cells-cts checks-cells-final \
  $(addprefix checks-clock-,$(CHECKS_CLOCK_RUNS)) \
  checks-clock-spacing checks-floorplan-final checks-scan-fails checks-reset-fails checks-clock-fails checks-cells-fails \
  checks-clock-spacing-fails checks-floorplan-fails checks-shift-endpoints checks-shift-endpoints-fails

checks: $(CHECKS_TARGETS)
	@echo "checks run: $(strip $(CHECKS_TARGETS))"
	@$(if $(wildcard $(CHECKS_PLACE_DB)),,echo "not run: scan shift and cell mix on the placed design, since $(CHECKS_PLACE_DB) is missing")
	@$(if $(wildcard $(CHECKS_FINAL_DB)),,echo "not run: scan shift, reset, cell mix, clock spacing and floorplan on the final design, since $(CHECKS_FINAL_DB) is missing")
	@$(if $(CHECKS_TREE_DB),,echo "not run: clock tree figures, since neither $(CHECKS_CTS_DB) nor $(CHECKS_FINAL_DB) exists")

# Simulation models
$(CHECKS_DIR)/models/netlist.f $(CHECKS_DIR)/models/rtl.f &: checks/gate_models.py checks/icg_model.v design.json
	$(PYTHON3) checks/gate_models.py $(CHECKS_DIR)/models

# Netlist and chain order of the placed design
$(CHECKS_DIR)/place/netlist.v: $(CHECKS_PLACE_DB) checks/write_netlist.tcl
	@mkdir -p $(@D)
	CHECKS_DB=$< CHECKS_NETLIST=$@ $(FLOW_OPENROAD) checks/write_netlist.tcl

$(CHECKS_DIR)/%/chains.json: checks/scan_chains.py
	@mkdir -p $(@D)
	$(FLOW_ODB_PYTHON) checks/scan_chains.py $(if $(filter place,$*),$(CHECKS_PLACE_DB),$(CHECKS_FINAL_DB)) $@

$(CHECKS_DIR)/place/chains.json: $(CHECKS_PLACE_DB)
$(CHECKS_DIR)/final/chains.json: $(CHECKS_FINAL_DB)

# Scan shift through every chain
checks-scan-place: $(CHECKS_DIR)/place/netlist.v $(CHECKS_DIR)/place/chains.json $(CHECKS_DIR)/models/netlist.f
	@$(call checks_report,$(PYTHON3) checks/scan_shift.py --netlist $< --chains $(CHECKS_DIR)/place/chains.json \
	  --models $(CHECKS_DIR)/models/netlist.f --out $(CHECKS_DIR)/place/scan,$(CHECKS_DIR)/scan_place.txt)

checks-scan-final: $(CHECKS_FINAL_NETLIST) $(CHECKS_DIR)/final/chains.json $(CHECKS_DIR)/models/netlist.f
	@$(call checks_report,$(PYTHON3) checks/scan_shift.py --netlist $< --chains $(CHECKS_DIR)/final/chains.json \
	  --models $(CHECKS_DIR)/models/netlist.f --out $(CHECKS_DIR)/final/scan,$(CHECKS_DIR)/scan_final.txt)

# Four-state reset
checks-reset-rtl: $(CHECKS_DIR)/models/rtl.f
	@mkdir -p $(CHECKS_DIR)/rtl
	@$(call checks_report,$(PYTHON3) checks/reset_check.py --design $(CHECKS_DESIGN) --models $< \
	  --out $(CHECKS_DIR)/rtl,$(CHECKS_DIR)/reset_rtl.txt)

checks-reset-synth: $(CHECKS_SYNTH_NETLIST) $(CHECKS_DIR)/models/netlist.f
	@mkdir -p $(CHECKS_DIR)/synth
	@$(call checks_report,$(PYTHON3) checks/reset_check.py --netlist $< --models $(CHECKS_DIR)/models/netlist.f \
	  --out $(CHECKS_DIR)/synth,$(CHECKS_DIR)/reset_synth.txt)

checks-reset-place: $(CHECKS_DIR)/place/netlist.v $(CHECKS_DIR)/models/netlist.f
	@$(call checks_report,$(PYTHON3) checks/reset_check.py --netlist $< --models $(CHECKS_DIR)/models/netlist.f \
	  --out $(CHECKS_DIR)/place,$(CHECKS_DIR)/reset_place.txt)

checks-reset-final: $(CHECKS_FINAL_NETLIST) $(CHECKS_DIR)/models/netlist.f
	@mkdir -p $(CHECKS_DIR)/final
	@$(call checks_report,$(PYTHON3) checks/reset_check.py --netlist $< --models $(CHECKS_DIR)/models/netlist.f \
	  --out $(CHECKS_DIR)/final,$(CHECKS_DIR)/reset_final.txt)

# Clock tree by corner and mode
$(addprefix checks-clock-,$(CHECKS_CLOCK_RUNS)): checks-clock-%:
	@mkdir -p $(CHECKS_DIR)/clock
	@$(call checks_report,CHECKS_DB=$(CHECKS_TREE_DB) CHECKS_CORNER=$(word 1,$(subst -, ,$*)) CHECKS_MODE=$(word 2,$(subst -, ,$*)) \
	  CHECKS_SDC=constraints/$(word 2,$(subst -, ,$*)).sdc CHECKS_OUT=$(CHECKS_DIR)/clock \
	  $(FLOW_OPENROAD) checks/clock_tree.tcl,$(CHECKS_DIR)/clock_$*.txt)

# Setup and hold checks of every scan flop in shift mode
checks-shift-endpoints:
	@mkdir -p $(CHECKS_DIR)
	@$(call checks_report,CHECKS_DB=$(CHECKS_TREE_DB) CHECKS_SDC=constraints/shift.sdc \
	  $(FLOW_OPENROAD) checks/shift_endpoints.tcl,$(CHECKS_DIR)/shift_endpoints.txt)

# Hold buffers, SLVT and utilization
checks-cells-place checks-cells-cts checks-cells-final: checks-cells-%:
	@mkdir -p $(CHECKS_DIR)
	@$(call checks_report,$(FLOW_ODB_PYTHON) checks/cell_mix.py \
	  $(if $(filter place,$*),$(CHECKS_PLACE_DB),$(if $(filter cts,$*),$(CHECKS_CTS_DB),$(CHECKS_FINAL_DB))) \
	  --hold-names '$(CHECKS_HOLD_NAMES)',$(CHECKS_DIR)/cells_$*.txt)

# Spacing of the clock nets on the non-default rule. Sign-off holds
# them to the LEF's spacing only.
checks-clock-spacing:
	@mkdir -p $(CHECKS_DIR)
	@$(call checks_report,$(FLOW_ODB_PYTHON) checks/clock_spacing.py $(CHECKS_FINAL_DB) --rule $(FLOW_CLOCK_NDR),\
	  $(CHECKS_DIR)/clock_spacing.txt)

# Floorplan of the final design, fillers and taps aside
checks-floorplan-final:
	@mkdir -p $(CHECKS_DIR)
	@$(call checks_report,$(FLOW_ODB_PYTHON) flow/check_floorplan.py $(CHECKS_FINAL_DB),$(CHECKS_DIR)/floorplan_final.txt)

# Each check must reject a faulty input
checks-fails: checks-scan-fails checks-reset-fails checks-clock-fails checks-cells-fails checks-clock-spacing-fails \
  checks-floorplan-fails checks-shift-endpoints-fails

# The faulty shift SDC holds scan_en at the port, which stops the clock
# at every gate
checks-shift-endpoints-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	sed '/^set scan_flops/,/^}/c set_case_analysis 1 [get_ports scan_en]' constraints/shift.sdc > $(CHECKS_DIR)/bad/shift_port.sdc
	@grep -q "get_ports scan_en" $(CHECKS_DIR)/bad/shift_port.sdc || { echo "the faulty shift SDC was not written"; exit 1; }
	$(call checks_must_fail,CHECKS_DB=$(CHECKS_TREE_DB) CHECKS_SDC=$(CHECKS_DIR)/bad/shift_port.sdc \
	  $(FLOW_OPENROAD) checks/shift_endpoints.tcl,$(CHECKS_DIR)/bad/shift_endpoints.txt,the shift endpoint check,^FAIL [0-9]* scan flops have no)

checks-scan-fails: $(CHECKS_BREAK_NETLIST) $(CHECKS_BREAK_CHAINS) $(CHECKS_DIR)/models/netlist.f
	@mkdir -p $(CHECKS_DIR)/bad
	$(PYTHON3) checks/break_copy.py cut $< $(CHECKS_BREAK_CHAINS) $(CHECKS_DIR)/bad/cut.v
	$(call checks_must_fail,$(PYTHON3) checks/scan_shift.py --netlist $(CHECKS_DIR)/bad/cut.v --chains $(CHECKS_BREAK_CHAINS) \
	  --models $(CHECKS_DIR)/models/netlist.f --out $(CHECKS_DIR)/bad/scan_cut,$(CHECKS_DIR)/bad/scan_cut.txt,the scan shift,^FAIL chain 3: .*shifted no match)
	$(PYTHON3) checks/break_copy.py swap $< $(CHECKS_BREAK_CHAINS) $(CHECKS_DIR)/bad/swap.v
	$(call checks_must_fail,$(PYTHON3) checks/scan_shift.py --netlist $(CHECKS_DIR)/bad/swap.v --chains $(CHECKS_BREAK_CHAINS) \
	  --models $(CHECKS_DIR)/models/netlist.f --out $(CHECKS_DIR)/bad/scan_swap,$(CHECKS_DIR)/bad/scan_swap.txt,the scan shift,^FAIL chain 2: stitched \([0-9]*\) flops.*shifted \1 flops)

checks-reset-fails: $(CHECKS_DIR)/models/rtl.f
	$(PYTHON3) checks/break_copy.py rtl $(CHECKS_DESIGN) $(CHECKS_DIR)/bad/rtl
	$(call checks_must_fail,$(PYTHON3) checks/reset_check.py --rtl-list $(CHECKS_DIR)/bad/rtl/files.f --models $< \
	  --out $(CHECKS_DIR)/bad/reset,$(CHECKS_DIR)/bad/reset.txt,the reset check,a control output is unknown)

checks-clock-fails: $(CHECKS_PLACE_DB)
	@mkdir -p $(CHECKS_DIR)/bad
	$(call checks_must_fail,CHECKS_DB=$< CHECKS_CORNER=slow CHECKS_MODE=func CHECKS_SDC=constraints/func.sdc CHECKS_OUT=$(CHECKS_DIR)/bad \
	  $(FLOW_OPENROAD) checks/clock_tree.tcl,$(CHECKS_DIR)/bad/clock.txt,the clock tree check,^FAIL no clock tree)

checks-cells-fails: $(CHECKS_BREAK_DB)
	@mkdir -p $(CHECKS_DIR)/bad
	$(FLOW_ODB_PYTHON) checks/break_copy.py database $< $(CHECKS_DIR)/bad/cells.odb
	$(call checks_must_fail,$(FLOW_ODB_PYTHON) checks/cell_mix.py $(CHECKS_DIR)/bad/cells.odb --hold-names '$(CHECKS_HOLD_NAMES)',\
	  $(CHECKS_DIR)/bad/cells.txt,the cell mix check,^FAIL SLVT)
	@grep -q "^FAIL hold buffers" $(CHECKS_DIR)/bad/cells.txt || { echo "the cell mix check missed the hold buffers"; exit 1; }

checks-clock-spacing-fails: $(CHECKS_FINAL_DB)
	@mkdir -p $(CHECKS_DIR)/bad
	$(FLOW_ODB_PYTHON) checks/break_copy.py rule $< $(FLOW_CLOCK_NDR) $(CHECKS_DIR)/bad/rule.odb
	$(call checks_must_fail,$(FLOW_ODB_PYTHON) checks/clock_spacing.py $(CHECKS_DIR)/bad/rule.odb --rule $(FLOW_CLOCK_NDR),\
	  $(CHECKS_DIR)/bad/clock_spacing.txt,the clock spacing check,^FAIL [0-9]* shapes of other nets)

checks-floorplan-fails: $(CHECKS_FINAL_DB)
	@mkdir -p $(CHECKS_DIR)/bad
	$(FLOW_ODB_PYTHON) flow/move_into_keepout.py $< $(CHECKS_DIR)/bad/keepout.odb
	$(call checks_must_fail,$(FLOW_ODB_PYTHON) flow/check_floorplan.py $(CHECKS_DIR)/bad/keepout.odb,\
	  $(CHECKS_DIR)/bad/floorplan_keepout.txt,the floorplan check,^ *[^ ]* lies inside the keep-out of)
	$(FLOW_ODB_PYTHON) flow/flip_macro.py $< $(CHECKS_DIR)/bad/flipped.odb
	$(call checks_must_fail,$(FLOW_ODB_PYTHON) flow/check_floorplan.py $(CHECKS_DIR)/bad/flipped.odb,\
	  $(CHECKS_DIR)/bad/floorplan_flipped.txt,the floorplan check,^FAIL macro rows)
	$(FLOW_ODB_PYTHON) flow/shift_clock_pin.py $< $(CHECKS_DIR)/bad/clock_pin.odb
	$(call checks_must_fail,$(FLOW_ODB_PYTHON) flow/check_floorplan.py $(CHECKS_DIR)/bad/clock_pin.odb,\
	  $(CHECKS_DIR)/bad/floorplan_clock_pin.txt,the floorplan check,clk's M5 track)
