# TOOLS
SYNTHESIS := gatesyn
PNR := laypnr
EQUIVALENCE := eqcheck
THREADS := 8

# SYNTHESIS
# gatesyn only warns (SDC-002) on an SDC line that it cannot run, so such a line fails the step.
# $(1) level, $(2) RTL files, $(3) black boxes, $(4) macro Liberty, $(5) macro LEF
# The RTL is copied first, so that later checks read what synthesis read.
define synthesize
	rm -rf build/$(1)/rtl
	mkdir -p build/$(1)/rtl
	cp $(2) build/$(1)/rtl/
	echo $(addprefix build/$(1)/rtl/,$(notdir $(2))) > build/$(1)/rtl/files.txt
	SYNTH_TOP=$(1) SYNTH_OUT=build/$(1) SYNTH_FILES="$$(cat build/$(1)/rtl/files.txt)" SYNTH_BLACKBOXES="$(3)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(4)" TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(SYNTH_LEFS) $(5)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS="$(RESETS_$(1))" \
	SYNTH_SDC=constraints/$(1).func.sdc THREADS=$(THREADS) \
	$(SYNTHESIS) --run-record build/$(1)/synth_record.json tools/synth.tcl > build/$(1)/synth.log 2>&1 \
		|| { tail -30 build/$(1)/synth.log; exit 1; }
	! grep "SDC-002" build/$(1)/synth.log || { echo "synthesis skipped a constraint line"; exit 1; }
	cat build/$(1)/synth_cells.txt
endef

# PLACE AND ROUTE
# $(1) level, $(2) stage script, $(3) macro Liberty, $(4) macro LEF, $(5) corner (ss)
define place_and_route
	mkdir -p build/$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	CELL_LIBS="$(CORNER_LIBS_$(or $(5),ss))" VIEW_CORNER=$(or $(5),ss) VIEW_STAGE=$(VIEW_STAGE) \
	MACRO_LIBS="$(3)" MACRO_LEFS="$(4)" PNR_DONT_USE="$(PNR_DONT_USE)" PNR_DONT_USE_SLVT="$(PNR_DONT_USE_SLVT)" \
	THREADS=$(THREADS) \
	FLOW_HOOKS=tools/hooks \
	$(PNR) -threads $(THREADS) -exit flow/$(1)/$(2).tcl > build/$(1)/$(2)$(5).log 2>&1 \
		|| { tail -30 build/$(1)/$(2)$(5).log; exit 1; }
	grep -h "^$(1) " build/$(1)/$(2)$(5).log || true
endef

# EQUIVALENCE
EQUIVALENCE_FILES := tools/eqcheck.sh tools/eqcheck.job

# $(1) level, $(2) netlist, $(3) clocks, $(4) Liberty files
define equivalence
	THREADS=$(THREADS) bash tools/eqcheck.sh $(1) $(2) "$(3)" "$(RESETS_$(1))" "$(4)" $$(cat build/$(1)/rtl/files.txt)
endef

# SIMULATION
# The testbench script runs every plusargs entry with this command.
export BENCH_SIM := poppy sim -f tb/bench.f --top rob_tb --timescale 1ns/1ps --threads 4

# The bench's run with 96 streams per slice gives its own file list after this.
export BENCH_LIST_SIM := poppy sim --top rob_tb --timescale 1ns/1ps --threads 4 -f

# PROJECT CHECKS
# The scan shift and X checks call the simulator through these, with their source files and
# plusargs after them. CHECK_SIM_DEFINE prefixes a macro name. Netlists run with the kit's
# cell models, whose specify blocks are left out.
export SCAN_SIM := poppy sim --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2
export XCHECK_SIM := poppy sim --top xcheck_tb --timescale 1ns/1ps --threads 2 --build-threads 2
export CHECK_SIM_DEFINE := +define+

