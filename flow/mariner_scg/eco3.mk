# ECO 3
# The core reset mend of the top, made on the routed chip of ECO 2: the
# register block takes each signal that the core reset clears through one
# register of its own, and SPI-domain reads flag busy 0. The copy is the
# release's rtl/, tb/ and model/ with every patch of eco/eco1, eco/eco2 and
# eco/eco3 applied in name order. The partitions are the partition ECO's.
ECO3_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch)) \
  $(sort $(wildcard eco/eco3/*.patch))
ECO3_SOURCE := build/eco3/src
ECO3_RESULTS ?= $(abspath build/mariner_scg_eco3)
ECO3_BASE ?= $(abspath build/mariner_scg_eco2)
ECO3_COPIED := $(shell cat rtl/top/files.f) $(wildcard tb/*.sv model/*.sv)

# The constraints are ECO 2's: the mend adds no exception.
ECO3_SDC = $(ECO2_SDC)
ECO3_SDC_FILES = $(ECO2_SDC_FILES)
ECO3_CHIP = CHIP_RESULTS=$(ECO3_RESULTS) PARTITION_BUILD=$(ECO2_PARTITION_BUILD) CHIP_SDC=$(abspath $(ECO3_SDC))

ifneq ($(abspath $(CHIP_RESULTS)),$(ECO3_RESULTS))

.PHONY: eco3-source eco3-synth eco3-edits eco3-stage eco3 eco3-timing

$(ECO3_SOURCE)/applied.txt: $(ECO3_PATCHES) $(ECO3_COPIED) rtl/top/files.f
	rm -rf $(ECO3_SOURCE) && mkdir -p $(ECO3_SOURCE)
	cp -r rtl tb model $(ECO3_SOURCE)/
	for patch_file in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	  echo "$$patch_file $$(md5sum < $$patch_file | cut -c1-32)" >> $@.new; \
	done
	mv $@.new $@
	cd $(ECO3_SOURCE) && find rtl -path rtl/sector -prune -o -type f -print | sort | xargs md5sum > ../rtl.md5.new
	cmp -s $(ECO3_SOURCE)/../rtl.md5.new $(ECO3_SOURCE)/../rtl.md5 || mv $(ECO3_SOURCE)/../rtl.md5.new $(ECO3_SOURCE)/../rtl.md5

eco3-source: $(ECO3_SOURCE)/applied.txt

# A digest of the patched top RTL, so that a bench patch does not rerun the
# synthesis and the stage.
$(ECO3_SOURCE)/../rtl.md5: $(ECO3_SOURCE)/applied.txt

ECO3_RTL_FILES = $$(sed 's|^|$(abspath $(ECO3_SOURCE))/|' $(ECO3_SOURCE)/rtl/top/files.f)

$(ECO3_RESULTS)/1_synth.v: $(ECO3_SOURCE)/../rtl.md5 $(CHIP_SDC) $(CHIP_SDC_SOURCES) $(CHIP_SYNTH_SCRIPT) \
    tools/chip.mk $(ECO2_PARTITION_LIB_slow)
	mkdir -p $(ECO3_RESULTS)
	$(call chip_synthesis,$(ECO3_RESULTS)/synth,$(ECO3_RTL_FILES),$(CHIP_SDC),$(CHIP_LIBS) $(ECO2_PARTITION_LIB_slow),$@,$(CHIP_BLACKBOXES))

eco3-synth: $(ECO3_RESULTS)/1_synth.v

# CHANGED ENDPOINTS
# Compared with the synthesis of ECO 2, whose routed chip is the start, by
# the cone proof as for ECO 2.
$(ECO3_RESULTS)/eco_edits.tcl: scripts/eco_cones.py $(ECO3_BASE)/1_synth.v $(ECO3_RESULTS)/1_synth.v $(ECO2_LIBS)
	python3 $< --old $(ECO3_BASE)/1_synth.v --new $(ECO3_RESULTS)/1_synth.v \
	  --prove $(foreach lib,$(ECO2_LIBS),--lib $(lib)) \
	  --prefix eco3_ --edits $@ --report $(ECO3_RESULTS)/eco_endpoints.txt

eco3-edits: $(ECO3_RESULTS)/eco_edits.tcl

# ECO STAGE
# The ECO 2 chip is read from its DEF. The chains are not changed, so the
# chain lists are ECO 2's.
ECO3_STAGE_INPUTS = $(CHIP_FLOW_DIR)/eco3.tcl $(wildcard flow/common/eco.tcl) \
  $(CHIP_FLOW_DIR)/load.tcl $(CHIP_FLOW_DIR)/settings.tcl $(CHIP_ECO_SETTINGS) $(ECO3_SDC_FILES) $(CHIP_SDC_SOURCES) \
  $(ECO2_PARTITION_LEF) $(ECO2_PARTITION_LIB_slow) $(ECO2_PARTITION_LIB_fast)

$(ECO3_RESULTS)/6_final.odb: $(ECO3_RESULTS)/eco_edits.tcl $(ECO3_STAGE_INPUTS) $(ECO3_BASE)/6_final.def \
    $(ECO3_BASE)/scan_chains.txt $(ECO3_BASE)/top_scan_chains.txt
	$(CHIP_ENV) CHIP_RESULTS=$(ECO3_RESULTS) CHIP_SDC=$(abspath $(ECO3_SDC)) PARTITION_LEF=$(ECO2_PARTITION_LEF) \
	  CHIP_PARTITION_LIB=$(ECO2_PARTITION_LIB_slow) CHIP_PARTITION_FAST_LIB=$(ECO2_PARTITION_LIB_fast) \
	  PARTITION_BUILD=$(ECO2_PARTITION_BUILD) ECO_START=$(ECO3_BASE)/6_final.def ECO_EDITS=$(ECO3_RESULTS)/eco_edits.tcl \
	  ECO_SETTINGS=$(CHIP_ECO_SETTINGS) \
	  $(CHIP_ROUTER) $(CHIP_FLOW_DIR)/eco3.tcl > $(ECO3_RESULTS)/6_final.log 2>&1 \
	  || { tail -20 $(ECO3_RESULTS)/6_final.log; exit 1; }
	grep -h "^ECO:" $(ECO3_RESULTS)/6_final.log
	cp $(ECO3_BASE)/scan_chains.txt $(ECO3_BASE)/top_scan_chains.txt $(ECO3_RESULTS)/

eco3-stage: $(ECO3_RESULTS)/6_final.odb

eco3-timing: $(ECO3_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(ECO3_CHIP) -o $(ECO3_RESULTS)/6_final.odb chip-timing

eco3: $(ECO3_RESULTS)/6_final.odb
	find $(ECO3_RESULTS) -maxdepth 1 -type f \( -name 6_final.v -o -name 'timing_*.rpt' -o -name '6_final_*.spef' \
	  -o -name '6_*.gds' -o -name mariner_scg.png \) ! -newer $< -print -delete
	$(MAKE) --no-print-directory $(ECO3_CHIP) -o $(ECO3_RESULTS)/6_final.odb \
	  $(ECO3_RESULTS)/6_final.v chip-timing chip-gds chip-image
	$(MAKE) --no-print-directory eco3-frozen-check

endif

# OWN CHECKS ON THE ECO 3 LAYOUT
# As for ECO 2, with ECO 2's chain list.
ECO3_CHECKS = CHECKS_DIR=$(BUILD)/checks_eco3 CHECK_CHIP_NETLIST=$(ECO3_RESULTS)/6_final.v \
  CHIP_SCAN_NETLIST=$(ECO3_RESULTS)/6_final.v CHIP_SCAN_CHAINS=$(ECO3_RESULTS)/scan_chains.txt \
  CLOCK_SWITCH_ID=$(ECO2_CHIP_ID) SECTOR_NETLIST=$(ECO2_PARTITION_NETLIST) \
  SECTOR_SCAN_NETLIST=$(ECO2_PARTITION_NETLIST) SECTOR_SCAN_CHAINS=$(ECO2_PARTITION_BUILD)/scan_chains.txt \
  CHIP_SCAN_COUNT_FLOPS=1

# The cut fills run with the partitions as the patched copy's RTL. The same
# check must fail on the ECO 2 chip, whose register block read the core reset
# directly (runs/eco3.rst).
ECO3_CUT_SECTOR = CHIP_SECTOR_MODEL=rtl CHIP_SECTOR_FILES="$(addprefix $(ECO3_SOURCE)/,$(shell cat rtl/sector/files.f))"

.PHONY: eco3-checks eco3-reset-cut-old eco3-flat
eco3-checks: $(ECO3_SOURCE)/applied.txt
	$(MAKE) --no-print-directory $(ECO3_CHECKS) check-reset-chip check-clock-switch check-scan-chip
	$(MAKE) --no-print-directory $(ECO3_CHECKS) $(ECO3_CUT_SECTOR) check-reset-cut

ECO3_CUT_OLD = $(BUILD)/checks_eco3/reset_cut_old
eco3-reset-cut-old: $(ECO3_SOURCE)/applied.txt
	@mkdir -p $(ECO3_CUT_OLD)
	@if $(MAKE) --no-print-directory CHECKS_DIR=$(ECO3_CUT_OLD) CHECK_CHIP_NETLIST=$(ECO3_BASE)/6_final.v \
	    $(ECO3_CUT_SECTOR) check-reset-cut > $(ECO3_CUT_OLD).log 2>&1; then \
	  echo "the reset cut check passed the ECO 2 chip"; exit 1; fi
	@grep -h "^CHECK FAIL reset_cut" $(ECO3_CUT_OLD).log $(ECO3_CUT_OLD)/reset_cut/sim.log | head -n 1
	@echo "the reset cut check rejects the ECO 2 chip"

ECO3_SIGNOFF ?= $(BUILD)/signoff/mariner_scg_eco3
ECO3_FLAT = FLAT_DIR=$(BUILD)/flat_eco3 FLAT_CHIP_DB=$(ECO3_RESULTS)/6_final.odb \
  FLAT_CHIP_SIGNOFF=$(ECO3_SIGNOFF) FLAT_SDC_NAME=mariner_scg_eco2 \
  FLAT_PARTITION_NETLIST=$(ECO2_PARTITION_NETLIST) FLAT_PARTITION_SPEF_slow=$(ECO2_PARTITION_BUILD)/6_final_slow.spef \
  FLAT_PARTITION_SPEF_fast=$(ECO2_PARTITION_BUILD)/6_final_fast.spef

eco3-flat:
	$(MAKE) --no-print-directory $(ECO3_FLAT) flat

# FROZEN EXCEPTIONS
ECO3_FROZEN = signoff/mariner_scg_eco3_frozen.toml
eco3_frozen = python3 scripts/eco_frozen.py --changes $(ECO3_RESULTS)/eco_changes.txt \
  --endpoints $(ECO3_RESULTS)/eco_endpoints.txt --start build/mariner_scg_eco2/6_final.def --output $(1)

.PHONY: eco3-frozen-check eco3-frozen-update
eco3-frozen-check: $(ECO3_RESULTS)/6_final.odb
	$(call eco3_frozen,$(ECO3_RESULTS)/frozen.toml)
	diff -u $(ECO3_FROZEN) $(ECO3_RESULTS)/frozen.toml

eco3-frozen-update: $(ECO3_RESULTS)/6_final.odb
	$(call eco3_frozen,$(ECO3_FROZEN))

# MUTANT DRAW
# Written from the ECO 3 top patches over the top's own and library modules.
ECO3_MUTANTS = signoff/mariner_scg_eco3_mutants.toml
eco3_mutants = grep -v '^rtl/sector/' $(ECO3_SOURCE)/rtl/top/files.f > $(ECO3_SOURCE)/chip_modules.f && \
  python3 scripts/eco_mutants.py --source $(ECO3_SOURCE) --files chip_modules.f --top mariner_scg --visible-only \
  $(foreach patch_file,$(sort $(wildcard eco/eco3/*.patch)),--patch $(patch_file)) --output $(1) \
  --reason "unchanged by the ECO 3 patch; its mutants are drawn in an earlier configuration"

.PHONY: eco3-mutants-check eco3-mutants-update
eco3-mutants-check: $(ECO3_SOURCE)/applied.txt scripts/eco_mutants.py
	$(call eco3_mutants,$(ECO3_RESULTS)/mutants.toml)
	diff -u $(ECO3_MUTANTS) $(ECO3_RESULTS)/mutants.toml

eco3-mutants-update: $(ECO3_SOURCE)/applied.txt scripts/eco_mutants.py
	$(call eco3_mutants,$(ECO3_MUTANTS))
