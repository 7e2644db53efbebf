# RELEASE 1.2 EQUIVALENCE
# Each level's release 1.2 netlist, written from its final DEF, against a reference read from its RTL: the
# partition's from release 1.0's, the top's from release 1.1's patched copy. The synthesis stages that guide the
# search are copied in from the level the spares were added to, since eqcheck reads nothing through a link or
# outside the level's folder.
.PHONY: equiv-spare equiv-tfm_part_spare equiv-bomet_tfm_spare

equiv-spare: equiv-tfm_part_spare .WAIT equiv-bomet_tfm_spare

# $(1) level, $(2) the level whose synthesis it keeps, $(3) top module, $(4) the reference's sources, $(5) what
# the reference waits for
define spare_equiv_rules
$(BUILD)/$(1)/equiv/6_final.v: $(call stamp,$(1),finish) scripts/write_netlist.tcl scripts/drop_ports.py
	mkdir -p $(BUILD)/$(1)/equiv
	PLATFORM=$(PLATFORM) MACRO_LEFS="$($(1)_MACRO_LEFS)" DEF=$(BUILD)/$(1)/6_final.def \
	NETLIST=$(BUILD)/$(1)/equiv/6_final_scan.v \
	$(PNR) -log $(BUILD)/$(1)/equiv/6_final_netlist.log scripts/write_netlist.tcl > /dev/null
	$(PYTHON) scripts/drop_ports.py --top $(3) --port scan_out $(BUILD)/$(1)/equiv/6_final_scan.v $$@

$(BUILD)/$(1)/equiv/reference.v: $(5)
	mkdir -p $(BUILD)/$(1)/equiv $(BUILD)/$(1)/synth
	rm -rf $(BUILD)/$(1)/synth/stages
	cp -r $(BUILD)/$(2)/synth/stages $(BUILD)/$(1)/synth/stages
	gatesyn ref --top $(3) $(addprefix --lib ,$($(1)_LIBS_slow)) --remove-port scan_out -o $$@ \
	  $(4) > $(BUILD)/$(1)/equiv/reference.log 2>&1

equiv-$(1): $(BUILD)/$(1)/equiv/6_final.v $(BUILD)/$(1)/equiv/reference.v
	$$(call equiv_job,$(1),6_final,equiv/reference.v,equiv/6_final.v,scan_en: 0,$(3))
	$$(call equiv_run,$(1),6_final,0)
endef

$(eval $(call spare_equiv_rules,tfm_part_spare,tfm_part,tfm_part,$(call equiv_sources,tfm_part),$(call stamp,tfm_part,synth)))
# The patched sources exist only once make has written the tree, so their list is expanded when the recipe runs.
$(eval $(call spare_equiv_rules,bomet_tfm_spare,bomet_tfm_eco,bomet_tfm,$$(ECO_EQUIV_SOURCES),$(ECO_SYNTH_STAMP) $(call stamp,tfm_part_spare,abstract) | $(ECO_TREE_STAMP)))
