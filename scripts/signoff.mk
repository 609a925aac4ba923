# SIGN-OFF
# Both levels from the RTL to GDS, ECO 1 on the routed chip, the partition's
# part of ECO 2 on the routed partition, the chip's part on the ECO 1 chip and
# ECO 3 on the ECO 2 chip, the sign-off command on each, then our own scripts
# and the hand-off views.
# The chip reads the partition's abstract and views when make starts, so
# every level builds in a make of its own. Each sign-off starts as soon as its
# layout is built: the partition's and the partition ECO's while the chip's
# layouts are built, then the three chips' side by side with the netlist
# checks. The ECO 2 and ECO 3 chips are signed off after the ECO 2 partition,
# whose passing run their levels checks read. A failing step does not stop the later
# ones, and the target fails if any step failed. Release 1.1's run made the
# two chips' sign-offs one after the other beside the release chip's (110
# minutes); with release 1.2's two more runs in that order it would take over
# four hours.
SIGNOFF_JOBS ?= 5
SIGNOFF_ECO_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_LOG_DIR ?= build/signoff_logs

# The netlist checks run on both levels' routed netlists, the chip's read back from its DEF.
SIGNOFF_CHECKS = CHECK_CHIP_NETLIST=$(CHECKS_DIR)/layout/6_final.v CHIP_SCAN_NETLIST=$(CHECKS_DIR)/layout/6_final.v \
  SECTOR_NETLIST=$(BUILD)/scg_sector/6_final.v SECTOR_SCAN_NETLIST=$(BUILD)/scg_sector/6_final.v \
  SECTOR_SCAN_CHAINS=$(BUILD)/scg_sector/scan_chains.txt

signoff_step = { echo "== $(1)"; $(2) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1 \
  && echo "   pass" || { echo "   FAIL, see $(SIGNOFF_LOG_DIR)/$(1).log"; tail -n 5 $(SIGNOFF_LOG_DIR)/$(1).log; status=1; }; \
  grep -h -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" $(SIGNOFF_LOG_DIR)/$(1).log | tail -n 1; }

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@status=0; \
	$(call signoff_step,sector_layout,$(MAKE) --no-print-directory final-scg_sector views-scg_sector); \
	{ $(call signoff_step,sector_signoff,signoff run signoff/scg_sector.toml -j $(SIGNOFF_ECO_JOBS) $(SIGNOFF_FLAGS)); exit $$status; } & sector_signoff=$$!; \
	$(call signoff_step,eco2_sector_layout,$(MAKE) --no-print-directory eco2-sector); \
	{ $(call signoff_step,eco2_sector_signoff,signoff run signoff/scg_sector_eco2.toml -j $(SIGNOFF_ECO_JOBS) $(SIGNOFF_FLAGS)); exit $$status; } & eco2_sector_signoff=$$!; \
	$(call signoff_step,chip_layout,$(MAKE) --no-print-directory chip-final chip-timing chip-gds chip-check); \
	$(call signoff_step,eco1_layout,$(MAKE) --no-print-directory eco1); \
	$(call signoff_step,eco2_layout,$(MAKE) --no-print-directory eco2); \
	$(call signoff_step,eco3_layout,$(MAKE) --no-print-directory eco3); \
	wait $$sector_signoff || status=1; \
	{ $(call signoff_step,netlist_checks,$(MAKE) --no-print-directory checks $(SIGNOFF_CHECKS)); \
	  $(call signoff_step,eco1_netlist_checks,$(MAKE) --no-print-directory eco1-checks); \
	  $(call signoff_step,eco2_netlist_checks,$(MAKE) --no-print-directory eco2-checks eco2-scan-old-order); \
	  $(call signoff_step,eco3_netlist_checks,$(MAKE) --no-print-directory eco3-checks eco3-reset-cut-old); \
	  exit $$status; } & netlist_checks=$$!; \
	{ $(call signoff_step,eco1_signoff,signoff run signoff/mariner_scg_eco1.toml -j $(SIGNOFF_ECO_JOBS) $(SIGNOFF_FLAGS)); \
	  $(call signoff_step,eco1_flat,$(MAKE) --no-print-directory eco1-flat); \
	  exit $$status; } & eco1_signoff=$$!; \
	wait $$eco2_sector_signoff || status=1; \
	{ $(call signoff_step,eco2_signoff,signoff run signoff/mariner_scg_eco2.toml -j $(SIGNOFF_ECO_JOBS) $(SIGNOFF_FLAGS)); \
	  $(call signoff_step,eco2_flat,$(MAKE) --no-print-directory eco2-flat); \
	  exit $$status; } & eco2_signoff=$$!; \
	{ $(call signoff_step,eco3_signoff,signoff run signoff/mariner_scg_eco3.toml -j $(SIGNOFF_ECO_JOBS) $(SIGNOFF_FLAGS)); \
	  $(call signoff_step,eco3_flat,$(MAKE) --no-print-directory eco3-flat); \
	  exit $$status; } & eco3_signoff=$$!; \
	$(call signoff_step,chip_signoff,signoff run signoff/mariner_scg.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)); \
	$(call signoff_step,flat,$(MAKE) --no-print-directory flat); \
	wait $$netlist_checks || status=1; \
	wait $$eco1_signoff || status=1; \
	wait $$eco2_signoff || status=1; \
	wait $$eco3_signoff || status=1; \
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff); \
	exit $$status
