# Proofs of the configuration and capture read survivors

SBY ?= sby
CONFIG_PROOF_DIR := build/proofs/config
CONFIG_MUTANT_DIR := $(CONFIG_PROOF_DIR)/mutants

# Proofs of the configuration unit run on release 1.1's unit and on the ECO's
CONFIG_UNIT_PROOFS := config_packet_words config_packet_ok config_gate_preload config_gate_word config_early_tap \
  config_staging_header
CONFIG_UNIT_FAILS := config_packet_words.bit0 config_packet_ok.bit0 config_gate_preload.short_reset \
  config_gate_word.short_reset config_early_tap.every_cycle config_staging_header.every_cycle

CONFIG_PROOFS := capture_read_held $(CONFIG_UNIT_PROOFS) $(addprefix freq_,$(CONFIG_UNIT_PROOFS))
CONFIG_PROOF_FAILS := capture_read_held.short_reset $(CONFIG_UNIT_FAILS) $(addprefix freq_,$(CONFIG_UNIT_FAILS))

.PHONY: proofs-config proofs-config-fails

# Edit of each configuration unit mutant, and the number of lines it must change
CONFIG_EDIT_config_gate_preload := -e "s/config_enable = word_valid || preload || /config_enable = word_valid || 1'b1 || /"
CONFIG_LINES_config_gate_preload := 2

CONFIG_EDIT_config_gate_word := -e "s/config_enable = word_valid || preload || /config_enable = 1'b1 || /"
CONFIG_LINES_config_gate_word := 2

CONFIG_EDIT_config_early_tap := -e 's/^      \.clk     (clk),/      .clk     (j == 17 ? !clk : clk),/'
CONFIG_LINES_config_early_tap := 2

CONFIG_EDIT_config_staging_header := -e "s/staging_write = word_valid && !word_header && /staging_write = word_valid \&\& 1'b1 \&\& /"
CONFIG_LINES_config_staging_header := 2

CONFIG_EDIT_config_packet_ok := -e "s/packet_words + 7'd1 == packet_required/((packet_words + 7'd1) \& 7'b1101111) == packet_required/"
CONFIG_LINES_config_packet_ok := 2

CONFIG_EDIT_config_packet_ok_bit0 := -e "s/packet_words + 7'd1 == packet_required/((packet_words + 7'd1) \& 7'b1111110) == packet_required/"
CONFIG_LINES_config_packet_ok_bit0 := 2

# Read the count through packet_seen, with one bit held at 0
config_packet_seen = -e 's/packet_words/packet_seen/g' -e 's/packet_seen <= /packet_words <= /' \
  -e "s/^  logic \[6:0\] packet_seen;/  logic [6:0] packet_words;\n  logic [6:0] packet_seen;\n\n  assign packet_seen = $(1);/"

config_comma := ,
CONFIG_EDIT_config_packet_words := $(call config_packet_seen,{1'b0$(config_comma) packet_words[5:0]})
CONFIG_LINES_config_packet_words := 9

CONFIG_EDIT_config_packet_words_bit0 := $(call config_packet_seen,{packet_words[6:1]$(config_comma) 1'b0})
CONFIG_LINES_config_packet_words_bit0 := 9

# Write one mutant of a configuration unit, and check that sed changed
# exactly the lines named, the module line included
define config_mutant
	mkdir -p $(@D)
	sed -e 's/^module eq_config #(/module eq_config_mutant #(/' $(CONFIG_EDIT_$(1)) $(2) > $@
	test $$(diff $(2) $@ | grep -c '^>') -eq $(CONFIG_LINES_$(1)) || { rm -f $@; exit 1; }
endef

CONFIG_BASE_MUTANTS := $(patsubst %,$(CONFIG_MUTANT_DIR)/base/%_mutant.sv,\
  $(CONFIG_UNIT_PROOFS) config_packet_words_bit0 config_packet_ok_bit0)
CONFIG_FREQ_MUTANTS := $(subst /base/,/freq/,$(CONFIG_BASE_MUTANTS))
CONFIG_HELD_MUTANT := $(CONFIG_MUTANT_DIR)/capture_read_held_mutant.sv

$(CONFIG_BASE_MUTANTS): $(CONFIG_MUTANT_DIR)/base/%_mutant.sv: rtl/eq_config.sv
	$(call config_mutant,$*,$<)

$(CONFIG_FREQ_MUTANTS): $(CONFIG_MUTANT_DIR)/freq/%_mutant.sv: $(FREQ_SOURCE)/design.json
	$(call config_mutant,$*,$(FREQ_SOURCE)/rtl/eq_config.sv)

$(CONFIG_HELD_MUTANT): rtl/eq_capture.sv
	mkdir -p $(@D)
	sed -e 's/^module eq_capture (/module eq_capture_mutant (/' \
	  -e "s/read_load || read_held || !rst2_n/read_load || 1'b1 || !rst2_n/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2 || { rm -f $@; exit 1; }

# Point a copy of each configuration proof at the ECO's unit. The ECO
# leaves the capture unit as it is, which the copy rule checks.
$(CONFIG_PROOF_DIR)/sby/freq_%.sby: tests/proofs/config/%.sby $(FREQ_SOURCE)/design.json
	mkdir -p $(@D)
	cmp rtl/eq_capture.sv $(FREQ_SOURCE)/rtl/eq_capture.sv
	sed -e 's|^rtl/eq_config.sv|$(FREQ_SOURCE)/rtl/eq_config.sv|' -e 's|/mutants/base/|/mutants/freq/|' \
	  -e 's/read_slang -D/read_slang -D FREQ -D/' $< > $@

config_sby = $(if $(filter freq_%,$(1)),$(CONFIG_PROOF_DIR)/sby/$(1).sby,tests/proofs/config/$(1).sby)

CONFIG_INPUTS_BASE := $(CONFIG_BASE_MUTANTS) $(CONFIG_HELD_MUTANT)
CONFIG_INPUTS_FREQ := $(CONFIG_FREQ_MUTANTS) $(patsubst %,$(CONFIG_PROOF_DIR)/sby/freq_%.sby,$(CONFIG_UNIT_PROOFS))
config_inputs = $(if $(filter freq_%,$(1)),$(CONFIG_INPUTS_FREQ),$(CONFIG_INPUTS_BASE))

# Run each proof, which must end in PASS
.SECONDEXPANSION:
$(addprefix proof-config-,$(CONFIG_PROOFS)): proof-config-%: $$(call config_inputs,$$*)
	@echo "proof $*: running"
	@$(SBY) -f $(call config_sby,$*) -d $(CONFIG_PROOF_DIR)/$* proof > $(CONFIG_PROOF_DIR)/$*.log 2>&1; \
	  status=$$?; grep -h "summary: engine\|DONE" $(CONFIG_PROOF_DIR)/$*.log; \
	  grep -q "DONE (PASS, rc=0)" $(CONFIG_PROOF_DIR)/$*.log && test $$status -eq 0

proofs-config: $(addprefix proof-config-,$(CONFIG_PROOFS))
	@echo "proofs-config: $(words $(CONFIG_PROOFS)) proofs passed"

# Run each bad input, which must end in FAIL with a trace
$(addprefix proof-config-fail-,$(CONFIG_PROOF_FAILS)): proof-config-fail-%: $$(call config_inputs,$$*)
	@echo "bad input $*: running"
	@$(SBY) -f $(call config_sby,$(basename $*)) -d $(CONFIG_PROOF_DIR)/$(subst .,_,$*) \
	  $(patsubst .%,%,$(suffix $*)) > $(CONFIG_PROOF_DIR)/$(subst .,_,$*).log 2>&1; \
	  grep -h "summary: engine\|failed assertion\|DONE" $(CONFIG_PROOF_DIR)/$(subst .,_,$*).log; \
	  grep -q "DONE (FAIL, rc=2)" $(CONFIG_PROOF_DIR)/$(subst .,_,$*).log

proofs-config-fails: $(addprefix proof-config-fail-,$(CONFIG_PROOF_FAILS))
	@echo "proofs-config-fails: $(words $(CONFIG_PROOF_FAILS)) bad inputs failed as they must"

# Run them with the reset proofs
proofs: proofs-config
proofs-fails: proofs-config-fails
