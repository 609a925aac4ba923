# HAND-OFF VIEWS
# No rule here depends on a flow stage, so that a hand-off never reruns the layout while the
# databases are being read elsewhere. Only a missing typical view of the partition is made by the
# flow's own rule.
HANDOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_SECTOR_BUILD ?= $(BUILD)/scg_sector
HANDOFF_CHIP_BUILD ?= $(BUILD)/mariner_scg
HANDOFF_ECO1_BUILD ?= $(BUILD)/mariner_scg_eco1
HANDOFF_ECO2_BUILD ?= $(BUILD)/mariner_scg_eco2
HANDOFF_ECO3_BUILD ?= $(BUILD)/mariner_scg_eco3
HANDOFF_ECO2_PARTITION_BUILD ?= $(ECO2_PARTITION_BUILD)
HANDOFF_CORNERS = slow typ fast
HANDOFF_ROUTER = $(ROUTER) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

# The kit's reference extraction rules are nominal only. Its Magic-derived min, nom and max sets
# give 2.5 times the reference's capacitance at nominal (640 against 252 pF on the partition), so
# they are not used. Another RC corner is added by naming it here with its rules and a note for the
# manifest.
HANDOFF_RC_CORNERS ?= nom
HANDOFF_RC_RULES_nom ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RC_NOTE_nom ?= nominal RC (the kit has no reference RC corners)

# SETS
# The release's partition and chip, the chip of ECO 1, which reuses the release's partition, and
# the chips of ECO 2 and ECO 3 with the partition ECO's views. Each set takes its modes from its sign-off
# configuration.
handoff_top_scg_sector = scg_sector
handoff_top_mariner_scg = mariner_scg
handoff_top_mariner_scg_eco1 = mariner_scg
handoff_top_mariner_scg_eco2 = mariner_scg
handoff_top_mariner_scg_eco3 = mariner_scg
handoff_db_scg_sector = $(HANDOFF_SECTOR_BUILD)/6_final.odb
handoff_db_mariner_scg = $(HANDOFF_CHIP_BUILD)/6_final.odb
handoff_db_mariner_scg_eco1 = $(HANDOFF_ECO1_BUILD)/6_final.odb
handoff_db_mariner_scg_eco2 = $(HANDOFF_ECO2_BUILD)/6_final.odb
handoff_db_mariner_scg_eco3 = $(HANDOFF_ECO3_BUILD)/6_final.odb
handoff_netlist_scg_sector = $(HANDOFF_SECTOR_BUILD)/6_final.v
handoff_netlist_mariner_scg = $(HANDOFF_WORK)/mariner_scg/netlist/6_final.v
handoff_netlist_mariner_scg_eco1 = $(HANDOFF_WORK)/mariner_scg_eco1/netlist/6_final.v
handoff_netlist_mariner_scg_eco2 = $(HANDOFF_WORK)/mariner_scg_eco2/netlist/6_final.v
handoff_netlist_mariner_scg_eco3 = $(HANDOFF_WORK)/mariner_scg_eco3/netlist/6_final.v
handoff_stage_scg_sector = 6_final
handoff_stage_mariner_scg = 6_final
handoff_stage_mariner_scg_eco1 = ECO 1 6_final
handoff_stage_mariner_scg_eco2 = ECO 2 6_final
handoff_stage_mariner_scg_eco3 = ECO 3 6_final
handoff_config_scg_sector = signoff/scg_sector.toml
handoff_config_mariner_scg = signoff/mariner_scg.toml
handoff_config_mariner_scg_eco1 = signoff/mariner_scg_eco1.toml
handoff_config_mariner_scg_eco2 = signoff/mariner_scg_eco2.toml
handoff_config_mariner_scg_eco3 = signoff/mariner_scg_eco3.toml
# Cells that the chip netlist leaves out, taken off their nets wherever the database is timed or
# extracted.
handoff_detach_mariner_scg = bondpad_*
handoff_detach_mariner_scg_eco1 = bondpad_*
handoff_detach_mariner_scg_eco2 = bondpad_*
handoff_detach_mariner_scg_eco3 = bondpad_*
# The ECO 2 mode files source the release's, which go into its set beside them. ECO 3 uses them too.
handoff_sourced_mariner_scg_eco2 = $(foreach mode,func_a func_b shift,constraints/mariner_scg_$(mode).sdc)
handoff_sourced_mariner_scg_eco3 = $(handoff_sourced_mariner_scg_eco2)

handoff_sector_typ = $(HANDOFF_SECTOR_BUILD)/scg_sector_typ.lib
handoff_missing_typ = $(if $(wildcard $(handoff_sector_typ)),,$(filter $(BUILD)/scg_sector/scg_sector_typ.lib,$(handoff_sector_typ)))

# $(1) set: NAME=SDC[,SDC] for each mode, the mode names, and the files of all modes
handoff_mode_list = $(shell python3 scripts/handoff_modes.py $(handoff_config_$(1)))
handoff_mode_names = $(foreach entry,$(call handoff_mode_list,$(1)),$(firstword $(subst =, ,$(entry))))
handoff_mode_sdcs = $(sort $(foreach entry,$(call handoff_mode_list,$(1)),$(subst $(comma), ,$(word 2,$(subst =, ,$(entry))))))
# $(1) set, $(2) mode: its files
handoff_mode_files = $(subst $(comma), ,$(word 2,$(subst =, ,$(filter $(2)=%,$(call handoff_mode_list,$(1))))))

# LIBERTY
# As sign-off times each level: the partition with its SRAMs, the chip with its pads and the
# partition's own timing views.
HANDOFF_IO_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
HANDOFF_LIBS_scg_sector_slow = $(call slow_libs,scg_sector)
HANDOFF_LIBS_scg_sector_typ = $(call typ_libs,scg_sector)
HANDOFF_LIBS_scg_sector_fast = $(call fast_libs,scg_sector)
HANDOFF_LIBS_mariner_scg_slow = $(CELL_SLOW_LIB) $(HANDOFF_IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(HANDOFF_SECTOR_BUILD)/scg_sector_slow.lib
HANDOFF_LIBS_mariner_scg_typ = $(CELL_TYP_LIB) $(HANDOFF_IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(HANDOFF_SECTOR_BUILD)/scg_sector_typ.lib
HANDOFF_LIBS_mariner_scg_fast = $(CELL_FAST_LIB) $(HANDOFF_IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(HANDOFF_SECTOR_BUILD)/scg_sector_fast.lib
# The ECO 2 chip is timed with the partition ECO's views.
HANDOFF_LIBS_mariner_scg_eco2_slow = $(filter-out %/scg_sector_slow.lib,$(HANDOFF_LIBS_mariner_scg_slow)) \
  $(HANDOFF_ECO2_PARTITION_BUILD)/scg_sector_slow.lib
HANDOFF_LIBS_mariner_scg_eco2_typ = $(filter-out %/scg_sector_typ.lib,$(HANDOFF_LIBS_mariner_scg_typ)) \
  $(HANDOFF_ECO2_PARTITION_BUILD)/scg_sector_typ.lib
HANDOFF_LIBS_mariner_scg_eco2_fast = $(filter-out %/scg_sector_fast.lib,$(HANDOFF_LIBS_mariner_scg_fast)) \
  $(HANDOFF_ECO2_PARTITION_BUILD)/scg_sector_fast.lib
HANDOFF_LIBS_mariner_scg_eco3_slow = $(HANDOFF_LIBS_mariner_scg_eco2_slow)
HANDOFF_LIBS_mariner_scg_eco3_typ = $(HANDOFF_LIBS_mariner_scg_eco2_typ)
HANDOFF_LIBS_mariner_scg_eco3_fast = $(HANDOFF_LIBS_mariner_scg_eco2_fast)
# $(1) set, $(2) corner
handoff_libs = $(or $(HANDOFF_LIBS_$(1)_$(2)),$(HANDOFF_LIBS_$(handoff_top_$(1))_$(2)))

# EXTRACTION
# $(1) set, $(2) RC corner
handoff_spef_file = $(HANDOFF_WORK)/$(1)/$(handoff_top_$(1))_$(2).spef
# $(1) set
define handoff_extraction
	@$(foreach corner,$(HANDOFF_RC_CORNERS),rm -f $(call handoff_spef_file,$(1),$(corner)); \
	if test -s $(handoff_db_$(1)); then \
	  env HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES_$(corner)) \
	    HANDOFF_SPEF=$(call handoff_spef_file,$(1),$(corner)) HANDOFF_DETACH="$(handoff_detach_$(1))" \
	    $(HANDOFF_ROUTER) scripts/handoff_extract.tcl > $(HANDOFF_WORK)/$(1)/extract_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/extract_$(corner).log; exit 1; }; \
	fi;)
endef

# CHIP NETLIST
# The chip flow writes its routed netlist beside the database. The same script writes it here
# instead, so that the chip's build folder is only read.
# $(1) set
define handoff_chip_netlist
	@rm -f $(HANDOFF_WORK)/$(1)/netlist/6_final.v $(HANDOFF_WORK)/$(1)/netlist/6_final.odb
	@if test -s $(handoff_db_$(1)); then \
	  ln -s $(abspath $(handoff_db_$(1))) $(HANDOFF_WORK)/$(1)/netlist/6_final.odb; \
	  env CHIP_FLOW_DIR=$(CHIP_FLOW_DIR) CHIP_RESULTS=$(abspath $(HANDOFF_WORK)/$(1)/netlist) PLATFORM_DIR=$(CHIP_PLATFORM_DIR) \
	    $(HANDOFF_ROUTER) $(CHIP_FLOW_DIR)/netlist.tcl > $(HANDOFF_WORK)/$(1)/netlist/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/netlist/netlist.log; exit 1; }; \
	fi
endef

# RESOLVED CONSTRAINTS
# The partition's port budgets follow the clock tree through a procedure of the sign-off command,
# which an integrator's timer lacks. Each mode is written again from the routed database, once a
# corner, with those budgets as plain delays, and then read in a session of its own from the
# hand-off netlist and parasitics. A file that the timer reads with any warning, or whose
# endpoint slacks differ from those of the constraints as written, is set aside as rejected, so
# the manifest misses it and fails.
HANDOFF_SLACK_TOLERANCE ?= 0.001
handoff_sdc_env = HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_DETACH="$(handoff_detach_$(1))" \
  HANDOFF_NETLIST=$(handoff_netlist_$(1)) HANDOFF_TOP=$(handoff_top_$(1)) \
  HANDOFF_SPEF=$(call handoff_spef_file,$(1),$(firstword $(HANDOFF_RC_CORNERS))) \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(1),$(corner))") \
  HANDOFF_SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE)

# $(1) set
define handoff_resolve
	@rm -rf $(HANDOFF_WORK)/$(1)/resolved && mkdir -p $(HANDOFF_WORK)/$(1)/resolved
	@test -n "$(call handoff_mode_list,$(1))" || { echo "HANDOFF FAIL $(1): no mode read from $(handoff_config_$(1))"; exit 1; }
	@test -s $(handoff_db_$(1)) || exit 0; \
	for entry in $(call handoff_mode_list,$(1)); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    run=$(HANDOFF_WORK)/$(1)/resolved/$(handoff_top_$(1))_$${entry%%=*}_$$corner; \
	    env $(call handoff_sdc_env,$(1)) HANDOFF_MODE=$${entry%%=*} HANDOFF_SDC="$$(echo $${entry#*=} | tr , ' ')" \
	      HANDOFF_CORNER=$$corner HANDOFF_RUN=$$run $(HANDOFF_ROUTER) scripts/handoff_sdc.tcl > $$run.log 2>&1 \
	    && env $(call handoff_sdc_env,$(1)) HANDOFF_CORNER=$$corner HANDOFF_RUN=$$run \
	      $(HANDOFF_ROUTER) scripts/handoff_sdc_check.tcl > $$run.check.log 2>&1 \
	    || { test -e $$run.sdc && mv $$run.sdc $$run.sdc.rejected; \
	         grep -q "^HANDOFF SDC" $$run.log $$run.check.log 2>/dev/null || tail -5 $$run.log $$run.check.log 2>/dev/null; }; \
	    grep -h "^HANDOFF SDC" $$run.log $$run.check.log 2>/dev/null || true; \
	  done; \
	done
endef

# MANIFEST ENTRIES
# $(1) set, $(2) inputs that the source must not be older than, $(3) stage, $(4) source folder
handoff_gds = --file $(1) $(handoff_top_$(1)).gds "$(3)" $(4)/6_final.gds $(2)
# $(1) set, $(2) inputs
handoff_spef = $(foreach corner,$(HANDOFF_RC_CORNERS),--file $(1) $(handoff_top_$(1))_$(corner).spef \
  "$(handoff_stage_$(1)) extraction $(HANDOFF_RC_NOTE_$(corner))" $(call handoff_spef_file,$(1),$(corner)) $(2))
# $(1) set
handoff_sdc = $(foreach sdc,$(call handoff_mode_sdcs,$(1)) $(handoff_sourced_$(1)),--file $(1) $(sdc) "constraints as written" $(sdc)) \
  --file $(1) constraints/$(handoff_top_$(1)) "constraints sourced" constraints/$(handoff_top_$(1)) \
  $(foreach mode,$(call handoff_mode_names,$(1)),$(foreach corner,$(HANDOFF_CORNERS),\
    --file $(1) resolved/$(handoff_top_$(1))_$(mode)_$(corner).sdc "$(handoff_stage_$(1)) constraints $(mode) $(corner), port budgets resolved" \
    $(HANDOFF_WORK)/$(1)/resolved/$(handoff_top_$(1))_$(mode)_$(corner).sdc $(handoff_db_$(1)) $(call handoff_mode_files,$(1),$(mode))))

.PHONY: handoff handoff-release handoff-eco1 handoff-eco2 handoff-eco3

# Each set has its own target and manifest, so that a set that fails leaves the others built and
# reported.
handoff:
	@status=0; \
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-release || status=1; \
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-eco1 || status=1; \
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-eco2 || status=1; \
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-eco3 || status=1; \
	exit $$status

handoff-release: THREADS = $(HANDOFF_THREADS)
handoff-release: $(handoff_missing_typ)
	@mkdir -p $(HANDOFF_WORK)/scg_sector $(HANDOFF_WORK)/mariner_scg/netlist
	$(call handoff_extraction,scg_sector)
	$(call handoff_extraction,mariner_scg)
	$(call handoff_chip_netlist,mariner_scg)
	$(call handoff_resolve,scg_sector)
	$(call handoff_resolve,mariner_scg)
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) \
	  $(call handoff_gds,scg_sector,$(handoff_db_scg_sector),6_final gds,$(HANDOFF_SECTOR_BUILD)) \
	  --file scg_sector scg_sector.lef "6_final abstract" $(HANDOFF_SECTOR_BUILD)/scg_sector.lef $(handoff_db_scg_sector) \
	  $(foreach corner,$(HANDOFF_CORNERS),--file scg_sector scg_sector_$(corner).lib "6_final view $(corner)" \
	    $(HANDOFF_SECTOR_BUILD)/scg_sector_$(corner).lib $(handoff_db_scg_sector)) \
	  --file scg_sector scg_sector.v "6_final netlist" $(handoff_netlist_scg_sector) $(handoff_db_scg_sector) \
	  $(call handoff_spef,scg_sector,$(handoff_db_scg_sector)) \
	  $(call handoff_sdc,scg_sector) \
	  --file scg_sector constraints/scg_sector_view.sdc "constraints view" constraints/scg_sector_view.sdc \
	  --file scg_sector scan_chains.txt "3_2_resize scan stitch" $(HANDOFF_SECTOR_BUILD)/scan_chains.txt \
	  $(call handoff_gds,mariner_scg,$(handoff_db_mariner_scg) $(HANDOFF_SECTOR_BUILD)/6_final.gds,6_final gds with seal ring and fill,$(HANDOFF_CHIP_BUILD)) \
	  --file mariner_scg mariner_scg.v "6_final netlist" $(handoff_netlist_mariner_scg) $(handoff_db_mariner_scg) \
	  $(call handoff_spef,mariner_scg,$(handoff_db_mariner_scg)) \
	  $(call handoff_sdc,mariner_scg) \
	  --file mariner_scg scan_chains.txt "3_2_scan scan stitch" $(HANDOFF_CHIP_BUILD)/scan_chains.txt

# The ECO chip's views go to a folder of their own with the same names as the release chip's. A
# missing ECO database leaves its views missing, so the set fails and says so.
handoff-eco1: THREADS = $(HANDOFF_THREADS)
handoff-eco1: $(handoff_missing_typ)
	@test -s $(handoff_db_mariner_scg_eco1) \
	  || echo "HANDOFF FAIL mariner_scg_eco1: no routed ECO database $(handoff_db_mariner_scg_eco1) (make eco1 makes it)"
	@mkdir -p $(HANDOFF_WORK)/mariner_scg_eco1/netlist
	$(call handoff_extraction,mariner_scg_eco1)
	$(call handoff_chip_netlist,mariner_scg_eco1)
	$(call handoff_resolve,mariner_scg_eco1)
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) --manifest $(HANDOFF_DIR)/mariner_scg_eco1/MANIFEST.tsv \
	  $(call handoff_gds,mariner_scg_eco1,$(handoff_db_mariner_scg_eco1) $(HANDOFF_SECTOR_BUILD)/6_final.gds,$(handoff_stage_mariner_scg_eco1) gds with seal ring and fill,$(HANDOFF_ECO1_BUILD)) \
	  --file mariner_scg_eco1 mariner_scg.v "$(handoff_stage_mariner_scg_eco1) netlist" $(handoff_netlist_mariner_scg_eco1) $(handoff_db_mariner_scg_eco1) \
	  $(call handoff_spef,mariner_scg_eco1,$(handoff_db_mariner_scg_eco1)) \
	  $(call handoff_sdc,mariner_scg_eco1) \
	  --file mariner_scg_eco1 scan_chains.txt "ECO 1 scan chains" $(HANDOFF_ECO1_BUILD)/scan_chains.txt

# The ECO 2 chip's set, with the partition ECO's GDS in its own.
handoff-eco2: THREADS = $(HANDOFF_THREADS)
handoff-eco2: $(handoff_missing_typ)
	@test -s $(handoff_db_mariner_scg_eco2) \
	  || echo "HANDOFF FAIL mariner_scg_eco2: no routed ECO database $(handoff_db_mariner_scg_eco2) (make eco2 makes it)"
	@mkdir -p $(HANDOFF_WORK)/mariner_scg_eco2/netlist
	$(call handoff_extraction,mariner_scg_eco2)
	$(call handoff_chip_netlist,mariner_scg_eco2)
	$(call handoff_resolve,mariner_scg_eco2)
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) --manifest $(HANDOFF_DIR)/mariner_scg_eco2/MANIFEST.tsv \
	  $(call handoff_gds,mariner_scg_eco2,$(handoff_db_mariner_scg_eco2) $(HANDOFF_ECO2_PARTITION_BUILD)/6_final.gds,$(handoff_stage_mariner_scg_eco2) gds with seal ring and fill,$(HANDOFF_ECO2_BUILD)) \
	  --file mariner_scg_eco2 mariner_scg.v "$(handoff_stage_mariner_scg_eco2) netlist" $(handoff_netlist_mariner_scg_eco2) $(handoff_db_mariner_scg_eco2) \
	  $(call handoff_spef,mariner_scg_eco2,$(handoff_db_mariner_scg_eco2)) \
	  $(call handoff_sdc,mariner_scg_eco2) \
	  --file mariner_scg_eco2 scan_chains.txt "ECO 2 scan chains, one shift cycle a scan flop" $(HANDOFF_ECO2_BUILD)/scan_chains.txt

# The ECO 3 chip's set, as ECO 2's.
handoff-eco3: THREADS = $(HANDOFF_THREADS)
handoff-eco3: $(handoff_missing_typ)
	@test -s $(handoff_db_mariner_scg_eco3) \
	  || echo "HANDOFF FAIL mariner_scg_eco3: no routed ECO database $(handoff_db_mariner_scg_eco3) (make eco3 makes it)"
	@mkdir -p $(HANDOFF_WORK)/mariner_scg_eco3/netlist
	$(call handoff_extraction,mariner_scg_eco3)
	$(call handoff_chip_netlist,mariner_scg_eco3)
	$(call handoff_resolve,mariner_scg_eco3)
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) --manifest $(HANDOFF_DIR)/mariner_scg_eco3/MANIFEST.tsv \
	  $(call handoff_gds,mariner_scg_eco3,$(handoff_db_mariner_scg_eco3) $(HANDOFF_ECO2_PARTITION_BUILD)/6_final.gds,$(handoff_stage_mariner_scg_eco3) gds with seal ring and fill,$(HANDOFF_ECO3_BUILD)) \
	  --file mariner_scg_eco3 mariner_scg.v "$(handoff_stage_mariner_scg_eco3) netlist" $(handoff_netlist_mariner_scg_eco3) $(handoff_db_mariner_scg_eco3) \
	  $(call handoff_spef,mariner_scg_eco3,$(handoff_db_mariner_scg_eco3)) \
	  $(call handoff_sdc,mariner_scg_eco3) \
	  --file mariner_scg_eco3 scan_chains.txt "ECO 3 scan chains (those of ECO 2), one shift cycle a scan flop" $(HANDOFF_ECO3_BUILD)/scan_chains.txt

# BAD INPUTS
# Each run must fail with the line given. The constraints check starts from the partition's
# resolved constraints of mode func_a at the slow corner, so make handoff-release runs first.
# The constraints as written are read from a copy of their folder, and find the sign-off's
# procedures as they would on this machine.
HANDOFF_TEST_DIR = $(HANDOFF_WORK)/test
handoff_test_good = $(HANDOFF_WORK)/scg_sector/resolved/scg_sector_func_a_slow

# $(1) run name in the test folder, $(2) command that prints the bad constraints, $(3) expected line
define handoff_expect_failure
	@echo "bad input $(1)"
	@mkdir -p $(dir $(HANDOFF_TEST_DIR)/$(1))
	@cp $(handoff_test_good).slacks $(HANDOFF_TEST_DIR)/$(1).slacks
	@cp $(handoff_test_good).allowances $(HANDOFF_TEST_DIR)/$(1).allowances
	@$(2) > $(HANDOFF_TEST_DIR)/$(1).sdc
	@if env $(call handoff_sdc_env,scg_sector) HANDOFF_CORNER=slow HANDOFF_RUN=$(HANDOFF_TEST_DIR)/$(1) \
	  $(HANDOFF_ROUTER) scripts/handoff_sdc_check.tcl > $(HANDOFF_TEST_DIR)/$(1).log 2>&1; then \
	  echo "HANDOFF TEST FAIL $(1): the check passed"; exit 1; fi
	@grep -E "$(3)" $(HANDOFF_TEST_DIR)/$(1).log || { echo "HANDOFF TEST FAIL $(1): no line matching '$(3)'"; exit 1; }
endef

.PHONY: handoff-test
handoff-test:
	@test -s $(handoff_test_good).sdc || { echo "HANDOFF TEST FAIL no $(handoff_test_good).sdc; run make handoff-release"; exit 1; }
	@rm -rf $(HANDOFF_TEST_DIR) && mkdir -p $(HANDOFF_TEST_DIR)/constraints
	@cp -r constraints/scg_sector $(HANDOFF_TEST_DIR)/constraints/
	$(call handoff_expect_failure,constraints/scg_sector_func_a,cat constraints/scg_sector_func_a.sdc,\
	  FAIL the file loads the sign-off procedures)
	$(call handoff_expect_failure,procedure,\
	  { cat $(handoff_test_good).sdc; echo 'set_input_delay 1.0 {*}[at_mean_arrival core_clk] -max [get_ports cell_valid]'; },\
	  FAIL read_sdc stopped: .*at_mean_arrival)
	$(call handoff_expect_failure,missing_port,sed 's/{cell_valid}/{cell_valid_spare}/' $(handoff_test_good).sdc,\
	  FAIL .*cell_valid_spare.* not found)
	$(call handoff_expect_failure,no_case_analysis,grep -v set_case_analysis $(handoff_test_good).sdc,\
	  FAIL [0-9]+ slacks differ)
	$(call handoff_expect_failure,looser_inputs,\
	  awk '/^set_input_delay/ && / -max / {$$2 = sprintf("%.6f"$(comma) $$2 - 0.5)} {print}' $(handoff_test_good).sdc,\
	  FAIL [0-9]+ slacks differ)
	@echo "bad input no ECO build"
	@if $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-eco1 HANDOFF_DIR=$(HANDOFF_TEST_DIR)/handoff \
	  HANDOFF_ECO1_BUILD=$(HANDOFF_TEST_DIR)/no_eco > $(HANDOFF_TEST_DIR)/no_eco.log 2>&1; then \
	  echo "HANDOFF TEST FAIL no_eco: the ECO set passed"; exit 1; fi
	@grep -E "HANDOFF FAIL mariner_scg_eco1: no routed ECO database|no manifest written" $(HANDOFF_TEST_DIR)/no_eco.log \
	  || { echo "HANDOFF TEST FAIL no_eco: no line naming the missing build"; exit 1; }
	@echo "bad input no ECO 2 build"
	@if $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-eco2 HANDOFF_DIR=$(HANDOFF_TEST_DIR)/handoff \
	  HANDOFF_ECO2_BUILD=$(HANDOFF_TEST_DIR)/no_eco2 > $(HANDOFF_TEST_DIR)/no_eco2.log 2>&1; then \
	  echo "HANDOFF TEST FAIL no_eco2: the ECO 2 set passed"; exit 1; fi
	@grep -E "HANDOFF FAIL mariner_scg_eco2: no routed ECO database|no manifest written" $(HANDOFF_TEST_DIR)/no_eco2.log \
	  || { echo "HANDOFF TEST FAIL no_eco2: no line naming the missing build"; exit 1; }
	@echo "HANDOFF TEST PASS: every bad input was rejected"
