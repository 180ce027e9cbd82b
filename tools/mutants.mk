# ----------------------------------------------------------------------------
# mutants.mk: simulator command lines of the bank contents bench
# ----------------------------------------------------------------------------

SIM_TOOL    ?= poppy
SIM_THREADS ?= 4
BANK_DIR    ?= $(BUILD)/bank_image

# $(call bank_sim,RTL_FOLDER)
bank_sim = $(SIM_TOOL) sim $(SIM_MODELS) $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) tb/sdm_bank_tb.sv \
             --top sdm_bank_tb --threads $(SIM_THREADS) --seed 1

.PHONY: bank-image test-bank-image

bank-image:
	@mkdir -p $(BANK_DIR)
	$(call bank_sim,rtl) > $(BANK_DIR)/bank_image.log 2>&1 || { tail -20 $(BANK_DIR)/bank_image.log; exit 1; }
	@grep -E '^(banks|BENCH)' $(BANK_DIR)/bank_image.log
	@grep -q '^BENCH PASS' $(BANK_DIR)/bank_image.log

# The bench must fail on a copy of the RTL whose bank 13 is written in every
# cycle, the survivor that zeroes point 13 of buffer 0 after a core reset.
test-bank-image:
	python3 tests/proofs/mutate.py bank13_write $(BANK_DIR)/bank13_write
	@if $(call bank_sim,$(BANK_DIR)/bank13_write) > $(BANK_DIR)/bank13_write.log 2>&1; then \
	  grep -E '^(banks|BENCH)' $(BANK_DIR)/bank13_write.log; echo "sdm_bank_tb passed the bank 13 mutant"; exit 1; \
	fi
	@grep -q 'BENCH FAIL .*bank 13 word 0:' $(BANK_DIR)/bank13_write.log || \
	  { tail -20 $(BANK_DIR)/bank13_write.log; echo "sdm_bank_tb failed for another reason"; exit 1; }
	@grep -E '^(banks|BENCH)' $(BANK_DIR)/bank13_write.log
