TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
include tools/checks.mk

BUILD ?= build
CHECKS_DIR ?= build/checks
CHECK_OUT ?= $(CHECKS_DIR)
NETSIM_DIR = scripts/netsim

# KIT MODELS
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The kit has no model of its cover cells (bond pads), which the layout's chip netlist holds, so
# empty ones are made from their LEF.
COVER_LEFS ?= $(CHECK_PLATFORM_DIR)/lef/bondpad_70x70.lef
COVER_MODELS = $(CHECKS_DIR)/models/cover_cells.v

$(COVER_MODELS): $(NETSIM_DIR)/cover_models.py $(COVER_LEFS)
	@mkdir -p $(@D)
	python3 $< $(foreach lef,$(COVER_LEFS),--lef $(lef)) -o $@

# NETLISTS
# The chip netlist holds the partitions as instances. They are simulated as the partition netlist,
# or as RTL with CHIP_SECTOR_MODEL=rtl.
SECTOR_NETLIST ?= $(BUILD)/scg_sector/1_synth.v
SECTOR_RTL_FILES = $(shell cat rtl/sector/files.f)
CHIP_SECTOR_MODEL ?= netlist
CHIP_SECTOR_FILES ?= $(if $(filter rtl,$(CHIP_SECTOR_MODEL)),$(SECTOR_RTL_FILES),$(SECTOR_NETLIST))

CHIP_FLOW_NETLIST = $(BUILD)/mariner_scg/1_synth.v
CHIP_STANDIN = $(CHECKS_DIR)/mariner_scg/1_synth.v
CHECK_CHIP_NETLIST ?= $(if $(wildcard $(CHIP_FLOW_NETLIST)),$(CHIP_FLOW_NETLIST),$(CHIP_STANDIN))

# Until the chip flow has written its netlist, the chip top is synthesized into the checks' own
# folder by the flow's chip synthesis.
$(CHIP_STANDIN): $(shell cat rtl/top/files.f) constraints/mariner_scg_func_a.sdc
	@echo "no chip netlist in $(CHIP_FLOW_NETLIST): synthesizing the chip top into $(@D)"
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) chip-synth CHIP_RESULTS=$(abspath $(@D)) CHIP_THREADS=4

# LAYOUT NETLISTS
# The chip layout is kept as DEF, so a netlist under build/checks/layout/ is read back from the DEF of
# the same name (build/checks/layout/6_final.v from build/mariner_scg/6_final.def). It is made only
# when that DEF exists, so that a check without its inputs still fails with its own message.
CHECK_LAYOUT_LEFS ?= $(CHECK_PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(CHECK_PLATFORM_DIR)/lef/sg13g2_io.lef $(COVER_LEFS) $(BUILD)/scg_sector/scg_sector.lef
LAYOUT_NETLISTS = $(CHECKS_DIR)/layout

$(LAYOUT_NETLISTS)/%.v: $(BUILD)/mariner_scg/%.def scripts/def_to_verilog.tcl
	@mkdir -p $(@D)
	LEF_FILES="$(CHECK_LAYOUT_LEFS)" DEF_FILE=$< VERILOG_FILE=$@ \
	  openroad -threads 4 -no_init -no_splash -exit scripts/def_to_verilog.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -20 $(@:.v=.log); exit 1; }

layout_netlist = $(if $(wildcard $(patsubst $(LAYOUT_NETLISTS)/%.v,$(BUILD)/mariner_scg/%.def,$(filter $(LAYOUT_NETLISTS)/%.v,$(1)))),$(1))

# RESULT
# A check passes only on its own pass line. Exit status alone is not enough, because a testbench
# that stops early can end without an error.
# $(1) log, $(2) check name
define check_result
	@grep -E "^(output|tx_clk|STATUS|VARIANT|PHASE|RECORDS|PULSES|CHAIN|FAIL|CHECK) " $(1) || true
	@grep -q "^CHECK PASS $(2):" $(1) && ! grep -q -E "^(CHECK FAIL|FAIL) " $(1) \
	  || { echo "$(2): no pass line in $(1)"; exit 1; }
endef

define need_file
	@test -f $(2) || { echo "no $(1): $(2)"; exit 1; }
endef

.PHONY: checks check-reset check-reset-sector check-reset-chip check-reset-cut check-clock-switch check-scan \
  check-scan-sector check-scan-chip check-chip-netlist checks-test

checks: check-reset check-clock-switch check-scan
check-reset: check-reset-sector check-reset-chip
check-scan: check-scan-sector check-scan-chip
check-chip-netlist: $(CHECK_CHIP_NETLIST)

# FOUR-STATE RESET
check-reset-sector:
	$(call need_file,partition netlist,$(SECTOR_NETLIST))
	$(call run_netsim,sector_reset_tb,$(CHECK_OUT)/reset_sector/sim.log,$(NETSIM_DIR),\
	  $(NETSIM_DIR)/sector_reset_tb.sv $(SECTOR_NETLIST) $(CELL_MODELS) $(SRAM_MODELS))
	$(call check_result,$(CHECK_OUT)/reset_sector/sim.log,reset_sector)

check-reset-chip: $(filter $(CHIP_STANDIN),$(CHECK_CHIP_NETLIST)) $(call layout_netlist,$(CHECK_CHIP_NETLIST)) \
    $(COVER_MODELS)
	$(call need_file,chip netlist,$(CHECK_CHIP_NETLIST))
	@for file in $(CHIP_SECTOR_FILES); do test -f $$file || { echo "no partition model: $$file"; exit 1; }; done
	@echo "chip netlist $(CHECK_CHIP_NETLIST), partitions from $(CHIP_SECTOR_MODEL)"
	$(call run_netsim,chip_reset_tb,$(CHECK_OUT)/reset_chip/sim.log,$(NETSIM_DIR),\
	  $(NETSIM_DIR)/chip_reset_tb.sv $(CHECK_CHIP_NETLIST) $(CHIP_SECTOR_FILES) $(CELL_MODELS) $(COVER_MODELS) \
	  $(SRAM_MODELS))
	$(call check_result,$(CHECK_OUT)/reset_chip/sim.log,reset_chip)

# CLOCK SWITCH
# The core clock is measured on the net that the glitch-free multiplexer's root gate drives, and on
# the start of the core tree after the test clock multiplexer.
CLOCK_ROOT_INSTANCE ?= (^|[./])u_clock_mux[./]u_root$$
CLOCK_TREE_INSTANCE ?= (^|[./])u_test_clock_mux_core[./]u_cell$$

# Every seed runs with every rx_clk phase. A phase is a fraction of the rx_clk period. Seed 7 at
# phase 0 is the case that first passed, and half a period moves each rx_clk rising edge to the
# other transmit tick.
CLOCK_SWITCH_SEEDS ?= 7 23
CLOCK_SWITCH_ID ?= 5C61   # the revision that the netlist's ID register reads
CLOCK_SWITCH_PHASES ?= 0 0.5
CLOCK_SWITCH_VARIANTS = $(foreach seed,$(CLOCK_SWITCH_SEEDS),$(foreach phase,$(CLOCK_SWITCH_PHASES),seed$(seed)-phase$(phase)))
CLOCK_SWITCH_INPUTS = $(filter $(CHIP_STANDIN),$(CHECK_CHIP_NETLIST)) $(call layout_netlist,$(CHECK_CHIP_NETLIST)) \
  $(COVER_MODELS)
variant_field = $(patsubst $(2)%,%,$(filter $(2)%,$(subst -, ,$(1))))

# Each variant runs in a make of its own, so that all of them run and report before the target fails.
check-clock-switch: $(CLOCK_SWITCH_INPUTS)
	@failed=; for variant in $(CLOCK_SWITCH_VARIANTS); do \
	  echo "== clock switch $$variant"; \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-clock-switch-$$variant || failed="$$failed $$variant"; \
	done; \
	echo "== clock switch results"; \
	for variant in $(CLOCK_SWITCH_VARIANTS); do \
	  grep -h "^CHECK .*clock_switch:" $(CHECK_OUT)/clock_switch/$$variant/sim.log 2>/dev/null \
	    || echo "CHECK FAIL clock_switch: $$variant gave no result"; \
	done; \
	test -z "$$failed" || { echo "clock switch failed in:$$failed"; exit 1; }

check-clock-switch-%: $(CLOCK_SWITCH_INPUTS)
	$(call need_file,chip netlist,$(CHECK_CHIP_NETLIST))
	@for file in $(CHIP_SECTOR_FILES); do test -f $$file || { echo "no partition model: $$file"; exit 1; }; done
	@echo "chip netlist $(CHECK_CHIP_NETLIST), partitions from $(CHIP_SECTOR_MODEL)"
	@mkdir -p $(CHECK_OUT)/clock_switch/$*
	@rm -f $(CHECK_OUT)/clock_switch/$*/sim.log
	python3 $(NETSIM_DIR)/netlist_pin.py probe --netlist $(CHECK_CHIP_NETLIST) --module mariner_scg \
	  --scope clock_switch_tb.dut --label ROOT --instance '$(CLOCK_ROOT_INSTANCE)' --pin X \
	  --second-label TREE --second-instance '$(CLOCK_TREE_INSTANCE)' --second-pin X \
	  -o $(CHECK_OUT)/clock_switch/$*/clock_probe.svh
	printf '`define CLOCK_SWITCH_SEED %s\n`define RX_CLOCK_PHASE %s\n`define CHIP_ID 16'"'"'h%s\n' \
	  '$(call variant_field,$*,seed)' '$(call variant_field,$*,phase)' '$(strip $(CLOCK_SWITCH_ID))' \
	  > $(CHECK_OUT)/clock_switch/$*/clock_variant.svh
	$(call run_netsim,clock_switch_tb,$(CHECK_OUT)/clock_switch/$*/sim.log,$(CHECK_OUT)/clock_switch/$*,\
	  model/scg_model_pkg.sv $(NETSIM_DIR)/clock_switch_tb.sv $(CHECK_CHIP_NETLIST) $(CHIP_SECTOR_FILES) \
	  $(CELL_MODELS) $(COVER_MODELS) $(SRAM_MODELS))
	$(call check_result,$(CHECK_OUT)/clock_switch/$*/sim.log,clock_switch)

# RESET CUT
# A core reset is set at points over one core cycle while a threshold fill runs. Each data pin on a
# net that the core reset clears is detached in a copy of the netlist and driven after a delay of
# its own, up to RESET_CUT_DELAY_NS, so that the reset reaches the registers behind it at different
# times. The delays come from a hash of the pin name and a seed, and every one of RESET_CUT_SETS
# seeds from RESET_CUT_SEED on runs all cut points. RESET_CUT_DENSE of the points lie in the last
# 1.5 ns before a core edge and RESET_CUT_SPREAD over the rest of the cycle.
RESET_ROOT_INSTANCE ?= (^|[./])u_reset_sync_core[./]stage2_q(\W|$$)
RESET_CUT_SEED ?= 1
RESET_CUT_SETS ?= 4
RESET_CUT_DELAY_NS ?= 1.0
RESET_CUT_DENSE ?= 120
RESET_CUT_SPREAD ?= 8
RESET_CUT_OUT = $(CHECK_OUT)/reset_cut

check-reset-cut: $(filter $(CHIP_STANDIN),$(CHECK_CHIP_NETLIST)) $(call layout_netlist,$(CHECK_CHIP_NETLIST)) \
    $(COVER_MODELS)
	$(call need_file,chip netlist,$(CHECK_CHIP_NETLIST))
	@for file in $(CHIP_SECTOR_FILES); do test -f $$file || { echo "no partition model: $$file"; exit 1; }; done
	@echo "chip netlist $(CHECK_CHIP_NETLIST), partitions from $(CHIP_SECTOR_MODEL)"
	@mkdir -p $(RESET_CUT_OUT)
	@rm -f $(RESET_CUT_OUT)/sim.log
	python3 $(NETSIM_DIR)/reset_branches.py --netlist $(CHECK_CHIP_NETLIST) --module mariner_scg \
	  --cells $(CELL_MODELS) --root-instance '$(RESET_ROOT_INSTANCE)' --root-pin Q --test-mode-port test_mode \
	  --macro-reset scg_sector:core_rst_n --scope reset_cut_tb.dut --seed $(RESET_CUT_SEED) \
	  --sets $(RESET_CUT_SETS) --max-delay-ns $(RESET_CUT_DELAY_NS) --netlist-out $(RESET_CUT_OUT)/chip.v \
	  --include-out $(RESET_CUT_OUT)/reset_branches.svh --list-out $(RESET_CUT_OUT)/reset_branches.txt
	python3 $(NETSIM_DIR)/netlist_pin.py probe --netlist $(CHECK_CHIP_NETLIST) --module mariner_scg \
	  --scope reset_cut_tb.dut --label CORE --instance '$(CLOCK_TREE_INSTANCE)' --pin X \
	  -o $(RESET_CUT_OUT)/clock_probe.svh
	printf '`define RESET_CUT_DENSE %s\n`define RESET_CUT_SPREAD %s\n' '$(RESET_CUT_DENSE)' '$(RESET_CUT_SPREAD)' \
	  > $(RESET_CUT_OUT)/reset_cut_variant.svh
	$(call run_netsim,reset_cut_tb,$(RESET_CUT_OUT)/sim.log,$(RESET_CUT_OUT),\
	  $(NETSIM_DIR)/reset_cut_tb.sv $(RESET_CUT_OUT)/chip.v $(CHIP_SECTOR_FILES) $(CELL_MODELS) $(COVER_MODELS) \
	  $(SRAM_MODELS))
	@grep "^CUT " $(RESET_CUT_OUT)/sim.log || true
	$(call check_result,$(RESET_CUT_OUT)/sim.log,reset_cut)

# SCAN SHIFT
# The layout writes one line per chain beside the stitched netlist: name, scan input, scan output
# and the number of scan flops.
SECTOR_SCAN_NETLIST ?= $(BUILD)/scg_sector/3_2_resize.v
SECTOR_SCAN_CHAINS ?= $(dir $(SECTOR_SCAN_NETLIST))scan_chains.txt
CHIP_SCAN_NETLIST ?= $(LAYOUT_NETLISTS)/3_2_scan.v
CHIP_SCAN_CHAINS ?= $(BUILD)/mariner_scg/scan_chains.txt
CHIP_SCAN_TOP ?= mariner_scg
CHIP_SCAN_SECTOR ?= $(SECTOR_SCAN_NETLIST)
CHIP_SCAN_COUNT ?= 16
SHIFT_PERIOD_NS ?= 40

# With CHIP_SCAN_COUNT_FLOPS set, the chip's chain list must give every chain as many shift cycles
# as it has scan flops, counted in the chip and partition netlists. A falling-edge flop that loads
# its predecessor's bit then fails the check.
CHIP_SCAN_COUNT_FLOPS ?=
chip_scan_count = $(if $(CHIP_SCAN_COUNT_FLOPS),--count-flops --module-netlist scg_sector=$(CHIP_SCAN_SECTOR))

# $(1) name, $(2) netlist, $(3) top, $(4) chain description, $(5) other netlists, $(6) shift clock,
# $(7) inputs held during shift, $(8) number of chains, $(9) more options of the description reader
define scan_check
	$(call need_file,chain description,$(4))
	$(call need_file,stitched netlist,$(2))
	@mkdir -p $(CHECK_OUT)/$(1)
	python3 $(NETSIM_DIR)/scan_chains.py --chains $(4) --netlist $(2) --top $(3) --clock $(6) \
	  --period-ns $(SHIFT_PERIOD_NS) $(foreach setting,$(7),--set $(setting)) --expect $(8) $(9) \
	  -o $(CHECK_OUT)/$(1)/scan_chains.svh
	$(call run_netsim,scan_shift_tb,$(CHECK_OUT)/$(1)/sim.log,$(CHECK_OUT)/$(1),\
	  $(NETSIM_DIR)/scan_shift_tb.sv $(2) $(5) $(CELL_MODELS) $(COVER_MODELS) $(SRAM_MODELS))
	$(call check_result,$(CHECK_OUT)/$(1)/sim.log,scan_shift)
endef

check-scan-sector: $(COVER_MODELS)
	$(call scan_check,scan_sector,$(SECTOR_SCAN_NETLIST),scg_sector,$(SECTOR_SCAN_CHAINS),,core_clk,\
	  test_mode=1 scan_en=1 core_rst_n=1,3)

check-scan-chip: $(call layout_netlist,$(CHIP_SCAN_NETLIST)) $(COVER_MODELS)
	$(call scan_check,scan_chip,$(CHIP_SCAN_NETLIST),$(CHIP_SCAN_TOP),$(CHIP_SCAN_CHAINS),$(CHIP_SCAN_SECTOR),clk_b,\
	  test_mode=1 scan_en=1 rst_n=1,$(CHIP_SCAN_COUNT),$(chip_scan_count))

# BAD INPUTS
# Every check is run once on an input that it must reject, and must fail with the expected line:
# a partition register and the transmit divider left without reset, the clk_b gate of the clock
# multiplexer held open, tx_data[5] stuck at 0, the clock root gate renamed, a missing chain
# description, a line of it that cannot be read, a chain listed one flop longer than it is, and a
# LEF without cover cells. The open gate and the stuck bit must fail every clock switch variant.
TEST_OUT = $(CHECKS_DIR)/test
TIE = python3 $(NETSIM_DIR)/netlist_pin.py tie

# $(1) case, $(2) target and variables, $(3) text that the log must hold
define expect_failure
	@echo "== $(1)"
	@mkdir -p $(TEST_OUT)/$(1)
	@if $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(2) CHECK_OUT=$(TEST_OUT)/$(1) \
	    > $(TEST_OUT)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q "$(strip $(3))" $(TEST_OUT)/$(1).log || { tail -20 $(TEST_OUT)/$(1).log; \
	  echo "$(1): failed without '$(strip $(3))'"; exit 1; }
	@grep -h "$(strip $(3))" $(TEST_OUT)/$(1).log | head -3
endef

# $(1) case, $(2) text that the log of each clock switch variant must hold
define expect_failure_each_variant
	@for variant in $(CLOCK_SWITCH_VARIANTS); do \
	  log=$(TEST_OUT)/$(1)/clock_switch/$$variant/sim.log; \
	  grep -q "^CHECK FAIL clock_switch" $$log && grep -q "$(strip $(2))" $$log \
	    || { echo "$(1): $$variant did not fail with '$(strip $(2))'"; exit 1; }; \
	  grep -h "^CHECK FAIL clock_switch" $$log; \
	done
endef

checks-test: $(filter $(CHIP_STANDIN),$(CHECK_CHIP_NETLIST))
	@mkdir -p $(TEST_OUT)
	$(TIE) --netlist $(SECTOR_NETLIST) --module scg_sector --instance 'u_record_out[./]rec_slice(\W|$$)' \
	  --pin RESET_B --value 1 -o $(TEST_OUT)/sector_unreset.v
	$(call expect_failure,reset_sector_unreset,check-reset-sector SECTOR_NETLIST=$(TEST_OUT)/sector_unreset.v,\
	  CHECK FAIL reset_sector)

	$(TIE) --netlist $(CHECK_CHIP_NETLIST) --module mariner_scg --instance '(^|[./])u_tx_divider[./]phase_q' \
	  --pin RESET_B --value 1 -o $(TEST_OUT)/chip_unreset.v
	$(call expect_failure,reset_chip_unreset,check-reset-chip CHECK_CHIP_NETLIST=$(TEST_OUT)/chip_unreset.v,\
	  CHECK FAIL reset_chip)

	$(TIE) --netlist $(CHECK_CHIP_NETLIST) --module mariner_scg --instance '(^|[./])u_clock_mux[./]u_gate_b[./]u_cell$$' \
	  --pin GATE --value 1 -o $(TEST_OUT)/chip_gate_open.v
	$(call expect_failure,clock_switch_gate_open,check-clock-switch CHECK_CHIP_NETLIST=$(TEST_OUT)/chip_gate_open.v,\
	  clock pulse of)
	$(call expect_failure_each_variant,clock_switch_gate_open,clock pulse of)

	$(TIE) --netlist $(CHECK_CHIP_NETLIST) --module mariner_scg \
	  --instance '(^|[./])g_scan_output\[5\][./]u_test_mux[./]u_cell$$' --pin A0 --value 0 -o $(TEST_OUT)/chip_stuck.v
	$(call expect_failure,clock_switch_stuck_bit,check-clock-switch CHECK_CHIP_NETLIST=$(TEST_OUT)/chip_stuck.v,\
	  records differ from the reference model)
	$(call expect_failure_each_variant,clock_switch_stuck_bit,records differ from the reference model)

	sed 's/u_clock_mux\([./]\)u_root/u_clock_mux\1u_renamed/' $(CHECK_CHIP_NETLIST) > $(TEST_OUT)/chip_renamed.v
	$(call expect_failure,clock_switch_no_root,check-clock-switch CHECK_CHIP_NETLIST=$(TEST_OUT)/chip_renamed.v,\
	  no instance of mariner_scg matches)

	$(call expect_failure,scan_no_description,check-scan-sector SECTOR_SCAN_CHAINS=$(TEST_OUT)/missing.txt,\
	  no chain description)

	$(call need_file,chain description,$(SECTOR_SCAN_CHAINS))
	{ cat $(SECTOR_SCAN_CHAINS); echo "chain_extra scan_in[0]"; } > $(TEST_OUT)/chains_unread.txt
	$(call expect_failure,scan_unread_line,check-scan-sector SECTOR_SCAN_CHAINS=$(TEST_OUT)/chains_unread.txt,\
	  expected 'name scan_in scan_out length')

	awk '!done && NF == 4 && $$1 !~ /^#/ { $$4 = $$4 + 1; done = 1 } { print }' $(SECTOR_SCAN_CHAINS) > $(TEST_OUT)/chains_long.txt
	$(call expect_failure,scan_wrong_length,check-scan-sector SECTOR_SCAN_CHAINS=$(TEST_OUT)/chains_long.txt,\
	  CHECK FAIL scan_shift)
	@echo "== cover_models_none"
	@! python3 $(NETSIM_DIR)/cover_models.py --lef $(CHECK_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  -o $(TEST_OUT)/cover_cells.v 2> $(TEST_OUT)/cover_models_none.log
	@grep "no cover cell" $(TEST_OUT)/cover_models_none.log
	@echo "every check failed on its bad input"
