# LAYOUT CHECKS OF THE TOP
TOP_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS)
.PHONY: check-adc-keepout test-adc-keepout check-analog-em test-analog-em

# ADC RING AND KEEP-OUTS
# The latest stage's DEF of the top: placed now, routed later.
check-adc-keepout:
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_adc_keepout.py --level-dir $(TOP_DIR) $(addprefix --lef ,$(TOP_LEFS)) \
	  | tee $(CHECKS)/adc_keepout.txt

test-adc-keepout:
	$(PYTHON) scripts/check_adc_keepout.py --def tests/cases/adc_keepout_bad/case.def \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef views/rxadc16.lef \
	  --expect-failure "FAIL  no cell within" --expect-failure "FAIL  no digital signal wire" \
	  --expect-failure "FAIL  no grid shape" --expect-failure "FAIL  AVDD touches"

# AVDD AND AVSS CURRENT AND DROP
# Reads the current and voltage files of the last sign-off run of the top,
# and the layout that run exported.
SIGNOFF_TOP := $(BUILD)/signoff/$(TOP_LEVEL)
check-analog-em:
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_analog_em.py --ir-dir $(SIGNOFF_TOP)/ir --def $(SIGNOFF_TOP)/layout/final.def \
	  $(addprefix --lef ,$(TOP_LEFS)) | tee $(CHECKS)/analog_em.txt

test-analog-em:
	$(PYTHON) scripts/check_analog_em.py --ir-dir tests/cases/analog_em_bad/ir --def tests/cases/analog_em_bad/case.def \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef views/rxadc16.lef \
	  --expect-failure "FAIL  AVDD: every segment and via within" --expect-failure "FAIL  AVDD: drop"

# STRICT ANTENNA DECK
# The kit's antenna deck, changed at run time so that only diffusion already
# joined at a layer protects a gate there. Sign-off judges the partition's pins
# by their LEF figures alone, and this deck sees the merged GDS.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_CHECK = $(PYTHON) scripts/check_antenna_deck.py --kit-deck $(ANTENNA_DECK) --threads $(THREADS)
.PHONY: check-antenna test-antenna

check-antenna:
	mkdir -p $(CHECKS)
	$(ANTENNA_CHECK) --gds $(TOP_DIR)/6_final.gds --top bomet_tfm --work $(CHECKS)/antenna | tee $(CHECKS)/antenna.txt

test-antenna:
	mkdir -p $(CHECKS)/antenna_bad
	klayout -b -r tests/cases/antenna_bad/make_case.py -rd out=$(CHECKS)/antenna_bad/case.gds
	$(ANTENNA_CHECK) --gds $(CHECKS)/antenna_bad/case.gds --top antenna_bad --work $(CHECKS)/antenna_bad \
	  --expect-failure "FAIL  Ant.b_Metal1     2 markers"

# INTERFACE FIGURES
# The figures that the integration notes and the plan's known risks quote,
# measured on the final layouts; no pass or fail.
.PHONY: interface-figures
interface-figures:
	mkdir -p $(CHECKS)/figures
	$(foreach corner,slow fast,PLATFORM=$(PLATFORM) CORNER=$(corner) REPORT=$(CHECKS)/figures/top_$(corner).txt \
	  DEF=$(TOP_DIR)/6_final.def MACRO_LEFS="$(TOP_MACRO_LEFS)" LIBS="$(TOP_LIBS_$(corner))" \
	  SPEF=$(TOP_DIR)/extracted_$(corner).spef SDC=$(bomet_tfm_SDC) \
	  $(if $(filter slow,$(corner)),NETLIST_OUT=$(CHECKS)/figures/bomet_tfm.v) \
	  openroad -threads $(THREADS) -no_init -no_splash -exit scripts/interface_figures.tcl > $(CHECKS)/figures/top_$(corner).log &&) true
	$(PYTHON) scripts/return_stages.py --top-netlist $(CHECKS)/figures/bomet_tfm.v \
	  --part-netlist $(PART_ABSTRACT)/$(PART_LEVEL).v | tee $(CHECKS)/figures/return_stages.txt
	$(PYTHON) scripts/partition_tracks.py --def $(PART_DIR)/6_final.def --lef $(PLATFORM)/lef/sg13g2_tech.lef \
	  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(tfm_part_MACRO_LEFS) --abstract $(PART_ABSTRACT)/$(PART_LEVEL).lef \
	  | tee $(CHECKS)/figures/partition_tracks.txt
