# RELEASE 1.4 CLOCK GATING
# A level's netlist runs the locked bench's workload with the kit's cell models, the partition's under all four
# instances in the top's RTL and the top's around the partition's RTL. A monitor bound into the level counts the
# rising edges at every clock gate's output, and scripts/check_gating.py judges them by scripts/gating.toml.
GATING_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATING_SIM = $(SIM) sim -f {files} --top {top} --seed 1 --threads $(THREADS) --timescale 1ns/1ps -nospecify {plusargs}
GATING = $(PYTHON) scripts/check_gating.py --cell-model $(GATING_CELLS)/sg13g2_udp.v \
  --cell-model $(GATING_CELLS)/sg13g2_stdcell.v --simulate '$(GATING_SIM)'
.PHONY: check-gating-tfm_part_power check-gating-bomet_tfm_power test-gating

# A netlist given on the command line, such as a trial synthesis or an export of a final DEF, is taken as it is.
# The default one waits for the level's synthesis.
GATING_NETLIST_tfm_part_power ?= $(BUILD)/tfm_part_power/synth/tfm_part.v
GATING_NETLIST_bomet_tfm_power ?= $(BUILD)/bomet_tfm_power/synth/bomet_tfm.v
gating_after = $(if $(filter file,$(origin GATING_NETLIST_$(1))),$(call stamp,$(1),synth))

define gating_rule
check-gating-$(1): $(call gating_after,$(1)) | $(POWER_TREE_STAMP)
	mkdir -p $(BUILD)/$(1)
	$(GATING) --level $(1) --netlist $(GATING_NETLIST_$(1)) --design designs/$(1).json \
	  --settings scripts/gating.toml --relocate build/power/tree=$(POWER_TREE) \
	  --plusargs "test=workload cases=$(POWER_TREE)/tests/cases" --work $(BUILD)/$(1)/gating | tee $(BUILD)/$(1)/gating.txt
endef
$(foreach level,tfm_part_power bomet_tfm_power,$(eval $(call gating_rule,$(level))))

# The derivative's levels run its bench with the 2,048-pixel workload.
GATING_NETLIST_tfm_part_2k ?= $(BUILD)/tfm_part_2k/synth/tfm_part.v
GATING_NETLIST_bomet_tfm_2k ?= $(BUILD)/bomet_tfm_2k/synth/bomet_tfm.v
.PHONY: check-gating-tfm_part_2k check-gating-bomet_tfm_2k

define gating_rule_2k
check-gating-$(1): $(call gating_after,$(1)) | $(TWOK_TREE_STAMP)
	mkdir -p $(BUILD)/$(1)
	$(GATING) --level $(1) --netlist $(GATING_NETLIST_$(1)) --design designs/$(1).json \
	  --settings scripts/gating.toml --relocate build/2k/tree=$(TWOK_TREE) \
	  --plusargs "test=workload cases=$(TWOK_TREE)/tests/cases/2k" --work $(BUILD)/$(1)/gating | tee $(BUILD)/$(1)/gating.txt
endef
$(foreach level,tfm_part_2k bomet_tfm_2k,$(eval $(call gating_rule_2k,$(level))))

test-gating:
	$(GATING) --level gating_bad --netlist tests/cases/gating_bad/netlist.v --design tests/cases/gating_bad/design.json \
	  --settings tests/cases/gating_bad/settings.toml --work $(BUILD)/power/gating_bad \
	  --expect-failure 'FAIL  gating_bad: u_b.clockgate$$_1 never closes' \
	  --expect-failure 'FAIL  gating_bad: 7 of 12 registers behind clock gates (58.3%), floor 75.0%'
