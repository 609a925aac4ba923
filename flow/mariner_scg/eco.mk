# ECO 1
# FIFO_PEAK and the revision ID, made on the routed chip of release 1.0. The
# release's RTL, scripts and stages stay as they are. The patches in eco/eco1
# are applied in name order to a copy of rtl/, tb/ and model/, the copy is
# synthesized, and the ECO stage edits the routed release database.
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCE := build/eco1/src
ECO1_RESULTS ?= $(abspath build/mariner_scg_eco1)
ECO1_COPIED := $(shell cat rtl/top/files.f) $(wildcard tb/*.sv model/*.sv)

.PHONY: eco1-source eco1-synth

$(ECO1_SOURCE)/applied.txt: $(ECO1_PATCHES) $(ECO1_COPIED) rtl/top/files.f
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model $(ECO1_SOURCE)/
	for patch_file in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	  echo "$$patch_file $$(md5sum < $$patch_file | cut -c1-32)" >> $@.new; \
	done
	mv $@.new $@

eco1-source: $(ECO1_SOURCE)/applied.txt

# The patched top, synthesized as the release's was. Its file list is read
# from the patched copy when the recipe runs.
ECO1_RTL_FILES = $$(sed 's|^|$(abspath $(ECO1_SOURCE))/|' $(ECO1_SOURCE)/rtl/top/files.f)

$(ECO1_RESULTS)/1_synth.v: $(ECO1_SOURCE)/applied.txt $(CHIP_SDC) $(CHIP_SDC_SOURCES) $(CHIP_SYNTH_SCRIPT) \
    tools/chip.mk $(CHIP_PARTITION_LIB)
	mkdir -p $(ECO1_RESULTS)
	$(call chip_synthesis,$(ECO1_RESULTS)/synth,$(ECO1_RTL_FILES),$(CHIP_SDC),$(CHIP_LIBS) $(CHIP_PARTITION_LIB),$@,$(CHIP_BLACKBOXES))

eco1-synth: $(ECO1_RESULTS)/1_synth.v

# CHANGED ENDPOINTS
# The two syntheses are compared register by register, and the script writes
# the patched netlist's fan-in cones of every register input that changed, or
# that reads a new register, as edits for the database.
ECO1_LIBS = $(CHIP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO1_RESULTS)/differences/report.json: $(CHIP_RESULTS)/1_synth.v $(ECO1_RESULTS)/1_synth.v tools/chip.mk
	$(call chip_differences,$(ECO1_RESULTS)/differences,$(CHIP_RESULTS)/1_synth.v,$(ECO1_RESULTS)/1_synth.v,$(PARTITION_VERILOG))

$(ECO1_RESULTS)/eco_edits.tcl: scripts/eco_cones.py $(ECO1_RESULTS)/differences/report.json
	python3 $< --old $(CHIP_RESULTS)/1_synth.v --new $(ECO1_RESULTS)/1_synth.v \
	  --differences $(ECO1_RESULTS)/differences/report.json $(foreach lib,$(ECO1_LIBS),--lib $(lib)) \
	  --prefix eco1_ --edits $@ --report $(ECO1_RESULTS)/eco_endpoints.txt

# ECO STAGE
# Edits, sweep, placement of the new cells only, repair and incremental route
# on the released chip's routed database, then the chip's own rules for the
# netlist, timing, GDS and picture on the result.
$(ECO1_RESULTS)/6_final.odb: $(CHIP_FLOW_DIR)/eco.tcl $(ECO1_RESULTS)/eco_edits.tcl $(CHIP_STAGE_COMMON) \
    $(CHIP_RESULTS)/6_final.odb $(CHIP_RESULTS)/timing_slow.rpt $(CHIP_RESULTS)/timing_fast.rpt
	$(CHIP_ENV) CHIP_RESULTS=$(ECO1_RESULTS) ECO_START=$(CHIP_RESULTS)/6_final.odb ECO_EDITS=$(ECO1_RESULTS)/eco_edits.tcl \
	  ECO_SPEF_slow=$(CHIP_RESULTS)/6_final_slow.spef ECO_SPEF_fast=$(CHIP_RESULTS)/6_final_fast.spef \
	  $(CHIP_ROUTER) $< > $(ECO1_RESULTS)/6_final.log 2>&1 || { tail -20 $(ECO1_RESULTS)/6_final.log; exit 1; }
	grep -h "^ECO:" $(ECO1_RESULTS)/6_final.log
	cp $(CHIP_RESULTS)/scan_chains.txt $(CHIP_RESULTS)/top_scan_chains.txt $(ECO1_RESULTS)/

.PHONY: eco1 eco1-stage eco1-edits
eco1-edits: $(ECO1_RESULTS)/eco_edits.tcl
eco1-stage: $(ECO1_RESULTS)/6_final.odb

# The chip's rules run in a make of their own on the ECO folder, with the
# ECO database taken as made.
eco1: $(ECO1_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory CHIP_RESULTS=$(ECO1_RESULTS) -o $(ECO1_RESULTS)/6_final.odb \
	  $(ECO1_RESULTS)/6_final.v chip-timing chip-gds chip-image

# OWN CHECKS ON THE ECO LAYOUT
# The release's netlist checks and flat timing, pointed at the ECO chip. The
# partitions are the release's, and the chains are unchanged, because the
# new registers are not scanned.
ECO1_CHECKS = CHECKS_DIR=$(BUILD)/checks_eco1 CHECK_CHIP_NETLIST=$(ECO1_RESULTS)/6_final.v \
  CHIP_SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v CHIP_SCAN_CHAINS=$(ECO1_RESULTS)/scan_chains.txt CLOCK_SWITCH_ID=5C62 \
  SECTOR_NETLIST=$(BUILD)/scg_sector/6_final.v SECTOR_SCAN_NETLIST=$(BUILD)/scg_sector/6_final.v \
  SECTOR_SCAN_CHAINS=$(BUILD)/scg_sector/scan_chains.txt

.PHONY: eco1-checks eco1-flat
eco1-checks:
	$(MAKE) --no-print-directory $(ECO1_CHECKS) check-reset-chip check-clock-switch check-scan-chip

eco1-flat:
	$(MAKE) --no-print-directory FLAT_DIR=$(BUILD)/flat_eco1 FLAT_CHIP_DB=$(ECO1_RESULTS)/6_final.odb \
	  FLAT_CHIP_SIGNOFF=$(BUILD)/signoff/mariner_scg_eco1 flat
