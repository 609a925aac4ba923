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
CHIP_IMAGE_WIDTH ?= 1000

# PARTITION VIEWS
# The partition's own abstract is used once its flow has written one. Until
# then a placeholder of the planned outline stands in, so that the chip can be
# planned, and every run says so.
PARTITION_WIDTH ?= 1920
PARTITION_HEIGHT ?= 660
PARTITION_BUILD ?= $(abspath build/scg_sector)
PARTITION_LEF ?= $(wildcard $(PARTITION_BUILD)/scg_sector.lef)
PARTITION_DEF ?= $(wildcard $(PARTITION_BUILD)/3_2_resize.def)
PARTITION_VERILOG ?= $(wildcard $(PARTITION_BUILD)/1_synth.v)
PARTITION_MACRO_LEFS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
ifeq ($(PARTITION_LEF),)
PARTITION_LEF := $(CHIP_RESULTS)/abstract/scg_sector.lef
CHIP_PLACEHOLDER := 1
$(warning chip floorplan uses a placeholder scg_sector of $(PARTITION_WIDTH) x $(PARTITION_HEIGHT) um)
endif

CHIP_ENV = CHIP_FLOW_DIR=$(CHIP_FLOW_DIR) CHIP_RESULTS=$(CHIP_RESULTS) \
  CHIP_NETLIST=$(abspath $(CHIP_NETLIST)) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
  PLATFORM_DIR=$(CHIP_PLATFORM_DIR)
CHIP_LEFS = $(CHIP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHIP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(CHIP_PLATFORM_DIR)/lef/sg13g2_io.lef $(CHIP_PLATFORM_DIR)/lef/bondpad_70x70.lef $(PARTITION_LEF)
CHIP_COMMON = $(CHIP_FLOW_DIR)/settings.tcl $(CHIP_FLOW_DIR)/geometry.tcl $(PARTITION_LEF)

.PHONY: chip-abstract chip-floorplan chip-pads chip-grid chip-place chip-image chip-check chip-clean

ifdef CHIP_PLACEHOLDER
$(PARTITION_LEF): $(CHIP_FLOW_DIR)/partition_abstract.py
	mkdir -p $(dir $@)
	python3 $< --width $(PARTITION_WIDTH) --height $(PARTITION_HEIGHT) \
	  $(if $(wildcard $(PARTITION_VERILOG)),--verilog $(PARTITION_VERILOG)) -o $@
endif
chip-abstract: $(PARTITION_LEF)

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

$(CHIP_RESULTS)/3_1_place.odb: $(CHIP_FLOW_DIR)/place.tcl $(CHIP_RESULTS)/2_3_power_grid.odb
	$(CHIP_ENV) $(CHIP_ROUTER) $< > $(CHIP_RESULTS)/3_1_place.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/3_1_place.log; exit 1; }

chip-floorplan: $(CHIP_RESULTS)/2_1_floorplan.odb
chip-pads: $(CHIP_RESULTS)/2_2_pad_ring.odb
chip-grid: $(CHIP_RESULTS)/2_3_power_grid.odb
chip-place: $(CHIP_RESULTS)/3_1_place.odb

# PICTURE AND CHECK
$(CHIP_RESULTS)/mariner_scg.png: $(CHIP_FLOW_DIR)/image.tcl $(CHIP_RESULTS)/3_1_place.odb
	$(CHIP_ENV) CHIP_IMAGE_DEF=$(CHIP_RESULTS)/3_1_place.def CHIP_IMAGE=$@ \
	  CHIP_IMAGE_WIDTH=$(CHIP_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(CHIP_VIEWER) $< > $(CHIP_RESULTS)/image.log 2>&1 \
	  || { tail -20 $(CHIP_RESULTS)/image.log; exit 1; }
	test -s $@

chip-image: $(CHIP_RESULTS)/mariner_scg.png

chip-check: $(CHIP_RESULTS)/3_1_place.odb
	python3 scripts/check_floorplan.py --def $(CHIP_RESULTS)/3_1_place.def \
	  $(foreach lef,$(CHIP_LEFS),--lef $(lef)) $(foreach lef,$(PARTITION_MACRO_LEFS),--lef $(lef)) \
	  --settings $(CHIP_FLOW_DIR)/settings.tcl \
	  $(if $(PARTITION_DEF),--partition-def $(PARTITION_DEF)) -v

chip-clean:
	rm -f $(CHIP_RESULTS)/[23]_*.odb $(CHIP_RESULTS)/[23]_*.def $(CHIP_RESULTS)/[23]_*.log \
	  $(CHIP_RESULTS)/mariner_scg.png $(CHIP_RESULTS)/image.log
