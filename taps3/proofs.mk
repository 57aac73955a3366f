# Survivor proofs on the derivative's source
#
# Every proof of release 1.2 runs again on the derivative's patched copy
# in build/taps3/src, with its mutant written from that copy by the same
# sed edit. The derivative's configuration unit is the ECO's, so the
# configuration proofs take the ECO's ports (FREQ) and three taps
# (MITER_TAPS, TAPS). Two proofs are left out, because at three taps
# their mutants change the ports, so that the derivative's vectors must
# catch them:
# - sample_write_enable: position 2 reads each odd sample word again, as
#   the proof's variant read_twice shows;
# - config_packet_ok: a preload packet has 48 words, and 47 + 1 has bit 4
#   set, so the mutant never accepts a preload. The proof's induction
#   fails at three taps.

TAPS3_PROOF_DIR := $(TAPS3_DIR)/proofs
TAPS3_MUTANT_DIR := $(TAPS3_PROOF_DIR)/mutants
TAPS3_SBY_DIR := $(TAPS3_PROOF_DIR)/sby
TAPS3_UNITS := $(TAPS3_SOURCE)/rtl

# Mutants of the reset proofs, by the edits of tests/proofs/proofs.mk
$(TAPS3_MUTANT_DIR)/eq_slicer_mutant.sv: $(TAPS3_SOURCE)/patched
	$(call proofs_mutant,$(TAPS3_UNITS)/eq_slicer.sv,eq_slicer,s/if (!rst2_n)/if (!1'b1)/,if (!1'b1))

$(TAPS3_MUTANT_DIR)/eq_rotator_mutant.sv: $(TAPS3_SOURCE)/patched
	$(call proofs_mutant,$(TAPS3_UNITS)/eq_rotator.sv,eq_rotator,s/if (!rst2_n)/if (!1'b1)/,if (!1'b1))

$(TAPS3_MUTANT_DIR)/eq_phase_detector_mutant.sv: $(TAPS3_SOURCE)/patched
	$(call proofs_mutant,$(TAPS3_UNITS)/eq_phase_detector.sv,eq_phase_detector,s/if (!rst2_n)/if (!1'b1)/,if (!1'b1))

$(TAPS3_MUTANT_DIR)/eq_phase_detector_radial.sv: $(TAPS3_SOURCE)/patched
	$(call proofs_mutant,$(TAPS3_UNITS)/eq_phase_detector.sv,eq_phase_detector,s/radial < 9'sd32;/(pol == 1 ? radial | 9'sd4 : radial) < 9'sd32;/,radial | 9'sd4 : radial)

$(TAPS3_MUTANT_DIR)/eq_phase_detector_radial_bit5.sv: $(TAPS3_SOURCE)/patched
	$(call proofs_mutant,$(TAPS3_UNITS)/eq_phase_detector.sv,eq_phase_detector,s/radial < 9'sd32;/(pol == 1 ? radial | 9'sd32 : radial) < 9'sd32;/,radial | 9'sd32 : radial)

$(TAPS3_MUTANT_DIR)/eq_capture_read_stuck_low.sv: $(TAPS3_SOURCE)/patched
	$(call proofs_mutant,$(TAPS3_UNITS)/eq_capture.sv,eq_capture,s/read_load || read_held || !rst2_n;/read_load || read_held || 1'b0;/,read_held || 1'b0;)

$(TAPS3_MUTANT_DIR)/eq_capture_read_inverted.sv: $(TAPS3_SOURCE)/patched
	$(call proofs_mutant,$(TAPS3_UNITS)/eq_capture.sv,eq_capture,s/read_load || read_held || !rst2_n;/read_load || read_held || rst2_n;/,read_held || rst2_n;)

$(TAPS3_MUTANT_DIR)/eq_capture_read_reset_stuck_high.sv: $(TAPS3_SOURCE)/patched
	$(call proofs_mutant,$(TAPS3_UNITS)/eq_capture.sv,eq_capture,s/read_load || read_held || !rst2_n;/read_load || read_held || !1'b1;/,read_held || !1'b1;)

$(TAPS3_MUTANT_DIR)/eq_capture_gate.sv: $(TAPS3_SOURCE)/patched
	$(call proofs_mutant,$(TAPS3_UNITS)/eq_capture.sv,eq_capture,s/cap_active || cap_start || !rst2_n;/cap_active || cap_start || rst2_n;/,cap_start || rst2_n;)

$(TAPS3_MUTANT_DIR)/eq_updater_gate.sv: $(TAPS3_SOURCE)/patched
	$(call proofs_mutant,$(TAPS3_UNITS)/eq_updater.sv,eq_updater,s/|| done || commit_pending || !rst2_n;/|| done || 1'b1 || !rst2_n;/,done || 1'b1 || !rst2_n;)

$(TAPS3_MUTANT_DIR)/eq_config_gate.sv: $(TAPS3_SOURCE)/patched
	$(call proofs_mutant,$(TAPS3_UNITS)/eq_config.sv,eq_config,s/response_busy || !rst1_n || !rst2_n;/response_busy || !rst1_n || 1'b1;/,!rst1_n || 1'b1;)

# Mutants of the configuration proofs, by the edits of tests/proofs/config.mk
TAPS3_CONFIG_MUTANTS := $(patsubst %,$(TAPS3_MUTANT_DIR)/%_mutant.sv,\
  config_gate_preload config_gate_word config_early_tap config_staging_header \
  config_packet_words config_packet_words_bit0)

$(TAPS3_CONFIG_MUTANTS): $(TAPS3_MUTANT_DIR)/%_mutant.sv: $(TAPS3_SOURCE)/patched
	$(call config_mutant,$*,$(TAPS3_UNITS)/eq_config.sv)

$(TAPS3_MUTANT_DIR)/capture_read_held_mutant.sv: $(TAPS3_SOURCE)/patched
	mkdir -p $(@D)
	sed -e 's/^module eq_capture (/module eq_capture_mutant (/' \
	  -e "s/read_load || read_held || !rst2_n/read_load || 1'b1 || !rst2_n/" $(TAPS3_UNITS)/eq_capture.sv > $@
	test $$(diff $(TAPS3_UNITS)/eq_capture.sv $@ | grep -c '^>') -eq 2 || { rm -f $@; exit 1; }

# Copies of the proof files, run from the project's root. The reset
# proofs' files run from tests/proofs, so their paths are rewritten: the
# proof's own files stay in tests/proofs, the units come from the
# derivative, and each mutant from the folder above. Every rewrite must
# take, and no path may be left that reads release 1.1's or the ECO's
# units or mutants.
TAPS3_RESET_PROOFS := slicer rotator detector detector_radial capture_read capture_gate config_gate updater_gate
TAPS3_UNIT_PROOFS := capture_read_held config_gate_preload config_gate_word config_packet_words \
  config_early_tap config_staging_header

define taps3_sby_check
	@grep -q -F "$(TAPS3_UNITS)/" $@.tmp || { echo "proofs: $@ reads no unit of the derivative"; exit 1; }
	@if grep -n -E "(^|[ :])(\.\./\.\./)?(rtl|build/proofs|build/freq)/" $@.tmp; then \
	  echo "proofs: $@ still reads the files above"; exit 1; fi
	@mv $@.tmp $@
endef

$(patsubst %,$(TAPS3_SBY_DIR)/%.sby,$(TAPS3_RESET_PROOFS)): $(TAPS3_SBY_DIR)/%.sby: tests/proofs/%.sby taps3/proofs.mk
	@mkdir -p $(@D)
	sed -e '/^\[files\]/,$$ s|^\([A-Za-z0-9_]*\.s\?v\)$$|tests/proofs/\1|' \
	  -e 's|\.\./\.\./build/freq/src/rtl/|$(TAPS3_UNITS)/|' -e 's|\.\./\.\./rtl/|$(TAPS3_UNITS)/|' \
	  -e 's|\.\./\.\./build/proofs/|$(TAPS3_MUTANT_DIR)/|' \
	  -e 's/read_slang --top \(config_gate_proof\|updater_gate_proof\)/read_slang -G TAPS=3 --top \1/' $< > $@.tmp
	$(taps3_sby_check)

$(patsubst %,$(TAPS3_SBY_DIR)/%.sby,$(TAPS3_UNIT_PROOFS)): $(TAPS3_SBY_DIR)/%.sby: tests/proofs/config/%.sby taps3/proofs.mk
	@mkdir -p $(@D)
	sed -e 's|^rtl/|$(TAPS3_UNITS)/|' -e 's|build/proofs/config/mutants/base/|$(TAPS3_MUTANT_DIR)/|' \
	  -e 's|build/proofs/config/mutants/|$(TAPS3_MUTANT_DIR)/|' \
	  -e 's/read_slang -D RESET_CYCLES=\([0-9]\) \(.*--top config_miter\)/read_slang -D RESET_CYCLES=\1 -D FREQ -D MITER_TAPS=3 \2/' $< > $@.tmp
	$(taps3_sby_check)

# Each run is a proof file and one of its tasks
TAPS3_PROOF_RUNS := slicer.prove rotator.prove detector.prove detector_radial.prove \
  capture_read.stuck_low capture_read.inverted capture_read.reset_stuck_high capture_gate.prove \
  config_gate.prove updater_gate.prove capture_read_held.proof \
  config_gate_preload.proof config_gate_word.proof config_packet_words.proof \
  config_early_tap.proof config_staging_header.proof
TAPS3_PROOF_FAIL_RUNS := slicer.short_reset rotator.short_reset detector.short_reset detector_radial.bit5 \
  capture_read.from_reset capture_gate.short_reset config_gate.short_reset updater_gate.every_cycle \
  capture_read_held.short_reset config_gate_preload.short_reset config_gate_word.short_reset \
  config_packet_words.bit0 config_early_tap.every_cycle config_staging_header.every_cycle

TAPS3_PROOF_INPUTS_slicer := $(TAPS3_MUTANT_DIR)/eq_slicer_mutant.sv
TAPS3_PROOF_INPUTS_rotator := $(TAPS3_MUTANT_DIR)/eq_rotator_mutant.sv
TAPS3_PROOF_INPUTS_detector := $(TAPS3_MUTANT_DIR)/eq_phase_detector_mutant.sv
TAPS3_PROOF_INPUTS_detector_radial := $(addprefix $(TAPS3_MUTANT_DIR)/eq_phase_detector_radial,.sv _bit5.sv)
TAPS3_PROOF_INPUTS_capture_read := $(addprefix $(TAPS3_MUTANT_DIR)/eq_capture_read_,stuck_low.sv inverted.sv reset_stuck_high.sv)
TAPS3_PROOF_INPUTS_capture_gate := $(TAPS3_MUTANT_DIR)/eq_capture_gate.sv
TAPS3_PROOF_INPUTS_config_gate := $(TAPS3_MUTANT_DIR)/eq_config_gate.sv
TAPS3_PROOF_INPUTS_updater_gate := $(TAPS3_MUTANT_DIR)/eq_updater_gate.sv
TAPS3_PROOF_INPUTS_capture_read_held := $(TAPS3_MUTANT_DIR)/capture_read_held_mutant.sv
$(foreach proof,$(filter config_%,$(TAPS3_UNIT_PROOFS)),$(eval TAPS3_PROOF_INPUTS_$(proof) := $(TAPS3_CONFIG_MUTANTS)))

# Run one task into its own folder and log; $(2) is the verdict that it must reach
define taps3_proof_run
	@mkdir -p $(TAPS3_PROOF_DIR)
	@echo "taps3 proofs: $(1) started"
	@start=$$(date +%s); $(SBY) -f $(TAPS3_SBY_DIR)/$(call proof_file,$(1)).sby -d $(TAPS3_PROOF_DIR)/$(subst .,_,$(1)) \
	  $(call proof_task,$(1)) > $(TAPS3_PROOF_DIR)/$(1).log 2>&1; end=$$(date +%s); \
	  grep -h -e "failed assertion" -e "summary: successful proof" -e "DONE (" $(TAPS3_PROOF_DIR)/$(1).log | sed 's/^SBY *[0-9:]* *\[[^]]*\] */taps3 proofs: $(1): /'; \
	  echo "taps3 proofs: $(1) took $$((end - start)) s"; \
	  grep -q "DONE ($(2)" $(TAPS3_PROOF_DIR)/$(1).log || { echo "taps3 proofs: $(1) did not end in $(2)"; exit 1; }
endef

.PHONY: taps3-proofs taps3-proofs-fails $(addprefix taps3-proof-,$(TAPS3_PROOF_RUNS)) $(addprefix taps3-proof-fail-,$(TAPS3_PROOF_FAIL_RUNS))

taps3-proofs: $(addprefix taps3-proof-,$(TAPS3_PROOF_RUNS))
	@echo "taps3 proofs: $(words $(TAPS3_PROOF_RUNS)) of $(words $(TAPS3_PROOF_RUNS)) passed"

# Each variant drops the assumption that its proof needs, so it must end
# in a counterexample
taps3-proofs-fails: $(addprefix taps3-proof-fail-,$(TAPS3_PROOF_FAIL_RUNS))
	@echo "taps3 proofs: $(words $(TAPS3_PROOF_FAIL_RUNS)) of $(words $(TAPS3_PROOF_FAIL_RUNS)) variants failed, as they must"

$(addprefix taps3-proof-,$(TAPS3_PROOF_RUNS)): taps3-proof-%:
	$(call taps3_proof_run,$*,PASS)

$(addprefix taps3-proof-fail-,$(TAPS3_PROOF_FAIL_RUNS)): taps3-proof-fail-%:
	$(call taps3_proof_run,$*,FAIL)

# Give each run its proof file and mutants
$(foreach run,$(TAPS3_PROOF_RUNS),$(eval taps3-proof-$(run): $(TAPS3_SBY_DIR)/$(call proof_file,$(run)).sby $(TAPS3_PROOF_INPUTS_$(call proof_file,$(run)))))
$(foreach run,$(TAPS3_PROOF_FAIL_RUNS),$(eval taps3-proof-fail-$(run): $(TAPS3_SBY_DIR)/$(call proof_file,$(run)).sby $(TAPS3_PROOF_INPUTS_$(call proof_file,$(run)))))
