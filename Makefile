# Sardonyx-ROB build. Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

# CONTENT STAMPS
# A stage depends on the checksums of the files that it reads. A checksum is taken again
# whenever its file is newer, but its file is rewritten only when the content has changed,
# so a stage is redone when what it reads changes, not when a file is merely newer.
SUMS := $(BUILD)/.sums
sums = $(patsubst %,$(SUMS)/%.sum,$(1))
$(SUMS)/%.sum: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

-include tools/tools.mk
-include flow/Makefile.flow
-include flow/slice_back.mk
-include flow/top_back.mk
-include scripts/checks.mk
-include model/Makefile.model

.PHONY: help ci ci-top ci-slice ci-layout signoff bench bench-streams96 gate-slice signoff-function clean

help:
	@echo "make ci        checks run on every landing"
	@echo "make bench     every testbench run on the RTL"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   both levels from RTL to GDS, then sign-off"

bench: bench-streams96
	bash tb/run_bench.sh

# The bench again with the slices' STREAMS at 96, the top of its range, for the run that
# needs every slice's upper 48 streams. It is built from a copy of the RTL in which only
# that value differs. The run fails unless its last line is BENCH PASS.
STREAMS96 := build/bench/streams96
bench-streams96:
	rm -rf $(STREAMS96)
	mkdir -p $(STREAMS96)/rtl
	cp rtl/*.sv $(STREAMS96)/rtl/
	sed -i 's/^\(  localparam int STREAMS = \)[0-9][0-9]*;/\196;/' $(STREAMS96)/rtl/rob_slice.sv
	grep -q '^  localparam int STREAMS = 96;' $(STREAMS96)/rtl/rob_slice.sv \
		|| { echo "STREAMS is not set in the copy of rob_slice.sv"; exit 1; }
	sed 's|^rtl/|$(STREAMS96)/rtl/|' tb/bench.f > $(STREAMS96)/bench.f
	@test -n "$(BENCH_LIST_SIM)" || { echo "no simulator command is set (BENCH_LIST_SIM)"; exit 1; }
	$(BENCH_LIST_SIM) $(STREAMS96)/bench.f +test=streams96 +period_ns=0.909 > $(STREAMS96)/test=streams96.log 2>&1; \
	last=$$(grep -v '^- ' $(STREAMS96)/test=streams96.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(STREAMS96)/test=streams96.log; then \
		echo "test=streams96 PASS"; else echo "test=streams96 FAIL, see $(STREAMS96)/test=streams96.log"; exit 1; fi

# LANDING CHECKS
# Function at both levels (bench and mutants), the bench's run with 96 streams per slice,
# and the slice through placement with its gate, the floorplan check, equivalence and the
# early sign-off of both levels on what was placed or synthesized. The groups are
# independent and run side by side.
ci: ci-top ci-slice ci-layout bench-streams96

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

ci-top:
	signoff run signoff/rob_top.toml --only $(SIGNOFF_FUNCTION)

ci-slice:
	signoff run signoff/rob_slice.toml --only $(SIGNOFF_FUNCTION)

ci-layout: place-slice gate-slice check-floorplan equiv-slice early-slice slice-views synth-top early-top

# The placed slice must have every endpoint constrained, every constraint matching,
# legal macros and every supply pin on its net, in both modes.
gate-slice: build/rob_slice/3_place.odb
	for mode in func shift; do \
		GATE_LEVEL=rob_slice GATE_STAGE=3_place GATE_MODE=$$mode CELL_LIBS="$(CORNER_LIBS_ss)" \
		MACRO_LIBS="$(call macro_libs,$(SLICE_MACROS))" \
		$(PNR) -threads $(THREADS) -exit scripts/placement_gate.tcl > build/rob_slice/gate_$$mode.log 2>&1; \
		status=$$?; grep "^GATE\|^rob_slice" build/rob_slice/gate_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; \
	done
	CELL_LIBS="$(CORNER_LIBS_ss)" MACRO_LIBS="$(call macro_libs,$(SLICE_MACROS))" PNR=$(PNR) \
		bash tests/cases/placement_gate_unmatched.sh
	CELL_LIBS="$(CORNER_LIBS_ss)" MACRO_LIBS="$(call macro_libs,$(SLICE_MACROS))" PNR=$(PNR) \
		bash tests/cases/placement_gate_unclocked.sh

# SIGN-OFF
# Both levels from RTL to GDS, the sign-off command at each level, flat timing, the clock
# report, the own checks on the final layouts, and the hand-off views, each read back. The
# slice's sign-off runs beside the top's layout, which needs only the slice's GDS and views,
# and the top's sign-off follows, since it reads the slice's result. The tables of the notes
# are then written from the run's reports, and the hand-off views gathered with them. Every
# step runs, and the target fails at the end if any of them failed.
# A full run renews the figures in runs/signoff.csv, which are then committed with it.
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt
SIGNOFF_RECORD ?= --record
SIGNOFF_SLICE_STEPS := \
	"signoff run signoff/rob_slice.toml -j 8 $(SIGNOFF_RECORD)"
SIGNOFF_TOP_STEPS := \
	"$(MAKE) gds-top" \
	"$(MAKE) -k flat-timing flat-timing-1ghz clock-report tap-estimate crosstalk-bound" \
	"$(MAKE) -k CHECK_STAGE=6_final hold-share vt-share utilization spare-distance clock-cells inserted-cells" \
	"$(MAKE) -k CHECK_STAGE=6_final scan-shift scan-enable" \
	"$(MAKE) -k xcheck check-bad-inputs"
SIGNOFF_HANDOFF_STEPS := \
	"$(MAKE) power-groups" \
	"$(MAKE) views-top" \
	"$(MAKE) abstract-compare" \
	"$(MAKE) integration-tables" \
	"$(MAKE) handoff" \
	"$(MAKE) handoff-readback"

# $(1) steps, each quoted
run_steps = for step in $(1); do echo "== $$step"; $$step || echo "$$step" >> $(SIGNOFF_FAILED); done

signoff:
	mkdir -p $(BUILD)
	rm -f $(SIGNOFF_FAILED)
	$(call run_steps,"$(MAKE) gds-slice views-slice")
	{ $(call run_steps,$(SIGNOFF_SLICE_STEPS)); } > $(BUILD)/signoff_slice.log 2>&1 & \
	$(call run_steps,$(SIGNOFF_TOP_STEPS)); \
	wait; \
	cat $(BUILD)/signoff_slice.log
	$(call run_steps,"signoff run signoff/rob_top.toml $(SIGNOFF_RECORD)")
	$(call run_steps,$(SIGNOFF_HANDOFF_STEPS))
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "SIGN-OFF STEPS FAILED:"; cat $(SIGNOFF_FAILED); exit 1; fi

clean:
	rm -rf $(BUILD)/*
