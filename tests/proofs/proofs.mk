# Reset proofs of mutants that no legal input sequence shows

PROOFS_DIR := build/proofs
SBY ?= sby

.PHONY: proofs proofs-fails

# Copy a unit with one edit applied, and check that the edit took
define proofs_mutant
	@mkdir -p $(@D)
	sed -e 's/^module $(2) /module $(2)_mutant /' -e "$(3)" $(1) > $@
	@grep -q -F "$(4)" $@ || { echo "proofs: the edit of $(1) did not apply"; rm -f $@; exit 1; }
endef

$(PROOFS_DIR)/eq_slicer_mutant.sv: rtl/eq_slicer.sv
	$(call proofs_mutant,$<,eq_slicer,s/if (!rst2_n)/if (!1'b1)/,if (!1'b1))

$(PROOFS_DIR)/eq_rotator_mutant.sv: rtl/eq_rotator.sv
	$(call proofs_mutant,$<,eq_rotator,s/if (!rst2_n)/if (!1'b1)/,if (!1'b1))

$(PROOFS_DIR)/eq_phase_detector_mutant.sv: rtl/eq_phase_detector.sv
	$(call proofs_mutant,$<,eq_phase_detector,s/if (!rst2_n)/if (!1'b1)/,if (!1'b1))

# Bit 2 of the radial sum stuck at 1 in the upper compare of Y, and bit 5
# for the variant, which must fail
$(PROOFS_DIR)/eq_phase_detector_radial.sv: rtl/eq_phase_detector.sv
	$(call proofs_mutant,$<,eq_phase_detector,s/radial < 9'sd32;/(pol == 1 ? radial | 9'sd4 : radial) < 9'sd32;/,radial | 9'sd4 : radial)

$(PROOFS_DIR)/eq_phase_detector_radial_bit5.sv: rtl/eq_phase_detector.sv
	$(call proofs_mutant,$<,eq_phase_detector,s/radial < 9'sd32;/(pol == 1 ? radial | 9'sd32 : radial) < 9'sd32;/,radial | 9'sd32 : radial)

$(PROOFS_DIR)/eq_capture_read_stuck_low.sv: rtl/eq_capture.sv
	$(call proofs_mutant,$<,eq_capture,s/read_load || read_held || !rst2_n;/read_load || read_held || 1'b0;/,read_held || 1'b0;)

$(PROOFS_DIR)/eq_capture_read_inverted.sv: rtl/eq_capture.sv
	$(call proofs_mutant,$<,eq_capture,s/read_load || read_held || !rst2_n;/read_load || read_held || rst2_n;/,read_held || rst2_n;)

$(PROOFS_DIR)/eq_capture_read_reset_stuck_high.sv: rtl/eq_capture.sv
	$(call proofs_mutant,$<,eq_capture,s/read_load || read_held || !rst2_n;/read_load || read_held || !1'b1;/,read_held || !1'b1;)

$(PROOFS_DIR)/eq_capture_gate.sv: rtl/eq_capture.sv
	$(call proofs_mutant,$<,eq_capture,s/cap_active || cap_start || !rst2_n;/cap_active || cap_start || rst2_n;/,cap_start || rst2_n;)

$(PROOFS_DIR)/eq_updater_gate.sv: rtl/eq_updater.sv
	$(call proofs_mutant,$<,eq_updater,s/|| done || commit_pending || !rst2_n;/|| done || 1'b1 || !rst2_n;/,done || 1'b1 || !rst2_n;)

# The configuration unit of the frequency-load ECO comes from its patched copy
$(PROOFS_DIR)/eq_config_gate.sv: $(FREQ_SOURCE)/design.json
	$(call proofs_mutant,$(FREQ_SOURCE)/rtl/eq_config.sv,eq_config,s/response_busy || !rst1_n || !rst2_n;/response_busy || !rst1_n || 1'b1;/,!rst1_n || 1'b1;)

# Each run is a proof file and one of its tasks
PROOFS_RUNS := slicer.prove rotator.prove detector.prove detector_radial.prove \
  capture_read.stuck_low capture_read.inverted capture_read.reset_stuck_high capture_gate.prove \
  config_gate.prove updater_gate.prove
PROOFS_FAIL_RUNS := slicer.short_reset rotator.short_reset detector.short_reset detector_radial.bit5 \
  capture_read.from_reset capture_gate.short_reset config_gate.short_reset updater_gate.every_cycle

PROOFS_INPUTS_slicer := $(PROOFS_DIR)/eq_slicer_mutant.sv
PROOFS_INPUTS_rotator := $(PROOFS_DIR)/eq_rotator_mutant.sv
PROOFS_INPUTS_detector := $(PROOFS_DIR)/eq_phase_detector_mutant.sv
PROOFS_INPUTS_detector_radial := $(addprefix $(PROOFS_DIR)/eq_phase_detector_radial,.sv _bit5.sv)
PROOFS_INPUTS_capture_read := $(addprefix $(PROOFS_DIR)/eq_capture_read_,stuck_low.sv inverted.sv reset_stuck_high.sv)
PROOFS_INPUTS_capture_gate := $(PROOFS_DIR)/eq_capture_gate.sv
PROOFS_INPUTS_config_gate := $(PROOFS_DIR)/eq_config_gate.sv
PROOFS_INPUTS_updater_gate := $(PROOFS_DIR)/eq_updater_gate.sv

proof_file = $(firstword $(subst ., ,$(1)))
proof_task = $(lastword $(subst ., ,$(1)))

# Run one proof task into its own folder and log
define proofs_run
	@echo "proofs: $(1) started"
	@start=$$(date +%s); cd tests/proofs && $(SBY) -f $(call proof_file,$(1)).sby \
	  -d ../../$(PROOFS_DIR)/$(subst .,_,$(1)) $(call proof_task,$(1)) > ../../$(PROOFS_DIR)/$(1).log 2>&1; \
	  status=$$?; end=$$(date +%s); \
	  grep -h -e "summary:   failed assertion" -e "summary: successful proof" -e "DONE (" ../../$(PROOFS_DIR)/$(1).log | sed 's/^SBY *[0-9:]* *\[[^]]*\] */proofs: $(1): /'; \
	  echo "proofs: $(1) took $$((end - start)) s"; exit $$status
endef

.PHONY: $(addprefix proof-,$(PROOFS_RUNS)) $(addprefix proof-fail-,$(PROOFS_FAIL_RUNS))

proofs: $(addprefix proof-,$(PROOFS_RUNS))
	@echo "proofs: $(words $(PROOFS_RUNS)) of $(words $(PROOFS_RUNS)) passed"

$(addprefix proof-,$(PROOFS_RUNS)): proof-%: tests/proofs/models.v
	@mkdir -p $(PROOFS_DIR)
	$(call proofs_run,$*)

# Each variant drops an assumption of its proof, checks a port that the proof
# leaves out, or moves its edit where the port changes, so it must fail
proofs-fails: $(addprefix proof-fail-,$(PROOFS_FAIL_RUNS))
	@echo "proofs: $(words $(PROOFS_FAIL_RUNS)) of $(words $(PROOFS_FAIL_RUNS)) variants failed, as they must"

$(addprefix proof-fail-,$(PROOFS_FAIL_RUNS)): proof-fail-%: tests/proofs/models.v
	@mkdir -p $(PROOFS_DIR)
	@if $(MAKE) --no-print-directory proof-run-$*; then echo "proofs: variant $* passed, but it must fail"; exit 1; fi
	@grep -q "DONE (FAIL" $(PROOFS_DIR)/$*.log || { echo "proofs: $* ended without a counterexample"; exit 1; }
	@echo "proofs: variant $* ends in a counterexample, as it must"

proof-run-%:
	$(call proofs_run,$*)

# Give each run its mutant copies
$(foreach run,$(PROOFS_RUNS),$(eval proof-$(run): $(PROOFS_INPUTS_$(call proof_file,$(run)))))
$(foreach run,$(PROOFS_FAIL_RUNS),$(eval proof-fail-$(run): $(PROOFS_INPUTS_$(call proof_file,$(run)))))
