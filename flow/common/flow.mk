BUILD ?= build

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

macro_lefs = $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
slow_libs = $(CELL_SLOW_LIB) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
typ_libs = $(CELL_TYP_LIB) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
fast_libs = $(CELL_FAST_LIB) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

layout_env = DESIGN=$(1) OUT=$(BUILD)/$(1) FLOW_COMMON=flow/common BLOCK_DIR=flow/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  MACRO_LEFS="$(call macro_lefs,$(1))" LIB_FILES="$(call slow_libs,$(1))" \
  TYP_LIB_FILES="$(call typ_libs,$(1))" FAST_LIB_FILES="$(call fast_libs,$(1))" \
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
# Every stage's database stays, so that a later run can restart from it.
.SECONDARY:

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

$(call block_files,3_2_resize.md5): $(BUILD)/%/3_2_resize.md5: $(BUILD)/%/3_1_place.odb flow/common/scan_stitch.tcl \
    flow/common/report.tcl flow/$$*/resize.tcl FORCE
	$(call stamp)

# CLOCK TREE
$(call block_files,4_1_cts.md5): $(BUILD)/%/4_1_cts.md5: $(BUILD)/%/3_2_resize.odb flow/common/setup.tcl \
    flow/common/clock_tree.tcl flow/common/report.tcl flow/$$*/setup.tcl flow/$$*/cts.tcl \
    $$($$*_SDC) $$($$*_SDC_SOURCES) FORCE
	$(call stamp,$(call fast_libs,$*))

# ROUTING
$(call block_files,5_1_grt.md5): $(BUILD)/%/5_1_grt.md5: $(BUILD)/%/4_1_cts.odb flow/common/setup.tcl \
    flow/common/routing.tcl flow/common/report.tcl flow/$$*/setup.tcl flow/$$*/grt.tcl \
    $$($$*_SDC) $$($$*_SDC_SOURCES) FORCE
	$(call stamp)

$(call block_files,5_2_route.md5): $(BUILD)/%/5_2_route.md5: $(BUILD)/%/5_1_grt.odb flow/common/routing.tcl \
    flow/$$*/route.tcl FORCE
	$(call stamp)

# FINAL
$(call block_files,6_final.md5): $(BUILD)/%/6_final.md5: $(BUILD)/%/5_2_route.odb flow/common/report.tcl flow/$$*/final.tcl FORCE
	$(call stamp)

# Every layout stage runs the block's script named after it (2_1_floorplan runs floorplan.tcl, 6_final runs final.tcl).
define layout_stage_rule
$(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.md5
	$$(call run_layout,$$(call layout_env,$(1)),flow/$(1)/$$(lastword $$(subst _, ,$$*)).tcl,$(BUILD)/$(1)/logs/$$*.log)
endef
$(foreach block,$(LAYOUT_BLOCKS),$(eval $(call layout_stage_rule,$(block))))

# GDS
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
macro_gds = $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(call block_files,6_final.gds): $(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(BUILD)/$*/6_final.def -rd gds_file=$@ -rd top=$* \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd lef_files="$(TECH_LEF) $(SC_LEF) $(call macro_lefs,$*)" \
	  -rd cell_gds="$(CELL_GDS) $(call macro_gds,$*)" > $(BUILD)/$*/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/gds.log; rm -f $@; exit 1; }

# TIMING REPORTS
# Each corner is timed in a session of its own, with the parasitics that the stage has.
stage_parasitics = $(if $(filter 4_%,$(1)),placement,$(if $(filter 5_1_%,$(1)),global_route,extracted))

define timing_report_rule
$(BUILD)/$(1)/reports/timing_%_slow.rpt $(BUILD)/$(1)/reports/timing_%_fast.rpt: $(BUILD)/$(1)/%.odb \
    flow/common/timing_report.tcl
	$$(call run_layout,$$(call layout_env,$(1)) STAGE=$$* CORNER=slow PARASITICS=$$(call stage_parasitics,$$*),flow/common/timing_report.tcl,$(BUILD)/$(1)/logs/timing_$$*_slow.log)
	$$(call run_layout,$$(call layout_env,$(1)) STAGE=$$* CORNER=fast PARASITICS=$$(call stage_parasitics,$$*),flow/common/timing_report.tcl,$(BUILD)/$(1)/logs/timing_$$*_fast.log)
endef
$(foreach block,$(LAYOUT_BLOCKS),$(eval $(call timing_report_rule,$(block))))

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

# ABSTRACT AND TIMING VIEWS
define abstract_rule
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/6_final.odb flow/common/abstract.tcl
	$$(call run_layout,$$(call layout_env,$(1)) STAGE=6_final,flow/common/abstract.tcl,$(BUILD)/$(1)/logs/abstract.log)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/6_final.odb flow/common/views.tcl $$($(1)_VIEW_SDC) $$($(1)_SDC_SOURCES)
	$$(call run_layout,$$(call layout_env,$(1)) CORNER=$$* VIEW_SDC=$$($(1)_VIEW_SDC),flow/common/views.tcl,$(BUILD)/$(1)/logs/view_$$*.log)
endef
$(foreach block,$(LAYOUT_BLOCKS),$(eval $(call abstract_rule,$(block))))

# PICTURE
$(call block_files,layout.png): $(BUILD)/%/layout.png: $(BUILD)/%/6_final.odb flow/common/picture.tcl
	env $(call layout_env,$*) DEF_FILE=$(BUILD)/$*/6_final.def IMAGE=$@ IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }

doc/images/%.png: $(BUILD)/%/layout.png flow/common/shrink_png.py
	@mkdir -p $(@D)
	klayout -zz -r flow/common/shrink_png.py -rd source=$< -rd target=$@

# TARGETS
block_steps = synth floorplan place checks cts route final views timing picture abstract ci equivalence \
  equivalence-placed equivalence-final
.PHONY: $(foreach step,$(block_steps),$(addprefix $(step)-,$(LAYOUT_BLOCKS)))
$(addprefix synth-,$(LAYOUT_BLOCKS)): synth-%: $(BUILD)/%/1_synth.v
$(addprefix floorplan-,$(LAYOUT_BLOCKS)): floorplan-%: $(BUILD)/%/2_3_pdn.odb
$(addprefix place-,$(LAYOUT_BLOCKS)): place-%: $(BUILD)/%/3_2_resize.odb
	@cat $(BUILD)/$*/reports/place.rpt
$(addprefix checks-,$(LAYOUT_BLOCKS)): checks-%: $(BUILD)/%/reports/checks.pass
$(addprefix cts-,$(LAYOUT_BLOCKS)): cts-%: $(BUILD)/%/4_1_cts.odb
	@cat $(BUILD)/$*/reports/cts.rpt
$(addprefix route-,$(LAYOUT_BLOCKS)): route-%: $(BUILD)/%/5_2_route.odb
$(addprefix final-,$(LAYOUT_BLOCKS)): final-%: $(BUILD)/%/6_final.odb $(BUILD)/%/6_final.gds
	@cat $(BUILD)/$*/reports/final.rpt
$(addprefix views-,$(LAYOUT_BLOCKS)): views-%: $(BUILD)/%/6_final.gds $(BUILD)/%/$$*.lef \
    $(foreach corner,slow typ fast,$(BUILD)/%/$$*_$(corner).lib)
$(addprefix timing-,$(LAYOUT_BLOCKS)): timing-%: $(foreach stage,4_1_cts 5_1_grt 6_final,$(BUILD)/%/reports/timing_$(stage)_slow.rpt)
	@cat $(foreach stage,4_1_cts 5_1_grt 6_final,$(BUILD)/$*/reports/timing_$(stage)_*.rpt)
$(addprefix picture-,$(LAYOUT_BLOCKS)): picture-%: doc/images/%.png
$(addprefix abstract-,$(LAYOUT_BLOCKS)): abstract-%: $(BUILD)/%/$$*.lef
$(addprefix ci-,$(LAYOUT_BLOCKS)): ci-%: checks-% equivalence-placed-%

$(addprefix equivalence-,$(LAYOUT_BLOCKS)): equivalence-%: $(BUILD)/%/1_synth.v
	$(call run_equivalence,$*,$(realpath $(BUILD))/$*/equivalence_synth,$(addprefix -I ,$($*_INCLUDES)) $($*_FILES),$(BUILD)/$*/1_synth.v,$(BUILD)/$*/synth/stages,$(call slow_libs,$*),$($*_CLOCK))

$(addprefix equivalence-placed-,$(LAYOUT_BLOCKS)): equivalence-placed-%: $(BUILD)/%/3_2_resize.odb flow/common/remove_ports.py
	$(call run_equivalence,$*,$(realpath $(BUILD))/$*/equivalence_placed,$(addprefix -I ,$($*_INCLUDES)) $($*_FILES),$(BUILD)/$*/3_2_resize.v,$(BUILD)/$*/synth/stages,$(call slow_libs,$*),$($*_CLOCK),$($*_SCAN_CONSTANTS),$($*_SCAN_OUTPUTS))

$(addprefix equivalence-final-,$(LAYOUT_BLOCKS)): equivalence-final-%: $(BUILD)/%/6_final.odb flow/common/remove_ports.py
	$(call run_equivalence,$*,$(realpath $(BUILD))/$*/equivalence_final,$(addprefix -I ,$($*_INCLUDES)) $($*_FILES),$(BUILD)/$*/6_final.v,$(BUILD)/$*/synth/stages,$(call slow_libs,$*),$($*_CLOCK),$($*_SCAN_CONSTANTS),$($*_SCAN_OUTPUTS))
