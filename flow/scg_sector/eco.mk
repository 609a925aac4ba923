# ECO 2
# The partition's part of ECO 2, made on the routed partition of release 1.0.
# The release's RTL, scripts and stages stay as they are. The partition
# patches in eco/eco2 (the names that hold "sector") are applied in name order
# to a copy of rtl/, tb/ and model/, the copy is synthesized as the release
# was, and the stage edits the routed release database. The top's patches of
# the same folder are for the chip's part and are not applied here.
ECO2_SECTOR_PATCHES := $(sort $(wildcard eco/eco2/*sector*.patch))
ECO2_SECTOR_SOURCE := build/eco2_sector/src
ECO2_SECTOR_RESULTS ?= build/scg_sector_eco2
ECO2_SECTOR_BASE ?= build/scg_sector
ECO2_SECTOR_COPIED := $(shell cat rtl/sector/files.f) $(wildcard tb/*.sv model/*.sv)

.PHONY: eco2-sector eco2-sector-source eco2-sector-synth eco2-sector-edits eco2-sector-stage eco2-sector-views \
  eco2-sector-timing eco2-sector-bench eco2-sector-pins

$(ECO2_SECTOR_SOURCE)/applied.txt: $(ECO2_SECTOR_PATCHES) $(ECO2_SECTOR_COPIED) rtl/sector/files.f
	@test -n "$(ECO2_SECTOR_PATCHES)" || { echo "no partition patch (eco/eco2/*sector*.patch)"; exit 1; }
	rm -rf $(ECO2_SECTOR_SOURCE) && mkdir -p $(ECO2_SECTOR_SOURCE)
	cp -r rtl tb model $(ECO2_SECTOR_SOURCE)/
	for patch_file in $(ECO2_SECTOR_PATCHES); do \
	  patch -d $(ECO2_SECTOR_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	  echo "$$patch_file $$(md5sum < $$patch_file | cut -c1-32)" >> $@.new; \
	done
	mv $@.new $@
	cd $(ECO2_SECTOR_SOURCE) && find rtl -type f | sort | xargs md5sum > ../rtl.md5.new
	cmp -s $(ECO2_SECTOR_SOURCE)/../rtl.md5.new $(ECO2_SECTOR_SOURCE)/../rtl.md5 \
	  || mv $(ECO2_SECTOR_SOURCE)/../rtl.md5.new $(ECO2_SECTOR_SOURCE)/../rtl.md5

eco2-sector-source: $(ECO2_SECTOR_SOURCE)/applied.txt

# A digest of the patched RTL, rewritten only when its content changes, so
# that a testbench or model patch does not rerun the synthesis and the stage.
$(ECO2_SECTOR_SOURCE)/../rtl.md5: $(ECO2_SECTOR_SOURCE)/applied.txt

# The bench of the ECO's configuration on the patched copy.
eco2-sector-bench: $(ECO2_SECTOR_SOURCE)/applied.txt
	signoff run signoff/scg_sector_eco2.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/eco2_sector_bench

# SYNTHESIS
# The patched partition, synthesized as the release's was. Its file list is
# read from the patched copy when the recipe runs.
ECO2_SECTOR_RTL_FILES = $$(sed 's|^|$(abspath $(ECO2_SECTOR_SOURCE))/|' $(ECO2_SECTOR_SOURCE)/rtl/sector/files.f)

$(ECO2_SECTOR_RESULTS)/1_synth.v: $(ECO2_SECTOR_SOURCE)/../rtl.md5 $(scg_sector_SDC) $(scg_sector_SDC_SOURCES) \
    $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(ECO2_SECTOR_RESULTS)
	$(call run_synthesis,scg_sector,$(ECO2_SECTOR_RESULTS)/synth,$(ECO2_SECTOR_RTL_FILES),$(scg_sector_INCLUDES),$(scg_sector_SDC),$(call slow_libs,scg_sector),$@)

eco2-sector-synth: $(ECO2_SECTOR_RESULTS)/1_synth.v

# CHANGED ENDPOINTS
# The two syntheses are compared register by register, and the cone script
# writes the patched netlist's fan-in cones of every register input that
# changed, or that reads a new register, as edits for the database.
$(ECO2_SECTOR_RESULTS)/differences/report.json: $(ECO2_SECTOR_BASE)/1_synth.v $(ECO2_SECTOR_RESULTS)/1_synth.v tools/tools.mk
	$(call run_differences,scg_sector,$(abspath $(ECO2_SECTOR_RESULTS))/differences,$(ECO2_SECTOR_BASE)/1_synth.v,$(ECO2_SECTOR_RESULTS)/1_synth.v,$(call slow_libs,scg_sector),$(scg_sector_CLOCK))

$(ECO2_SECTOR_RESULTS)/eco_edits.tcl: scripts/eco_cones.py $(ECO2_SECTOR_RESULTS)/differences/report.json \
    $(ECO2_SECTOR_BASE)/6_final.v
	python3 $< --old $(ECO2_SECTOR_BASE)/1_synth.v --new $(ECO2_SECTOR_RESULTS)/1_synth.v \
	  --differences $(ECO2_SECTOR_RESULTS)/differences/report.json $(foreach lib,$(call slow_libs,scg_sector),--lib $(lib)) \
	  --reuse $(ECO2_SECTOR_BASE)/6_final.v --complete-by-simulation --prefix eco2_ --edits $@ \
	  --report $(ECO2_SECTOR_RESULTS)/eco_endpoints.txt

eco2-sector-edits: $(ECO2_SECTOR_RESULTS)/eco_edits.tcl

# ECO STAGE
# Edits, sweep, placement of the new cells only, repair and incremental route
# on the routed release partition, then fill, the routed netlist and a check
# that the pins and the outline are those of the release.
ECO2_SECTOR_ENV = $(call layout_env,scg_sector) OUT=$(ECO2_SECTOR_RESULTS) NETLIST=$(ECO2_SECTOR_RESULTS)/1_synth.v

$(ECO2_SECTOR_RESULTS)/6_final.odb: flow/scg_sector/eco.tcl flow/common/eco.tcl flow/common/setup.tcl \
    flow/common/routing.tcl flow/common/report.tcl flow/scg_sector/setup.tcl $(scg_sector_SDC) $(scg_sector_SDC_SOURCES) \
    $(ECO2_SECTOR_RESULTS)/eco_edits.tcl $(ECO2_SECTOR_BASE)/6_final.odb
	@mkdir -p $(ECO2_SECTOR_RESULTS)/reports
	rm -f $(ECO2_SECTOR_RESULTS)/6_final.* $(ECO2_SECTOR_RESULTS)/scg_sector* $(ECO2_SECTOR_RESULTS)/reports/timing_*
	$(call run_layout,$(ECO2_SECTOR_ENV) ECO_START=$(ECO2_SECTOR_BASE)/6_final.odb ECO_EDITS=$(ECO2_SECTOR_RESULTS)/eco_edits.tcl,$<,$(ECO2_SECTOR_RESULTS)/logs/6_final.log)
	grep -h "^ECO:" $(ECO2_SECTOR_RESULTS)/logs/6_final.log
	cp $(ECO2_SECTOR_BASE)/scan_chains.txt $(ECO2_SECTOR_RESULTS)/

eco2-sector-stage: $(ECO2_SECTOR_RESULTS)/6_final.odb

# GDS, ABSTRACT AND VIEWS
# As the release writes them, each corner's timing view in a session of its
# own.
$(ECO2_SECTOR_RESULTS)/6_final.gds: $(ECO2_SECTOR_RESULTS)/6_final.odb flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(ECO2_SECTOR_RESULTS)/6_final.def -rd gds_file=$@ -rd top=scg_sector \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd lef_files="$(TECH_LEF) $(SC_LEF) $(call macro_lefs,scg_sector)" \
	  -rd cell_gds="$(CELL_GDS) $(call macro_gds,scg_sector)" > $(ECO2_SECTOR_RESULTS)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO2_SECTOR_RESULTS)/logs/gds.log; rm -f $@; exit 1; }

$(ECO2_SECTOR_RESULTS)/scg_sector.lef: $(ECO2_SECTOR_RESULTS)/6_final.odb flow/common/abstract.tcl
	$(call run_layout,$(ECO2_SECTOR_ENV) STAGE=6_final,flow/common/abstract.tcl,$(ECO2_SECTOR_RESULTS)/logs/abstract.log)

$(ECO2_SECTOR_RESULTS)/scg_sector_%.lib: $(ECO2_SECTOR_RESULTS)/6_final.odb flow/common/views.tcl $(scg_sector_VIEW_SDC) \
    $(scg_sector_SDC_SOURCES)
	$(call run_layout,$(ECO2_SECTOR_ENV) CORNER=$* VIEW_SDC=$(scg_sector_VIEW_SDC),flow/common/views.tcl,$(ECO2_SECTOR_RESULTS)/logs/view_$*.log)

$(ECO2_SECTOR_RESULTS)/reports/timing_6_final_%.rpt: $(ECO2_SECTOR_RESULTS)/6_final.odb flow/common/timing_report.tcl
	$(call run_layout,$(ECO2_SECTOR_ENV) STAGE=6_final CORNER=$* PARASITICS=extracted,flow/common/timing_report.tcl,$(ECO2_SECTOR_RESULTS)/logs/timing_6_final_$*.log)

eco2-sector-views: $(ECO2_SECTOR_RESULTS)/6_final.gds $(ECO2_SECTOR_RESULTS)/scg_sector.lef \
  $(foreach corner,slow typ fast,$(ECO2_SECTOR_RESULTS)/scg_sector_$(corner).lib)

eco2-sector-timing: $(foreach corner,slow fast,$(ECO2_SECTOR_RESULTS)/reports/timing_6_final_$(corner).rpt)
	@cat $^

# The chip's routes to the partition stay valid only if the abstract's pins
# and size are those of the release. The stage checks the database, and this
# checks the abstract that the chip reads.
eco2-sector-pins: $(ECO2_SECTOR_RESULTS)/scg_sector.lef $(ECO2_SECTOR_BASE)/scg_sector.lef scripts/eco_pins.py
	python3 scripts/eco_pins.py $(ECO2_SECTOR_BASE)/scg_sector.lef $(ECO2_SECTOR_RESULTS)/scg_sector.lef

eco2-sector: eco2-sector-views eco2-sector-timing eco2-sector-pins eco2-sector-frozen-check eco2-sector-mutants-check

# FROZEN EXCEPTIONS AND MUTANT DRAW
# The sign-off configuration's frozen exceptions are written from the stage's
# change list, and its mutant draw from the modules that the patches change.
# The checks fail when a committed list no longer matches, and the update
# targets rewrite them.
ECO2_SECTOR_FROZEN = signoff/scg_sector_eco2_frozen.toml
ECO2_SECTOR_MUTANTS = signoff/scg_sector_eco2_mutants.toml
eco2_sector_frozen = python3 scripts/eco_frozen.py --changes $(ECO2_SECTOR_RESULTS)/eco_changes.txt \
  --endpoints $(ECO2_SECTOR_RESULTS)/eco_endpoints.txt --start $(ECO2_SECTOR_BASE)/6_final.def --output $(1)
# The bank arbiter is instantiated with parameters inside the crossbar's
# generate loop, and the sign-off's draw finds no instance of it by its own
# name, so it cannot be kept and its mutants are drawn too.
eco2_sector_mutants = python3 scripts/eco_mutants.py --source $(ECO2_SECTOR_SOURCE) --files rtl/sector/files.f \
  --top scg_sector $(foreach patch_file,$(ECO2_SECTOR_PATCHES),--patch $(patch_file)) --renamed scg_bank_arbiter \
  --output $(1)

.PHONY: eco2-sector-frozen-check eco2-sector-frozen-update eco2-sector-mutants-check eco2-sector-mutants-update
eco2-sector-frozen-check: $(ECO2_SECTOR_RESULTS)/6_final.odb scripts/eco_frozen.py
	$(call eco2_sector_frozen,$(ECO2_SECTOR_RESULTS)/frozen.toml)
	diff -u $(ECO2_SECTOR_FROZEN) $(ECO2_SECTOR_RESULTS)/frozen.toml

eco2-sector-frozen-update: $(ECO2_SECTOR_RESULTS)/6_final.odb scripts/eco_frozen.py
	$(call eco2_sector_frozen,$(ECO2_SECTOR_FROZEN))

eco2-sector-mutants-check: $(ECO2_SECTOR_SOURCE)/applied.txt scripts/eco_mutants.py
	$(call eco2_sector_mutants,$(ECO2_SECTOR_RESULTS)/mutants.toml)
	diff -u $(ECO2_SECTOR_MUTANTS) $(ECO2_SECTOR_RESULTS)/mutants.toml

eco2-sector-mutants-update: $(ECO2_SECTOR_SOURCE)/applied.txt scripts/eco_mutants.py
	$(call eco2_sector_mutants,$(ECO2_SECTOR_MUTANTS))
