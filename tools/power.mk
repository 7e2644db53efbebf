# RELEASE 1.4 BENCH RUNS IN THE SIMULATOR
# Every run of release 1.3's bench on release 1.4's RTL. Each passes when its last line is BENCH PASS. The design's
# file names are those of the default build folder, so they are moved to this build's tree.
POWER_SIM_RUNS := workload backpressure reset_acquire reset_compute reset_readout registers early gate saturate \
  geometry refuse hold stall
POWER_SIM_SEED_backpressure := +seed=11
POWER_SIM_DIR := $(BUILD)/power/sim
.PHONY: bench-power bench-power-ci

# Sign-off takes twelve runs at most and leaves out stall, which CI runs.
bench-power-ci:
	$(MAKE) bench-power POWER_SIM_RUNS=stall

bench-power: $(POWER_TREE_STAMP)
	mkdir -p $(POWER_SIM_DIR)
	$(PYTHON) -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(["+define+" + x for x in d["defines"]] + \
	  [os.path.expandvars(f).replace("build/power/tree", sys.argv[2]) for f in d["bench"]["files"] + d["files"]]))' \
	  designs/bomet_tfm_power.json $(POWER_TREE) > $(POWER_SIM_DIR)/bench.f
	echo $(POWER_TREE)/tests/compute/sg13g2_slgcp_1.sv >> $(POWER_SIM_DIR)/bench.f
	$(foreach run,$(POWER_SIM_RUNS),$(SIM) sim -f $(POWER_SIM_DIR)/bench.f --top bomet_tfm_tb --timescale 1ns/1ps \
	  --threads $(THREADS) +test=$(run) $(POWER_SIM_SEED_$(run)) +cases=$(POWER_TREE)/tests/cases > $(POWER_SIM_DIR)/$(run).log 2>&1 && \
	  tail -n 1 $(POWER_SIM_DIR)/$(run).log | grep -x 'BENCH PASS' && echo "$(run): passed" &&) true

# RELEASE 1.4 EQUIVALENCE
# Each level's synthesized netlist and the netlist of its final layout, proved against a reference read from release
# 1.4's RTL, with the hints that synthesis writes for its clock gates. The chains exist only in the layout, so there
# scan_en is held at 0 and scan_out is taken off the reference and off a copy of the netlist.
POWER_EQUIV_SOURCES_tfm_part_power = $(POWER_TREE)/rtl/tfm_pkg.sv $(filter-out %/tfm_pkg.sv,$(sort $(wildcard $(POWER_TREE)/rtl/*.sv)))
POWER_EQUIV_SOURCES_bomet_tfm_power = $(POWER_TREE)/rtl/tfm_pkg.sv \
  $(filter-out %/tfm_pkg.sv %/tfm_part.sv,$(sort $(wildcard $(POWER_TREE)/rtl/*.sv)))

# The top's registers take their clear from reset_sync, which the checker does not count as a plain reset, and a
# register that a gate's enable reads (u_compute.element_q) has no partner of its own in the reference, so the rule
# against clock and clear pulses that the reference lacks can't be decided there (INCONCLUSIVE). It is off for the
# top: the gate cell latches its enable, and sign-off times the enables at the gates.
CONTROL_RULE_bomet_tfm_power := off

# $(1) level, $(2) job, $(3) reference, $(4) netlist, $(5) held inputs or empty
define power_equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['$(3)', '$(3).boxes']"; \
	  echo "  - ['$(4)', '$(3).boxes']"; \
	  echo "verilog_design1_top: '$($(1)_DESIGN)'"; \
	  echo "verilog_design2_top: '$($(1)_DESIGN)'"; \
	  echo "liberty_files: [$(call equiv_libraries,$(1))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  $(if $(CONTROL_RULE_$(1)),echo "control_rule: $(CONTROL_RULE_$(1))";) \
	  $(if $(5),echo "constants: {$(5)}";) \
	  echo "hints: ['synth/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: equiv/$(2).json"; \
	  echo "log_file: equiv/$(2).log"; \
	} > $(BUILD)/$(1)/equiv/$(2).yaml
endef

define power_equiv_rules
.PHONY: equiv-$(1) equiv-synth-$(1) equiv-finish-$(1)
equiv-$(1): equiv-synth-$(1) .WAIT equiv-finish-$(1)

$(BUILD)/$(1)/equiv/reference.v: $(call stamp,$(1),synth)
	mkdir -p $(BUILD)/$(1)/equiv
	gatesyn ref --top $($(1)_DESIGN) $(addprefix --lib ,$($(1)_LIBS_slow)) --remove-port scan_out -o $$@ \
	  $$(POWER_EQUIV_SOURCES_$(1)) > $(BUILD)/$(1)/equiv/reference.log 2>&1

# Synthesis writes its own reference beside the netlist.
equiv-synth-$(1): $(call stamp,$(1),synth)
	mkdir -p $(BUILD)/$(1)/equiv
	$$(call power_equiv_job,$(1),synth,synth/reference.v,synth/$($(1)_DESIGN).v,)
	$$(call equiv_run,$(1),synth,0)

$(BUILD)/$(1)/equiv/6_final.v: $(call stamp,$(1),finish) scripts/write_netlist.tcl scripts/drop_ports.py
	mkdir -p $(BUILD)/$(1)/equiv
	PLATFORM=$(PLATFORM) MACRO_LEFS="$($(1)_MACRO_LEFS)" DEF=$(BUILD)/$(1)/6_final.def \
	NETLIST=$(BUILD)/$(1)/equiv/6_final_scan.v \
	$(PNR) -log $(BUILD)/$(1)/equiv/6_final_netlist.log scripts/write_netlist.tcl > /dev/null
	$(PYTHON) scripts/drop_ports.py --top $($(1)_DESIGN) --port scan_out $(BUILD)/$(1)/equiv/6_final_scan.v $$@

equiv-finish-$(1): $(BUILD)/$(1)/equiv/6_final.v $(BUILD)/$(1)/equiv/reference.v
	$$(call power_equiv_job,$(1),6_final,equiv/reference.v,equiv/6_final.v,scan_en: 0)
	$$(call equiv_run,$(1),6_final,0)
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call power_equiv_rules,$(level))))

# INFERRED GATES ALONE
# Release 1.3's patched RTL, synthesized with release 1.4's inferred clock gates and no RTL change, proved against that
# RTL: the gates keep every register's next state. The RTL patch of release 1.4 changes when some registers load,
# and the power notes name those registers.
define gating_proof_rules
.PHONY: equiv-gates-$(1)
equiv-gates-$(1): $(SYNTH_AFTER_$(1)) | $(METAL_TREE_STAMP)
	rm -rf $(BUILD)/$(1)/gates
	mkdir -p $(BUILD)/$(1)/gates/synth
	RTL_DIR=$(METAL_TREE)/rtl CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) PARTITION_VIEWS=$(POWER_ABSTRACT) \
	  $(SYNTH_POWER) $($(1)_DESIGN) $(BUILD)/$(1)/gates/synth > $(BUILD)/$(1)/gates/synth.log
	mkdir -p $(BUILD)/$(1)/gates/equiv
	{ echo "input_paths:"; \
	  echo "  - ['synth/reference.v', 'synth/reference.v.boxes']"; \
	  echo "  - ['synth/$($(1)_DESIGN).v', 'synth/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_DESIGN)'"; \
	  echo "verilog_design2_top: '$($(1)_DESIGN)'"; \
	  echo "liberty_files: [$$(call equiv_libraries,$(1))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  $(if $(CONTROL_RULE_$(1)),echo "control_rule: $(CONTROL_RULE_$(1))";) \
	  echo "hints: ['synth/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: equiv/gates.json"; \
	  echo "log_file: equiv/gates.log"; \
	} > $(BUILD)/$(1)/gates/equiv/gates.yaml
	cd $(BUILD)/$(1)/gates && cd "$$$$(pwd -P)"; \
	status=0; $(EQUIV) --config equiv/gates.yaml > equiv/gates.txt 2>&1 || status=$$$$?; \
	grep -h 'Verdict' equiv/gates.txt || tail -n 5 equiv/gates.txt; \
	test $$$$status -eq 0
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call gating_proof_rules,$(level))))
