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
