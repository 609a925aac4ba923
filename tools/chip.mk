# Chip floorplan stages run in the place-and-route tool, which takes OpenROAD's
# command line and Tcl.
CHIP_THREADS ?= 6
CHIP_ROUTER ?= laypnr -threads $(CHIP_THREADS) -no_init -no_splash -exit
CHIP_SYNTHESIS ?= gatesyn
CHIP_EQUIVALENCE ?= eqcheck
CHIP_SYNTH_SCRIPT = tools/gatesyn/chip_synth.tcl
# Settings of the place-and-route tool's repair that the chip's ECO 2 stage
# sources (ECO_SETTINGS in its environment).
CHIP_ECO_SETTINGS ?= $(abspath tools/laypnr/eco_settings.tcl)
CHIP_PAD_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

# CHIP SYNTHESIS
# $(1) output folder, $(2) RTL files, $(3) SDC, $(4) Liberty with the stdcells
# first, $(5) netlist, $(6) modules kept as black boxes
define chip_synthesis
	@rm -rf $(1) && mkdir -p $(1)
	SYNTH_TOP=mariner_scg SYNTH_OUT=$(1) SYNTH_NETLIST=$(5) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) \
	SYNTH_LIBS="$(4)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_THREADS=$(CHIP_THREADS) \
	SYNTH_BLACKBOXES="$(6)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	$(CHIP_SYNTHESIS) $(CHIP_SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# CHIP EQUIVALENCE
# The partitions are black boxes on both sides and are compared at their pins.
# The synthesis stages that guide the search declare no black box, so the
# reference's box declarations are added to the copies. The pad cells are read
# from a run-time copy of the kit's models without their timing blocks, with
# the pad pin as a plain input or output, because the checker would take them
# for boxes by their Liberty, and the scan and test mode inputs held at the
# ports would not reach the logic.
# Several clocks drive the chip, so the pulse rule is off and crossings are not
# judged here. The scan outputs are left out where the chains are stitched.
# $(1) job folder (real path), $(2) RTL files, $(3) netlist, $(4) synthesis
# stages, $(5) Liberty, $(6) clock ports, $(7) black boxes, $(8) inputs held
# constant, $(9) outputs left out
define chip_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	cp $(3) $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	$(CHIP_SYNTHESIS) ref --top mariner_scg $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
	  $(foreach port,$(9),--remove-port $(port)) -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(2) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	for stage in $(1)/in/stages/*.v; do cat $(1)/in/ref.v.boxes >> $$stage; done
	awk '/^module sg13g2_IOPadIn /{keep=1; dir="input"} /^module sg13g2_IOPadOut30mA /{keep=1; dir="output"} \
	  /^[ \t]*specify/{skip=1} keep && !skip {sub(/inout pad;/, dir " pad;"); print} \
	  /endspecify/{skip=0} /^endmodule/{keep=0}' $(CHIP_PAD_MODELS) > $(1)/in/pads.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes', 'in/pads.v']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes', 'in/pads.v']"; \
	   echo "verilog_design1_top: mariner_scg"; \
	   echo "verilog_design2_top: mariner_scg"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(5),$(if $(findstring _io_,$(lib)),,'$(lib)'))))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/stages']"; \
	   $(if $(8),echo "constants: {$(8)}";) \
	   echo "threads: $(CHIP_THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd $(1) && $(CHIP_EQUIVALENCE) --config job.yaml > verdict.txt 2>&1; status=$$?; \
	  grep -h "Verdict" verdict.txt; exit $$status
endef

# NETLIST DIFFERENCES
# The released and the patched synthesis are compared register by register,
# so that the ECO stage learns which register inputs the patch changes. The
# checker lists 16 differences unless told otherwise, and the cone script
# refuses a shortened list. New
# registers have no partner, so the verdict is "no answer" (exit 2) whenever
# the patch adds one; the job's report then lists the points that differ, and
# its diagnosis is what the ECO stage reads. A refused job (exit 3 and up)
# fails. The partitions are boxes, declared from the partition's netlist.
# $(1) job folder (real path), $(2) released netlist, $(3) patched netlist,
# $(4) partition netlist
define chip_differences
	@rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/released.v
	cp $(3) $(1)/in/patched.v
	awk '/^module scg_sector/ {keep = 1; print "(* blackbox *)"} keep && /^ *(wire|sg13g2|assign)/ {print "endmodule"; exit} \
	  keep {print}' $(4) > $(1)/in/boxes.v
	awk '/^module sg13g2_IOPadIn /{keep=1; dir="input"} /^module sg13g2_IOPadOut30mA /{keep=1; dir="output"} \
	  /^[ \t]*specify/{skip=1} keep && !skip {sub(/inout pad;/, dir " pad;"); print} \
	  /endspecify/{skip=0} /^endmodule/{keep=0}' $(CHIP_PAD_MODELS) > $(1)/in/pads.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/released.v', 'in/boxes.v', 'in/pads.v']"; \
	   echo "  - ['in/patched.v', 'in/boxes.v', 'in/pads.v']"; \
	   echo "verilog_design1_top: mariner_scg"; \
	   echo "verilog_design2_top: mariner_scg"; \
	   echo "liberty_files: ['$(CHIP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib']"; \
	   echo "registers: paired"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(strip $(CHIP_CLOCKS)))]"; \
	   echo "control_rule: off"; \
	   echo "max_reported_differences: 100000"; \
	   echo "threads: $(CHIP_THREADS)"; \
	   echo "budget_wall_s: 1200"; \
	   echo "report_json: report.json"; \
	   echo "log_file: differences.log"; } > $(1)/job.yaml
	cd $(1) && $(CHIP_EQUIVALENCE) --config job.yaml > verdict.txt 2>&1; status=$$?; \
	  grep -h "Verdict" verdict.txt; test $$status -le 2
endef
