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
FLOW_COMMON := flow/common/open.tcl flow/common/settings.tcl flow/common/report.tcl flow/scan.tcl $(TOOLS_MK)

# PARTITION
tfm_part_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
tfm_part_SDC ?= constraints/tfm_part.sdc
tfm_part_MACRO_LEFS := $(PLATFORM)/lef/$(tfm_part_SRAM).lef
tfm_part_LIBS_slow := $(STD_LIBS_slow) $(PLATFORM)/lib/$(tfm_part_SRAM)_$(SRAM_SUFFIX_slow).lib
tfm_part_LIBS_typ := $(STD_LIBS_typ) $(PLATFORM)/lib/$(tfm_part_SRAM)_$(SRAM_SUFFIX_typ).lib
tfm_part_LIBS_fast := $(STD_LIBS_fast) $(PLATFORM)/lib/$(tfm_part_SRAM)_$(SRAM_SUFFIX_fast).lib
tfm_part_INPUTS :=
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
# Cells of the top show only above about 3 um a pixel.
bomet_tfm_PICTURE_WIDTH := 900

LEVELS := tfm_part bomet_tfm

# STAMPS
# A stage is done when its stamp, named by a hash of its inputs' content and
# of the stage before, exists. File dates play no part, because every
# checkout lays the files anew.
content_hash = $(firstword $(shell { echo '$(1)'; cat $(sort $(wildcard $(2))) /dev/null; } | sha256sum))
stamp = $(BUILD)/$(1)/stamps/$(2)-$(KEY_$(1)_$(2))

# A netlist given on the command line (NETLIST_tfm_part=...) takes the place
# of synthesis.
define level_keys
KEY_$(1)_synth := $$(if $$(NETLIST_$(1)),$$(call content_hash,given,$$(NETLIST_$(1))),$$(call content_hash,$(1) $$(KEY_tfm_part_abstract_for_$(1)),$$(RTL) tools/synth.tcl $$($(1)_SDC) $$($(1)_INPUTS) $(TOOLS_MK)))
NETLIST_$(1) ?= $(BUILD)/$(1)/synth/$(1).v
KEY_$(1)_floorplan := $$(call content_hash,$$(KEY_$(1)_synth),$(FLOW_COMMON) $$($(1)_SDC) flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl)
KEY_$(1)_pdn := $$(call content_hash,$$(KEY_$(1)_floorplan),$(FLOW_COMMON) flow/$(1)/settings.tcl flow/$(1)/pdn.tcl)
KEY_$(1)_place := $$(call content_hash,$$(KEY_$(1)_pdn),$(FLOW_COMMON) flow/$(1)/settings.tcl flow/$(1)/place.tcl flow/$(1)/pins.tcl)
endef

KEY_tfm_part_abstract_for_tfm_part :=
$(eval $(call level_keys,tfm_part))
KEY_tfm_part_abstract := $(call content_hash,$(KEY_tfm_part_place),$(FLOW_COMMON) flow/tfm_part/abstract.tcl $(tfm_part_SDC))
KEY_tfm_part_abstract_for_bomet_tfm := $(KEY_tfm_part_abstract)
$(eval $(call level_keys,bomet_tfm))

# Each stage runs from the root, with its own log and a line of run time.
# $(1) level, $(2) stage, $(3) script, $(4) input database or empty
define run_stage
	rm -f $(BUILD)/$(1)/stamps/$(2)-*
	mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/logs
	start=$$$$(date +%s); \
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC=$($(1)_SDC) \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" CORNERS="slow fast" LIBS_slow="$($(1)_LIBS_slow)" LIBS_fast="$($(1)_LIBS_fast)" \
	$(if $(4),IN_DB=$(BUILD)/$(1)/$(4).odb) \
	$(PNR) -log $(BUILD)/$(1)/logs/$(2).log $(3) > /dev/null; \
	echo "$(1) $(2) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/runtimes.txt
	touch $$@
endef

define level_rules
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) check-$(1) early-$(1) picture-$(1)
synth-$(1): $(call stamp,$(1),synth)
floorplan-$(1): $(call stamp,$(1),floorplan)
pdn-$(1): $(call stamp,$(1),pdn)
place-$(1): $(call stamp,$(1),place)

# The top is synthesized against the partition's timing view.
$(call stamp,$(1),synth): $(if $(filter bomet_tfm,$(1)),$(call stamp,tfm_part,abstract))
	rm -f $(BUILD)/$(1)/stamps/synth-*
	mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/logs $(BUILD)/$(1)/synth
	$(if $(findstring command,$(origin NETLIST_$(1))),test -f $(NETLIST_$(1)),$(SYNTH) $(1) $(BUILD)/$(1)/synth > $(BUILD)/$(1)/logs/synth.log)
	touch $$@

$(call stamp,$(1),floorplan): $(call stamp,$(1),synth)
	$(call run_stage,$(1),floorplan,flow/$(1)/floorplan.tcl,)

$(call stamp,$(1),pdn): $(call stamp,$(1),floorplan)
	$(call run_stage,$(1),pdn,flow/$(1)/pdn.tcl,1_floorplan)

$(call stamp,$(1),place): $(call stamp,$(1),pdn)
	$(call run_stage,$(1),place,flow/$(1)/place.tcl,2_pdn)

check-$(1): place-$(1)
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/3_place.def \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$($(1)_MACRO_LEFS))

early-$(1): place-$(1)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/3_place.def

picture-$(1): place-$(1)
	mkdir -p runs
	LEVEL=$(1) DEF=$(BUILD)/$(1)/3_place.def IMAGE=runs/$(1)_place.png WIDTH=$($(1)_PICTURE_WIDTH) \
	LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$(1)/logs/picture.log
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION ABSTRACT
# Each corner's timing view is written in a session of its own, from the
# constraints without set_driving_cell, so that no view carries another
# corner's delays or the driver's delay.
.PHONY: abstract-tfm_part
abstract-tfm_part: $(call stamp,tfm_part,abstract)

$(call stamp,tfm_part,abstract): $(call stamp,tfm_part,place)
	rm -f $(BUILD)/tfm_part/stamps/abstract-*
	mkdir -p $(ABSTRACT)
	grep -v '^[[:space:]]*set_driving_cell' $(tfm_part_SDC) > $(ABSTRACT)/tfm_part_views.sdc
	$(foreach corner,$(CORNERS),LEVEL=tfm_part RESULTS=$(ABSTRACT) IN_DB=$(BUILD)/tfm_part/3_place.odb \
	  SDC=$(ABSTRACT)/tfm_part_views.sdc MACRO_LEFS="$(tfm_part_MACRO_LEFS)" \
	  CORNERS=$(corner) LIBS_$(corner)="$(tfm_part_LIBS_$(corner))" \
	  $(PNR) -log $(BUILD)/tfm_part/logs/abstract_$(corner).log flow/tfm_part/abstract.tcl > /dev/null &&) true
	touch $@

# WHOLE FLOW
.PHONY: all ci-flow checks pictures early clean-flow tool-versions
all: ci-flow

ci-flow: place-tfm_part abstract-tfm_part place-bomet_tfm checks

checks: check-tfm_part check-bomet_tfm
	$(PYTHON) scripts/check_floorplan.py --self-test tests/cases/floorplan_bad \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(tfm_part_MACRO_LEFS)

pictures: picture-tfm_part picture-bomet_tfm

early: early-tfm_part early-bomet_tfm

tool-versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
