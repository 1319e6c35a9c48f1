# Functional ECOs of a routed level
# Release 1.1 changes the top and release 1.2 the partition. Each release's sources are a copy
# of rtl/, tb/ and the run lists with the patches in eco/ applied in order; its changed level is
# synthesized from them, compared with release 1.0's netlist cone end by cone end, and its
# changed cones are copied into 1.0's routed database of that level, whose other cells stay
# where they are.

ECO_COPIED := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tests/cases/*.txt))

# Patched sources
# $(call patched_sources,FOLDER,PATCHES,MORE FILES) gives FOLDER/applied, the copy of the sources
# and of MORE FILES with the patches applied in the order given. The copy is made again when a
# patch or a copied file changes.
define patched_sources
$(call signature,$(1).sha,$(2) $(ECO_COPIED) $(3),)

$(1)/applied: $(1).sha
	@rm -rf $(1) && mkdir -p $(1)
	@cp --parents $(ECO_COPIED) $(3) $(1)/
	@for patch in $(2); do \
	  echo "patch -d $(1) -p1 < $$$$patch"; \
	  patch -d $(1) -p1 --batch --no-backup-if-mismatch --forward --quiet < $$$$patch || exit 1; \
	done
	@touch $$@
endef

RELEASE_1_1_PATCHES := eco/release_1_1.patch
RELEASE_1_2_PATCHES := $(RELEASE_1_1_PATCHES) eco/release_1_2.patch
RELEASE_1_3_PATCHES := $(RELEASE_1_2_PATCHES) eco/release_1_3.patch
RELEASE_1_1_SRC := $(BUILD)/skimmer_cal_eco/src
RELEASE_1_2_SRC := $(BUILD)/release_1_2/src
RELEASE_1_3_SRC := $(BUILD)/release_1_3/src
$(eval $(call patched_sources,$(RELEASE_1_1_SRC),$(RELEASE_1_1_PATCHES)))
$(eval $(call patched_sources,$(RELEASE_1_2_SRC),$(RELEASE_1_2_PATCHES)))

# Release 1.3 changes the top's shift constraints too
$(eval $(call patched_sources,$(RELEASE_1_3_SRC),$(RELEASE_1_3_PATCHES),$(sort $(wildcard constraints/*.sdc))))

# Slow-corner cell functions for the cone comparison
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

# $(call functional_eco,ECO,LEVEL,LEFS,SETTINGS,PREFIX,INPUTS)
# ECO names the change (build/ECO, with the patched level synthesized as ECO), LEVEL the routed
# level it starts from, LEFS the cells and macros of that level, SETTINGS the ECO stage's
# settings, PREFIX the names of the new cells and nets and INPUTS the files that SETTINGS name. The edits come from comparing
# 1.0's synthesized netlist of LEVEL with the patched one, and are built from the patched
# netlist where the layout does not compute a cone already. The ECO stage then runs on 1.0's
# routed database after its timing ECO stage (RESULTS/6_eco.odb), and writes ECO.odb, .def,
# .gds, .v, .spef and .sdc to build/ECO/final, its reports to build/ECO/reports.
define functional_eco
$(BUILD)/$(1)/patch/edits.tcl $(BUILD)/$(1)/patch/patch.json &: $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(2)/synth/$(2).v \
  $(BUILD)/$(2)/final/$(2).v flow/common/eco_patch.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/common/eco_patch.py --old $(BUILD)/$(2)/synth/$(2).v --new $(BUILD)/$(1)/synth/$(1).v \
	  --layout $(BUILD)/$(2)/final/$(2).v $(addprefix --lef ,$(3)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --prefix $(5) --tcl $(BUILD)/$(1)/patch/edits.tcl.new --report $(BUILD)/$(1)/patch/patch.json \
	  > $$(@D)/patch.log 2>&1 || { tail -20 $$(@D)/patch.log; exit 1; }
	@grep -v "changed u_" $$(@D)/patch.log
	@mv -f $(BUILD)/$(1)/patch/edits.tcl.new $(BUILD)/$(1)/patch/edits.tcl

$(call signature,$(BUILD)/$(1)/stage.sha,$(BUILD)/$(1)/patch/edits.tcl flow/common/functional_eco.tcl tools/eco_hold_repair.tcl \
  flow/common/port_references.tcl flow/common/clock_cells.tcl $(BUILD)/$(2)/place/eco.odb $(6),$(4))

$(addprefix $(BUILD)/$(1)/final/$(1),.odb .def .gds .v .spef .sdc) &: $(BUILD)/$(1)/stage.sha \
  $(addprefix $(BUILD)/$(2)/final/$(2),.def .gds .v .spef .sdc) $(6)
	@mkdir -p $(BUILD)/$(1)/final $(BUILD)/$(1)/reports
	@echo "functional ECO of $(2), log in $(BUILD)/$(1)/eco.log"
	$$(call ORFS,$(2)) run RUN_SCRIPT=$(abspath flow/common/functional_eco.tcl) RUN_LOG_NAME_STEM=7_functional_eco \
	  ECO_NAME=$(1) ECO_EDITS=$(abspath $(BUILD)/$(1)/patch/edits.tcl) ECO_RESULTS=$(abspath $(BUILD)/$(1)/final) \
	  ECO_REPORTS=$(abspath $(BUILD)/$(1)/reports) $(4) > $(BUILD)/$(1)/eco.log 2>&1 || { tail -40 $(BUILD)/$(1)/eco.log; exit 1; }
	@grep "^functional eco:" $(BUILD)/$(1)/reports/eco.txt

.PHONY: eco-patch-$(1) final-$(1)
eco-patch-$(1): $(BUILD)/$(1)/patch/edits.tcl
final-$(1): $(addprefix $(BUILD)/$(1)/final/$(1),.odb .def .gds .v .spef .sdc)
endef
