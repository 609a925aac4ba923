# ECO 1
# FIFO_PEAK and the revision ID, made on the routed chip of release 1.0. The
# release's RTL, scripts and stages stay as they are. The patches in eco/eco1
# are applied in name order to a copy of rtl/, tb/ and model/, the copy is
# synthesized, and the ECO stage edits the routed release database.
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCE := build/eco1/src
ECO1_RESULTS ?= $(abspath build/mariner_scg_eco1)
ECO1_BASE ?= $(abspath build/mariner_scg)
ECO1_COPIED := $(shell cat rtl/top/files.f) $(wildcard tb/*.sv model/*.sv)

# The chip's own rules run on the ECO folder in a make of their own, which
# sets CHIP_RESULTS to it; the ECO's rules stay out of that make.
ifneq ($(abspath $(CHIP_RESULTS)),$(ECO1_RESULTS))

.PHONY: eco1-source eco1-synth

$(ECO1_SOURCE)/applied.txt: $(ECO1_PATCHES) $(ECO1_COPIED) rtl/top/files.f
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model $(ECO1_SOURCE)/
	for patch_file in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	  echo "$$patch_file $$(md5sum < $$patch_file | cut -c1-32)" >> $@.new; \
	done
	mv $@.new $@
	cd $(ECO1_SOURCE) && find rtl -type f | sort | xargs md5sum > ../rtl.md5.new
	cmp -s $(ECO1_SOURCE)/../rtl.md5.new $(ECO1_SOURCE)/../rtl.md5 || mv $(ECO1_SOURCE)/../rtl.md5.new $(ECO1_SOURCE)/../rtl.md5

eco1-source: $(ECO1_SOURCE)/applied.txt

# A digest of the patched RTL, rewritten only when its content changes, so
# that a testbench patch does not rerun the synthesis and the ECO stage.
$(ECO1_SOURCE)/../rtl.md5: $(ECO1_SOURCE)/applied.txt

# The patched top, synthesized as the release's was. Its file list is read
# from the patched copy when the recipe runs.
ECO1_RTL_FILES = $$(sed 's|^|$(abspath $(ECO1_SOURCE))/|' $(ECO1_SOURCE)/rtl/top/files.f)

$(ECO1_RESULTS)/1_synth.v: $(ECO1_SOURCE)/../rtl.md5 $(CHIP_SDC) $(CHIP_SDC_SOURCES) $(CHIP_SYNTH_SCRIPT) \
    tools/chip.mk $(CHIP_PARTITION_LIB)
	mkdir -p $(ECO1_RESULTS)
	$(call chip_synthesis,$(ECO1_RESULTS)/synth,$(ECO1_RTL_FILES),$(CHIP_SDC),$(CHIP_LIBS) $(CHIP_PARTITION_LIB),$@,$(CHIP_BLACKBOXES))

eco1-synth: $(ECO1_RESULTS)/1_synth.v

# CHANGED ENDPOINTS
# The two syntheses are compared register by register, and the script writes
# the patched netlist's fan-in cones of every register input that changed, or
# that reads a new register, as edits for the database.
ECO1_LIBS = $(CHIP_LIBS) $(CHIP_PARTITION_SLOW_LIB)

$(ECO1_RESULTS)/differences/report.json: $(ECO1_BASE)/1_synth.v $(ECO1_RESULTS)/1_synth.v tools/chip.mk
	$(call chip_differences,$(ECO1_RESULTS)/differences,$(ECO1_BASE)/1_synth.v,$(ECO1_RESULTS)/1_synth.v,$(PARTITION_VERILOG))

$(ECO1_RESULTS)/eco_edits.tcl: scripts/eco_cones.py $(ECO1_RESULTS)/differences/report.json $(ECO1_LIBS)
	python3 $< --old $(ECO1_BASE)/1_synth.v --new $(ECO1_RESULTS)/1_synth.v \
	  --differences $(ECO1_RESULTS)/differences/report.json $(foreach lib,$(ECO1_LIBS),--lib $(lib)) \
	  --prefix eco1_ --edits $@ --report $(ECO1_RESULTS)/eco_endpoints.txt

# ECO STAGE
# Edits, sweep, placement of the new cells only, repair and incremental route
# on the released chip's routed database, then the chip's own rules for the
# netlist, timing, GDS and picture on the result.
$(ECO1_RESULTS)/6_final.odb: $(CHIP_FLOW_DIR)/eco.tcl flow/common/eco.tcl $(ECO1_RESULTS)/eco_edits.tcl \
    $(CHIP_STAGE_COMMON) $(ECO1_BASE)/6_final.odb
	$(CHIP_ENV) CHIP_RESULTS=$(ECO1_RESULTS) ECO_START=$(ECO1_BASE)/6_final.odb ECO_EDITS=$(ECO1_RESULTS)/eco_edits.tcl \
	  $(CHIP_ROUTER) $< > $(ECO1_RESULTS)/6_final.log 2>&1 || { tail -20 $(ECO1_RESULTS)/6_final.log; exit 1; }
	grep -h "^ECO:" $(ECO1_RESULTS)/6_final.log
	cp $(ECO1_BASE)/scan_chains.txt $(ECO1_BASE)/top_scan_chains.txt $(ECO1_RESULTS)/

.PHONY: eco1 eco1-stage eco1-edits eco1-timing
eco1-edits: $(ECO1_RESULTS)/eco_edits.tcl
eco1-stage: $(ECO1_RESULTS)/6_final.odb

eco1-timing: $(ECO1_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory CHIP_RESULTS=$(ECO1_RESULTS) -o $(ECO1_RESULTS)/6_final.odb chip-timing

# The chip's rules run in a make of their own on the ECO folder, with the
# ECO database taken as made. That make then never finds its products older
# than the database, so those of an earlier ECO database are removed first.
eco1: $(ECO1_RESULTS)/6_final.odb
	find $(ECO1_RESULTS) -maxdepth 1 -type f \( -name 6_final.v -o -name 'timing_*.rpt' -o -name '6_final_*.spef' \
	  -o -name '6_*.gds' -o -name mariner_scg.png \) ! -newer $< -print -delete
	$(MAKE) --no-print-directory CHIP_RESULTS=$(ECO1_RESULTS) -o $(ECO1_RESULTS)/6_final.odb \
	  $(ECO1_RESULTS)/6_final.v chip-timing chip-gds chip-image
	$(MAKE) --no-print-directory eco1-frozen-check

endif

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

# FROZEN EXCEPTIONS
# The sign-off configuration's exceptions are written from the ECO stage's
# change list. This fails when the committed list no longer matches the
# stage's result, and eco1-frozen-update rewrites it.
ECO1_FROZEN = signoff/mariner_scg_eco1_frozen.toml
eco1_frozen = python3 scripts/eco_frozen.py --changes $(ECO1_RESULTS)/eco_changes.txt \
  --endpoints $(ECO1_RESULTS)/eco_endpoints.txt --start build/mariner_scg/6_final.def --output $(1)

.PHONY: eco1-frozen-check eco1-frozen-update
eco1-frozen-check: $(ECO1_RESULTS)/6_final.odb
	$(call eco1_frozen,$(ECO1_RESULTS)/frozen.toml)
	diff -u $(ECO1_FROZEN) $(ECO1_RESULTS)/frozen.toml

eco1-frozen-update: $(ECO1_RESULTS)/6_final.odb
	$(call eco1_frozen,$(ECO1_FROZEN))
