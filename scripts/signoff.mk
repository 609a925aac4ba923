# SIGN-OFF
# Both levels from the RTL to GDS, the sign-off command on each, then our own
# scripts. The chip reads the partition's abstract and views when make starts,
# so every level builds in a make of its own. A failing step does not stop the
# later ones, and the target fails if any step failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOG_DIR ?= build/signoff_logs

signoff_step = { echo "== $(1)"; $(2) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1 \
  && echo "   pass" || { echo "   FAIL, see $(SIGNOFF_LOG_DIR)/$(1).log"; tail -n 5 $(SIGNOFF_LOG_DIR)/$(1).log; status=1; }; \
  grep -h -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" $(SIGNOFF_LOG_DIR)/$(1).log | tail -n 1; }

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@status=0; \
	$(call signoff_step,sector_layout,$(MAKE) --no-print-directory final-scg_sector views-scg_sector); \
	$(call signoff_step,sector_signoff,signoff run signoff/scg_sector.toml -j $(SIGNOFF_JOBS)); \
	$(call signoff_step,chip_layout,$(MAKE) --no-print-directory chip-final chip-timing chip-gds chip-check); \
	$(call signoff_step,chip_signoff,signoff run signoff/mariner_scg.toml -j $(SIGNOFF_JOBS)); \
	$(call signoff_step,flat,$(MAKE) --no-print-directory flat); \
	$(call signoff_step,netlist_checks,$(MAKE) --no-print-directory checks); \
	exit $$status
