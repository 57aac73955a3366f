# Proofs that survivors of the mutant draws change no port of their unit

SBY ?= sby
CONFIG_PROOF_DIR := build/proofs/config
CONFIG_MUTANT_DIR := $(CONFIG_PROOF_DIR)/mutants
CONFIG_PROOFS := capture_read_held config_packet_words config_gate_preload config_gate_word config_early_tap
CONFIG_PROOF_FAILS := capture_read_held.short_reset config_packet_words.bit0 \
  config_gate_preload.short_reset config_gate_word.short_reset config_early_tap.every_cycle

.PHONY: proofs-config proofs-config-fails

# Build each mutant from rtl/ and check that sed changed exactly the lines
# named, the module line included
$(CONFIG_MUTANT_DIR)/capture_read_held_mutant.sv: rtl/eq_capture.sv
	mkdir -p $(@D)
	sed -e 's/^module eq_capture (/module eq_capture_mutant (/' \
	  -e "s/read_load || read_held || !rst2_n/read_load || 1'b1 || !rst2_n/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2 || { rm -f $@; exit 1; }

$(CONFIG_MUTANT_DIR)/config_gate_preload_mutant.sv: rtl/eq_config.sv
	mkdir -p $(@D)
	sed -e 's/^module eq_config #(/module eq_config_mutant #(/' \
	  -e "s/config_enable = word_valid || preload || /config_enable = word_valid || 1'b1 || /" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2 || { rm -f $@; exit 1; }

$(CONFIG_MUTANT_DIR)/config_gate_word_mutant.sv: rtl/eq_config.sv
	mkdir -p $(@D)
	sed -e 's/^module eq_config #(/module eq_config_mutant #(/' \
	  -e "s/config_enable = word_valid || preload || /config_enable = 1'b1 || /" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2 || { rm -f $@; exit 1; }

# Invert the clock of the gate of staging word 17 alone
$(CONFIG_MUTANT_DIR)/config_early_tap_mutant.sv: rtl/eq_config.sv
	mkdir -p $(@D)
	sed -e 's/^module eq_config #(/module eq_config_mutant #(/' \
	  -e 's/^      \.clk     (clk),/      .clk     (j == 17 ? !clk : clk),/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2 || { rm -f $@; exit 1; }

# Read the count through packet_seen, with one bit held at 0
PACKET_SEEN_6 := {1'b0, packet_words[5:0]}
PACKET_SEEN_0 := {packet_words[6:1], 1'b0}

$(CONFIG_MUTANT_DIR)/config_packet_words_mutant.sv $(CONFIG_MUTANT_DIR)/config_packet_words_bit0_mutant.sv: rtl/eq_config.sv
	mkdir -p $(@D)
	sed -e 's/^module eq_config #(/module eq_config_mutant #(/' \
	  -e 's/packet_words/packet_seen/g' -e 's/packet_seen <= /packet_words <= /' \
	  -e "s/^  logic \[6:0\] packet_seen;/  logic [6:0] packet_words;\n  logic [6:0] packet_seen;\n\n  assign packet_seen = $(if $(findstring bit0,$@),$(PACKET_SEEN_0),$(PACKET_SEEN_6));/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 9 || { rm -f $@; exit 1; }

# Run each proof, which must end in PASS
$(addprefix proof-config-,$(CONFIG_PROOFS)): proof-config-%: $(CONFIG_MUTANT_DIR)/%_mutant.sv
	@echo "proof $*: running"
	@$(SBY) -f tests/proofs/config/$*.sby -d $(CONFIG_PROOF_DIR)/$* proof > $(CONFIG_PROOF_DIR)/$*.log 2>&1; \
	  status=$$?; grep -h "summary: engine\|DONE" $(CONFIG_PROOF_DIR)/$*.log; \
	  grep -q "DONE (PASS, rc=0)" $(CONFIG_PROOF_DIR)/$*.log && test $$status -eq 0

proofs-config: $(addprefix proof-config-,$(CONFIG_PROOFS))
	@echo "proofs-config: $(words $(CONFIG_PROOFS)) proofs passed"

# Run each bad input, which must end in FAIL with a trace
CONFIG_MUTANTS := $(patsubst %,$(CONFIG_MUTANT_DIR)/%_mutant.sv,$(CONFIG_PROOFS) config_packet_words_bit0)

$(addprefix proof-config-fail-,$(CONFIG_PROOF_FAILS)): proof-config-fail-%: $(CONFIG_MUTANTS)
	@echo "bad input $*: running"
	@$(SBY) -f tests/proofs/config/$(basename $*).sby -d $(CONFIG_PROOF_DIR)/$(subst .,_,$*) \
	  $(patsubst .%,%,$(suffix $*)) > $(CONFIG_PROOF_DIR)/$(subst .,_,$*).log 2>&1; \
	  grep -h "summary: engine\|failed assertion\|DONE" $(CONFIG_PROOF_DIR)/$(subst .,_,$*).log; \
	  grep -q "DONE (FAIL, rc=2)" $(CONFIG_PROOF_DIR)/$(subst .,_,$*).log

proofs-config-fails: $(addprefix proof-config-fail-,$(CONFIG_PROOF_FAILS))
	@echo "proofs-config-fails: $(words $(CONFIG_PROOF_FAILS)) bad inputs failed as they must"

# Run them with the reset proofs
proofs: proofs-config
proofs-fails: proofs-config-fails
