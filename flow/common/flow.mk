BUILD ?= build

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

macro_lefs = $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
slow_libs = $(CELL_SLOW_LIB) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

layout_env = DESIGN=$(1) OUT=$(BUILD)/$(1) FLOW_COMMON=flow/common BLOCK_DIR=flow/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  MACRO_LEFS="$(call macro_lefs,$(1))" LIB_FILES="$(call slow_libs,$(1))" \
  SDC_FILE=$($(1)_SDC) NETLIST=$(BUILD)/$(1)/1_synth.v

# STAMPS
# Each stage depends on a digest of its inputs, which is rewritten only when their content changes,
# so that make restarts from the first stage whose inputs really differ.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^) $(1) /dev/null; echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:
.SECONDEXPANSION:
.DELETE_ON_ERROR:

block_files = $(foreach block,$(LAYOUT_BLOCKS),$(BUILD)/$(block)/$(1))

# SYNTHESIS
$(call block_files,1_synth.md5): $(BUILD)/%/1_synth.md5: $$($$*_FILES) $$($$*_SDC) $$($$*_SDC_SOURCES) $(SYNTH_SCRIPT) \
    tools/tools.mk FORCE
	@test -n "$($*_FILES)" || { echo "no RTL file list for $*"; exit 1; }
	@test -n "$($*_SDC)" || { echo "no constraints for $*"; exit 1; }
	$(call stamp,$(call slow_libs,$*),$($*_INCLUDES))

$(call block_files,1_synth.v): $(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.md5
	$(call run_synthesis,$*,$(BUILD)/$*/synth,$($*_FILES),$($*_INCLUDES),$($*_SDC),$(call slow_libs,$*),$@)

# FLOORPLAN
$(call block_files,2_1_floorplan.md5): $(BUILD)/%/2_1_floorplan.md5: $(BUILD)/%/1_synth.v flow/common/setup.tcl \
    flow/$$*/setup.tcl flow/$$*/floorplan.tcl FORCE
	$(call stamp,$(call macro_lefs,$*))

$(call block_files,2_2_scan.md5): $(BUILD)/%/2_2_scan.md5: $(BUILD)/%/2_1_floorplan.odb flow/common/scan_swap.tcl \
    flow/$$*/scan.tcl FORCE
	$(call stamp)

$(call block_files,2_3_pdn.md5): $(BUILD)/%/2_3_pdn.md5: $(BUILD)/%/2_2_scan.odb flow/$$*/pdn.tcl FORCE
	$(call stamp)

# PLACEMENT
$(call block_files,3_1_place.md5): $(BUILD)/%/3_1_place.md5: $(BUILD)/%/2_3_pdn.odb flow/common/sdc_check.tcl \
    flow/$$*/place.tcl $$($$*_SDC) $$($$*_SDC_SOURCES) FORCE
	$(call stamp)

$(call block_files,3_2_resize.md5): $(BUILD)/%/3_2_resize.md5: $(BUILD)/%/3_1_place.odb flow/$$*/resize.tcl FORCE
	$(call stamp)

# Every layout stage runs the block's script named after it (2_1_floorplan runs floorplan.tcl).
define layout_stage_rule
$(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.md5
	$$(call run_layout,$$(call layout_env,$(1)),flow/$(1)/$$(word 3,$$(subst _, ,$$*)).tcl,$(BUILD)/$(1)/logs/$$*.log)
endef
$(foreach block,$(LAYOUT_BLOCKS),$(eval $(call layout_stage_rule,$(block))))

# CHECKS
# The placed block is checked once under the flow's constraints and once under each mode's, and
# fails if any of them fails.
$(call block_files,reports/checks.pass): $(BUILD)/%/reports/checks.pass: $(BUILD)/%/3_2_resize.odb flow/common/checks.tcl \
    flow/common/sdc_check.tcl $$($$*_SDC) $$($$*_MODE_SDCS) $$($$*_SDC_SOURCES)
	@rm -f $@
	@mkdir -p $(BUILD)/$*/logs
	@status=0; \
	for sdc in $($*_SDC) $($*_MODE_SDCS); do \
	  name=$$(basename $$sdc .sdc); \
	  env $(call layout_env,$*) SDC_FILE=$$sdc CHECK_NAME=$$name STAGE=3_2_resize \
	    $(ROUTER_RUN) flow/common/checks.tcl > $(BUILD)/$*/logs/checks_$$name.log 2>&1 || status=1; \
	  echo "== $$sdc"; \
	  cat $(BUILD)/$*/reports/checks_$$name.rpt 2>/dev/null || { tail -20 $(BUILD)/$*/logs/checks_$$name.log; status=1; }; \
	done; \
	test $$status = 0
	@touch $@

# ABSTRACT
define abstract_rule
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/3_2_resize.odb flow/common/abstract.tcl
	$$(call run_layout,$$(call layout_env,$(1)) STAGE=3_2_resize,flow/common/abstract.tcl,$(BUILD)/$(1)/logs/abstract.log)
endef
$(foreach block,$(LAYOUT_BLOCKS),$(eval $(call abstract_rule,$(block))))

# PICTURE
$(call block_files,layout.png): $(BUILD)/%/layout.png: $(BUILD)/%/3_2_resize.odb flow/common/picture.tcl
	env $(call layout_env,$*) DEF_FILE=$(BUILD)/$*/3_2_resize.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }

# TARGETS
.PHONY: $(foreach step,synth floorplan place checks picture abstract ci equivalence,$(addprefix $(step)-,$(LAYOUT_BLOCKS)))
$(addprefix synth-,$(LAYOUT_BLOCKS)): synth-%: $(BUILD)/%/1_synth.v
$(addprefix floorplan-,$(LAYOUT_BLOCKS)): floorplan-%: $(BUILD)/%/2_3_pdn.odb
$(addprefix place-,$(LAYOUT_BLOCKS)): place-%: $(BUILD)/%/3_2_resize.odb
	@cat $(BUILD)/$*/reports/place.rpt
$(addprefix checks-,$(LAYOUT_BLOCKS)): checks-%: $(BUILD)/%/reports/checks.pass
$(addprefix picture-,$(LAYOUT_BLOCKS)): picture-%: $(BUILD)/%/layout.png
$(addprefix abstract-,$(LAYOUT_BLOCKS)): abstract-%: $(BUILD)/%/$$*.lef
$(addprefix ci-,$(LAYOUT_BLOCKS)): ci-%: checks-% equivalence-placed-%

$(addprefix equivalence-,$(LAYOUT_BLOCKS)): equivalence-%: $(BUILD)/%/1_synth.v
	$(call run_equivalence,$*,$(realpath $(BUILD))/$*/equivalence_synth,$(addprefix -I ,$($*_INCLUDES)) $($*_FILES),$(BUILD)/$*/1_synth.v,$(BUILD)/$*/synth/stages,$(call slow_libs,$*),$($*_CLOCK))

$(addprefix equivalence-placed-,$(LAYOUT_BLOCKS)): equivalence-placed-%: $(BUILD)/%/3_2_resize.odb
	$(call run_equivalence,$*,$(realpath $(BUILD))/$*/equivalence_placed,$(addprefix -I ,$($*_INCLUDES)) $($*_FILES),$(BUILD)/$*/3_2_resize.v,$(BUILD)/$*/synth/stages,$(call slow_libs,$*),$($*_CLOCK),$($*_SCAN_CONSTANTS))
