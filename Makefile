SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Four threads everywhere, so that runs repeat exactly on the shared machine.
THREADS := 4
export THREADS

include tools/tools.mk

BUILD := build
PYTHON ?= python3
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM

# LIBRARIES
STD_LIBS_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIBS_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_LIBS_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SUFFIX_slow := slow_1p08V_125C
SRAM_SUFFIX_typ := typ_1p20V_25C
# The kit's SRAMs have no view at -40 C, so the -55 C one stands in at the fast corner.
SRAM_SUFFIX_fast := fast_1p32V_m55C
CORNERS := slow typ fast
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_typ := typ_1p20V_25C
CORNER_NAME_fast := fast_1p32V_m40C

RTL := $(sort $(wildcard rtl/*.sv))
TOOLS_MK := tools/tools.mk
FLOW_COMMON := flow/common/open.tcl flow/common/settings.tcl flow/common/report.tcl flow/scan.tcl $(TOOLS_MK) $(PNR_HOOKS)
KLAYOUT_TECH := $(PLATFORM)/sg13g2.lyt

# PARTITION
tfm_part_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
tfm_part_SDC ?= constraints/tfm_part.sdc
tfm_part_MACRO_LEFS := $(PLATFORM)/lef/$(tfm_part_SRAM).lef
tfm_part_LIBS_slow := $(STD_LIBS_slow) $(PLATFORM)/lib/$(tfm_part_SRAM)_$(SRAM_SUFFIX_slow).lib
tfm_part_LIBS_typ := $(STD_LIBS_typ) $(PLATFORM)/lib/$(tfm_part_SRAM)_$(SRAM_SUFFIX_typ).lib
tfm_part_LIBS_fast := $(STD_LIBS_fast) $(PLATFORM)/lib/$(tfm_part_SRAM)_$(SRAM_SUFFIX_fast).lib
tfm_part_INPUTS :=
tfm_part_GDS := $(PLATFORM)/gds/$(tfm_part_SRAM).gds
tfm_part_PICTURE_WIDTH := 600

# TOP
ABSTRACT := $(BUILD)/tfm_part/abstract
bomet_tfm_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
bomet_tfm_SDC ?= constraints/bomet_tfm.sdc
bomet_tfm_MACRO_LEFS := $(PLATFORM)/lef/$(bomet_tfm_SRAM).lef views/rxadc16.lef $(ABSTRACT)/tfm_part.lef
bomet_tfm_LIBS_slow := $(STD_LIBS_slow) $(PLATFORM)/lib/$(bomet_tfm_SRAM)_$(SRAM_SUFFIX_slow).lib \
  views/rxadc16_$(CORNER_NAME_slow).lib $(ABSTRACT)/tfm_part_slow.lib
bomet_tfm_LIBS_typ := $(STD_LIBS_typ) $(PLATFORM)/lib/$(bomet_tfm_SRAM)_$(SRAM_SUFFIX_typ).lib \
  views/rxadc16_$(CORNER_NAME_typ).lib $(ABSTRACT)/tfm_part_typ.lib
bomet_tfm_LIBS_fast := $(STD_LIBS_fast) $(PLATFORM)/lib/$(bomet_tfm_SRAM)_$(SRAM_SUFFIX_fast).lib \
  views/rxadc16_$(CORNER_NAME_fast).lib $(ABSTRACT)/tfm_part_fast.lib
bomet_tfm_INPUTS := views/rxadc16.lef $(wildcard views/rxadc16_*.lib)
bomet_tfm_GDS := $(PLATFORM)/gds/$(bomet_tfm_SRAM).gds $(BUILD)/tfm_part/6_final.gds
# The top's GDS takes in the partition's.
bomet_tfm_FINISH_AFTER = $(call stamp,tfm_part,finish)
# The ADC stays a black box in the top's GDS.
bomet_tfm_BLACK_BOXES := rxadc16
# Cells of the top show only above about 3 um a pixel.
bomet_tfm_PICTURE_WIDTH := 1150

LEVELS := tfm_part bomet_tfm

# RELEASES
# The project checks and the hand-off read the newest release's levels unless
# RELEASE names an earlier one: 1.0 the routed levels, 1.1 the ECO on the
# release 1.0 top, 1.2 both with spare cells added, 1.3 the metal-only
# change on the release 1.2 top, 1.4 both levels laid out anew for power,
# 1.5 the 2,048-pixel derivative BOMET-TFM-2K.
RELEASE ?= 1.5
TOP_LEVEL_1.0 := bomet_tfm
TOP_LEVEL_1.1 := bomet_tfm_eco
TOP_LEVEL_1.2 := bomet_tfm_spare
TOP_LEVEL_1.3 := bomet_tfm_metal
TOP_LEVEL_1.4 := bomet_tfm_power
TOP_LEVEL_1.5 := bomet_tfm_2k
PART_LEVEL_1.0 := tfm_part
PART_LEVEL_1.1 := tfm_part
PART_LEVEL_1.2 := tfm_part_spare
PART_LEVEL_1.3 := tfm_part_spare
PART_LEVEL_1.4 := tfm_part_power
PART_LEVEL_1.5 := tfm_part_2k
TOP_LEVEL := $(TOP_LEVEL_$(RELEASE))
$(if $(TOP_LEVEL),,$(error RELEASE is 1.0, 1.1, 1.2, 1.3, 1.4 or 1.5, not $(RELEASE)))
TOP_DIR := $(BUILD)/$(TOP_LEVEL)
PART_LEVEL := $(PART_LEVEL_$(RELEASE))
PART_DIR := $(BUILD)/$(PART_LEVEL)
PART_ABSTRACT := $(PART_DIR)/abstract
CHECKS_1.0 := $(BUILD)/checks
CHECKS_1.1 := $(BUILD)/checks_1.1
CHECKS_1.2 := $(BUILD)/checks_1.2
CHECKS_1.3 := $(BUILD)/checks_1.3
CHECKS_1.4 := $(BUILD)/checks_1.4
CHECKS_1.5 := $(BUILD)/checks_1.5
DESIGN_JSON_1.0 := design.json
DESIGN_JSON_1.1 := designs/bomet_tfm_eco.json
DESIGN_JSON_1.2 := designs/bomet_tfm_eco.json
DESIGN_JSON_1.3 := designs/bomet_tfm_metal.json
DESIGN_JSON_1.4 := designs/bomet_tfm_power.json
DESIGN_JSON_1.5 := designs/bomet_tfm_2k.json
# The image SRAM of each release's top, for the checks that read the levels flat.
IMAGE_SRAM_1.5 := RM_IHPSG13_1P_1024x64_c2_bm_bist
IMAGE_SRAM := $(or $(IMAGE_SRAM_$(RELEASE)),$(bomet_tfm_SRAM))
# The release's top-level views and libraries, set once each level is defined.
TOP_MACRO_LEFS = $($(TOP_LEVEL)_MACRO_LEFS)
TOP_LIBS_slow = $($(TOP_LEVEL)_LIBS_slow)
TOP_LIBS_typ = $($(TOP_LEVEL)_LIBS_typ)
TOP_LIBS_fast = $($(TOP_LEVEL)_LIBS_fast)

# STAGES
# Each layout stage reads the database of the one before and writes its own,
# with a DEF beside it. Stages behind the clock tree read the constraints
# with the tree marked built.
LAYOUT_STAGES := floorplan pdn place cts groute route eco finish
DB_floorplan := 1_floorplan
DB_pdn := 2_pdn
DB_place := 3_place
DB_cts := 4_cts
DB_groute := 5_1_groute
DB_route := 5_2_route
DB_eco := 5_3_eco
DB_finish := 6_final
PREVIOUS_pdn := floorplan
PREVIOUS_place := pdn
PREVIOUS_cts := place
PREVIOUS_groute := cts
PREVIOUS_route := groute
PREVIOUS_eco := route
PREVIOUS_finish := eco
TREE_STAGES := groute route eco finish
STAGE_INPUTS_floorplan := flow/LEVEL/floorplan.tcl flow/LEVEL/pins.tcl
STAGE_INPUTS_place := flow/LEVEL/place.tcl flow/LEVEL/pins.tcl
STAGE_INPUTS_finish := flow/LEVEL/finish.tcl flow/common/gds.py

# STAMPS
# A stage is done when its stamp, named by a hash of its inputs' content and
# of the stage before, exists. File dates play no part, because every
# checkout lays the files anew.
content_hash = $(firstword $(shell { echo '$(1)'; cat $(sort $(wildcard $(2))) /dev/null; } | sha256sum))
stamp = $(BUILD)/$(1)/stamps/$(2)-$(KEY_$(1)_$(2))
stage_inputs = $(subst LEVEL,$(1),$(or $(STAGE_INPUTS_$(2)),flow/LEVEL/$(2).tcl))

# A netlist given on the command line (NETLIST_tfm_part=...) takes the place
# of synthesis.
define level_keys
KEY_$(1)_synth := $$(if $$(NETLIST_$(1)),$$(call content_hash,given,$$(NETLIST_$(1))),$$(call content_hash,$(1) $$(KEY_tfm_part_abstract_for_$(1)),$$(RTL) tools/synth.tcl $$($(1)_SDC) $$($(1)_INPUTS) $(TOOLS_MK)))
NETLIST_$(1) ?= $(BUILD)/$(1)/synth/$(1).v
KEY_$(1)_floorplan := $$(call content_hash,$$(KEY_$(1)_synth),$(FLOW_COMMON) $$($(1)_SDC) flow/$(1)/settings.tcl $$(call stage_inputs,$(1),floorplan))
$$(foreach stage,$$(filter-out floorplan,$(LAYOUT_STAGES)),$$(eval KEY_$(1)_$$(stage) := $$(call content_hash,$$(KEY_$(1)_$$(PREVIOUS_$$(stage))),$(FLOW_COMMON) $$($(1)_SDC) flow/$(1)/settings.tcl $$(call stage_inputs,$(1),$$(stage)))))
endef

KEY_tfm_part_abstract_for_tfm_part :=
$(eval $(call level_keys,tfm_part))
# The abstract comes from the routed partition; ABSTRACT_FROM=place gives an
# early one from the placement.
ABSTRACT_FROM ?= finish
ABSTRACT_FROM_tfm_part := $(ABSTRACT_FROM)
ABSTRACT_FROM_bomet_tfm := finish
ABSTRACT_INPUTS := flow/common/abstract.tcl flow/common/antenna_lef.py scripts/layout_shapes.py
KEY_tfm_part_abstract := $(call content_hash,$(KEY_tfm_part_$(ABSTRACT_FROM)),$(FLOW_COMMON) $(ABSTRACT_INPUTS) $(tfm_part_SDC))
KEY_tfm_part_abstract_for_bomet_tfm := $(KEY_tfm_part_abstract)
$(eval $(call level_keys,bomet_tfm))
KEY_bomet_tfm_abstract := $(call content_hash,$(KEY_bomet_tfm_finish),$(FLOW_COMMON) $(ABSTRACT_INPUTS) $(bomet_tfm_SDC))

# Each stage runs from the root, with its own log and a line of run time.
# $(1) level, $(2) stage
define run_stage
	rm -f $(BUILD)/$(1)/stamps/$(2)-*
	mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/logs
	start=$$$$(date +%s); \
	LEVEL=$(1) $(if $($(1)_DESIGN),DESIGN=$($(1)_DESIGN)) RESULTS=$(BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC=$($(1)_SDC) \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" CORNERS="slow fast" LIBS_slow="$($(1)_LIBS_slow)" LIBS_fast="$($(1)_LIBS_fast)" \
	CLOCK_TREE_BUILT=$(if $(filter $(2),$(TREE_STAGES)),1,0) PNR_HOOKS=$(PNR_HOOKS) \
	$(if $(PREVIOUS_$(2)),IN_DB=$(BUILD)/$(1)/$(DB_$(PREVIOUS_$(2))).odb) \
	$(PNR) -log $(BUILD)/$(1)/logs/$(2).log $(firstword $(call stage_inputs,$(1),$(2))) > /dev/null; \
	echo "$(1) $(2) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/runtimes.txt
endef

# The finished layout is streamed with the cells' and macros' own layouts.
# KLayout finds LEF files relative to the DEF's folder, so the project's own
# views are passed by absolute path.
define merge_gds
	start=$$$$(date +%s); \
	klayout -zz -rd tech=$(KLAYOUT_TECH) -rd def_file=$(BUILD)/$(1)/6_final.def -rd out=$(BUILD)/$(1)/6_final.gds \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $($(1)_MACRO_LEFS))" \
	  -rd gds="$(PLATFORM)/gds/sg13g2_stdcell.gds $(abspath $($(1)_GDS))" -rd black_boxes="$($(1)_BLACK_BOXES)" \
	  -r flow/common/gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1; \
	echo "$(1) gds $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/runtimes.txt
endef

define stage_rule
.PHONY: $(2)-$(1)
$(2)-$(1): $(call stamp,$(1),$(2))
$(call stamp,$(1),$(2)): $(call stamp,$(1),$(or $(PREVIOUS_$(2)),synth)) $(if $(filter finish,$(2)),$($(1)_FINISH_AFTER))
	$(call run_stage,$(1),$(2))
	$(if $(filter finish,$(2)),$(call merge_gds,$(1)))
	touch $$@
endef

define level_rules
.PHONY: synth-$(1) check-$(1) check-flow-$(1) early-$(1) picture-$(1) signoff-$(1)
synth-$(1): $(call stamp,$(1),synth)

# The top is synthesized against the partition's timing view.
$(call stamp,$(1),synth): $(if $(filter bomet_tfm,$(1)),$(call stamp,tfm_part,abstract))
	rm -f $(BUILD)/$(1)/stamps/synth-*
	mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/logs $(BUILD)/$(1)/synth
	$(if $(findstring command,$(origin NETLIST_$(1))),test -f $(NETLIST_$(1)),$(SYNTH) $(1) $(BUILD)/$(1)/synth > $(BUILD)/$(1)/logs/synth.log)
	touch $$@

check-$(1): place-$(1)
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/3_place.def \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$($(1)_MACRO_LEFS))

# The routed level against the gate of CI: constraints, macros, supplies,
# routing and slack, with signoff/pending for the misses that stand.
check-flow-$(1): eco-$(1)
	$(PYTHON) scripts/check_flow.py --level $(1) --results $(BUILD)/$(1) --pending signoff/pending

early-$(1): place-$(1)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/3_place.def

signoff-$(1): finish-$(1)
	signoff run signoff/$(1).toml -j $(THREADS)

# The pictures are cut to 32 colours to keep them small.
picture-$(1): place-$(1) finish-$(1)
	mkdir -p runs
	$(foreach stage,place final,LEVEL=$(1) DEF=$(BUILD)/$(1)/$(if $(filter place,$(stage)),3_place,6_final).def \
	  IMAGE=runs/$(1)_$(stage).png WIDTH=$($(1)_PICTURE_WIDTH) \
	  LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$(1)/logs/picture_$(stage).log && \
	  magick runs/$(1)_$(stage).png -colors 32 runs/$(1)_$(stage).png &&) true
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# ABSTRACTS
# Each corner's timing view is written in a session of its own, from the
# constraints without set_driving_cell, so that no view carries another
# corner's delays or the driver's delay. The slow session also writes the LEF
# and the netlist, and every session leaves its corner's SPEF. The antenna
# figures of the LEF's pins are then replaced by the project's own, taken from
# the level's DEF and the cells' LEFs.
define abstract_rule
.PHONY: abstract-$(1)
abstract-$(1): $(call stamp,$(1),abstract)

$(call stamp,$(1),abstract): $(call stamp,$(1),$(ABSTRACT_FROM_$(1)))
	rm -f $(BUILD)/$(1)/stamps/abstract-*
	mkdir -p $(BUILD)/$(1)/abstract
	grep -v '^[[:space:]]*set_driving_cell' $($(1)_SDC) > $(BUILD)/$(1)/abstract/$(1)_views.sdc
	$(foreach corner,$(CORNERS),LEVEL=$(1) RESULTS=$(BUILD)/$(1)/abstract IN_DB=$(BUILD)/$(1)/$(DB_$(ABSTRACT_FROM_$(1))).odb \
	  SDC=$(BUILD)/$(1)/abstract/$(1)_views.sdc MACRO_LEFS="$($(1)_MACRO_LEFS)" \
	  CLOCK_TREE_BUILT=$(if $(filter $(ABSTRACT_FROM_$(1)),$(TREE_STAGES)),1,0) \
	  CORNERS=$(corner) LIBS_$(corner)="$($(1)_LIBS_$(corner))" PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -log $(BUILD)/$(1)/logs/abstract_$(corner).log flow/common/abstract.tcl > /dev/null &&) true
	$(PYTHON) flow/common/antenna_lef.py --def $(BUILD)/$(1)/$(DB_$(ABSTRACT_FROM_$(1))).def \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$($(1)_MACRO_LEFS)) \
	  --abstract $(BUILD)/$(1)/abstract/$(1).lef --table $(BUILD)/$(1)/abstract/antenna.tsv > $(BUILD)/$(1)/logs/antenna_lef.log
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call abstract_rule,$(level))))

# RELEASE 1.1 ECO
# Release 1.0's RTL, bench and scripts stay as they are, so that make still
# rebuilds it. The changes of release 1.1 to the RTL, model, cases and bench
# are patches in eco/, applied in name order to a copy, in which the patched
# generator writes the cases again. The ECO itself is a stage on the release
# 1.0 routed top, in flow/bomet_tfm_eco.
ECO_DIR := $(BUILD)/bomet_tfm_eco
ECO_TREE := $(BUILD)/eco/tree
ECO_PATCHES := eco/1-rtl.patch eco/2-model.patch eco/3-cases.patch eco/4-bench.patch
ECO_COPIED := $(sort $(shell find rtl tb model tests -type f -not -path '*__pycache__*'))
KEY_eco_tree := $(call content_hash,eco tree,$(ECO_PATCHES) $(ECO_COPIED))
ECO_TREE_STAMP := $(BUILD)/eco/stamps/tree-$(KEY_eco_tree)
.PHONY: eco eco-tree

eco-tree: $(ECO_TREE_STAMP)

$(ECO_TREE_STAMP):
	rm -rf $(ECO_TREE) $(BUILD)/eco/stamps
	mkdir -p $(ECO_TREE) $(BUILD)/eco/stamps
	cp -r rtl tb model tests $(ECO_TREE)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(ECO_TREE) < $(patch) &&) true
	$(PYTHON) $(ECO_TREE)/tests/cases/generate.py > $(BUILD)/eco/cases.log
	touch $@

# Release 1.3's patches follow release 1.1's in eco/. Its copy, in
# build/metal/tree, takes those of releases 1.1 and 1.3, and release 1.1's
# keeps its own four.
METAL_TREE := $(BUILD)/metal/tree
METAL_PATCHES := eco/1-rtl.patch eco/2-model.patch eco/3-cases.patch eco/4-bench.patch eco/5-rtl.patch eco/6-model.patch \
  eco/7-cases.patch eco/8-bench.patch
KEY_metal_tree := $(call content_hash,metal tree,$(METAL_PATCHES) $(ECO_COPIED))
METAL_TREE_STAMP := $(BUILD)/metal/stamps/tree-$(KEY_metal_tree)
.PHONY: metal-tree

metal-tree: $(METAL_TREE_STAMP)

$(METAL_TREE_STAMP):
	rm -rf $(METAL_TREE) $(BUILD)/metal/stamps
	mkdir -p $(METAL_TREE) $(BUILD)/metal/stamps
	cp -r rtl tb model tests $(METAL_TREE)/
	$(foreach patch,$(METAL_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(METAL_TREE) < $(patch) &&) true
	$(PYTHON) $(METAL_TREE)/tests/cases/generate.py > $(BUILD)/metal/cases.log
	touch $@

# Release 1.4's copy, in build/power/tree, takes release 1.3's patches and
# the power changes after them.
POWER_TREE := $(BUILD)/power/tree
POWER_PATCHES := $(METAL_PATCHES) $(wildcard eco/9-rtl.patch)
KEY_power_tree := $(call content_hash,power tree,$(POWER_PATCHES) $(ECO_COPIED))
POWER_TREE_STAMP := $(BUILD)/power/stamps/tree-$(KEY_power_tree)
.PHONY: power-tree

power-tree: $(POWER_TREE_STAMP)

$(POWER_TREE_STAMP):
	rm -rf $(POWER_TREE) $(BUILD)/power/stamps
	mkdir -p $(POWER_TREE) $(BUILD)/power/stamps
	cp -r rtl tb model tests $(POWER_TREE)/
	$(foreach patch,$(POWER_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(POWER_TREE) < $(patch) &&) true
	$(PYTHON) $(POWER_TREE)/tests/cases/generate.py > $(BUILD)/power/cases.log
	touch $@

# Release 1.5's copy, in build/2k/tree, takes release 1.4's patches and the
# 2,048-pixel derivative's after them. Its generator writes release 1.4's
# cases again and the derivative's in tests/cases/2k.
TWOK_TREE := $(BUILD)/2k/tree
TWOK_PATCHES := $(POWER_PATCHES) $(sort $(wildcard eco/1[0-9]-*.patch))
KEY_2k_tree := $(call content_hash,2k tree,$(TWOK_PATCHES) $(ECO_COPIED))
TWOK_TREE_STAMP := $(BUILD)/2k/stamps/tree-$(KEY_2k_tree)
.PHONY: 2k-tree

2k-tree: $(TWOK_TREE_STAMP)

$(TWOK_TREE_STAMP):
	rm -rf $(TWOK_TREE) $(BUILD)/2k/stamps
	mkdir -p $(TWOK_TREE) $(BUILD)/2k/stamps
	cp -r rtl tb model tests $(TWOK_TREE)/
	$(foreach patch,$(TWOK_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(TWOK_TREE) < $(patch) &&) true
	$(PYTHON) $(TWOK_TREE)/tests/cases/generate.py > $(BUILD)/2k/cases.log
	touch $@

# The ECO's top has the views and constraints of release 1.0's.
bomet_tfm_eco_SDC := $(bomet_tfm_SDC)
bomet_tfm_eco_MACRO_LEFS := $(bomet_tfm_MACRO_LEFS)
$(foreach corner,$(CORNERS),$(eval bomet_tfm_eco_LIBS_$(corner) := $(bomet_tfm_LIBS_$(corner))))
bomet_tfm_eco_GDS := $(bomet_tfm_GDS)
bomet_tfm_eco_BLACK_BOXES := $(bomet_tfm_BLACK_BOXES)
bomet_tfm_eco_PICTURE_WIDTH := $(bomet_tfm_PICTURE_WIDTH)

# REFERENCE NETLIST
# The patched RTL, synthesized as release 1.0's was, for equivalence and for
# the new register's name.
# Only eco/1-rtl.patch changes the RTL, so a change to the bench, model or
# cases leaves the reference netlist and the ECO's layout as they are.
ECO_RTL_PATCH := eco/1-rtl.patch
KEY_bomet_tfm_eco_synth := $(call content_hash,eco synth $(KEY_tfm_part_abstract),$(RTL) $(ECO_RTL_PATCH) tools/synth.tcl $(bomet_tfm_SDC) $(bomet_tfm_INPUTS) $(TOOLS_MK))
ECO_SYNTH_STAMP := $(call stamp,bomet_tfm_eco,synth)

$(ECO_SYNTH_STAMP): $(call stamp,tfm_part,abstract) | $(ECO_TREE_STAMP)
	rm -f $(ECO_DIR)/stamps/synth-*
	mkdir -p $(ECO_DIR)/stamps $(ECO_DIR)/logs $(ECO_DIR)/synth
	RTL_DIR=$(ECO_TREE)/rtl $(SYNTH) bomet_tfm $(ECO_DIR)/synth > $(ECO_DIR)/logs/synth.log
	touch $@

# ECO STAGE
# The new logic is mapped, the plan is drawn from the netlist of the release
# 1.0 database, and the stage applies it there, places, routes and repairs
# the changed nets alone, and writes the final database and GDS.
ECO_FLOW := $(sort $(wildcard flow/bomet_tfm_eco/*)) flow/bomet_tfm/settings.tcl tools/eco.mk
KEY_bomet_tfm_eco_finish := $(call content_hash,eco $(KEY_bomet_tfm_finish) $(KEY_bomet_tfm_eco_synth),$(FLOW_COMMON) $(ECO_FLOW))
ECO_STAGE_ENV = LEVEL=bomet_tfm_eco RESULTS=$(ECO_DIR) SDC=$(bomet_tfm_SDC) MACRO_LEFS="$(bomet_tfm_MACRO_LEFS)" \
  CORNERS="slow fast" LIBS_slow="$(bomet_tfm_LIBS_slow)" LIBS_fast="$(bomet_tfm_LIBS_fast)" CLOCK_TREE_BUILT=1 \
  PNR_HOOKS=$(PNR_HOOKS) IN_DB=$(BUILD)/bomet_tfm/6_final.odb
.PHONY: finish-bomet_tfm_eco check-flow-bomet_tfm_eco
finish-bomet_tfm_eco: $(call stamp,bomet_tfm_eco,finish)
eco: finish-bomet_tfm_eco

include tools/eco.mk

define eco_finish_rule
$(call stamp,bomet_tfm_eco,finish): $(call stamp,bomet_tfm,finish) $(ECO_SYNTH_STAMP)
	rm -f $(ECO_DIR)/stamps/finish-*
	mkdir -p $(ECO_DIR)/stamps $(ECO_DIR)/logs $(ECO_DIR)/patch
	$(PATCH_SYNTH) -o $(ECO_DIR)/patch/patch_logic.v flow/bomet_tfm_eco/patch_logic.sv > $(ECO_DIR)/logs/patch_logic.log
	$(ECO_STAGE_ENV) NETLIST_OUT=$(ECO_DIR)/patch/release_1_0.v \
	  $(PNR) -log $(ECO_DIR)/logs/netlist.log flow/bomet_tfm_eco/netlist.tcl > /dev/null
	$(PYTHON) flow/bomet_tfm_eco/plan.py --netlist $(ECO_DIR)/patch/release_1_0.v --patch $(ECO_DIR)/patch/patch_logic.v \
	  --registers $(ECO_DIR)/synth/registers.tsv --out $(ECO_DIR)/patch/plan.tcl --summary $(ECO_DIR)/patch/plan.txt \
	  > $(ECO_DIR)/logs/plan.log
	start=$$$$(date +%s); \
	$(ECO_STAGE_ENV) PLAN=$(ECO_DIR)/patch/plan.tcl $(PNR) -log $(ECO_DIR)/logs/eco.log flow/bomet_tfm_eco/eco.tcl > /dev/null; \
	echo "bomet_tfm_eco eco $$$$(( $$$$(date +%s) - start )) s" | tee -a $(ECO_DIR)/logs/runtimes.txt
	$(call merge_gds,bomet_tfm_eco)
	touch $$@
endef
$(eval $(eco_finish_rule))

check-flow-bomet_tfm_eco: finish-bomet_tfm_eco
	$(PYTHON) scripts/check_flow.py --level bomet_tfm_eco --results $(ECO_DIR) --stage 6_final --pending signoff/pending

# The ECO's top, and its added cells over the layout around them.
.PHONY: picture-bomet_tfm_eco
picture-bomet_tfm_eco: finish-bomet_tfm_eco
	mkdir -p runs
	LEVEL=bomet_tfm_eco DEF=$(ECO_DIR)/6_final.def IMAGE=runs/bomet_tfm_eco_final.png WIDTH=$(bomet_tfm_PICTURE_WIDTH) \
	  LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(bomet_tfm_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(ECO_DIR)/logs/picture_final.log
	magick runs/bomet_tfm_eco_final.png -colors 32 runs/bomet_tfm_eco_final.png
	$(PYTHON) scripts/eco_picture.py --def $(ECO_DIR)/6_final.def --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$(bomet_tfm_MACRO_LEFS)) --changes $(ECO_DIR)/eco_changes.txt --margin 40 --pixel 1.0 \
	  --out runs/bomet_tfm_eco_cells.png

ABSTRACT_FROM_bomet_tfm_eco := finish
KEY_bomet_tfm_eco_abstract := $(call content_hash,$(KEY_bomet_tfm_eco_finish),$(FLOW_COMMON) $(ABSTRACT_INPUTS) $(bomet_tfm_SDC))
$(eval $(call abstract_rule,bomet_tfm_eco))

# RELEASE 1.3 METAL-ONLY CHANGE
# The strobe hold, wired on release 1.2's top from its spare cells. No cell
# is added, removed, moved or resized: the stage changes connections and the
# wires of the planned nets on the plan's metal and via layers alone.
METAL_DIR := $(BUILD)/bomet_tfm_metal
METAL_RTL_PATCHES := eco/1-rtl.patch eco/5-rtl.patch

# The patched RTL, synthesized as release 1.1's was, for equivalence.
KEY_bomet_tfm_metal_synth := $(call content_hash,metal synth $(KEY_tfm_part_abstract),$(RTL) $(METAL_RTL_PATCHES) tools/synth.tcl $(bomet_tfm_SDC) $(bomet_tfm_INPUTS) $(TOOLS_MK))
METAL_SYNTH_STAMP := $(call stamp,bomet_tfm_metal,synth)

$(METAL_SYNTH_STAMP): $(call stamp,tfm_part,abstract) | $(METAL_TREE_STAMP)
	rm -f $(METAL_DIR)/stamps/synth-*
	mkdir -p $(METAL_DIR)/stamps $(METAL_DIR)/logs $(METAL_DIR)/synth
	RTL_DIR=$(METAL_TREE)/rtl $(SYNTH) bomet_tfm $(METAL_DIR)/synth > $(METAL_DIR)/logs/synth.log
	touch $@

# RELEASE 1.2 SPARES
# Spare groups go into free sites of the release 1.0 partition and of the
# release 1.1 top, on their final databases, and nothing else changes. The
# partition's views are written again from its release 1.2 layout, and the
# release 1.2 top reads them.
SPARE_FLOW := flow/spare/plan.py flow/spare/spare.tcl flow/spare/settings.tcl scripts/check_floorplan.py
SPARE_LEVELS := tfm_part_spare bomet_tfm_spare
SPARE_BASE_tfm_part_spare := tfm_part
SPARE_BASE_bomet_tfm_spare := bomet_tfm_eco
SPARE_PLAN_tfm_part_spare := tfm_part
SPARE_PLAN_bomet_tfm_spare := bomet_tfm
SPARE_ABSTRACT := $(BUILD)/tfm_part_spare/abstract
SPARE_PIXEL_tfm_part_spare := 1.0
SPARE_PIXEL_bomet_tfm_spare := 2.5

tfm_part_spare_SDC := $(tfm_part_SDC)
tfm_part_spare_MACRO_LEFS := $(tfm_part_MACRO_LEFS)
$(foreach corner,$(CORNERS),$(eval tfm_part_spare_LIBS_$(corner) := $(tfm_part_LIBS_$(corner))))
tfm_part_spare_GDS := $(tfm_part_GDS)
tfm_part_spare_PICTURE_WIDTH := $(tfm_part_PICTURE_WIDTH)

bomet_tfm_spare_SDC := $(bomet_tfm_SDC)
bomet_tfm_spare_MACRO_LEFS := $(PLATFORM)/lef/$(bomet_tfm_SRAM).lef views/rxadc16.lef $(SPARE_ABSTRACT)/tfm_part_spare.lef
$(foreach corner,$(CORNERS),$(eval bomet_tfm_spare_LIBS_$(corner) := $(STD_LIBS_$(corner)) \
  $(PLATFORM)/lib/$(bomet_tfm_SRAM)_$(SRAM_SUFFIX_$(corner)).lib views/rxadc16_$(CORNER_NAME_$(corner)).lib \
  $(SPARE_ABSTRACT)/tfm_part_spare_$(corner).lib))
bomet_tfm_spare_GDS := $(PLATFORM)/gds/$(bomet_tfm_SRAM).gds $(BUILD)/tfm_part_spare/6_final.gds
bomet_tfm_spare_BLACK_BOXES := $(bomet_tfm_BLACK_BOXES)
bomet_tfm_spare_PICTURE_WIDTH := $(bomet_tfm_PICTURE_WIDTH)

KEY_tfm_part_spare_finish := $(call content_hash,spare $(KEY_tfm_part_finish),$(FLOW_COMMON) $(SPARE_FLOW) $(tfm_part_SDC) flow/tfm_part/settings.tcl flow/tfm_part_spare/settings.tcl)
ABSTRACT_FROM_tfm_part_spare := finish
KEY_tfm_part_spare_abstract := $(call content_hash,$(KEY_tfm_part_spare_finish),$(FLOW_COMMON) $(ABSTRACT_INPUTS) $(tfm_part_SDC))
KEY_bomet_tfm_spare_finish := $(call content_hash,spare $(KEY_bomet_tfm_eco_finish) $(KEY_tfm_part_spare_abstract),$(FLOW_COMMON) $(SPARE_FLOW) $(bomet_tfm_SDC) flow/bomet_tfm/settings.tcl flow/bomet_tfm_spare/settings.tcl)
ABSTRACT_FROM_bomet_tfm_spare := finish
KEY_bomet_tfm_spare_abstract := $(call content_hash,$(KEY_bomet_tfm_spare_finish),$(FLOW_COMMON) $(ABSTRACT_INPUTS) $(bomet_tfm_SDC))
# The top's stage reads the partition's release 1.2 views, and its GDS takes in the partition's.
SPARE_AFTER_bomet_tfm_spare = $(call stamp,tfm_part_spare,abstract)

# The plan places the groups from the base's final DEF, and the stage adds
# them to its final database, routes the tie nets, places fill again and
# writes the spare map.
# $(1) level
define spare_rule
.PHONY: finish-$(1) check-flow-$(1) check-spare-$(1) picture-$(1)
finish-$(1): $(call stamp,$(1),finish)

$(call stamp,$(1),finish): $(call stamp,$(SPARE_BASE_$(1)),finish) $(SPARE_AFTER_$(1))
	rm -f $(BUILD)/$(1)/stamps/finish-*
	mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/logs $(BUILD)/$(1)/plan
	$(PYTHON) flow/spare/plan.py --level $(SPARE_PLAN_$(1)) --def $(BUILD)/$(SPARE_BASE_$(1))/6_final.def \
	  $(addprefix --lef ,$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEFS)) \
	  --out $(BUILD)/$(1)/plan/plan.tcl --summary $(BUILD)/$(1)/plan/plan.txt > $(BUILD)/$(1)/logs/plan.log
	start=$$$$(date +%s); \
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) SDC=$($(1)_SDC) MACRO_LEFS="$($(1)_MACRO_LEFS)" CORNERS="slow fast" \
	  LIBS_slow="$($(1)_LIBS_slow)" LIBS_fast="$($(1)_LIBS_fast)" CLOCK_TREE_BUILT=1 PNR_HOOKS=$(PNR_HOOKS) \
	  IN_DB=$(BUILD)/$(SPARE_BASE_$(1))/6_final.odb PLAN=$(BUILD)/$(1)/plan/plan.tcl \
	  $(PNR) -log $(BUILD)/$(1)/logs/spare.log flow/spare/spare.tcl > /dev/null; \
	echo "$(1) spare $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/runtimes.txt
	$(call merge_gds,$(1))
	touch $$@

check-flow-$(1): finish-$(1)
	$(PYTHON) scripts/check_flow.py --level $(1) --results $(BUILD)/$(1) --stage 6_final --pending signoff/pending

# The floorplan's rules and the spare plan on the final layout.
check-spare-$(1): finish-$(1)
	$(PYTHON) scripts/check_floorplan.py --level $(SPARE_PLAN_$(1)) --def $(BUILD)/$(1)/6_final.def \
	  --spare flow/spare/settings.tcl \
	  $(addprefix --lef ,$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEFS)) \
	  | tee $(BUILD)/$(1)/spare_check.txt

# The final layout with its spare groups marked.
picture-$(1): finish-$(1)
	mkdir -p runs
	$(PYTHON) scripts/spare_picture.py --def $(BUILD)/$(1)/6_final.def --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$($(1)_MACRO_LEFS)) --spare-map $(BUILD)/$(1)/spare_map.tsv --pixel $(SPARE_PIXEL_$(1)) \
	  --out runs/$(1)_groups.png
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_rule,$(level))))
$(foreach level,$(SPARE_LEVELS),$(eval $(call abstract_rule,$(level))))

.PHONY: spare spare-ci spare-reach
spare: finish-tfm_part_spare finish-bomet_tfm_spare

# The reach of each spare driver at the slow corner, which sets the plan's distances.
SPARE_DRIVERS := sg13g2_nand2_1:A:Y sg13g2_nand2_2:A:Y sg13g2_nor2_2:A:Y sg13g2_inv_2:A:Y sg13g2_buf_2:A:X \
  sg13g2_mux2_2:S:X sg13g2_xor2_1:A:X
spare-reach:
	$(PYTHON) flow/spare/reach.py --liberty $(STD_LIBS_slow) --rc $(PLATFORM)/setRC.tcl --budget 0.4 \
	  $(addprefix --driver ,$(SPARE_DRIVERS))

# Both stages held to the flow's gate and the spare plan, and proved against their RTL.
spare-ci: check-flow-tfm_part_spare check-flow-bomet_tfm_spare check-spare-tfm_part_spare check-spare-bomet_tfm_spare \
  test-spare-check .WAIT equiv-spare

# The spare rules must fail on a small layout with every kind of fault.
.PHONY: test-spare-check
test-spare-check:
	$(PYTHON) scripts/check_floorplan.py --self-test tests/cases/spare_bad \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef

# RELEASE 1.3 METAL-ONLY STAGE
# The plan's edits on release 1.2's top final database: no cell moves, and
# only the planned nets and the used groups' tie nets are wired again, on
# Metal1 to Metal3. The stage writes release 1.3's top and its spare map.
METAL_FLOW := $(sort $(wildcard flow/bomet_tfm_metal/*)) flow/bomet_tfm/settings.tcl
KEY_bomet_tfm_metal_finish := $(call content_hash,metal $(KEY_bomet_tfm_spare_finish),$(FLOW_COMMON) $(METAL_FLOW) $(bomet_tfm_SDC))
bomet_tfm_metal_SDC := $(bomet_tfm_SDC)
bomet_tfm_metal_MACRO_LEFS := $(bomet_tfm_spare_MACRO_LEFS)
$(foreach corner,$(CORNERS),$(eval bomet_tfm_metal_LIBS_$(corner) := $(bomet_tfm_spare_LIBS_$(corner))))
bomet_tfm_metal_GDS := $(bomet_tfm_spare_GDS)
bomet_tfm_metal_BLACK_BOXES := $(bomet_tfm_BLACK_BOXES)
bomet_tfm_metal_PICTURE_WIDTH := $(bomet_tfm_PICTURE_WIDTH)
.PHONY: metal finish-bomet_tfm_metal check-flow-bomet_tfm_metal check-spare-bomet_tfm_metal picture-bomet_tfm_metal
metal: finish-bomet_tfm_metal
finish-bomet_tfm_metal: $(call stamp,bomet_tfm_metal,finish)

define metal_finish_rule
$(call stamp,bomet_tfm_metal,finish): $(call stamp,bomet_tfm_spare,finish)
	rm -f $(METAL_DIR)/stamps/finish-*
	mkdir -p $(METAL_DIR)/stamps $(METAL_DIR)/logs
	start=$$$$(date +%s); \
	LEVEL=bomet_tfm_metal RESULTS=$(METAL_DIR) SDC=$(bomet_tfm_SDC) MACRO_LEFS="$(bomet_tfm_metal_MACRO_LEFS)" \
	  CORNERS="slow fast" LIBS_slow="$(bomet_tfm_metal_LIBS_slow)" LIBS_fast="$(bomet_tfm_metal_LIBS_fast)" \
	  CLOCK_TREE_BUILT=1 PNR_HOOKS=$(PNR_HOOKS) IN_DB=$(BUILD)/bomet_tfm_spare/6_final.odb \
	  PLAN=flow/bomet_tfm_metal/plan.tcl SPARE_MAP=$(BUILD)/bomet_tfm_spare/spare_map.tsv \
	  $(PNR) -log $(METAL_DIR)/logs/metal.log flow/bomet_tfm_metal/metal.tcl > /dev/null; \
	echo "bomet_tfm_metal metal $$$$(( $$$$(date +%s) - start )) s" | tee -a $(METAL_DIR)/logs/runtimes.txt
	$(call merge_gds,bomet_tfm_metal)
	touch $$@
endef
$(eval $(metal_finish_rule))

check-flow-bomet_tfm_metal: finish-bomet_tfm_metal
	$(PYTHON) scripts/check_flow.py --level bomet_tfm_metal --results $(METAL_DIR) --stage 6_final --pending signoff/pending

# The floorplan's rules and the spare plan, with the used spares counted as used.
check-spare-bomet_tfm_metal: finish-bomet_tfm_metal
	$(PYTHON) scripts/check_floorplan.py --level bomet_tfm --def $(METAL_DIR)/6_final.def \
	  --spare flow/spare/settings.tcl --used $(METAL_DIR)/spare_map.tsv \
	  $(addprefix --lef ,$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(bomet_tfm_metal_MACRO_LEFS)) \
	  | tee $(METAL_DIR)/spare_check.txt

# The top with the used spares and the new wires marked.
picture-bomet_tfm_metal: finish-bomet_tfm_metal
	mkdir -p runs
	$(PYTHON) scripts/spare_picture.py --def $(METAL_DIR)/6_final.def --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$(bomet_tfm_metal_MACRO_LEFS)) --spare-map $(METAL_DIR)/spare_map.tsv --pixel 0.5 --mark 4 \
	  --changes $(METAL_DIR)/metal_changes.txt --wires $(METAL_DIR)/metal_wires.tsv --margin 30 \
	  --out runs/bomet_tfm_metal_change.png

ABSTRACT_FROM_bomet_tfm_metal := finish
KEY_bomet_tfm_metal_abstract := $(call content_hash,$(KEY_bomet_tfm_metal_finish),$(FLOW_COMMON) $(ABSTRACT_INPUTS) $(bomet_tfm_SDC))
$(eval $(call abstract_rule,bomet_tfm_metal))

# The stage held to the flow's gate and the spare plan, and proved against the patched RTL.
.PHONY: metal-ci test-spare-used-check
metal-ci: check-flow-bomet_tfm_metal check-spare-bomet_tfm_metal test-spare-used-check .WAIT equiv-metal

# The used-spare rules must fail on a small layout with a used spare missing, one undriven and one on a chain.
test-spare-used-check:
	$(PYTHON) scripts/check_floorplan.py --self-test tests/cases/spare_used_bad \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef

# RELEASE 1.4 POWER
# A new base of both levels from release 1.3's RTL with the power changes of
# eco/9-rtl.patch. Synthesis turns register enables into clock gates, the
# layout swaps each gate for its scan twin as it swaps the flops, and both
# levels are laid out anew by release 1.0's stage scripts with settings of
# their own, which source release 1.0's and change what the new base needs.
POWER_LEVELS := tfm_part_power bomet_tfm_power
POWER_RTL_PATCHES := eco/1-rtl.patch eco/5-rtl.patch $(wildcard eco/9-rtl.patch)
POWER_ABSTRACT := $(BUILD)/tfm_part_power/abstract
POWER_BASE_tfm_part_power := tfm_part
POWER_BASE_bomet_tfm_power := bomet_tfm
tfm_part_power_DESIGN := tfm_part
bomet_tfm_power_DESIGN := bomet_tfm

tfm_part_power_SDC := $(tfm_part_SDC)
tfm_part_power_MACRO_LEFS := $(tfm_part_MACRO_LEFS)
$(foreach corner,$(CORNERS),$(eval tfm_part_power_LIBS_$(corner) := $(tfm_part_LIBS_$(corner))))
tfm_part_power_GDS := $(tfm_part_GDS)
tfm_part_power_PICTURE_WIDTH := $(tfm_part_PICTURE_WIDTH)

bomet_tfm_power_SDC := $(bomet_tfm_SDC)
bomet_tfm_power_MACRO_LEFS := $(PLATFORM)/lef/$(bomet_tfm_SRAM).lef views/rxadc16.lef $(POWER_ABSTRACT)/tfm_part_power.lef
$(foreach corner,$(CORNERS),$(eval bomet_tfm_power_LIBS_$(corner) := $(STD_LIBS_$(corner)) \
  $(PLATFORM)/lib/$(bomet_tfm_SRAM)_$(SRAM_SUFFIX_$(corner)).lib views/rxadc16_$(CORNER_NAME_$(corner)).lib \
  $(POWER_ABSTRACT)/tfm_part_power_$(corner).lib))
bomet_tfm_power_GDS := $(PLATFORM)/gds/$(bomet_tfm_SRAM).gds $(BUILD)/tfm_part_power/6_final.gds
bomet_tfm_power_BLACK_BOXES := $(bomet_tfm_BLACK_BOXES)
bomet_tfm_power_PICTURE_WIDTH := $(bomet_tfm_PICTURE_WIDTH)
bomet_tfm_power_FINISH_AFTER = $(call stamp,tfm_part_power,finish)

# KEYS
# A stage's key takes in release 1.0's script of the stage, which the level's
# own sources, and the spare plan, which the placement runs.
POWER_FLOW := flow/power/gates.tcl flow/spare/lay_in.tcl flow/spare/plan.py flow/spare/settings.tcl scripts/check_floorplan.py
KEY_tfm_part_power_synth := $(call content_hash,power tfm_part,$(RTL) $(POWER_RTL_PATCHES) tools/synth_power.tcl $(tfm_part_SDC) $(TOOLS_MK))
define power_keys
NETLIST_$(1) := $(BUILD)/$(1)/synth/$($(1)_DESIGN).v
KEY_$(1)_floorplan := $$(call content_hash,$$(KEY_$(1)_synth),$(FLOW_COMMON) $(POWER_FLOW) $$($(1)_SDC) flow/$(POWER_BASE_$(1))/settings.tcl flow/$(1)/settings.tcl $$(call stage_inputs,$(1),floorplan) $$(call stage_inputs,$(POWER_BASE_$(1)),floorplan))
$$(foreach stage,$$(filter-out floorplan,$(LAYOUT_STAGES)),$$(eval KEY_$(1)_$$(stage) := $$(call content_hash,$$(KEY_$(1)_$$(PREVIOUS_$$(stage))),$(FLOW_COMMON) $(POWER_FLOW) $$($(1)_SDC) flow/$(POWER_BASE_$(1))/settings.tcl flow/$(1)/settings.tcl $$(call stage_inputs,$(1),$$(stage)) $$(call stage_inputs,$(POWER_BASE_$(1)),$$(stage)))))
ABSTRACT_FROM_$(1) := finish
KEY_$(1)_abstract := $$(call content_hash,$$(KEY_$(1)_finish),$(FLOW_COMMON) $(ABSTRACT_INPUTS) $$($(1)_SDC))
endef
$(eval $(call power_keys,tfm_part_power))
KEY_bomet_tfm_power_synth := $(call content_hash,power bomet_tfm $(KEY_tfm_part_power_abstract),$(RTL) $(POWER_RTL_PATCHES) tools/synth_power.tcl $(bomet_tfm_SDC) $(bomet_tfm_INPUTS) $(TOOLS_MK))
$(eval $(call power_keys,bomet_tfm_power))

$(foreach level,$(POWER_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rule,$(level),$(stage)))))
$(foreach level,$(POWER_LEVELS),$(eval $(call abstract_rule,$(level))))

# SYNTHESIS
# The top is synthesized against the partition's release 1.4 views.
POWER_SYNTH_ENV := RTL_DIR=$(POWER_TREE)/rtl CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) PARTITION_VIEWS=$(POWER_ABSTRACT)
SYNTH_AFTER_tfm_part_power :=
SYNTH_AFTER_bomet_tfm_power = $(call stamp,tfm_part_power,abstract)

define power_level_rules
.PHONY: synth-$(1) check-$(1) check-spare-$(1) check-flow-$(1) early-$(1) picture-$(1)
synth-$(1): $(call stamp,$(1),synth)

$(call stamp,$(1),synth): $(SYNTH_AFTER_$(1)) | $(POWER_TREE_STAMP)
	rm -f $(BUILD)/$(1)/stamps/synth-*
	mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/logs $(BUILD)/$(1)/synth
	$(POWER_SYNTH_ENV) $(SYNTH_POWER) $($(1)_DESIGN) $(BUILD)/$(1)/synth > $(BUILD)/$(1)/logs/synth.log
	touch $$@

# The floorplan's rules, the spare groups' among them, on the placed and the
# final layout.
check-$(1): place-$(1)
	$(PYTHON) scripts/check_floorplan.py --level $(POWER_BASE_$(1)) --def $(BUILD)/$(1)/3_place.def \
	  --spare flow/spare/settings.tcl --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$($(1)_MACRO_LEFS))

check-spare-$(1): finish-$(1)
	$(PYTHON) scripts/check_floorplan.py --level $(POWER_BASE_$(1)) --def $(BUILD)/$(1)/6_final.def \
	  --spare flow/spare/settings.tcl \
	  $(addprefix --lef ,$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEFS)) \
	  | tee $(BUILD)/$(1)/spare_check.txt

check-flow-$(1): eco-$(1)
	$(PYTHON) scripts/check_flow.py --level $(1) --results $(BUILD)/$(1) --pending signoff/pending

early-$(1): place-$(1)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/3_place.def --out $(BUILD)/signoff/early_$(1)

picture-$(1): place-$(1) finish-$(1)
	mkdir -p runs
	$(foreach stage,place final,LEVEL=$(1) DEF=$(BUILD)/$(1)/$(if $(filter place,$(stage)),3_place,6_final).def \
	  IMAGE=runs/$(1)_$(stage).png WIDTH=$($(1)_PICTURE_WIDTH) \
	  LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$(1)/logs/picture_$(stage).log && \
	  magick runs/$(1)_$(stage).png -colors 32 runs/$(1)_$(stage).png &&) true
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call power_level_rules,$(level))))

.PHONY: power power-flow
power: finish-tfm_part_power abstract-tfm_part_power finish-bomet_tfm_power abstract-bomet_tfm_power

# CI's share: both levels through detailed routing, held to the flow's gate.
power-flow: check-flow-tfm_part_power abstract-tfm_part_power check-flow-bomet_tfm_power

# RELEASE 1.5: BOMET-TFM-2K
# The 2,048-pixel derivative: release 1.4's design with eco/10 onwards, the
# partition hardened anew on release 1.4's outline and the top on an outline
# of its own, with four 1024x64 image SRAMs. Each level's stage scripts build
# on release 1.4's, which build on release 1.0's.
TWOK_LEVELS := tfm_part_2k bomet_tfm_2k
TWOK_ABSTRACT := $(BUILD)/tfm_part_2k/abstract
TWOK_IMAGE_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
TWOK_BASES_tfm_part_2k := tfm_part_power tfm_part
TWOK_BASES_bomet_tfm_2k := bomet_tfm_power bomet_tfm
tfm_part_2k_DESIGN := tfm_part
bomet_tfm_2k_DESIGN := bomet_tfm

tfm_part_2k_SDC := $(tfm_part_SDC)
tfm_part_2k_MACRO_LEFS := $(tfm_part_MACRO_LEFS)
$(foreach corner,$(CORNERS),$(eval tfm_part_2k_LIBS_$(corner) := $(tfm_part_LIBS_$(corner))))
tfm_part_2k_GDS := $(tfm_part_GDS)
tfm_part_2k_PICTURE_WIDTH := $(tfm_part_PICTURE_WIDTH)

bomet_tfm_2k_SDC := $(bomet_tfm_SDC)
bomet_tfm_2k_MACRO_LEFS := $(PLATFORM)/lef/$(TWOK_IMAGE_SRAM).lef views/rxadc16.lef $(TWOK_ABSTRACT)/tfm_part_2k.lef
$(foreach corner,$(CORNERS),$(eval bomet_tfm_2k_LIBS_$(corner) := $(STD_LIBS_$(corner)) \
  $(PLATFORM)/lib/$(TWOK_IMAGE_SRAM)_$(SRAM_SUFFIX_$(corner)).lib views/rxadc16_$(CORNER_NAME_$(corner)).lib \
  $(TWOK_ABSTRACT)/tfm_part_2k_$(corner).lib))
bomet_tfm_2k_GDS := $(PLATFORM)/gds/$(TWOK_IMAGE_SRAM).gds $(BUILD)/tfm_part_2k/6_final.gds
bomet_tfm_2k_BLACK_BOXES := $(bomet_tfm_BLACK_BOXES)
bomet_tfm_2k_PICTURE_WIDTH := $(bomet_tfm_PICTURE_WIDTH)
bomet_tfm_2k_FINISH_AFTER = $(call stamp,tfm_part_2k,finish)

# KEYS
TWOK_RTL_PATCHES := $(POWER_RTL_PATCHES) $(wildcard eco/10-rtl.patch)
twok_inputs = $(FLOW_COMMON) $(POWER_FLOW) $($(1)_SDC) $(foreach base,$(TWOK_BASES_$(1)),flow/$(base)/settings.tcl) \
  flow/$(1)/settings.tcl $(foreach level,$(1) $(TWOK_BASES_$(1)),$(call stage_inputs,$(level),$(2)))
KEY_tfm_part_2k_synth := $(call content_hash,2k tfm_part,$(RTL) $(TWOK_RTL_PATCHES) tools/synth_power.tcl $(tfm_part_SDC) $(TOOLS_MK))
define twok_keys
NETLIST_$(1) := $(BUILD)/$(1)/synth/$($(1)_DESIGN).v
KEY_$(1)_floorplan := $$(call content_hash,$$(KEY_$(1)_synth),$$(call twok_inputs,$(1),floorplan))
$$(foreach stage,$$(filter-out floorplan,$(LAYOUT_STAGES)),$$(eval KEY_$(1)_$$(stage) := $$(call content_hash,$$(KEY_$(1)_$$(PREVIOUS_$$(stage))),$$(call twok_inputs,$(1),$$(stage)))))
ABSTRACT_FROM_$(1) := finish
KEY_$(1)_abstract := $$(call content_hash,$$(KEY_$(1)_finish),$(FLOW_COMMON) $(ABSTRACT_INPUTS) $$($(1)_SDC))
endef
$(eval $(call twok_keys,tfm_part_2k))
KEY_bomet_tfm_2k_synth := $(call content_hash,2k bomet_tfm $(KEY_tfm_part_2k_abstract),$(RTL) $(TWOK_RTL_PATCHES) tools/synth_power.tcl $(bomet_tfm_SDC) $(bomet_tfm_INPUTS) $(TOOLS_MK))
$(eval $(call twok_keys,bomet_tfm_2k))

$(foreach level,$(TWOK_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rule,$(level),$(stage)))))
$(foreach level,$(TWOK_LEVELS),$(eval $(call abstract_rule,$(level))))

# SYNTHESIS
# As release 1.4's, with the derivative's RTL, image SRAM and partition views.
TWOK_SYNTH_ENV := RTL_DIR=$(TWOK_TREE)/rtl CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) PARTITION_VIEWS=$(TWOK_ABSTRACT) \
  IMAGE_SRAM=$(TWOK_IMAGE_SRAM)
SYNTH_AFTER_tfm_part_2k :=
SYNTH_AFTER_bomet_tfm_2k = $(call stamp,tfm_part_2k,abstract)

define twok_level_rules
.PHONY: synth-$(1) check-$(1) check-spare-$(1) check-flow-$(1) early-$(1) picture-$(1)
synth-$(1): $(call stamp,$(1),synth)

$(call stamp,$(1),synth): $(SYNTH_AFTER_$(1)) | $(TWOK_TREE_STAMP)
	rm -f $(BUILD)/$(1)/stamps/synth-*
	mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/logs $(BUILD)/$(1)/synth
	$(TWOK_SYNTH_ENV) $(SYNTH_POWER) $($(1)_DESIGN) $(BUILD)/$(1)/synth > $(BUILD)/$(1)/logs/synth.log
	touch $$@

check-$(1): place-$(1)
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/3_place.def \
	  --spare flow/spare/settings.tcl --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$($(1)_MACRO_LEFS))

check-spare-$(1): finish-$(1)
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/6_final.def \
	  --spare flow/spare/settings.tcl \
	  $(addprefix --lef ,$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEFS)) \
	  | tee $(BUILD)/$(1)/spare_check.txt

check-flow-$(1): eco-$(1)
	$(PYTHON) scripts/check_flow.py --level $(1) --results $(BUILD)/$(1) --pending signoff/pending

early-$(1): place-$(1)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/3_place.def --out $(BUILD)/signoff/early_$(1)

picture-$(1): place-$(1) finish-$(1)
	mkdir -p runs
	$(foreach stage,place final,LEVEL=$(1) DEF=$(BUILD)/$(1)/$(if $(filter place,$(stage)),3_place,6_final).def \
	  IMAGE=runs/$(1)_$(stage).png WIDTH=$($(1)_PICTURE_WIDTH) \
	  LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$(1)/logs/picture_$(stage).log && \
	  magick runs/$(1)_$(stage).png -colors 32 runs/$(1)_$(stage).png &&) true
endef
$(foreach level,$(TWOK_LEVELS),$(eval $(call twok_level_rules,$(level))))

# SPINE STUDY
# The top's arrangements of the four 1024x64 compared from the floorplan to
# global routing, without spares: two upright facing pairs stacked in the
# middle of the spine or against the east partitions, all four turned side by
# side under the north edge, and the chosen one, the lower pair turned on
# either side of the ADC. An arrangement that global routing cannot finish is
# recorded as such, and the study goes on; runs/spine_study.rst holds the
# result.
STUDY_ARRANGEMENTS := column-centre column-east row flank
STUDY := $(BUILD)/study_2k
.PHONY: study-2k

study-2k: $(call stamp,bomet_tfm_2k,synth) $(call stamp,tfm_part_2k,abstract)
	rm -rf $(STUDY)
	$(foreach arrangement,$(STUDY_ARRANGEMENTS),mkdir -p $(STUDY)/$(arrangement)/logs && \
	  $(foreach stage,floorplan pdn place cts groute,IMAGE_ARRANGEMENT=$(arrangement) LEVEL=bomet_tfm_2k DESIGN=bomet_tfm \
	  RESULTS=$(STUDY)/$(arrangement) NETLIST=$(NETLIST_bomet_tfm_2k) SDC=$(bomet_tfm_2k_SDC) \
	  MACRO_LEFS="$(bomet_tfm_2k_MACRO_LEFS)" CORNERS="slow fast" LIBS_slow="$(bomet_tfm_2k_LIBS_slow)" \
	  LIBS_fast="$(bomet_tfm_2k_LIBS_fast)" CLOCK_TREE_BUILT=$(if $(filter groute,$(stage)),1,0) PNR_HOOKS=$(PNR_HOOKS) \
	  $(if $(PREVIOUS_$(stage)),IN_DB=$(STUDY)/$(arrangement)/$(DB_$(PREVIOUS_$(stage))).odb) \
	  $(PNR) -log $(STUDY)/$(arrangement)/logs/$(stage).log \
	  $(if $(filter groute,$(stage)),flow/bomet_tfm/groute.tcl,flow/bomet_tfm_2k/$(stage).tcl) > /dev/null && ) \
	  echo "$(arrangement): global route finished" >> $(STUDY)/summary.txt || \
	  echo "$(arrangement): stopped, see $(STUDY)/$(arrangement)/logs" >> $(STUDY)/summary.txt;) true
	$(foreach arrangement,$(STUDY_ARRANGEMENTS),$(foreach db,3_place 4_cts,\
	  PLATFORM=$(PLATFORM) PARTITION_VIEWS=$(TWOK_ABSTRACT) DB=$(STUDY)/$(arrangement)/$(db).odb SDC=$(bomet_tfm_2k_SDC) \
	  CLOCK_TREE_BUILT=$(if $(filter 4_cts,$(db)),1,0) $(PNR) $(abspath scripts/spine_figures.tcl) \
	  | grep '^figure' | sed 's/^figure/$(arrangement) $(db):/' >> $(STUDY)/figures.txt &&)) true
	cat $(STUDY)/summary.txt

.PHONY: 2k 2k-flow
2k: finish-tfm_part_2k abstract-tfm_part_2k finish-bomet_tfm_2k abstract-bomet_tfm_2k

# CI's share: both levels synthesized.
2k-flow: synth-tfm_part_2k synth-bomet_tfm_2k

# HAND-OFF
# The views that chip integration takes, named by full corner, from the final
# databases of both levels. Every corner's Liberty and SPEF come from the
# abstract sessions, so they match the netlist and each other.
HANDOFF_1.0 := $(BUILD)/handoff_1.0
HANDOFF_1.1 := $(BUILD)/handoff_1.1
HANDOFF_1.2 := $(BUILD)/handoff_1.2
HANDOFF_1.3 := $(BUILD)/handoff_1.3
HANDOFF_1.4 := $(BUILD)/handoff_1.4
HANDOFF_1.5 := $(BUILD)/handoff
HANDOFF := $(HANDOFF_$(RELEASE))
HANDOFF_CHECKS := $(CHECKS_$(RELEASE))/handoff
HANDOFF_MODES := func shift
HANDOFF_SDC_func := constraints/bomet_tfm.sdc
HANDOFF_SDC_shift := constraints/bomet_tfm_shift.sdc
TOP_ABSTRACT := $(TOP_DIR)/abstract
HANDOFF_ABSTRACTS = $(call stamp,$(TOP_LEVEL),abstract) $(call stamp,$(PART_LEVEL),abstract)
.PHONY: handoff handoff-sdc check-port-timing test-port-timing test-mode-sdc

# MODE CONSTRAINTS
# The timer writes each mode's constraints after the tree, with the port
# budgets' reference register resolved, so that the file sources nothing. A
# fresh session then reads it with the written netlist and must time the
# block as the writing session did.
handoff-sdc: $(HANDOFF_ABSTRACTS)
	rm -rf $(HANDOFF_CHECKS)/sdc
	mkdir -p $(HANDOFF_CHECKS)/sdc
	$(foreach mode,$(HANDOFF_MODES),\
	  LIBS_slow="$(TOP_LIBS_slow)" LIBS_fast="$(TOP_LIBS_fast)" \
	  SPEF_slow=$(TOP_ABSTRACT)/extracted_slow.spef SPEF_fast=$(TOP_ABSTRACT)/extracted_fast.spef \
	  ACTION=write IN_DB=$(TOP_DIR)/6_final.odb SDC=$(HANDOFF_SDC_$(mode)) \
	  SDC_OUT=$(HANDOFF_CHECKS)/sdc/bomet_tfm_$(mode).sdc SUMMARY=$(HANDOFF_CHECKS)/sdc/write_$(mode).txt \
	  $(PNR) -log $(HANDOFF_CHECKS)/sdc/write_$(mode).log scripts/mode_sdc.tcl > /dev/null || true; \
	  LIBS_slow="$(TOP_LIBS_slow)" LIBS_fast="$(TOP_LIBS_fast)" \
	  SPEF_slow=$(TOP_ABSTRACT)/extracted_slow.spef SPEF_fast=$(TOP_ABSTRACT)/extracted_fast.spef \
	  ACTION=read NETLIST=$(TOP_ABSTRACT)/$(TOP_LEVEL).v SDC=$(HANDOFF_CHECKS)/sdc/bomet_tfm_$(mode).sdc \
	  SUMMARY=$(HANDOFF_CHECKS)/sdc/read_$(mode).txt \
	  $(PNR) -log $(HANDOFF_CHECKS)/sdc/read_$(mode).log scripts/mode_sdc.tcl > /dev/null || true;)
	$(PYTHON) scripts/check_mode_sdc.py --folder $(HANDOFF_CHECKS)/sdc $(addprefix --mode ,$(HANDOFF_MODES)) \
	  | tee $(HANDOFF_CHECKS)/sdc.txt

test-mode-sdc:
	$(PYTHON) scripts/check_mode_sdc.py --folder tests/cases/mode_sdc_bad --mode func \
	  --expect-failure "leans on a file" --expect-failure "FAIL  func: reading the constraints" \
	  --expect-failure "FAIL  func: setup_wns_slow"

# PORT TIMING
# The top's view against flat timing of the same layout, func mode, on the
# register port, strobe and image stream, one session for each model and
# corner.
PORT_LIBS_slow := $(STD_LIBS_slow) $(PLATFORM)/lib/$(tfm_part_SRAM)_$(SRAM_SUFFIX_slow).lib \
  $(PLATFORM)/lib/$(bomet_tfm_SRAM)_$(SRAM_SUFFIX_slow).lib views/rxadc16_$(CORNER_NAME_slow).lib
PORT_LIBS_typ := $(STD_LIBS_typ) $(PLATFORM)/lib/$(tfm_part_SRAM)_$(SRAM_SUFFIX_typ).lib \
  $(PLATFORM)/lib/$(bomet_tfm_SRAM)_$(SRAM_SUFFIX_typ).lib views/rxadc16_$(CORNER_NAME_typ).lib
PORT_LIBS_fast := $(STD_LIBS_fast) $(PLATFORM)/lib/$(tfm_part_SRAM)_$(SRAM_SUFFIX_fast).lib \
  $(PLATFORM)/lib/$(bomet_tfm_SRAM)_$(SRAM_SUFFIX_fast).lib views/rxadc16_$(CORNER_NAME_fast).lib

check-port-timing: $(HANDOFF_ABSTRACTS)
	rm -rf $(HANDOFF_CHECKS)/ports
	mkdir -p $(HANDOFF_CHECKS)/ports
	$(foreach corner,$(CORNERS),\
	  MODEL=view CORNER=$(corner) LIBS=$(TOP_ABSTRACT)/$(TOP_LEVEL)_$(corner).lib TOP_NETLIST=$(TOP_ABSTRACT)/$(TOP_LEVEL).v \
	  SHELL_NETLIST=$(HANDOFF_CHECKS)/ports/shell.v SDC=$(TOP_ABSTRACT)/$(TOP_LEVEL)_views.sdc \
	  OUT=$(HANDOFF_CHECKS)/ports/view_$(corner).txt \
	  $(PNR) -log $(HANDOFF_CHECKS)/ports/view_$(corner).log scripts/port_timing.tcl > /dev/null || true; \
	  MODEL=flat CORNER=$(corner) LIBS="$(PORT_LIBS_$(corner))" TOP_NETLIST=$(TOP_ABSTRACT)/$(TOP_LEVEL).v \
	  PART_NETLIST=$(PART_ABSTRACT)/$(PART_LEVEL).v TOP_SPEF=$(TOP_ABSTRACT)/extracted_$(corner).spef \
	  PART_SPEF=$(PART_ABSTRACT)/extracted_$(corner).spef SDC=$(TOP_ABSTRACT)/$(TOP_LEVEL)_views.sdc \
	  OUT=$(HANDOFF_CHECKS)/ports/flat_$(corner).txt \
	  $(PNR) -log $(HANDOFF_CHECKS)/ports/flat_$(corner).log scripts/port_timing.tcl > /dev/null || true;)
	$(PYTHON) scripts/check_port_timing.py --folder $(HANDOFF_CHECKS)/ports $(addprefix --corner ,$(CORNERS)) \
	  | tee $(HANDOFF_CHECKS)/port_timing.txt

# The bad case's view has the rise setup of reg_req moved by 50 ps.
test-port-timing:
	rm -rf $(BUILD)/checks/port_timing_bad
	mkdir -p $(BUILD)/checks/port_timing_bad
	cp tests/cases/port_timing_bad/flat_slow.txt $(BUILD)/checks/port_timing_bad/
	MODEL=view CORNER=slow LIBS=tests/cases/port_timing_bad/view_slow.lib TOP_NETLIST=tests/cases/port_timing_bad/top.v \
	  SHELL_NETLIST=$(BUILD)/checks/port_timing_bad/shell.v SDC=tests/cases/port_timing_bad/case.sdc \
	  OUT=$(BUILD)/checks/port_timing_bad/view_slow.txt \
	  $(PNR) -log $(BUILD)/checks/port_timing_bad/view_slow.log scripts/port_timing.tcl > /dev/null || true
	$(PYTHON) scripts/check_port_timing.py --folder $(BUILD)/checks/port_timing_bad --corner slow \
	  --expect-failure "FAIL  slow reg_req setup rise"

# The port timing check joins the project's checks, and both bad cases their self-tests.
project-checks-layout: check-port-timing
project-check-tests: test-port-timing test-mode-sdc test-handoff-lef

# VIEWS
# The manifest names the commit and date of the build; doc/handoff.rst
# describes each file.
handoff: $(HANDOFF_ABSTRACTS) handoff-sdc check-port-timing check-handoff-lef $(if $(filter 1.4 1.5,$(RELEASE)),power-breakdown)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_DIR)/6_final.gds $(HANDOFF)/bomet_tfm.gds
	cp $(TOP_ABSTRACT)/$(TOP_LEVEL).lef $(HANDOFF)/bomet_tfm.lef
	cp $(TOP_ABSTRACT)/$(TOP_LEVEL).v $(HANDOFF)/bomet_tfm.v
	cp $(PART_ABSTRACT)/$(PART_LEVEL).v $(HANDOFF)/tfm_part.v
	$(foreach corner,$(CORNERS),cp $(TOP_ABSTRACT)/$(TOP_LEVEL)_$(corner).lib $(HANDOFF)/bomet_tfm_$(CORNER_NAME_$(corner)).lib && \
	  cp $(TOP_ABSTRACT)/extracted_$(corner).spef $(HANDOFF)/bomet_tfm_$(CORNER_NAME_$(corner)).spef && \
	  cp $(PART_ABSTRACT)/extracted_$(corner).spef $(HANDOFF)/tfm_part_$(CORNER_NAME_$(corner)).spef && ) true
	$(if $(filter 1.2 1.3 1.4 1.5,$(RELEASE)),cp $(PART_DIR)/spare_map.tsv $(HANDOFF)/tfm_part_spare_map.tsv && \
	  cp $(TOP_DIR)/spare_map.tsv $(HANDOFF)/bomet_tfm_spare_map.tsv)
	$(if $(filter 1.4 1.5,$(RELEASE)),cp $(CHECKS)/power/$(PART_LEVEL).rst $(HANDOFF)/tfm_part_power.rst && \
	  cp $(CHECKS)/power/$(TOP_LEVEL).rst $(HANDOFF)/bomet_tfm_power.rst)
	$(foreach mode,$(HANDOFF_MODES),cp $(HANDOFF_CHECKS)/sdc/bomet_tfm_$(mode).sdc $(HANDOFF)/ &&) true
	mkdir -p $(HANDOFF)/rxadc16_estimates
	cp views/rxadc16.lef views/rxadc16_*.lib tb/rxadc16.sv $(HANDOFF)/rxadc16_estimates/
	cp doc/budgets.rst doc/handoff.rst $(HANDOFF)/
	{ echo "bomet_tfm release $(RELEASE) hand-off, written by make handoff"; \
	  echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', with uncommitted changes')"; \
	  echo "built $$(date -u +%Y-%m-%dT%H:%MZ)"; \
	  echo "port timing: $$(tail -n 1 $(HANDOFF_CHECKS)/port_timing.txt)"; \
	  echo "mode constraints: $$(tail -n 1 $(HANDOFF_CHECKS)/sdc.txt)"; \
	  echo "LEF pins: $$(tail -n 1 $(HANDOFF_CHECKS)/lef_pins.txt)"; \
	  echo; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST.txt | sort | xargs sha256sum; \
	} > $(HANDOFF)/MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt

# WHOLE FLOW
# CI runs every level through detailed routing and holds it to the gate.
.PHONY: all ci-flow checks flow-gate-test pictures early clean-flow tool-versions
all: ci-flow

ci-flow: eco-tfm_part abstract-tfm_part eco-bomet_tfm checks

checks: check-tfm_part check-bomet_tfm check-flow-tfm_part check-flow-bomet_tfm flow-gate-test
	$(PYTHON) scripts/check_floorplan.py --self-test tests/cases/floorplan_bad \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(tfm_part_MACRO_LEFS)
	$(PYTHON) scripts/check_floorplan.py --self-test tests/cases/floorplan_2k_bad \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  --lef $(PLATFORM)/lef/$(TWOK_IMAGE_SRAM).lef --lef views/rxadc16.lef

# The gate must fail on a level whose reports hold every kind of fault.
flow-gate-test:
	$(PYTHON) scripts/check_flow.py --self-test tests/cases/flow_bad
	$(PYTHON) scripts/check_flow.py --self-test tests/cases/flow_bad_analog

pictures: picture-tfm_part picture-bomet_tfm

early: early-tfm_part early-bomet_tfm

tool-versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# PROOFS AND PROJECT CHECKS
include tools/equiv.mk
include tools/spare.mk
include tools/metal.mk
include tools/power.mk
include tools/twok.mk
include tools/gating.mk
include tools/intent.mk
include tools/checks.mk
include scripts/checks.mk
include scripts/handoff.mk

# FUNCTION
# Sign-off's lock, design, bench, coverage and mutant checks at each level,
# each run in its own folder.
# Make searches no pattern rule for a phony target, so each level gets its own.
define function_rule
.PHONY: function-$(1)
function-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call function_rule,$(level))))

.PHONY: function-bomet_tfm_eco
function-bomet_tfm_eco: eco-tree
	signoff run signoff/bomet_tfm_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/function_bomet_tfm_eco

# Release 1.3's configuration: the lock and the design description; its
# bench runs in bench-metal and in the release's sign-off.
.PHONY: function-metal
function-metal: metal-tree
	signoff run signoff/bomet_tfm_metal.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/function_bomet_tfm_metal

# Release 1.2's configurations: the lock and the design description alone,
# since their RTL and bench are those that the two runs above check.
.PHONY: function-spare
function-spare: eco-tree
	signoff run signoff/tfm_part_spare.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/function_tfm_part_spare
	signoff run signoff/bomet_tfm_spare.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/function_bomet_tfm_spare

# Release 1.4's configurations: the lock and the design description; the
# bench runs in bench-power and in the release's sign-off.
.PHONY: function-power
function-power: power-tree
	signoff run signoff/tfm_part_power.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/function_tfm_part_power
	signoff run signoff/bomet_tfm_power.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/function_bomet_tfm_power

.PHONY: model-test model-test-eco model-test-metal model-test-2k

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Release 1.1's model, in the patched copy.
model-test-eco: eco-tree
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_TREE)/tests/test_model.py

# Release 1.3's model, in its patched copy.
model-test-metal: metal-tree
	$(PYTHON) -m pytest -q -p no:cacheprovider $(METAL_TREE)/tests/test_model.py

# The derivative's model, which also writes release 1.4's cases again and compares them.
model-test-2k: 2k-tree
	$(PYTHON) -m pytest -q -p no:cacheprovider $(TWOK_TREE)/tests/test_model.py

# CONTINUOUS INTEGRATION
# The test command. The flow runs at full size through detailed routing and
# the final netlist at every level, which the proofs then compare with the RTL.
.PHONY: ci signoff
ci: model-test model-test-eco model-test-metal function-tfm_part function-bomet_tfm function-bomet_tfm_eco function-spare \
  function-metal bench-metal ci-flow finish-tfm_part finish-bomet_tfm early equiv-tfm_part equiv-bomet_tfm eco-ci spare-ci \
  metal-ci power-ci 2k-ci project-check-tests test-release-defs

# POWER BREAKDOWN
# Power by unit, kind and phase from a sign-off run's power reports. The
# breakdown must fail on unparsed lines, a missing column, a missing layout
# and totals that disagree.
POWER_RUNS := $(BUILD)/signoff
.PHONY: power-breakdown test-power-breakdown
power-breakdown:
	mkdir -p $(CHECKS)/power
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUNS)/$(PART_LEVEL) > $(CHECKS)/power/$(PART_LEVEL).rst
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUNS)/$(TOP_LEVEL) --partition $(POWER_RUNS)/$(PART_LEVEL) \
	  > $(CHECKS)/power/$(TOP_LEVEL).rst

test-power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --self-test tests/cases/power_breakdown_bad

# Release 1.4's levels synthesized and routed, held to the flow's gate and the
# spare rules, both proved against release 1.4's RTL and their inferred gates
# against release 1.3's, the gating check on both, the bench of the gating
# intent with its mutants, and the bench's one run that sign-off leaves out.
# The derivative's configurations, its synthesis of both levels proved against its RTL, the model and a short bench.
.PHONY: 2k-ci function-2k
function-2k: 2k-tree
	signoff run signoff/tfm_part_2k.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/function_tfm_part_2k
	signoff run signoff/bomet_tfm_2k.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/function_bomet_tfm_2k

2k-ci: function-2k model-test-2k 2k-flow bench-2k-ci .WAIT equiv-synth-tfm_part_2k equiv-synth-bomet_tfm_2k

.PHONY: power-ci
power-ci: function-power power-flow check-spare-tfm_part_power check-spare-bomet_tfm_power bench-power-ci \
  check-gating-tfm_part_power check-gating-bomet_tfm_power test-gating test-power-breakdown bench-intent test-intent \
  .WAIT equiv-tfm_part_power equiv-bomet_tfm_power equiv-gates-tfm_part_power equiv-gates-bomet_tfm_power

# Release 1.1's ECO on the release 1.0 top that CI has just routed, held to
# the flow's gate and proved against the patched RTL.
.PHONY: eco-ci
eco-ci: check-flow-bomet_tfm_eco .WAIT equiv-eco

# SIGN-OFF
# Every level of every release from its committed files to GDS, the whole
# sign-off of the newest release's levels (the derivative's partition and
# top) one at a time, the project's checks on its top, the spare plan and the
# gating check on both of its levels, and the final DEFs of releases 1.0 to
# 1.4 against their release records. With -j 3 the layout checks run beside
# the sign-offs; the analog supplies' check follows the top's sign-off.
# signoff-1.0 to signoff-1.4 sign off an earlier release in the same way.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release applies the
# release bars.
SIGNOFF_FLAGS ?=
# Checks that sign-off runs side by side. The derivative's bench runs are
# twice release 1.4's, and SIGNOFF_JOBS=8 runs its checks eight at a time.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RUNS := signoff-run-tfm_part signoff-run-bomet_tfm signoff-run-bomet_tfm_eco signoff-run-tfm_part_spare \
  signoff-run-bomet_tfm_spare signoff-run-bomet_tfm_metal signoff-run-tfm_part_power signoff-run-bomet_tfm_power \
  signoff-run-tfm_part_2k signoff-run-bomet_tfm_2k
RELEASE_CHECKS := project-checks-1.0 project-checks-1.1 project-checks-1.2 project-checks-1.3 project-checks-1.4 \
  project-checks-1.5 analog-em-1.0 analog-em-1.1 analog-em-1.2 analog-em-1.3 analog-em-1.4 analog-em-1.5
.PHONY: $(SIGNOFF_RUNS) $(RELEASE_CHECKS) signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 \
  check-release-defs test-release-defs
signoff: signoff-1.5

signoff-1.5: signoff-run-tfm_part_2k signoff-run-bomet_tfm_2k project-checks-1.5 analog-em-1.5 \
  check-spare-tfm_part_2k check-spare-bomet_tfm_2k check-gating-tfm_part_2k check-gating-bomet_tfm_2k \
  check-release-defs

signoff-1.4: signoff-run-tfm_part_power signoff-run-bomet_tfm_power project-checks-1.4 analog-em-1.4 \
  check-spare-tfm_part_power check-spare-bomet_tfm_power check-gating-tfm_part_power check-gating-bomet_tfm_power \
  check-release-defs

signoff-1.3: signoff-run-tfm_part_spare signoff-run-bomet_tfm_metal project-checks-1.3 analog-em-1.3 \
  check-spare-tfm_part_spare check-spare-bomet_tfm_metal

signoff-1.0: signoff-run-tfm_part signoff-run-bomet_tfm project-checks-1.0 analog-em-1.0

signoff-1.1: signoff-run-tfm_part signoff-run-bomet_tfm_eco project-checks-1.1 analog-em-1.1

signoff-1.2: signoff-run-tfm_part_spare signoff-run-bomet_tfm_spare project-checks-1.2 analog-em-1.2 \
  check-spare-tfm_part_spare check-spare-bomet_tfm_spare

signoff-run-tfm_part: finish-tfm_part
	signoff run signoff/tfm_part.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-run-bomet_tfm: finish-bomet_tfm signoff-run-tfm_part
	signoff run signoff/bomet_tfm.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# A top's layout check compares the GDS of its partition's sign-off run, so
# that run comes first in the same build.
signoff-run-bomet_tfm_eco: finish-bomet_tfm_eco eco-tree signoff-run-tfm_part
	signoff run signoff/bomet_tfm_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-run-tfm_part_spare: finish-tfm_part_spare
	signoff run signoff/tfm_part_spare.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-run-bomet_tfm_spare: finish-bomet_tfm_spare eco-tree signoff-run-tfm_part_spare
	signoff run signoff/bomet_tfm_spare.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-run-bomet_tfm_metal: finish-bomet_tfm_metal $(METAL_SYNTH_STAMP) metal-tree signoff-run-tfm_part_spare
	signoff run signoff/bomet_tfm_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-run-tfm_part_power: finish-tfm_part_power power-tree
	signoff run signoff/tfm_part_power.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The top's power takes each partition's figure from the partition's run.
signoff-run-bomet_tfm_power: finish-bomet_tfm_power power-tree signoff-run-tfm_part_power
	signoff run signoff/bomet_tfm_power.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-run-tfm_part_2k: finish-tfm_part_2k 2k-tree
	signoff run signoff/tfm_part_2k.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-run-bomet_tfm_2k: finish-bomet_tfm_2k 2k-tree signoff-run-tfm_part_2k
	signoff run signoff/bomet_tfm_2k.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Each release's checks start once its layouts and views are built.
project-checks-1.0: finish-tfm_part abstract-tfm_part finish-bomet_tfm abstract-bomet_tfm
	$(MAKE) project-checks-layout RELEASE=1.0

project-checks-1.1: finish-tfm_part abstract-tfm_part finish-bomet_tfm_eco abstract-bomet_tfm_eco eco-tree
	$(MAKE) project-checks-layout RELEASE=1.1

project-checks-1.2: finish-tfm_part_spare abstract-tfm_part_spare finish-bomet_tfm_spare abstract-bomet_tfm_spare eco-tree
	$(MAKE) project-checks-layout RELEASE=1.2

project-checks-1.3: finish-tfm_part_spare abstract-tfm_part_spare finish-bomet_tfm_metal abstract-bomet_tfm_metal metal-tree
	$(MAKE) project-checks-layout RELEASE=1.3

project-checks-1.4: finish-tfm_part_power abstract-tfm_part_power finish-bomet_tfm_power abstract-bomet_tfm_power power-tree
	$(MAKE) project-checks-layout RELEASE=1.4

project-checks-1.5: finish-tfm_part_2k abstract-tfm_part_2k finish-bomet_tfm_2k abstract-bomet_tfm_2k 2k-tree
	$(MAKE) project-checks-layout RELEASE=1.5

analog-em-1.0: signoff-run-bomet_tfm
	$(MAKE) check-analog-em RELEASE=1.0

analog-em-1.1: signoff-run-bomet_tfm_eco
	$(MAKE) check-analog-em RELEASE=1.1

analog-em-1.2: signoff-run-bomet_tfm_spare
	$(MAKE) check-analog-em RELEASE=1.2

analog-em-1.3: signoff-run-bomet_tfm_metal
	$(MAKE) check-analog-em RELEASE=1.3

analog-em-1.4: signoff-run-bomet_tfm_power
	$(MAKE) check-analog-em RELEASE=1.4

analog-em-1.5: signoff-run-bomet_tfm_2k
	$(MAKE) check-analog-em RELEASE=1.5

# RELEASED LAYOUTS
# The final DEFs of releases 1.0 to 1.4, rebuilt from the committed files,
# must be the released ones: runs/release_defs.sha256 holds the SHA-256 that
# their release records give.
check-release-defs: finish-tfm_part finish-bomet_tfm finish-bomet_tfm_eco finish-tfm_part_spare finish-bomet_tfm_spare \
  finish-bomet_tfm_metal finish-tfm_part_power finish-bomet_tfm_power
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/release_defs.sha256

test-release-defs:
	rm -rf $(BUILD)/checks_release_bad
	$(foreach level,tfm_part bomet_tfm bomet_tfm_eco tfm_part_spare bomet_tfm_spare bomet_tfm_metal tfm_part_power bomet_tfm_power,mkdir -p $(BUILD)/checks_release_bad/$(level) && \
	  echo altered > $(BUILD)/checks_release_bad/$(level)/6_final.def &&) true
	! (cd $(BUILD)/checks_release_bad && sha256sum --strict -c $(CURDIR)/runs/release_defs.sha256)
