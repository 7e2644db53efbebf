# RELEASE 1.5 BENCH RUNS IN THE SIMULATOR
# Every run of the derivative's bench on its RTL, with the 2,048-pixel cases. Each passes when its last line is
# BENCH PASS. The design's file names are those of the default build folder, so they are moved to this build's tree.
TWOK_SIM_RUNS := workload backpressure reset_acquire reset_compute reset_readout registers early gate saturate \
  geometry refuse hold stall
TWOK_SIM_SEED_backpressure := +seed=11
TWOK_SIM_DIR := $(BUILD)/2k/sim
.PHONY: bench-2k bench-2k-ci

# CI's short share: the register run and the stall run, which sign-off leaves out.
bench-2k-ci:
	$(MAKE) bench-2k TWOK_SIM_RUNS="registers stall"

bench-2k: $(TWOK_TREE_STAMP)
	mkdir -p $(TWOK_SIM_DIR)
	$(PYTHON) -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(["+define+" + x for x in d["defines"]] + \
	  [os.path.expandvars(f).replace("build/2k/tree", sys.argv[2]) for f in d["bench"]["files"] + d["files"]]))' \
	  designs/bomet_tfm_2k.json $(TWOK_TREE) > $(TWOK_SIM_DIR)/bench.f
	echo $(TWOK_TREE)/tests/compute/sg13g2_slgcp_1.sv >> $(TWOK_SIM_DIR)/bench.f
	$(foreach run,$(TWOK_SIM_RUNS),$(SIM) sim -f $(TWOK_SIM_DIR)/bench.f --top bomet_tfm_tb --timescale 1ns/1ps \
	  --threads $(THREADS) +test=$(run) $(TWOK_SIM_SEED_$(run)) +cases=$(TWOK_TREE)/tests/cases/2k > $(TWOK_SIM_DIR)/$(run).log 2>&1 && \
	  tail -n 1 $(TWOK_SIM_DIR)/$(run).log | grep -x 'BENCH PASS' && echo "$(run): passed" &&) true

# RELEASE 1.5 EQUIVALENCE
# As release 1.4's: each level's synthesized and final netlists against a reference read from the derivative's RTL,
# with the hints that synthesis writes for its clock gates, and the top's proofs with the control rule off for the same
# reason.
POWER_EQUIV_SOURCES_tfm_part_2k = $(TWOK_TREE)/rtl/tfm_pkg.sv $(filter-out %/tfm_pkg.sv,$(sort $(wildcard $(TWOK_TREE)/rtl/*.sv)))
POWER_EQUIV_SOURCES_bomet_tfm_2k = $(TWOK_TREE)/rtl/tfm_pkg.sv \
  $(filter-out %/tfm_pkg.sv %/tfm_part.sv,$(sort $(wildcard $(TWOK_TREE)/rtl/*.sv)))
CONTROL_RULE_bomet_tfm_2k := off
$(foreach level,$(TWOK_LEVELS),$(eval $(call power_equiv_rules,$(level))))
