LAYOUT_BLOCKS += scg_sector

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)

scg_sector_FILES ?= $(call json_list,designs/scg_sector.json,files)
scg_sector_INCLUDES ?= $(call json_list,designs/scg_sector.json,inc)
scg_sector_SDC ?= $(wildcard constraints/scg_sector.sdc)
scg_sector_SDC_SOURCES ?= $(wildcard constraints/scg_sector/*.sdc)
scg_sector_MODE_SDCS ?= $(wildcard $(foreach mode,func_a func_b shift,constraints/scg_sector_$(mode).sdc))
scg_sector_MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
scg_sector_CLOCK = core_clk
scg_sector_SCAN_CONSTANTS = scan_en: 0
scg_sector_VIEW_SDC ?= $(wildcard constraints/scg_sector_view.sdc)
scg_sector_SCAN_OUTPUTS = scan_out
