# Sardonyx-ROB build. Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

-include tools/tools.mk
-include flow/Makefile.flow
-include flow/slice_back.mk
-include flow/top_back.mk
-include scripts/checks.mk
-include model/Makefile.model

.PHONY: help ci ci-top ci-slice ci-layout signoff bench gate-slice signoff-function clean

help:
	@echo "make ci        checks run on every landing"
	@echo "make bench     every testbench run on the RTL"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   both levels from RTL to GDS, then sign-off"

bench:
	bash tb/run_bench.sh

# LANDING CHECKS
# Function at both levels (bench and mutants), and the slice through placement with its
# gate, the floorplan check, equivalence and the early sign-off of both levels on what was
# placed or synthesized. The three groups are independent and run side by side.
ci: ci-top ci-slice ci-layout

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

# SIGN-OFF
# Both levels from RTL to GDS, the sign-off command at each level, flat timing, the clock
# report and the own checks on the final layouts. Every step runs, and the target fails at
# the end if any of them failed.
SIGNOFF_STEPS := \
	"$(MAKE) gds-slice views-slice" \
	"signoff run signoff/rob_slice.toml" \
	"$(MAKE) gds-top" \
	"signoff run signoff/rob_top.toml" \
	"$(MAKE) flat-timing clock-report" \
	"$(MAKE) CHECK_STAGE=6_final hold-share vt-share utilization" \
	"$(MAKE) CHECK_STAGE=6_final scan-shift" \
	"$(MAKE) xcheck check-bad-inputs"

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		$$step || failed="$$failed; $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF STEPS FAILED$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)/*
