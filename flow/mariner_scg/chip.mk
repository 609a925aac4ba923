# CHIP FLOOR PLAN
# Included by the top Makefile after tools/chip.mk, which sets CHIP_ROUTER.
ifndef CHIP_ROUTER
$(error CHIP_ROUTER is not set: include tools/chip.mk before flow/mariner_scg/chip.mk)
endif

CHIP_FLOW_DIR := $(abspath flow/mariner_scg)
CHIP_RESULTS ?= $(abspath build/mariner_scg)
CHIP_NETLIST ?= $(CHIP_RESULTS)/1_synth.v
CHIP_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_VIEWER ?= openroad -no_init -exit
CHIP_IMAGE_WIDTH ?= 800

# PARTITION VIEWS
# The partition's own abstract is used once its flow has written one. Until
# then a placeholder of the planned outline stands in, so that the chip can be
# planned, and every run says so.
PARTITION_WIDTH ?= 1920
PARTITION_HEIGHT ?= 660
PARTITION_BUILD ?= $(abspath build/scg_sector)
PARTITION_LEF ?= $(wildcard $(PARTITION_BUILD)/scg_sector.lef)
PARTITION_DEF ?= $(firstword $(wildcard $(PARTITION_BUILD)/6_final.def $(PARTITION_BUILD)/3_2_resize.def))
PARTITION_VERILOG ?= $(wildcard $(PARTITION_BUILD)/1_synth.v)
PARTITION_MACRO_LEFS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
ifeq ($(PARTITION_LEF),)
PARTITION_LEF := $(CHIP_RESULTS)/abstract/scg_sector.lef
CHIP_PLACEHOLDER := 1
$(warning chip floorplan uses a placeholder scg_sector of $(PARTITION_WIDTH) x $(PARTITION_HEIGHT) um)
endif

# The partition's timing views once its flow has written them, else views of
# the placed partition written here, one corner a session.
PARTITION_DB ?= $(PARTITION_BUILD)/3_2_resize.odb
PARTITION_SDC ?= constraints/scg_sector_view.sdc
SRAM_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PARTITION_SRAMS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
partition_view = $(or $(wildcard $(PARTITION_BUILD)/scg_sector_$(1).lib),$(CHIP_RESULTS)/views/scg_sector_$(1).lib)
CHIP_PARTITION_SLOW_LIB := $(call partition_view,slow)
CHIP_PARTITION_FAST_LIB := $(call partition_view,fast)
PARTITION_VIEW_LIBS_slow = $(CHIP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(PARTITION_SRAMS),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
PARTITION_VIEW_LIBS_fast = $(CHIP_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(PARTITION_SRAMS),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)

CHIP_ENV = CHIP_FLOW_DIR=$(CHIP_FLOW_DIR) CHIP_RESULTS=$(CHIP_RESULTS) \
  CHIP_NETLIST=$(abspath $(CHIP_NETLIST)) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
  PLATFORM_DIR=$(CHIP_PLATFORM_DIR) PARTITION_BUILD=$(PARTITION_BUILD) CHIP_SDC=$(abspath $(CHIP_SDC)) \
  CHIP_PARTITION_LIB=$(CHIP_PARTITION_SLOW_LIB) CHIP_PARTITION_FAST_LIB=$(CHIP_PARTITION_FAST_LIB)
CHIP_LEFS = $(CHIP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHIP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(CHIP_PLATFORM_DIR)/lef/sg13g2_io.lef $(CHIP_PLATFORM_DIR)/lef/bondpad_70x70.lef $(PARTITION_LEF)
CHIP_COMMON = $(CHIP_FLOW_DIR)/settings.tcl $(CHIP_FLOW_DIR)/geometry.tcl $(PARTITION_LEF)

.PHONY: chip-synth chip-equivalence chip-equivalence-final chip-views chip-abstract chip-floorplan chip-pads chip-grid chip-place chip-cts chip-grt chip-route chip-final chip-gds chip-timing chip-image chip-check chip-clean

ifdef CHIP_PLACEHOLDER
$(PARTITION_LEF): $(CHIP_FLOW_DIR)/partition_abstract.py
	mkdir -p $(dir $@)
	python3 $< --width $(PARTITION_WIDTH) --height $(PARTITION_HEIGHT) \
	  $(if $(wildcard $(PARTITION_VERILOG)),--verilog $(PARTITION_VERILOG)) -o $@
endif
chip-abstract: $(PARTITION_LEF)

$(CHIP_RESULTS)/views/scg_sector_%.lib: $(CHIP_FLOW_DIR)/partition_view.tcl $(PARTITION_DB) $(PARTITION_SDC)
	mkdir -p $(dir $@)
	PARTITION_DB=$(PARTITION_DB) PARTITION_VIEW_LIBS="$(PARTITION_VIEW_LIBS_$*)" PARTITION_VIEW_SDC=$(PARTITION_SDC) \
	  PLATFORM_DIR=$(CHIP_PLATFORM_DIR) PARTITION_VIEW_CORNER=$* PARTITION_VIEW=$@ \
	  $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/views/$*.log 2>&1 || { tail -20 $(CHIP_RESULTS)/views/$*.log; exit 1; }

chip-views: $(CHIP_PARTITION_SLOW_LIB) $(CHIP_PARTITION_FAST_LIB)

# SYNTHESIS
# The top alone, with the partitions as black boxes. The constraints team
# gives no flow SDC for the chip yet, so mode A's stands in.
CHIP_RTL_FILES := $(shell cat rtl/top/files.f)
CHIP_SDC ?= $(firstword $(wildcard constraints/mariner_scg.sdc) constraints/mariner_scg_func_a.sdc)
CHIP_SDC_SOURCES = $(wildcard constraints/mariner_scg/*.sdc)
CHIP_CLOCKS = clk_a clk_b rx_clk spi_sclk
CHIP_BLACKBOXES = scg_sector
CHIP_LIBS = $(CHIP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHIP_PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CHIP_PARTITION_LIB ?= $(wildcard $(PARTITION_BUILD)/scg_sector_slow.lib)

$(CHIP_RESULTS)/1_synth.v: $(CHIP_RTL_FILES) $(CHIP_SDC) $(CHIP_SDC_SOURCES) $(CHIP_SYNTH_SCRIPT) \
    tools/chip.mk $(CHIP_PARTITION_LIB)
	$(call chip_synthesis,$(CHIP_RESULTS)/synth,$(CHIP_RTL_FILES),$(CHIP_SDC),$(CHIP_LIBS) $(CHIP_PARTITION_LIB),$@,$(CHIP_BLACKBOXES))

chip-synth: $(CHIP_RESULTS)/1_synth.v

chip-equivalence: $(CHIP_RESULTS)/1_synth.v
	$(call chip_equivalence,$(realpath $(CHIP_RESULTS))/equivalence_synth,$(abspath $(CHIP_RTL_FILES)),$<,$(CHIP_RESULTS)/synth/stages,$(CHIP_LIBS),$(CHIP_CLOCKS),$(CHIP_BLACKBOXES))

# The routed netlist holds the stitched chains, so scan and test mode are held
# off.
chip-equivalence-final: $(CHIP_RESULTS)/6_final.v
	$(call chip_equivalence,$(realpath $(CHIP_RESULTS))/equivalence_final,$(abspath $(CHIP_RTL_FILES)),$(CHIP_RESULTS)/6_final.v,$(CHIP_RESULTS)/synth/stages,$(CHIP_LIBS),$(CHIP_CLOCKS),$(CHIP_BLACKBOXES),scan_en: 0$(comma) test_mode: 0)

# STAGES
$(CHIP_RESULTS)/2_1_floorplan.odb: $(CHIP_FLOW_DIR)/floorplan.tcl $(CHIP_COMMON) $(CHIP_NETLIST)
	mkdir -p $(CHIP_RESULTS)
	$(CHIP_ENV) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/2_1_floorplan.log; exit 1; }

$(CHIP_RESULTS)/2_2_pad_ring.odb: $(CHIP_FLOW_DIR)/pad_ring.tcl $(CHIP_FLOW_DIR)/supply_nets.tcl \
    $(CHIP_RESULTS)/2_1_floorplan.odb
	$(CHIP_ENV) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/2_2_pad_ring.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/2_2_pad_ring.log; exit 1; }

$(CHIP_RESULTS)/2_3_power_grid.odb: $(CHIP_FLOW_DIR)/power_grid.tcl $(CHIP_FLOW_DIR)/supply_nets.tcl \
    $(CHIP_RESULTS)/2_2_pad_ring.odb
	$(CHIP_ENV) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/2_3_power_grid.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/2_3_power_grid.log; exit 1; }

CHIP_STAGE_COMMON = $(CHIP_FLOW_DIR)/load.tcl $(CHIP_FLOW_DIR)/settings.tcl $(CHIP_SDC) $(CHIP_SDC_SOURCES) \
  $(CHIP_PARTITION_SLOW_LIB) $(CHIP_PARTITION_FAST_LIB)

$(CHIP_RESULTS)/3_1_place.odb: $(CHIP_FLOW_DIR)/place.tcl $(CHIP_FLOW_DIR)/scan_chains.tcl $(CHIP_STAGE_COMMON) \
    $(CHIP_RESULTS)/2_3_power_grid.odb
	$(CHIP_ENV) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/3_1_place.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/3_1_place.log; exit 1; }

$(CHIP_RESULTS)/3_2_scan.odb: $(CHIP_FLOW_DIR)/scan.tcl $(CHIP_FLOW_DIR)/scan_chains.tcl $(CHIP_STAGE_COMMON) \
    $(CHIP_RESULTS)/3_1_place.odb
	$(CHIP_ENV) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/3_2_scan.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/3_2_scan.log; exit 1; }

$(CHIP_RESULTS)/4_1_cts.odb: $(CHIP_FLOW_DIR)/cts.tcl $(CHIP_STAGE_COMMON) $(CHIP_RESULTS)/3_2_scan.odb
	$(CHIP_ENV) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/4_1_cts.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/4_1_cts.log; exit 1; }

$(CHIP_RESULTS)/5_1_grt.odb: $(CHIP_FLOW_DIR)/grt.tcl $(CHIP_STAGE_COMMON) $(CHIP_RESULTS)/4_1_cts.odb
	$(CHIP_ENV) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/5_1_grt.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/5_1_grt.log; exit 1; }

CHIP_SHIFT_SDC ?= constraints/mariner_scg_shift.sdc

$(CHIP_RESULTS)/5_1_hold.odb: $(CHIP_FLOW_DIR)/hold_shift.tcl $(CHIP_STAGE_COMMON) $(CHIP_SHIFT_SDC) $(CHIP_RESULTS)/5_1_grt.odb
	$(CHIP_ENV) CHIP_SHIFT_SDC=$(abspath $(CHIP_SHIFT_SDC)) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/5_1_hold.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/5_1_hold.log; exit 1; }

$(CHIP_RESULTS)/5_2_route.odb: $(CHIP_FLOW_DIR)/route.tcl $(CHIP_STAGE_COMMON) $(CHIP_RESULTS)/5_1_hold.odb
	$(CHIP_ENV) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/5_2_route.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/5_2_route.log; exit 1; }

$(CHIP_RESULTS)/6_final.odb: $(CHIP_FLOW_DIR)/final.tcl $(CHIP_STAGE_COMMON) $(CHIP_RESULTS)/5_2_route.odb
	$(CHIP_ENV) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/6_final.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/6_final.log; exit 1; }

$(CHIP_RESULTS)/6_final.v: $(CHIP_FLOW_DIR)/netlist.tcl $(CHIP_RESULTS)/6_final.odb
	$(CHIP_ENV) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/6_final_netlist.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/6_final_netlist.log; exit 1; }

# GDS
# The routed chip with the kit's cells, pads and bond pads and the
# partitions' own GDS (which holds their SRAMs), then the seal ring in the
# 70 um zone at the die edge, then fill inside the seal ring. The kit's seal
# ring takes its width along y and its height along x.
PARTITION_GDS ?= $(PARTITION_BUILD)/6_final.gds
CHIP_KLAYOUT_TECH = $(CHIP_PLATFORM_DIR)/sg13g2.lyt
CHIP_KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
CHIP_KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
CHIP_CELL_GDS = $(CHIP_PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(CHIP_PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(CHIP_PLATFORM_DIR)/gds/bondpad_70x70.gds $(PARTITION_GDS)
chip_die_size = $$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(1))

$(CHIP_RESULTS)/6_1_merged.gds: $(CHIP_FLOW_DIR)/stream_gds.py $(CHIP_RESULTS)/6_final.odb $(PARTITION_GDS)
	klayout -zz -rd def_file=$(CHIP_RESULTS)/6_final.def -rd gds_file=$@ -rd top=mariner_scg \
	  -rd tech_file=$(CHIP_KLAYOUT_TECH) -rd lef_files="$(CHIP_LEFS) $(PARTITION_MACRO_LEFS)" \
	  -rd cell_gds="$(CHIP_CELL_GDS)" -r $< > $(CHIP_RESULTS)/gds.log 2>&1 || { tail -20 $(CHIP_RESULTS)/gds.log; exit 1; }

$(CHIP_RESULTS)/6_2_sealed.gds: $(CHIP_FLOW_DIR)/flatten_cells.py $(CHIP_RESULTS)/6_1_merged.gds
	size="$(call chip_die_size,$(CHIP_RESULTS)/6_final.def)"; \
	$(CHIP_KIT_KLAYOUT) -r $(CHIP_KIT_SCRIPTS)/sealring.py -rd width=$${size#* } -rd height=$${size% *} \
	  -rd input=$(CHIP_RESULTS)/6_1_merged.gds -rd output=$(CHIP_RESULTS)/6_2_ring.gds > $(CHIP_RESULTS)/sealring.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/sealring.log; exit 1; }
	klayout -zz -rd input_file=$(CHIP_RESULTS)/6_2_ring.gds -rd output_file=$@ -rd top=mariner_scg \
	  -rd pattern='sealring.*' -r $< >> $(CHIP_RESULTS)/sealring.log 2>&1 || { tail -20 $(CHIP_RESULTS)/sealring.log; exit 1; }

# Activ, GatPoly and Metal1 to Metal5 fill are our own. Metal fill covers
# the partitions too, whose GDS carries none, and runs in bands on
# CHIP_FILL_PROCESSES processes. The kit's fill script adds the top metals in
# a separate session.
CHIP_FILL_PROCESSES ?= 4

$(CHIP_RESULTS)/6_3_device_fill.gds: $(CHIP_FLOW_DIR)/device_fill.py $(CHIP_RESULTS)/6_2_sealed.gds
	klayout -zz -rd input_file=$(CHIP_RESULTS)/6_2_sealed.gds -rd output_file=$@ -rd top=mariner_scg \
	  -r $< > $(CHIP_RESULTS)/device_fill.log 2>&1 || { tail -20 $(CHIP_RESULTS)/device_fill.log; exit 1; }
	cat $(CHIP_RESULTS)/device_fill.log

# The fill script needs a Python with the klayout module.
CHIP_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(CHIP_RESULTS)/6_4_metal_fill.gds: $(CHIP_FLOW_DIR)/metal_fill.py $(CHIP_RESULTS)/6_3_device_fill.gds
	$(CHIP_PYTHON) $< --input $(CHIP_RESULTS)/6_3_device_fill.gds --output $@ --top mariner_scg \
	  --processes $(CHIP_FILL_PROCESSES) > $(CHIP_RESULTS)/metal_fill.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/metal_fill.log; rm -f $@; exit 1; }
	cat $(CHIP_RESULTS)/metal_fill.log

$(CHIP_RESULTS)/6_4_top_metal_fill.gds: $(CHIP_RESULTS)/6_3_device_fill.gds
	$(CHIP_KIT_KLAYOUT) -r $(CHIP_KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ -rd no_metal \
	  $< > $(CHIP_RESULTS)/top_metal_fill.log 2>&1 || { tail -20 $(CHIP_RESULTS)/top_metal_fill.log; exit 1; }

$(CHIP_RESULTS)/6_final.gds: $(CHIP_FLOW_DIR)/flatten_cells.py $(CHIP_RESULTS)/6_4_metal_fill.gds \
    $(CHIP_RESULTS)/6_4_top_metal_fill.gds
	klayout -zz -rd input_file=$(CHIP_RESULTS)/6_4_metal_fill.gds -rd fill_files=$(CHIP_RESULTS)/6_4_top_metal_fill.gds \
	  -rd output_file=$@ -rd top=mariner_scg -rd pattern='.*_FILL_CELL' -r $< > $(CHIP_RESULTS)/fill.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/fill.log; exit 1; }

chip-gds: $(CHIP_RESULTS)/6_final.gds

# ROUTED TIMING
$(CHIP_RESULTS)/timing_%.rpt: $(CHIP_FLOW_DIR)/timing.tcl $(CHIP_STAGE_COMMON) $(CHIP_RESULTS)/6_final.odb
	$(CHIP_ENV) TIMING_CORNER=$* $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/timing_$*.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/timing_$*.log; exit 1; }
	head -3 $@

chip-timing: $(CHIP_RESULTS)/timing_slow.rpt $(CHIP_RESULTS)/timing_fast.rpt

chip-floorplan: $(CHIP_RESULTS)/2_1_floorplan.odb
chip-pads: $(CHIP_RESULTS)/2_2_pad_ring.odb
chip-grid: $(CHIP_RESULTS)/2_3_power_grid.odb
chip-place: $(CHIP_RESULTS)/3_2_scan.odb
chip-cts: $(CHIP_RESULTS)/4_1_cts.odb
chip-grt: $(CHIP_RESULTS)/5_1_grt.odb
chip-route: $(CHIP_RESULTS)/5_2_route.odb
chip-final: $(CHIP_RESULTS)/6_final.odb

# PICTURE AND CHECK
$(CHIP_RESULTS)/mariner_scg.png: $(CHIP_FLOW_DIR)/image.tcl $(CHIP_RESULTS)/6_final.odb
	$(CHIP_ENV) CHIP_IMAGE_DEF=$(CHIP_RESULTS)/6_final.def CHIP_IMAGE=$@ \
	  CHIP_IMAGE_WIDTH=$(CHIP_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(CHIP_VIEWER) $< > $(CHIP_RESULTS)/image.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/image.log; exit 1; }
	test -s $@

chip-image: $(CHIP_RESULTS)/mariner_scg.png

chip-check: $(CHIP_RESULTS)/3_2_scan.odb
	python3 scripts/check_floorplan.py --def $(CHIP_RESULTS)/3_2_scan.def \
	  $(foreach lef,$(CHIP_LEFS),--lef $(lef)) $(foreach lef,$(PARTITION_MACRO_LEFS),--lef $(lef)) \
	  --settings $(CHIP_FLOW_DIR)/settings.tcl \
	  $(if $(PARTITION_DEF),--partition-def $(PARTITION_DEF)) -v

chip-clean:
	rm -f $(CHIP_RESULTS)/[2-6]_*.odb $(CHIP_RESULTS)/[2-6]_*.def $(CHIP_RESULTS)/[2-6]_*.log \
	  $(CHIP_RESULTS)/6_*.gds $(CHIP_RESULTS)/6_final.v $(CHIP_RESULTS)/*.spef $(CHIP_RESULTS)/timing_*.rpt \
	  $(CHIP_RESULTS)/mariner_scg.png $(CHIP_RESULTS)/image.log
