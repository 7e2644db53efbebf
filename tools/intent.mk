# RELEASE 1.4 GATING INTENT
# The locked bench on release 1.4's RTL with the assertions of tests/power bound in and the SRAM macros replaced
# by the stand-in. A run passes when the bench's last line is BENCH PASS and no assertion failed.
INTENT_RUNS := workload backpressure registers refuse hold reset_compute
INTENT_DIR := $(BUILD)/power/intent
INTENT = $(PYTHON) scripts/check_intent.py --design designs/bomet_tfm_power.json --relocate build/power/tree=$(POWER_TREE) \
  --files tests/power/intent.f --add $(POWER_TREE)/tests/compute/sg13g2_slgcp_1.sv $(addprefix --run ,$(INTENT_RUNS)) \
  --simulate '$(SIM) sim -f {files} --top {top} --timescale 1ns/1ps --threads $(THREADS) {plusargs}'
.PHONY: bench-intent test-intent

bench-intent: $(POWER_TREE_STAMP)
	mkdir -p $(INTENT_DIR)
	$(INTENT) --work $(INTENT_DIR)/bench | tee $(INTENT_DIR)/bench.txt

# Each case holds one gate open in a copy of the RTL, and the bench must fail on it.
test-intent: $(POWER_TREE_STAMP)
	mkdir -p $(INTENT_DIR)
	$(INTENT) --work $(INTENT_DIR)/bad --self-test tests/cases/intent_bad | tee $(INTENT_DIR)/bad.txt
