# TOOL COMMANDS
SYNTHESIS ?= gatesyn
ROUTER ?= laypnr
EQUIVALENCE ?= eqcheck
SIMULATOR ?= poppy
THREADS ?= 8

SYNTH_SCRIPT = tools/gatesyn/synth.tcl
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_sdf*
SYNTH_CLOCK_GATE = sg13g2_*gcp_*

# SYNTHESIS
# $(1) top, $(2) output folder, $(3) RTL files, $(4) include folders, $(5) SDC, $(6) Liberty with
# the stdcells first, $(7) netlist
define run_synthesis
	@rm -rf $(2) && mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_NETLIST=$(7) SYNTH_FILES="$(3)" SYNTH_INCLUDES="$(4)" SYNTH_SDC=$(5) \
	SYNTH_LIBS="$(6)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	$(SYNTHESIS) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

# LAYOUT
ROUTER_RUN = $(ROUTER) -threads $(THREADS) -no_init -no_splash -exit

# $(1) environment, $(2) stage script, $(3) log file
define run_layout
	@mkdir -p $(dir $(3))
	env $(1) $(ROUTER_RUN) $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# EQUIVALENCE
# The checker refuses inputs reached through a symbolic link or lying in its working folder, so the
# job runs in the real build folder with its inputs one level below.
# $(1) top, $(2) job folder, $(3) RTL files, $(4) netlist, $(5) synthesis stages, $(6) Liberty,
# $(7) clock ports, $(8) inputs held constant, as name: value pairs, $(9) outputs left out of the
# comparison (the scan outputs, which the RTL ties low)
define run_equivalence
	@rm -rf $(2) && mkdir -p $(2)/in
	$(if $(9),python3 flow/common/remove_ports.py --top $(1) $(foreach port,$(9),--port $(port)) $(4) $(2)/in/net.v,cp $(4) $(2)/in/net.v)
	cp -r $(5) $(2)/in/stages
	$(SYNTHESIS) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) $(foreach port,$(9),--remove-port $(port)) \
	  -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(3) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: $(1)"; \
	   echo "verilog_design2_top: $(1)"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(6),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(7)]"; \
	   echo "hints: ['in/stages']"; \
	   $(if $(8),echo "constants: {$(8)}";) \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(2)/job.yaml
	cd $(2) && $(EQUIVALENCE) --config job.yaml > verdict.txt 2>&1; status=$$?; \
	  grep -h "Verdict" verdict.txt; exit $$status
endef

# NETLIST DIFFERENCES
# The released and the patched synthesis of a block are compared register by
# register, so that its ECO stage learns which register inputs the patch
# changes. New registers have no partner, so the verdict is "no answer" (exit
# 2) whenever the patch adds one; the job's report then lists the points that
# differ, and its diagnosis is what the ECO stage reads. A refused job (exit 3
# and up) fails. Macros are compared at their pins. The job makes one sweep
# over the points (search: points): with the default search, a patch that adds
# registers to the partition left its unreset pipeline registers paired by
# behaviour with the wrong partners, and 2,435 points were reported as
# differing, where the sweep names only the new registers and the points that
# rest on them. The checker lists 16 failing points unless told otherwise;
# told to list them all, it left 10,672 of the partition's points undecided
# and listed 155 of the 785 it found, so the default stands and the cone
# script completes the list by its random patterns (--complete-by-simulation),
# failing if they show fewer points than the checker found.
# $(1) top, $(2) job folder (real path), $(3) released netlist, $(4) patched
# netlist, $(5) Liberty, $(6) clock ports
define run_differences
	@rm -rf $(2) && mkdir -p $(2)/in
	cp $(3) $(2)/in/released.v
	cp $(4) $(2)/in/patched.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/released.v']"; \
	   echo "  - ['in/patched.v']"; \
	   echo "verilog_design1_top: $(1)"; \
	   echo "verilog_design2_top: $(1)"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]"; \
	   echo "registers: paired"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(6)]"; \
	   echo "search: points"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1200"; \
	   echo "report_json: report.json"; \
	   echo "log_file: differences.log"; } > $(2)/job.yaml
	cd $(2) && $(EQUIVALENCE) --config job.yaml > verdict.txt 2>&1; status=$$?; \
	  grep -h "Verdict" verdict.txt; test $$status -le 2
endef

comma := ,
empty :=
space := $(empty) $(empty)
