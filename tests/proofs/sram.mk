# Proof that the stuck write enable of one sample macro changes no port

SBY ?= sby
SRAM_PROOF_DIR := build/proofs/sram

.PHONY: proof-sram proof-sram-fail

# Copy the wrapper with we_q stuck at 1 at its macro pin, and the capture
# unit with that wrapper in u_sample_b1_odd_m2 alone. Check that sed changed
# exactly the lines named, the module line included.
$(SRAM_PROOF_DIR)/eq_sram_256x32_stuck.sv: rtl/eq_sram_256x32.sv
	mkdir -p $(@D)
	sed -e 's/^module eq_sram_256x32 (/module eq_sram_256x32_stuck (/' \
	  -e "s/^    \.we_in   (we_q),/    .we_in   (1'b1),/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2 || { rm -f $@; exit 1; }

$(SRAM_PROOF_DIR)/eq_capture_mutant.sv: rtl/eq_capture.sv
	mkdir -p $(@D)
	sed -e 's/^module eq_capture (/module eq_capture_mutant (/' \
	  -e 's/^  eq_sram_256x32 u_sample_b1_odd_m2 /  eq_sram_256x32_stuck u_sample_b1_odd_m2 /' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2 || { rm -f $@; exit 1; }

SRAM_MUTANTS := $(SRAM_PROOF_DIR)/eq_sram_256x32_stuck.sv $(SRAM_PROOF_DIR)/eq_capture_mutant.sv

# Run the proof, which must end in PASS
proof-sram: $(SRAM_MUTANTS)
	@echo "proof sample_write_enable: running"
	@start=$$(date +%s); $(SBY) -f tests/proofs/sram/sample_write_enable.sby -d $(SRAM_PROOF_DIR)/proof proof \
	  > $(SRAM_PROOF_DIR)/proof.log 2>&1; status=$$?; end=$$(date +%s); \
	  grep -h "summary: engine\|DONE" $(SRAM_PROOF_DIR)/proof.log; \
	  echo "proof sample_write_enable: $$((end - start)) s"; \
	  grep -q "DONE (PASS, rc=0)" $(SRAM_PROOF_DIR)/proof.log && test $$status -eq 0

# Run the walk that reads every odd word twice, which must end in FAIL
proof-sram-fail: $(SRAM_MUTANTS)
	@echo "bad input sample_write_enable.read_twice: running"
	@$(SBY) -f tests/proofs/sram/sample_write_enable.sby -d $(SRAM_PROOF_DIR)/read_twice read_twice \
	  > $(SRAM_PROOF_DIR)/read_twice.log 2>&1; \
	  grep -h "summary: engine\|failed assertion\|DONE" $(SRAM_PROOF_DIR)/read_twice.log; \
	  grep -q "DONE (FAIL, rc=2)" $(SRAM_PROOF_DIR)/read_twice.log

# Run them with the reset proofs
proofs: proof-sram
proofs-fails: proof-sram-fail
