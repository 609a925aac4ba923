# ECO 2
# The partition change and the top change of release 1.2, made on the routed
# chip of ECO 1. The copy is the release's rtl/, tb/ and model/ with every
# patch of eco/eco1 and then every patch of eco/eco2 applied in name order,
# so that the chip bench also simulates the changed partition.
ECO2_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCE := build/eco2/src
ECO2_RESULTS ?= $(abspath build/mariner_scg_eco2)
ECO2_BASE ?= $(abspath build/mariner_scg_eco1)
ECO2_COPIED := $(shell cat rtl/top/files.f) $(wildcard tb/*.sv model/*.sv)

# PARTITION VIEWS
# The four partitions are the partition ECO's: its LEF, Liberty of each
# corner, GDS, routed netlist, parasitics and chain list all come from this
# one folder. ECO2_PARTITION_BUILD=$(abspath build/scg_sector) puts the
# release's partition in their place.
ECO2_PARTITION_BUILD ?= $(abspath $(ECO2_SECTOR_RESULTS))
ECO2_PARTITION_LEF = $(ECO2_PARTITION_BUILD)/scg_sector.lef
ECO2_PARTITION_LIB_slow = $(ECO2_PARTITION_BUILD)/scg_sector_slow.lib
ECO2_PARTITION_LIB_fast = $(ECO2_PARTITION_BUILD)/scg_sector_fast.lib
ECO2_PARTITION_NETLIST = $(ECO2_PARTITION_BUILD)/6_final.v

# The functional modes hold one more exception than the release's, for the
# scan flop that ECO 2 puts at the head of a chain (see the SDC files).
ECO2_SDC = constraints/mariner_scg_eco2_func_a.sdc
ECO2_SDC_FILES = $(wildcard constraints/mariner_scg_eco2_*.sdc)

# Variables of the chip's own rules when they run on the ECO folder.
ECO2_CHIP = CHIP_RESULTS=$(ECO2_RESULTS) PARTITION_BUILD=$(ECO2_PARTITION_BUILD) CHIP_SDC=$(abspath $(ECO2_SDC))

ifneq ($(abspath $(CHIP_RESULTS)),$(ECO2_RESULTS))

.PHONY: eco2-source eco2-synth eco2-edits eco2-stage eco2 eco2-timing

$(ECO2_SOURCE)/applied.txt: $(ECO2_PATCHES) $(ECO2_COPIED) rtl/top/files.f
	rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb model $(ECO2_SOURCE)/
	for patch_file in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	  echo "$$patch_file $$(md5sum < $$patch_file | cut -c1-32)" >> $@.new; \
	done
	mv $@.new $@
	cd $(ECO2_SOURCE) && find rtl -path rtl/sector -prune -o -type f -print | sort | xargs md5sum > ../rtl.md5.new
	cmp -s $(ECO2_SOURCE)/../rtl.md5.new $(ECO2_SOURCE)/../rtl.md5 || mv $(ECO2_SOURCE)/../rtl.md5.new $(ECO2_SOURCE)/../rtl.md5

eco2-source: $(ECO2_SOURCE)/applied.txt

# A digest of the patched top RTL. The partition's RTL is left out, because
# the top is synthesized with the partitions as boxes, so that neither a bench
# patch nor the partition patch reruns the top's synthesis and stage.
$(ECO2_SOURCE)/../rtl.md5: $(ECO2_SOURCE)/applied.txt

ECO2_RTL_FILES = $$(sed 's|^|$(abspath $(ECO2_SOURCE))/|' $(ECO2_SOURCE)/rtl/top/files.f)

$(ECO2_RESULTS)/1_synth.v: $(ECO2_SOURCE)/../rtl.md5 $(CHIP_SDC) $(CHIP_SDC_SOURCES) $(CHIP_SYNTH_SCRIPT) \
    tools/chip.mk $(ECO2_PARTITION_LIB_slow)
	mkdir -p $(ECO2_RESULTS)
	$(call chip_synthesis,$(ECO2_RESULTS)/synth,$(ECO2_RTL_FILES),$(CHIP_SDC),$(CHIP_LIBS) $(ECO2_PARTITION_LIB_slow),$@,$(CHIP_BLACKBOXES))

eco2-synth: $(ECO2_RESULTS)/1_synth.v

# CHANGED ENDPOINTS
# Compared with the synthesis of ECO 1, whose routed chip is the start.
# Registers that the patch removes are taken out. The cone script pairs
# registers, pads, partition pins and ports by name and compares every
# paired endpoint by its cone with an SMT solver (--prove), so that the list
# depends on the two netlists alone. The register comparison that ECO 1 and
# the partition ECO read gave a different list of failing points on each run
# for this pair (runs/release-1.2-attempt.rst).
ECO2_LIBS = $(CHIP_LIBS) $(ECO2_PARTITION_LIB_slow)
# Every cone is copied whole. Taking nets of the routed ECO 1 chip
# (ECO2_REUSE=--reuse $(ECO2_BASE)/6_final.v) saves about 650 gates, but the
# nets it takes lie where the release placed them, and the framer's paths
# through them crossed the die twice (runs/eco2.rst).
ECO2_REUSE ?=

$(ECO2_RESULTS)/eco_edits.tcl: scripts/eco_cones.py $(ECO2_BASE)/1_synth.v $(ECO2_RESULTS)/1_synth.v $(ECO2_LIBS) \
    $(if $(ECO2_REUSE),$(ECO2_BASE)/6_final.v)
	python3 $< --old $(ECO2_BASE)/1_synth.v --new $(ECO2_RESULTS)/1_synth.v \
	  --prove $(foreach lib,$(ECO2_LIBS),--lib $(lib)) \
	  $(ECO2_REUSE) --prefix eco2_ --edits $@ --report $(ECO2_RESULTS)/eco_endpoints.txt

eco2-edits: $(ECO2_RESULTS)/eco_edits.tcl

# The cone proof on two small netlists: it must list a difference that the
# random patterns miss, pass an equal cone of another structure, and fail
# without a solver or on an answer that is neither sat nor unsat.
.PHONY: eco-cones-test
eco-cones-test:
	python3 scripts/eco_cones_test.py --lib $(CHIP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --out $(BUILD)/eco_cones_test

# ECO STAGE
# The ECO 1 chip is read from its DEF with the partition ECO's LEF, so that
# the partitions are the new abstract. The stage writes the chip's chain list
# for the new scan order.
ECO2_STAGE_INPUTS = $(CHIP_FLOW_DIR)/eco2.tcl $(CHIP_FLOW_DIR)/scan_order.tcl $(wildcard flow/common/eco.tcl) \
  $(CHIP_FLOW_DIR)/load.tcl $(CHIP_FLOW_DIR)/settings.tcl $(CHIP_ECO_SETTINGS) $(ECO2_SDC_FILES) $(CHIP_SDC_SOURCES) \
  $(ECO2_PARTITION_LEF) $(ECO2_PARTITION_LIB_slow) $(ECO2_PARTITION_LIB_fast) $(ECO2_PARTITION_BUILD)/scan_chains.txt

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/eco_edits.tcl $(ECO2_STAGE_INPUTS) $(ECO2_BASE)/6_final.def \
    $(ECO2_BASE)/top_scan_chains.txt
	$(CHIP_ENV) CHIP_RESULTS=$(ECO2_RESULTS) CHIP_SDC=$(abspath $(ECO2_SDC)) PARTITION_LEF=$(ECO2_PARTITION_LEF) \
	  CHIP_PARTITION_LIB=$(ECO2_PARTITION_LIB_slow) CHIP_PARTITION_FAST_LIB=$(ECO2_PARTITION_LIB_fast) \
	  PARTITION_BUILD=$(ECO2_PARTITION_BUILD) ECO_START=$(ECO2_BASE)/6_final.def ECO_EDITS=$(ECO2_RESULTS)/eco_edits.tcl \
	  ECO_SETTINGS=$(CHIP_ECO_SETTINGS) \
	  $(CHIP_ROUTER) $(CHIP_FLOW_DIR)/eco2.tcl > $(ECO2_RESULTS)/6_final.log 2>&1 \
	  || { tail -20 $(ECO2_RESULTS)/6_final.log; exit 1; }
	grep -h "^ECO:" $(ECO2_RESULTS)/6_final.log

eco2-stage: $(ECO2_RESULTS)/6_final.odb

eco2-timing: $(ECO2_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(ECO2_CHIP) -o $(ECO2_RESULTS)/6_final.odb chip-timing

# The chip's own netlist, timing, GDS and picture rules run in a make of
# their own on the ECO folder, with the partition ECO's views.
eco2: $(ECO2_RESULTS)/6_final.odb
	find $(ECO2_RESULTS) -maxdepth 1 -type f \( -name 6_final.v -o -name 'timing_*.rpt' -o -name '6_final_*.spef' \
	  -o -name '6_*.gds' -o -name mariner_scg.png \) ! -newer $< -print -delete
	$(MAKE) --no-print-directory $(ECO2_CHIP) -o $(ECO2_RESULTS)/6_final.odb \
	  $(ECO2_RESULTS)/6_final.v chip-timing chip-gds chip-image
	$(MAKE) --no-print-directory eco2-frozen-check

endif

# OWN CHECKS ON THE ECO 2 LAYOUT
# The netlist checks with the partition ECO's routed netlist and the chain
# list that the stage wrote. For ECO 2 the scan check counts the scan flops
# of every chain in the netlists and requires each to add a shift cycle.
ECO2_CHIP_ID = 5C63
ECO2_CHECKS = CHECKS_DIR=$(BUILD)/checks_eco2 CHECK_CHIP_NETLIST=$(ECO2_RESULTS)/6_final.v \
  CHIP_SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v CHIP_SCAN_CHAINS=$(ECO2_RESULTS)/scan_chains.txt \
  CLOCK_SWITCH_ID=$(ECO2_CHIP_ID) SECTOR_NETLIST=$(ECO2_PARTITION_NETLIST) \
  SECTOR_SCAN_NETLIST=$(ECO2_PARTITION_NETLIST) SECTOR_SCAN_CHAINS=$(ECO2_PARTITION_BUILD)/scan_chains.txt \
  CHIP_SCAN_COUNT_FLOPS=1

.PHONY: eco2-checks eco2-flat eco2-scan-old-order
eco2-checks:
	$(MAKE) --no-print-directory $(ECO2_CHECKS) check-reset-chip check-clock-switch check-scan-chip

# The stricter scan check must fail on the order of ECO 1, whose transmit
# divider flop loads its predecessor's bit: once with ECO 1's own chain list,
# and once with every chain listed at its flop count, so that the simulation
# itself shows the chain one cycle short.
ECO2_OLD_ORDER = $(BUILD)/checks_eco2/old_order
eco2-scan-old-order:
	@mkdir -p $(ECO2_OLD_ORDER)
	@if $(MAKE) --no-print-directory check-scan-chip CHECK_OUT=$(ECO2_OLD_ORDER)/listed CHIP_SCAN_COUNT_FLOPS=1 \
	    CHIP_SCAN_NETLIST=$(ECO2_BASE)/6_final.v CHIP_SCAN_CHAINS=$(ECO2_BASE)/scan_chains.txt \
	    CHIP_SCAN_SECTOR=$(BUILD)/scg_sector/6_final.v > $(ECO2_OLD_ORDER)/listed.log 2>&1; then \
	  echo "the stricter scan check passed the ECO 1 chain list"; exit 1; fi
	@grep -h "every scan flop must add a shift cycle" $(ECO2_OLD_ORDER)/listed.log
	python3 $(NETSIM_DIR)/scan_chains.py --chains $(ECO2_BASE)/scan_chains.txt --netlist $(ECO2_BASE)/6_final.v \
	  --top mariner_scg --clock clk_b --count-flops --module-netlist scg_sector=$(BUILD)/scg_sector/6_final.v \
	  --write-counted $(ECO2_OLD_ORDER)/counted.txt -o $(ECO2_OLD_ORDER)/counted.svh
	@if $(MAKE) --no-print-directory check-scan-chip CHECK_OUT=$(ECO2_OLD_ORDER)/counted \
	    CHIP_SCAN_NETLIST=$(ECO2_BASE)/6_final.v CHIP_SCAN_CHAINS=$(ECO2_OLD_ORDER)/counted.txt \
	    CHIP_SCAN_SECTOR=$(BUILD)/scg_sector/6_final.v > $(ECO2_OLD_ORDER)/counted.log 2>&1; then \
	  echo "the ECO 1 chains shifted in as many cycles as they hold scan flops"; exit 1; fi
	@grep -h "^CHAIN .*FAIL\|^CHECK FAIL" $(ECO2_OLD_ORDER)/counted.log
	@echo "the stricter scan check rejects the ECO 1 order"

# The chip's parasitics are those of the sign-off run, whose folder a run of
# some checks alone (--out) can give instead.
ECO2_SIGNOFF ?= $(BUILD)/signoff/mariner_scg_eco2
ECO2_FLAT = FLAT_DIR=$(BUILD)/flat_eco2 FLAT_CHIP_DB=$(ECO2_RESULTS)/6_final.odb \
  FLAT_CHIP_SIGNOFF=$(ECO2_SIGNOFF) FLAT_SDC_NAME=mariner_scg_eco2 \
  FLAT_PARTITION_NETLIST=$(ECO2_PARTITION_NETLIST) FLAT_PARTITION_SPEF_slow=$(ECO2_PARTITION_BUILD)/6_final_slow.spef \
  FLAT_PARTITION_SPEF_fast=$(ECO2_PARTITION_BUILD)/6_final_fast.spef

eco2-flat:
	$(MAKE) --no-print-directory $(ECO2_FLAT) flat

# FROZEN EXCEPTIONS
ECO2_FROZEN = signoff/mariner_scg_eco2_frozen.toml
eco2_frozen = python3 scripts/eco_frozen.py --changes $(ECO2_RESULTS)/eco_changes.txt \
  --endpoints $(ECO2_RESULTS)/eco_endpoints.txt --start build/mariner_scg_eco1/6_final.def --output $(1)

# MUTANT DRAW
# Written from the top patches, over the top's own and library modules. The
# partition is kept off the draw in the configuration itself, and its inner
# modules are not named, since the chip holds no instance of them.
ECO2_MUTANTS = signoff/mariner_scg_eco2_mutants.toml
ECO2_TOP_PATCHES = $(foreach patch_file,$(sort $(wildcard eco/eco2/*.patch)),$(if $(findstring sector,$(notdir $(patch_file))),,$(patch_file)))
eco2_mutants = grep -v '^rtl/sector/' $(ECO2_SOURCE)/rtl/top/files.f > $(ECO2_SOURCE)/chip_modules.f && \
  python3 scripts/eco_mutants.py --source $(ECO2_SOURCE) --files chip_modules.f --top mariner_scg --visible-only \
  $(foreach patch_file,$(ECO2_TOP_PATCHES),--patch $(patch_file)) --output $(1) \
  --reason "unchanged by the ECO 2 top patch; its mutants are drawn in the release or ECO 1 configuration"

.PHONY: eco2-mutants-check eco2-mutants-update
eco2-mutants-check: $(ECO2_SOURCE)/applied.txt scripts/eco_mutants.py
	$(call eco2_mutants,$(ECO2_RESULTS)/mutants.toml)
	diff -u $(ECO2_MUTANTS) $(ECO2_RESULTS)/mutants.toml

eco2-mutants-update: $(ECO2_SOURCE)/applied.txt scripts/eco_mutants.py
	$(call eco2_mutants,$(ECO2_MUTANTS))

.PHONY: eco2-frozen-check eco2-frozen-update
eco2-frozen-check: $(ECO2_RESULTS)/6_final.odb
	$(call eco2_frozen,$(ECO2_RESULTS)/frozen.toml)
	diff -u $(ECO2_FROZEN) $(ECO2_RESULTS)/frozen.toml

eco2-frozen-update: $(ECO2_RESULTS)/6_final.odb
	$(call eco2_frozen,$(ECO2_FROZEN))
