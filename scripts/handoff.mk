# HAND-OFF VIEWS
# No rule here depends on a flow stage, so that a hand-off never reruns the layout while the
# databases are being read elsewhere. Only a missing typical view of the partition is made by the
# flow's own rule.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_SECTOR_BUILD ?= $(BUILD)/scg_sector
HANDOFF_CHIP_BUILD ?= $(BUILD)/mariner_scg
HANDOFF_MODES = func_a func_b shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_ROUTER = $(ROUTER) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

# The kit's reference extraction rules are nominal only. Its Magic-derived min, nom and max sets
# give 2.5 times the reference's capacitance at nominal (640 against 252 pF on the partition), so
# they are not used. Another RC corner is added by naming it here with its rules and a note for the
# manifest.
HANDOFF_RC_CORNERS ?= nom
HANDOFF_RC_RULES_nom ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RC_NOTE_nom ?= nominal RC (the kit has no reference RC corners)

handoff_sector_db = $(HANDOFF_SECTOR_BUILD)/6_final.odb
handoff_chip_db = $(HANDOFF_CHIP_BUILD)/6_final.odb
handoff_sector_typ = $(HANDOFF_SECTOR_BUILD)/scg_sector_typ.lib
handoff_missing_typ = $(if $(wildcard $(handoff_sector_typ)),,$(filter $(BUILD)/scg_sector/scg_sector_typ.lib,$(handoff_sector_typ)))

# $(1) level, $(2) routed database
define handoff_extraction
	@$(foreach corner,$(HANDOFF_RC_CORNERS),rm -f $(HANDOFF_WORK)/$(1)/$(1)_$(corner).spef; \
	if test -s $(2); then \
	  env HANDOFF_DB=$(2) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES_$(corner)) HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/$(1)_$(corner).spef \
	    $(HANDOFF_ROUTER) scripts/handoff_extract.tcl > $(HANDOFF_WORK)/$(1)/extract_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/extract_$(corner).log; exit 1; }; \
	fi;)
endef

# $(1) level, $(2) inputs that the source must not be older than, $(3) stage, $(4) source folder
handoff_gds = --file $(1) $(1).gds "$(3)" $(4)/6_final.gds $(2)
handoff_spef = $(foreach corner,$(HANDOFF_RC_CORNERS),\
  --file $(1) $(1)_$(corner).spef "6_final extraction $(HANDOFF_RC_NOTE_$(corner))" $(HANDOFF_WORK)/$(1)/$(1)_$(corner).spef $(2))
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),--file $(1) constraints/$(1)_$(mode).sdc "constraints $(mode)" constraints/$(1)_$(mode).sdc) \
  --file $(1) constraints/$(1) "constraints sourced" constraints/$(1)

.PHONY: handoff
handoff: THREADS = $(HANDOFF_THREADS)
handoff: $(handoff_missing_typ)
	@mkdir -p $(HANDOFF_WORK)/scg_sector $(HANDOFF_WORK)/mariner_scg/netlist

# EXTRACTION
	$(call handoff_extraction,scg_sector,$(handoff_sector_db))
	$(call handoff_extraction,mariner_scg,$(handoff_chip_db))

# CHIP NETLIST
# The chip flow writes its routed netlist beside the database. The same script writes it here
# instead, so that the chip's build folder is only read.
	@rm -f $(HANDOFF_WORK)/mariner_scg/netlist/6_final.v $(HANDOFF_WORK)/mariner_scg/netlist/6_final.odb
	@if test -s $(handoff_chip_db); then \
	  ln -s $(abspath $(handoff_chip_db)) $(HANDOFF_WORK)/mariner_scg/netlist/6_final.odb; \
	  env CHIP_FLOW_DIR=$(CHIP_FLOW_DIR) CHIP_RESULTS=$(abspath $(HANDOFF_WORK)/mariner_scg/netlist) PLATFORM_DIR=$(CHIP_PLATFORM_DIR) \
	    $(HANDOFF_ROUTER) $(CHIP_FLOW_DIR)/netlist.tcl > $(HANDOFF_WORK)/mariner_scg/netlist/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/mariner_scg/netlist/netlist.log; exit 1; }; \
	fi

# COPY AND MANIFEST
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) \
	  $(call handoff_gds,scg_sector,$(handoff_sector_db),6_final gds,$(HANDOFF_SECTOR_BUILD)) \
	  --file scg_sector scg_sector.lef "6_final abstract" $(HANDOFF_SECTOR_BUILD)/scg_sector.lef $(handoff_sector_db) \
	  $(foreach corner,$(HANDOFF_CORNERS),--file scg_sector scg_sector_$(corner).lib "6_final view $(corner)" \
	    $(HANDOFF_SECTOR_BUILD)/scg_sector_$(corner).lib $(handoff_sector_db)) \
	  --file scg_sector scg_sector.v "6_final netlist" $(HANDOFF_SECTOR_BUILD)/6_final.v $(handoff_sector_db) \
	  $(call handoff_spef,scg_sector,$(handoff_sector_db)) \
	  $(call handoff_sdc,scg_sector) \
	  --file scg_sector constraints/scg_sector_view.sdc "constraints view" constraints/scg_sector_view.sdc \
	  --file scg_sector scan_chains.txt "3_2_resize scan stitch" $(HANDOFF_SECTOR_BUILD)/scan_chains.txt \
	  $(call handoff_gds,mariner_scg,$(handoff_chip_db) $(HANDOFF_SECTOR_BUILD)/6_final.gds,6_final gds with seal ring and fill,$(HANDOFF_CHIP_BUILD)) \
	  --file mariner_scg mariner_scg.v "6_final netlist" $(HANDOFF_WORK)/mariner_scg/netlist/6_final.v $(handoff_chip_db) \
	  $(call handoff_spef,mariner_scg,$(handoff_chip_db)) \
	  $(call handoff_sdc,mariner_scg) \
	  --file mariner_scg scan_chains.txt "3_2_scan scan stitch" $(HANDOFF_CHIP_BUILD)/scan_chains.txt
