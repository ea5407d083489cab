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

# The top's GDS as release 1.2 merges it, from the ECO's DEF.
eco-gds: $(ECO_LAYOUT)/6_final.gds
$(ECO_LAYOUT)/6_final.gds: $(call sums,$(ECO_LAYOUT)/6_final.odb $(wildcard $(SLICE_FINAL_GDS)) flow/common/merge_gds.py)
	TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	CELL_GDS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds) $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds) $(wildcard $(SLICE_FINAL_GDS))" \
	ALLOW_EMPTY='$(TOP_ALLOW_EMPTY)' \
	$(PYTHON_EXE) flow/common/merge_gds.py rob_top $(ECO_LAYOUT)/6_final.def $@ > $(ECO_LAYOUT)/gds.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	tail -3 $(ECO_LAYOUT)/gds.log

# CHECKS ON THE ECO LAYOUT
# The project's own checks of release 1.2, on the ECO's database, netlist and parasitics,
# with the slices as release 1.2 leaves them. The reports go under the ECO's folder in
# the layout of build/, so that the hand-off tables can be written from them.
ECO_FLAT := $(ECO)/flat
ECO_CHECK_LOG := $(ECO)/checks/logs
eco_flat_env = $(flat_env) OUT=$(ECO_FLAT) TOP_SPEF=$(ECO_LAYOUT)/6_final.spef

.PHONY: eco-flat-timing eco-clock-report eco-checks eco-views eco-handoff eco-tables

eco-flat-timing: $(ECO_LAYOUT)/6_final.gds
	mkdir -p $(ECO_FLAT)
	status=0; for mode in func shift; do for corner in ss ff; do \
		$(eco_flat_env) TOP_NETLIST=$(ECO_LAYOUT)/6_final.v MODE=$$mode CORNER=$$corner \
		$(PNR) -threads $(TOP_BACK_THREADS) -exit scripts/flat_timing.tcl > $(ECO_FLAT)/flat_$${mode}_$$corner.log 2>&1 \
			|| { status=1; tail -5 $(ECO_FLAT)/flat_$${mode}_$$corner.log; }; \
		grep -h "^flat" $(ECO_FLAT)/flat_$${mode}_$$corner.log; \
	done; done; exit $$status

eco-clock-report: $(ECO_LAYOUT)/6_final.gds
	mkdir -p $(ECO_FLAT)
	status=0; for corner in ss ff; do \
		$(eco_flat_env) TOP_NETLIST=$(ECO_LAYOUT)/6_final.v CORNER=$$corner \
		$(PNR) -threads $(TOP_BACK_THREADS) -exit scripts/clock_report.tcl > $(ECO_FLAT)/clock_$$corner.log 2>&1 || status=1; \
		grep -h "^clock" $(ECO_FLAT)/clock_$$corner.log; \
	done; exit $$status

# Each check prints its result line; any failure fails the target at the end.
define eco_check
	@mkdir -p $(ECO_CHECK_LOG)
	@$(1) > $(ECO_CHECK_LOG)/$(2).log 2>&1; status=$$?; \
		grep -E '^[A-Z]+ (PASS|FAIL)' $(ECO_CHECK_LOG)/$(2).log || tail -5 $(ECO_CHECK_LOG)/$(2).log; \
		[ $$status -eq 0 ] || echo $(2) >> $(ECO_CHECK_LOG)/failed.txt
endef

eco-checks: $(ECO_LAYOUT)/6_final.gds
	@rm -f $(ECO_CHECK_LOG)/failed.txt
	$(call eco_check,CHECK_DB=$(ECO_LAYOUT)/6_final.odb $(PNR) -no_init -exit scripts/hold_share.tcl,hold_share_rob_top)
	$(call eco_check,$(call top_check,scripts/vt_share.tcl,$(ECO_LAYOUT)/6_final.def),vt_share_rob_top)
	$(call eco_check,SPARE_LIMIT=40 $(call top_check,scripts/spare_distance.tcl,$(ECO_LAYOUT)/6_final.def),spare_distance_rob_top)
	$(call eco_check,python3 scripts/clock_cells.py $(ECO_LAYOUT)/6_final.v core_clk rob_top,clock_cells_rob_top)
	$(call eco_check,$(call top_check,scripts/utilization.tcl,$(ECO_LAYOUT)/6_final.def),channels_rob_top)
	$(call eco_check,bash scripts/scan_shift.sh rob_top $(ECO_LAYOUT)/6_final.v $(SLICE)/6_final.v,scan_shift_rob_top)
	$(call eco_check,$(checks_env) MACRO_LEFS="$(TOP_MACRO_LEFS)" CHECK_NETLIST=$(ECO_LAYOUT)/6_final.v \
		CHECK_LEVEL=rob_top openroad -no_init -exit scripts/scan_enable.tcl,scan_enable_rob_top)
	$(call eco_check,bash scripts/xcheck.sh $(ECO)/rtl eco,xcheck_rob_top)
	$(call eco_check,$(checks_env) MACRO_LEFS="$(TOP_MACRO_LEFS)" PNR=$(PNR) ECO_NETLIST=$(ECO_LAYOUT)/6_final.v \
		bash tests/cases/scan_enable_unfollowed_spare.sh,scan_enable_unfollowed_spare)
	@if [ -s $(ECO_CHECK_LOG)/failed.txt ]; then echo "ECO CHECKS FAILED: $$(cat $(ECO_CHECK_LOG)/failed.txt)"; exit 1; fi

# VIEWS AND HAND-OFF
# The ECO's top is the hand-off top; the slices' views are release 1.2's.
ECO_VIEWS := $(ECO_LAYOUT)/views
eco-views: $(ECO_VIEWS)/rob_top_ff.lib
$(ECO_VIEWS)/rob_top_ff.lib: $(call sums,$(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/6_final.spef $(SLICE_VIEWS)/rob_slice_ff.lib \
		constraints/rob_top.func.sdc $(ECO_DIR)/views.tcl)
	$(foreach corner,ss tt ff,ECO_OUT=$(ECO_LAYOUT) $(call layout_script,$(ECO_DIR)/views.tcl,$(ECO_LAYOUT)/views_$(corner).log,$(call macro_libs,$(TOP_MACROS)) $(SLICE_VIEWS)/rob_slice_$(corner).lib,$(TOP_MACRO_LEFS),$(corner))$(newline))

eco-handoff: eco-views $(SLICE)/6_final.gds
	$(call handoff_copy,$(ECO_LAYOUT),$(ECO_VIEWS))

# The release's reports in the layout of build/: the slice's and the ECO's top.
ECO_RELEASE := $(ECO)/release
eco-tables: $(ECO_VIEWS)/rob_top_ff.lib
	rm -rf $(ECO_RELEASE)
	mkdir -p $(ECO_RELEASE)/checks/logs $(ECO_RELEASE)/signoff $(ECO_RELEASE)/rob_top
	ln -s $(abspath $(ECO_FLAT)) $(ECO_RELEASE)/flat
	ln -s $(abspath $(ECO_CHECK_LOG))/hold_share_rob_top.log $(abspath $(ECO_CHECK_LOG))/scan_shift_rob_top.log $(ECO_RELEASE)/checks/logs/
	ln -s $(abspath build/checks/logs/hold_share_rob_slice.log) $(ECO_RELEASE)/checks/logs/
	ln -s $(abspath build/signoff/rob_slice) $(ECO_RELEASE)/signoff/rob_slice
	ln -s $(abspath build/signoff/rob_top_eco) $(ECO_RELEASE)/signoff/rob_top
	ln -s $(abspath $(ECO_LAYOUT))/6_final.v $(ECO_RELEASE)/rob_top/6_final.v
	python3 scripts/slice_budget_table.py --build $(ECO_RELEASE) --output doc/slice_budgets.rst
	python3 scripts/pin_table.py --lef $(ECO_VIEWS)/rob_top.lef --output doc/pins.rst
	python3 scripts/scan_table.py --build $(ECO_RELEASE) --output doc/scan_chains.rst
	python3 scripts/clock_table.py --build $(ECO_RELEASE) --output doc/clock_arrival.rst
	python3 scripts/handoff_figures.py --build $(ECO_RELEASE) --output doc/handoff_figures.rst

# REGISTER CONES
# Release 1.2's routed netlist against the patched synthesis lists the registers that the
# patch must change, and so fails. The ECO's netlist, with the spare flip-flop that holds
# the bit's complement, must match it everywhere.
ECO_CONES := $(ECO)/cones
cones_libs = $(foreach library,$(SS_LIBS) $(TOP_MACRO_LIBS),--lib $(library))
.PHONY: eco-cones
eco-cones: $(ECO_LAYOUT)/6_final.odb $(ECO_SYNTH)/1_synth.v
	mkdir -p $(ECO_CONES)
	python3 scripts/register_cones.py $(ECO_SYNTH)/1_synth.v $(basename $(ECO_START)).v $(cones_libs) \
		--work $(ECO_CONES)/release_1_2 > $(ECO_CONES)/release_1_2.txt; \
		status=$$?; cat $(ECO_CONES)/release_1_2.txt; \
		[ $$status -eq 1 ] || { echo "CONES FAIL: release 1.2's netlist was not found to differ"; exit 1; }
	register=$$(awk '/^count_freeze register / {print $$3}' $(ECO_LAYOUT)/reports/spares_used.txt); \
		[ -n "$$register" ] || { echo "CONES FAIL: the ECO names no freeze register"; exit 1; }; \
		python3 scripts/register_cones.py $(ECO_SYNTH)/1_synth.v $(ECO_LAYOUT)/6_final.v $(cones_libs) \
		--work $(ECO_CONES)/eco --same 'u_regs/count_freeze$$_SDFFE_PP0P_='"$$register"':inverted' \
		| tee $(ECO_CONES)/eco.txt; exit $${PIPESTATUS[0]}

# The nets that the ECO routed, over the spine, cut to 24 colours like the other pictures.
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/6_final.gds
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	DEF=$(ECO_LAYOUT)/6_final.def NETS=$(ECO_LAYOUT)/reports/nets_routed.txt PICTURE=$(ECO_LAYOUT)/eco.png \
	PICTURE_WIDTH=300 PICTURE_AREA="145 40 200 260" \
		openroad -exit $(ECO_DIR)/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1
	convert $(ECO_LAYOUT)/eco.png -colors 24 PNG8:doc/images/rob_top_eco.png
