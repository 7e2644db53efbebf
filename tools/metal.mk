# RELEASE 1.3 EQUIVALENCE
# Release 1.3's top netlist, written from the metal-only stage's final DEF,
# against a reference read from release 1.3's patched RTL, and that RTL's own
# synthesis against the same reference, in the stage's folder.
METAL_EQUIV_SOURCES = $(METAL_TREE)/rtl/tfm_pkg.sv $(filter-out %/tfm_pkg.sv %/tfm_part.sv,$(sort $(wildcard $(METAL_TREE)/rtl/*.sv)))
.PHONY: equiv-metal equiv-synth-metal equiv-final-metal

equiv-metal: equiv-synth-metal .WAIT equiv-final-metal

equiv-synth-metal: $(METAL_SYNTH_STAMP)
	mkdir -p $(METAL_DIR)/equiv
	$(call equiv_job,bomet_tfm_metal,synth,synth/reference.v,synth/bomet_tfm.v,,bomet_tfm)
	$(call equiv_run,bomet_tfm_metal,synth,0)

$(METAL_DIR)/equiv/6_final.v: $(call stamp,bomet_tfm_metal,finish) scripts/write_netlist.tcl scripts/drop_ports.py
	mkdir -p $(METAL_DIR)/equiv
	PLATFORM=$(PLATFORM) MACRO_LEFS="$(bomet_tfm_metal_MACRO_LEFS)" DEF=$(METAL_DIR)/6_final.def \
	NETLIST=$(METAL_DIR)/equiv/6_final_scan.v \
	$(PNR) -log $(METAL_DIR)/equiv/6_final_netlist.log scripts/write_netlist.tcl > /dev/null
	$(PYTHON) scripts/drop_ports.py --top bomet_tfm --port scan_out $(METAL_DIR)/equiv/6_final_scan.v $@

$(METAL_DIR)/equiv/reference.v: $(METAL_SYNTH_STAMP) $(call stamp,tfm_part_spare,abstract) | $(METAL_TREE_STAMP)
	mkdir -p $(METAL_DIR)/equiv
	gatesyn ref --top bomet_tfm $(addprefix --lib ,$(bomet_tfm_metal_LIBS_slow)) --remove-port scan_out -o $@ \
	  $(METAL_EQUIV_SOURCES) > $(METAL_DIR)/equiv/reference.log 2>&1

equiv-final-metal: $(METAL_DIR)/equiv/6_final.v $(METAL_DIR)/equiv/reference.v
	$(call equiv_job,bomet_tfm_metal,6_final,equiv/reference.v,equiv/6_final.v,scan_en: 0,bomet_tfm)
	$(call equiv_run,bomet_tfm_metal,6_final,0)

# RELEASE 1.3 BENCH RUNS IN THE SIMULATOR
# The hold run, and the release 1.1 run that sign-off's bench check leaves
# out (it takes twelve runs at most), on release 1.3's RTL. Each passes when
# its last line is BENCH PASS.
METAL_SIM_RUNS := hold stall
METAL_SIM_DIR := $(BUILD)/metal/sim
.PHONY: bench-metal

bench-metal: $(METAL_TREE_STAMP)
	mkdir -p $(METAL_SIM_DIR)
	$(PYTHON) -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(["+define+" + x for x in d["defines"]] + [os.path.expandvars(f) for f in d["bench"]["files"] + d["files"]]))' \
	  designs/bomet_tfm_metal.json > $(METAL_SIM_DIR)/bench.f
	echo $(METAL_TREE)/tests/compute/sg13g2_slgcp_1.sv >> $(METAL_SIM_DIR)/bench.f
	$(foreach run,$(METAL_SIM_RUNS),$(SIM) sim -f $(METAL_SIM_DIR)/bench.f --top bomet_tfm_tb --timescale 1ns/1ps \
	  --threads $(THREADS) +test=$(run) +cases=$(METAL_TREE)/tests/cases > $(METAL_SIM_DIR)/$(run).log 2>&1 && \
	  tail -n 1 $(METAL_SIM_DIR)/$(run).log | grep -x 'BENCH PASS' && echo "$(run): passed" &&) true
