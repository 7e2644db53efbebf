# PROJECT CHECKS
CHECKS := $(CHECKS_$(RELEASE))
.PHONY: export-tfm_part export-bomet_tfm check-scan test-scan check-xcheck test-xcheck check-flat-timing test-flat-timing

# EXPORT
# A netlist and parasitics from the stage DEF that the flow wrote last, with
# the flow's SPEF of that stage where there is one. The newest file is taken,
# not the highest stage, because a rerun of an early stage leaves stale DEFs
# of later stages behind.
# The top's folder is the release's.
CHECK_DIR_tfm_part := $(PART_DIR)
CHECK_DIR_bomet_tfm := $(TOP_DIR)
latest_def = $(shell ls -t $(CHECK_DIR_$(1))/[0-9]_*.def 2>/dev/null | head -n 1)
# The top reads its release's partition view, whose pins the release's own layout drew.
CHECK_LEFS_tfm_part = $(tfm_part_MACRO_LEFS)
CHECK_LEFS_bomet_tfm = $(TOP_MACRO_LEFS)
$(foreach level,$(LEVELS),$(eval CHECK_DEF_$(level) ?= $(call latest_def,$(level))))

define export_rule
export-$(1):
	@test -n "$$(CHECK_DEF_$(1))" || { echo "FAIL  no DEF under $(CHECK_DIR_$(1))"; exit 1; }
	mkdir -p $(CHECKS)/export
	rm -f $(CHECKS)/export/$(1).*
	PLATFORM=$(PLATFORM) DEF=$$(CHECK_DEF_$(1)) NETLIST_OUT=$(CHECKS)/export/$(1).v \
	  FLOW_SPEF=$$(wildcard $$(basename $$(CHECK_DEF_$(1))).spef) MACRO_LEFS="$$(CHECK_LEFS_$(1))" \
	  LIBS_slow="$$($(1)_LIBS_slow)" LIBS_fast="$$($(1)_LIBS_fast)" \
	  $(PNR) -log $(CHECKS)/export/$(1).log scripts/export_level.tcl > /dev/null
	@echo "export-$(1): netlist from $$(CHECK_DEF_$(1)), parasitics $$$$(cat $(CHECKS)/export/$(1).parasitics)"
endef
$(foreach level,$(LEVELS),$(eval $(call export_rule,$(level))))

# SCAN SHIFT
# The cells are modelled from the typical Liberty's functions, with
# nonblocking flops, so a clock through buffers or gates cannot race its data.
SCAN_SIM = $(SIM) sim -f {files} --top {top} --seed 1 --threads $(THREADS) --timescale 1ns/1ps
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty $(STD_LIBS_typ) --simulate '$(SCAN_SIM)'

# Release 1.2 adds spares only, so its chains must be release 1.1's.
SCAN_LENGTHS_tfm_part_1.2 := 948,949
SCAN_LENGTHS_bomet_tfm_1.2 := 948,949,948,949,948,949,948,949,1865,1865,1865,1867
# Release 1.3's hold register is on no chain, so its chains must be release 1.2's.
SCAN_LENGTHS_tfm_part_1.3 := $(SCAN_LENGTHS_tfm_part_1.2)
SCAN_LENGTHS_bomet_tfm_1.3 := $(SCAN_LENGTHS_bomet_tfm_1.2)
# Release 1.4's chains, stitched anew, hold every register, the strobe hold's among them.
SCAN_LENGTHS_tfm_part_1.4 := 950,951
SCAN_LENGTHS_bomet_tfm_1.4 := 950,951,950,951,950,951,950,951,1866,1867,1867,1867
# The derivative's chains take its one new partition register and fourteen new top registers.
SCAN_LENGTHS_tfm_part_1.5 := 951,951
SCAN_LENGTHS_bomet_tfm_1.5 := 951,951,951,951,951,951,951,951,1870,1870,1870,1871

check-scan: export-tfm_part export-bomet_tfm
	mkdir -p $(CHECKS)
	{ $(SCAN_SHIFT) --netlist $(CHECKS)/export/tfm_part.v --top tfm_part --chains 2 --work $(CHECKS)/scan/tfm_part \
	    $(if $(SCAN_LENGTHS_tfm_part_$(RELEASE)),--lengths $(SCAN_LENGTHS_tfm_part_$(RELEASE))) && \
	  $(SCAN_SHIFT) --netlist $(CHECKS)/export/bomet_tfm.v --netlist $(CHECKS)/export/tfm_part.v --top bomet_tfm \
	    --chains 12 --work $(CHECKS)/scan/bomet_tfm \
	    $(if $(SCAN_LENGTHS_bomet_tfm_$(RELEASE)),--lengths $(SCAN_LENGTHS_bomet_tfm_$(RELEASE))); } | tee $(CHECKS)/scan.txt

test-scan:
	$(SCAN_SHIFT) --netlist tests/cases/scan_shift_bad/bad.v --top scan_pair --chains 2 --work $(CHECKS)/scan/bad \
	  --expect-failure "FAIL  chain 1:"
	$(SCAN_SHIFT) --netlist tests/cases/scan_shift_bad/bad.v --top scan_pair --chains 2 --work $(CHECKS)/scan/bad_lengths \
	  --lengths 3,4 --expect-failure "FAIL  chain lengths 3,3, not 3,4"

# UNKNOWN CONTROL OUTPUTS
# The RTL runs with the kit's model of the clock gate cell, whose timing
# checks are off.
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_SIM = $(SIM) sim -f {files} --top {top} --seed 1 --threads $(THREADS) --timescale 1ns/1ps -nospecify {plusargs}
XCHECK = $(PYTHON) scripts/xcheck.py --cell-model $(CELL_MODELS)/sg13g2_udp.v --cell-model $(CELL_MODELS)/sg13g2_stdcell.v \
  --simulate '$(XCHECK_SIM)' --cycles 8000

# Release 1.1's bench, which release 1.2 keeps, reads the patched copy's cases.
XCHECK_CASES_1.1 = cases=$(ECO_TREE)/tests/cases
XCHECK_TREE_1.1 = $(ECO_TREE_STAMP)
XCHECK_CASES_1.2 = $(XCHECK_CASES_1.1)
XCHECK_TREE_1.2 = $(XCHECK_TREE_1.1)
XCHECK_CASES_1.3 = cases=$(METAL_TREE)/tests/cases
XCHECK_TREE_1.3 = $(METAL_TREE_STAMP)
XCHECK_CASES_1.4 = cases=$(POWER_TREE)/tests/cases
XCHECK_TREE_1.4 = $(POWER_TREE_STAMP)
XCHECK_CASES_1.5 = cases=$(TWOK_TREE)/tests/cases/2k
XCHECK_TREE_1.5 = $(TWOK_TREE_STAMP)

check-xcheck: $(XCHECK_TREE_$(RELEASE))
	mkdir -p $(CHECKS)
	$(XCHECK) --design $(DESIGN_JSON_$(RELEASE)) --test "test=early $(XCHECK_CASES_$(RELEASE))" \
	  --test "test=registers $(XCHECK_CASES_$(RELEASE))" --work $(CHECKS)/xcheck | tee $(CHECKS)/xcheck.txt

test-xcheck:
	$(XCHECK) --test test=early --work $(CHECKS)/xcheck_bad --edit tests/cases/xcheck_bad/edit.json \
	  --expect-failure "unknown values (u_adc.EN)"

# FLAT TIMING
# Two sessions for each mode and corner, the first of which picks the port
# budgets' reference register from the top's own registers. The partition's
# instances take its netlist and SPEF, and the clock is propagated once the
# top has a tree.
FLAT_LIBS_slow := $(STD_LIBS_slow) $(PLATFORM)/lib/$(tfm_part_SRAM)_$(SRAM_SUFFIX_slow).lib \
  $(PLATFORM)/lib/$(IMAGE_SRAM)_$(SRAM_SUFFIX_slow).lib views/rxadc16_$(CORNER_NAME_slow).lib
FLAT_LIBS_fast := $(STD_LIBS_fast) $(PLATFORM)/lib/$(tfm_part_SRAM)_$(SRAM_SUFFIX_fast).lib \
  $(PLATFORM)/lib/$(IMAGE_SRAM)_$(SRAM_SUFFIX_fast).lib views/rxadc16_$(CORNER_NAME_fast).lib
FLAT_SDC_func := constraints/bomet_tfm.sdc
FLAT_SDC_shift := constraints/bomet_tfm_shift.sdc
clock_tree = $(if $(filter 1_% 2_% 3_%,$(notdir $(1))),0,1)

# $(1) folder, $(2) top netlist, $(3) partition netlist, $(4) SPEF stems, $(5) SDC of func, $(6) of shift, $(7) tree
define flat_runs
	rm -rf $(1) && mkdir -p $(1)
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  export MODE=$(mode) CORNER=$(corner) LIBS="$(FLAT_LIBS_$(corner))" TOP_NETLIST=$(strip $(2)) PART_NETLIST=$(strip $(3)) \
	  TOP_SPEF=$(word 1,$(4))_$(corner).spef PART_SPEF=$(word 2,$(4))_$(corner).spef \
	  SDC=$(strip $(if $(filter func,$(mode)),$(5),$(6))) CLOCK_TREE=$(strip $(7)) SUMMARY=$(1)/$(mode)_$(corner).txt \
	  REFERENCE=$(1)/$(mode)_$(corner).reference; \
	  STEP=reference $(PNR) -log $(1)/$(mode)_$(corner)_reference.log scripts/flat_timing.tcl > /dev/null || true; \
	  STEP=timing $(PNR) -log $(1)/$(mode)_$(corner).log scripts/flat_timing.tcl > /dev/null || true;))
endef

check-flat-timing: export-tfm_part export-bomet_tfm
	$(call flat_runs,$(CHECKS)/flat,$(CHECKS)/export/bomet_tfm.v,$(CHECKS)/export/tfm_part.v,\
	  $(CHECKS)/export/bomet_tfm $(CHECKS)/export/tfm_part,$(FLAT_SDC_func),$(FLAT_SDC_shift),\
	  $(call clock_tree,$(CHECK_DEF_bomet_tfm)))
	$(PYTHON) scripts/flat_timing_summary.py --folder $(CHECKS)/flat | tee $(CHECKS)/flat_timing.txt

# The case's clock is marked built, so that a reference register is picked
# which its constraints, having no port budgets from the mean arrival, do not take.
test-flat-timing:
	$(call flat_runs,$(CHECKS)/flat_bad,tests/cases/flat_timing_bad/top.v,tests/cases/flat_timing_bad/part.v,\
	  tests/cases/flat_timing_bad/top tests/cases/flat_timing_bad/part,tests/cases/flat_timing_bad/case.sdc,\
	  tests/cases/flat_timing_bad/case.sdc,1)
	$(PYTHON) scripts/flat_timing_summary.py --folder $(CHECKS)/flat_bad --expect-failure "func slow setup WNS" \
	  --expect-failure "func fast: the constraints took the reference none"

# ALL
# The layout checks of the top come from scripts/checks.mk.
# The layout checks need only the built layouts; the analog supplies' check
# reads the sign-off run's drop analysis too.
.PHONY: project-checks project-checks-layout project-check-tests
project-checks: project-checks-layout check-analog-em
project-checks-layout: check-scan check-xcheck check-flat-timing check-adc-keepout check-antenna
project-check-tests: test-scan test-xcheck test-flat-timing test-adc-keepout test-analog-em test-antenna
