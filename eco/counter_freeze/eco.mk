# COUNTER FREEZE ECO (release 1.3)
# Release 1.2's sources stay as they are. The change is a set of patches, applied here to
# copies under build/, and a metal-only ECO on release 1.2's routed top.
ECO_NAME := counter_freeze
ECO_DIR := eco/$(ECO_NAME)
ECO := build/eco/$(ECO_NAME)
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/tb.patch)

.PHONY: eco-sources

# The patched copies of rtl/ and tb/, which the ECO's design file names.
eco-sources: $(ECO)/sources.done
$(ECO)/sources.done: $(call sums,$(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v) tb/bench.f)
	rm -rf $(ECO)/rtl $(ECO)/tb
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO) --no-backup-if-mismatch < $$p || exit 1; done
	sed -e 's|^rtl/|$(ECO)/rtl/|; s|^tb/|$(ECO)/tb/|' tb/bench.f > $(ECO)/tb/bench.f
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# Its netlist is what the ECO's equivalence is proved against, and the patch's cones are
# compared with it.
ECO_SYNTH := $(ECO)/synth
ECO_RTL = $(addprefix $(ECO)/,$(TOP_RTL))
ECO_START := build/rob_top/6_final.odb
ECO_LAYOUT := $(ECO)/layout

.PHONY: eco-synth eco-layout eco-gds

eco-synth: $(ECO_SYNTH)/1_synth.v
$(ECO_SYNTH)/1_synth.v: $(ECO)/sources.done $(SLICE_VIEW_TARGET) $(call sums,constraints/rob_top.func.sdc tools/synth.tcl)
	$(call synthesize_into,rob_top,$(ECO_RTL),rob_slice,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(ECO_SYNTH))

# THE ECO
# On release 1.2's routed top as make builds it. Everything it writes stays in its folder.
eco-layout: $(ECO_LAYOUT)/6_final.odb
$(ECO_LAYOUT)/6_final.odb: THREADS = 4
$(ECO_LAYOUT)/6_final.odb: $(call sums,$(ECO_START) $(ECO_DIR)/eco.tcl $(ECO_DIR)/route.tcl $(ECO_DIR)/finish.tcl flow/common/held_wires.py flow/common/eco_tools.tcl flow/rob_top/setup.tcl \
		flow/common/two_corners.tcl flow/common/clock_tools.tcl flow/common/timing_report.tcl)
	mkdir -p $(ECO_LAYOUT)
	ECO_START=$(ECO_START) ECO_OUT=$(ECO_LAYOUT) FAST_LIBS="$(TOP_FAST_LIBS)" \
	$(call layout_script,$(ECO_DIR)/eco.tcl,$(ECO_LAYOUT)/eco.log,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))
	$(PYTHON_EXE) flow/common/held_wires.py $(ECO_LAYOUT)/eco_edits.def $(ECO_LAYOUT)/reports/nets_routed.txt \
		$(ECO_LAYOUT)/eco_held.def
	ECO_OUT=$(ECO_LAYOUT) \
	$(call layout_script,$(ECO_DIR)/route.tcl,$(ECO_LAYOUT)/route.log,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))
	ECO_OUT=$(ECO_LAYOUT) FAST_LIBS="$(TOP_FAST_LIBS)" \
	$(call layout_script,$(ECO_DIR)/finish.tcl,$(ECO_LAYOUT)/finish.log,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))
	grep -h "^eco" $(ECO_LAYOUT)/eco.log $(ECO_LAYOUT)/route.log $(ECO_LAYOUT)/finish.log
