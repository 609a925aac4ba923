FLAT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
include tools/flat.mk

FLAT_DIR ?= build/flat
FLAT_SCRIPTS = scripts/flat
KIT_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# INPUTS
# The chip netlist is written from the routed database into FLAT_DIR, so that
# it holds every buffer that the chip's parasitics name.
FLAT_CHIP_DB ?= build/mariner_scg/6_final.odb
FLAT_CHIP_NETLIST ?= $(FLAT_DIR)/mariner_scg.v
# The chip's parasitics are the sign-off's own extraction. The flow's
# extraction puts about 1.5 pF of pad pin metal on every pad net, which the
# pads' Liberty already counts, and that added 1.6 ns to each clock input.
FLAT_CHIP_SIGNOFF ?= build/signoff/mariner_scg
FLAT_CHIP_SPEF_slow ?= $(FLAT_CHIP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_CHIP_SPEF_fast ?= $(FLAT_CHIP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FLAT_PARTITION_NETLIST ?= build/scg_sector/6_final.v
FLAT_PARTITION_SPEF_slow ?= build/scg_sector/6_final_slow.spef
FLAT_PARTITION_SPEF_fast ?= build/scg_sector/6_final_fast.spef
FLAT_PARTITIONS ?= u_sector0 u_sector1 u_sector2 u_sector3
FLAT_SDC_DIR ?= constraints
FLAT_SDC_NAME ?= mariner_scg

FLAT_LIBS_slow ?= $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast ?= $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib

FLAT_MODES = func_a func_b shift
FLAT_SKEW_MODES = func_a func_b
FLAT_CORNERS = slow fast

# LIMITS
# The specification's clock tree budget: 16 two-port banks with two clock pins
# each and 4 threshold RAMs with one.
FLAT_SKEW_LIMIT ?= 0.7
FLAT_INSERTION_LIMIT ?= 6.0
FLAT_SRAM_PINS ?= 36

# Bond pads carry the pad nets in the chip's parasitics but have no logic, so
# the netlist leaves them out and their nodes are not a mismatch.
FLAT_REMOVED_CELLS ?= IO_BOND_
FLAT_TIMING_SECTIONS = summary setup_endpoints hold_endpoints setup_path hold_path \
  into_partitions_setup into_partitions_hold out_of_partitions_setup out_of_partitions_hold
FLAT_SKEW_SECTIONS = sinks late_arrivals variation limits latest_late_path earliest_early_path

flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

# $(1) mode, $(2) corner
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_CHIP_NETLIST=$(FLAT_CHIP_NETLIST) FLAT_CHIP_SPEF=$(FLAT_CHIP_SPEF_$(2)) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) \
  FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_SDC=$(FLAT_SDC_DIR)/$(FLAT_SDC_NAME)_$(1).sdc

# RUN
# A run fails on its own result, on a report section that is missing, or on
# parasitics that name objects the netlist does not hold. The report is
# removed first, so that an old one never stands in for a run that stopped.
# $(1) script, $(2) report and log name, $(3) sections, $(4) mode, $(5) corner, $(6) more variables
define flat_run
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/$(2).rpt
	@echo "flat $(1) $(4) $(5), log $(FLAT_DIR)/$(2).log"
	@$(call flat_env,$(4),$(5)) $(6) FLAT_REPORT=$(FLAT_DIR)/$(2).rpt \
	  $(FLAT_TIMER) $(FLAT_SCRIPTS)/$(1).tcl > $(FLAT_DIR)/$(2).log 2>&1; status=$$?; \
	grep -h "^FLAT " $(FLAT_DIR)/$(2).log; \
	for section in $(3); do \
	  grep -q "^== $$section$$" $(FLAT_DIR)/$(2).rpt 2>/dev/null \
	    || { echo "FLAT FAIL $(2): section $$section missing"; status=1; }; \
	done; \
	mismatch=$$(grep -E "$(FLAT_SPEF_MISMATCH)" $(FLAT_DIR)/$(2).log | grep -v -c "$(FLAT_REMOVED_CELLS)"); \
	test $$mismatch = 0 || { echo "FLAT FAIL $(2): $$mismatch parasitic entries name objects that the netlist lacks"; status=1; }; \
	grep -q "^FLAT " $(FLAT_DIR)/$(2).log || tail -20 $(FLAT_DIR)/$(2).log; \
	exit $$status
endef

# Every run of a list, so that one miss does not hide the others.
# $(1) target prefix, $(2) runs
define flat_all
	@status=0; for run in $(2); do $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) $(1)-$$run || status=1; done; exit $$status
endef

.PHONY: flat-netlist flat-timing flat-skew flat flat-test

$(FLAT_DIR)/mariner_scg.v: $(FLAT_SCRIPTS)/netlist.tcl $(FLAT_CHIP_DB)
	@mkdir -p $(@D)
	FLAT_CHIP_DB=$(FLAT_CHIP_DB) FLAT_CHIP_NETLIST=$@ $(FLAT_TIMER) $< > $(FLAT_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/netlist.log; exit 1; }

flat-netlist: $(FLAT_CHIP_NETLIST)

FLAT_TIMING_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_SKEW_RUNS = $(foreach mode,$(FLAT_SKEW_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

flat-timing-%: $(FLAT_CHIP_NETLIST)
	$(call flat_run,timing,timing_$*,$(FLAT_TIMING_SECTIONS),$(call flat_mode,$*),$(call flat_corner,$*))

flat-skew-%: $(FLAT_CHIP_NETLIST)
	$(call flat_run,skew,skew_$*,$(FLAT_SKEW_SECTIONS),$(call flat_mode,$*),$(call flat_corner,$*),\
	  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) \
	  FLAT_SRAM_PINS=$(FLAT_SRAM_PINS) FLAT_SINK_FILE=$(FLAT_DIR)/skew_$*.sinks)

flat-timing: $(FLAT_CHIP_NETLIST)
	$(call flat_all,flat-timing,$(FLAT_TIMING_RUNS))

flat-skew: $(FLAT_CHIP_NETLIST)
	$(call flat_all,flat-skew,$(FLAT_SKEW_RUNS))

flat: $(FLAT_CHIP_NETLIST)
	@status=0; $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-timing || status=1; \
	  $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-skew || status=1; exit $$status

# BAD INPUTS
# Each run must fail with the line given. The disconnected SRAM clock pin is
# B_CLK of bank 0 in a copy of the partition netlist, so every instance loses
# one pin.
FLAT_TEST_DIR = $(FLAT_DIR)/test
FLAT_BAD_PARTITION = $(FLAT_TEST_DIR)/scg_sector_open_clock.v

$(FLAT_BAD_PARTITION): $(FLAT_PARTITION_NETLIST)
	@mkdir -p $(@D)
	awk '/u_bank0\.u_ram /{inside=1} inside && /\.B_CLK\(/{sub(/\.B_CLK\([^)]*\)/, ".B_CLK()")} inside && /\);/{inside=0} {print}' $< > $@
	@grep -q "\.B_CLK()" $@ || { echo "no B_CLK of u_bank0.u_ram in $<"; exit 1; }

# $(1) name, $(2) target, $(3) expected line, $(4) variables
define flat_expect_failure
	@echo "bad input $(1)"
	@mkdir -p $(FLAT_TEST_DIR)
	@if $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) $(2) FLAT_DIR=$(FLAT_TEST_DIR) \
	  FLAT_CHIP_NETLIST=$(FLAT_CHIP_NETLIST) $(4) > $(FLAT_TEST_DIR)/$(1).out 2>&1; then \
	  echo "FLAT TEST FAIL $(1): the run passed"; exit 1; fi
	@grep -E "$(3)" $(FLAT_TEST_DIR)/$(1).out || { echo "FLAT TEST FAIL $(1): no line matching '$(3)'"; exit 1; }
endef

flat-test: $(FLAT_CHIP_NETLIST) $(FLAT_BAD_PARTITION)
	$(call flat_expect_failure,missing_spef,flat-timing-func_a-slow,FLAT FAIL missing file .*no_such.spef,\
	  FLAT_PARTITION_SPEF_slow=$(FLAT_TEST_DIR)/no_such.spef)
	$(call flat_expect_failure,wrong_path,flat-timing-func_b-fast,FLAT FAIL no partition instance u_sector7,\
	  FLAT_PARTITIONS="u_sector0 u_sector1 u_sector2 u_sector7")
	$(call flat_expect_failure,placed_netlist,flat-timing-func_a-slow,FLAT FAIL .*parasitic entries name objects,\
	  FLAT_PARTITION_NETLIST=$(dir $(FLAT_PARTITION_NETLIST))3_2_resize.v)
	$(call flat_expect_failure,open_sram_clock,flat-skew-func_a-slow,FLAT FAIL skew .*32 SRAM clock pins of 36,\
	  FLAT_PARTITION_NETLIST=$(FLAT_BAD_PARTITION))
	@echo "FLAT TEST PASS: every bad input was rejected"
