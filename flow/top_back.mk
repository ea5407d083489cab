# TOP BACK END
# The stages take the slice views as they stand in build/rob_slice/views, placed or routed.

TOP := build/rob_top
FLAT := build/flat
TOP_BACK_THREADS := 4

# Stages from the clock tree on read SS and FF together, for hold at both corners.
TOP_FAST_LIBS = $(CORNER_LIBS_ff) $(call macro_libs,$(TOP_MACROS)) $(SLICE_VIEWS)/rob_slice_ff.lib

# The slice's layout, as its own back end leaves it.
SLICE_FINAL_NETLIST ?= build/rob_slice/6_final.v
SLICE_FINAL_SPEF ?= build/rob_slice/6_final.spef
SLICE_FINAL_GDS ?= build/rob_slice/6_final.gds

.PHONY: htree-top cts-top route-top eco-top gds-top top-route-picture flat-timing clock-report views-top handoff budget-views \
	tap-estimate abstract-compare period-survey flat-timing-1ghz

# The top's own hooks, which the slice's stages do not read.
TOP_HOOKS = $(wildcard tools/hooks/rob_top/*.tcl)

# SLICE BUDGET VIEWS
# The slices' views with their ports at their budgets, for the top's repairs.
BUDGET_VIEW := $(TOP)/budget/rob_slice_budget_max_ff.lib
budget-views: $(BUDGET_VIEW)
$(BUDGET_VIEW): $(call sums,$(foreach corner,ss ff,$(SLICE_VIEWS)/rob_slice_$(corner).lib) \
		constraints/rob_slice.func.sdc flow/rob_top/budget_views.tcl flow/common/slice_budgets.tcl)
	mkdir -p $(TOP)/budget
	for corner in ss ff; do \
		tclsh flow/rob_top/budget_views.tcl $(SLICE_VIEWS)/rob_slice_$$corner.lib \
			$(TOP)/budget/rob_slice_budget_min_$$corner.lib $(TOP)/budget/rob_slice_budget_max_$$corner.lib || exit 1; \
	done

htree-top: $(TOP)/4_1_htree.odb
$(TOP)/4_1_htree.odb: $(call sums,$(TOP)/3_place.odb flow/rob_top/htree.tcl)
	$(call place_and_route,rob_top,htree,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

cts-top: $(TOP)/4_cts.odb
$(TOP)/4_cts.odb: $(call sums,$(TOP)/4_1_htree.odb flow/rob_top/clock.tcl flow/rob_top/top_tree.tcl flow/rob_top/scan_enable.tcl flow/rob_top/scan_order.tcl flow/common/clock_tools.tcl flow/common/two_corners.tcl \
		flow/common/timing_report.tcl)
	$(call place_and_route,rob_top,clock,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

route-top: $(TOP)/5_route.odb
$(TOP)/5_route.odb: $(call sums,$(TOP)/4_cts.odb flow/rob_top/route.tcl flow/rob_top/scan_enable.tcl flow/common/two_corners.tcl \
		flow/common/clock_tools.tcl flow/common/fill.tcl $(BUDGET_VIEW) flow/rob_top/budget_libraries.tcl $(TOP_HOOKS))
	$(call place_and_route,rob_top,route,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

# The ECO repairs what extraction shows on the routed top and routes the changes.
eco-top: $(TOP)/5_eco.odb
$(TOP)/5_eco.odb: $(call sums,$(TOP)/5_route.odb flow/rob_top/eco.tcl flow/rob_top/scan_enable.tcl flow/common/eco_tools.tcl \
		$(BUDGET_VIEW) flow/rob_top/budget_libraries.tcl flow/common/clock_tools.tcl flow/common/fill.tcl)
	$(call place_and_route,rob_top,eco,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))

# The table macros have no layout in the kit and stay empty cells, like the slice's SRAMs.
# Until the slice's own GDS exists, the slice stays an empty cell too.
TOP_ALLOW_EMPTY = fake.*$(if $(wildcard $(SLICE_FINAL_GDS)),,|rob_slice)
gds-top: $(TOP)/6_final.gds
$(TOP)/6_final.gds: $(call sums,$(TOP)/5_eco.odb $(wildcard $(SLICE_FINAL_GDS)) flow/rob_top/finish.tcl flow/common/two_corners.tcl \
		flow/common/clock_tools.tcl flow/common/timing_report.tcl flow/common/merge_gds.py)
	$(call place_and_route,rob_top,finish,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))
	TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	CELL_GDS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds) $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds) $(wildcard $(SLICE_FINAL_GDS))" \
	ALLOW_EMPTY='$(TOP_ALLOW_EMPTY)' \
	$(PYTHON_EXE) flow/common/merge_gds.py rob_top $(TOP)/6_final.def $@ > $(TOP)/gds.log 2>&1 \
		|| { tail -20 $(TOP)/gds.log; exit 1; }
	tail -3 $(TOP)/gds.log

# The routed picture, cut to 24 colours like the placed ones.
top-route-picture: $(TOP)/6_final.gds
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PICTURE_WIDTH=520 \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" DEF=$(TOP)/6_final.def PICTURE=$(TOP)/6_final.png \
		openroad -exit flow/common/route_picture.tcl > $(TOP)/route_picture.log 2>&1
	convert $(TOP)/6_final.png -colors 24 PNG8:doc/images/rob_top_route.png

# FLAT TIMING AND CLOCKS
# Each level's last netlist and parasitics, linked flat. A missing file stops the scripts.
flat_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" THREADS=$(TOP_BACK_THREADS) OUT=$(FLAT) \
	MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS) $(SLICE_MACROS))" \
	SS_LIBS="$(CORNER_LIBS_ss) $(call macro_libs,$(TOP_MACROS) $(SLICE_MACROS))" \
	FF_LIBS="$(CORNER_LIBS_ff) $(call macro_libs,$(TOP_MACROS) $(SLICE_MACROS))" \
	TOP_SPEF=$(TOP)/6_final.spef SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF=$(SLICE_FINAL_SPEF)

# Setup at SS, hold at SS and FF, in both modes. Every session runs, and any miss fails the target.
flat-timing: $(TOP)/6_final.gds
	mkdir -p $(FLAT)
	status=0; for mode in func shift; do for corner in ss ff; do \
		$(flat_env) TOP_NETLIST=$(TOP)/6_final.v MODE=$$mode CORNER=$$corner \
		$(PNR) -threads $(TOP_BACK_THREADS) -exit scripts/flat_timing.tcl > $(FLAT)/flat_$${mode}_$$corner.log 2>&1 \
			|| { status=1; tail -5 $(FLAT)/flat_$${mode}_$$corner.log; }; \
		grep -h "^flat" $(FLAT)/flat_$${mode}_$$corner.log; \
	done; done; exit $$status

# The same layouts in functional mode with every 909 ps bound of the constraints at 1000 ps.
flat-timing-1ghz: $(TOP)/6_final.gds
	mkdir -p $(FLAT)/1000
	status=0; for corner in ss ff; do \
		$(flat_env) OUT=$(FLAT)/1000 CORE_PERIOD_PS=1000 TOP_NETLIST=$(TOP)/6_final.v MODE=func CORNER=$$corner \
		$(PNR) -threads $(TOP_BACK_THREADS) -exit scripts/flat_timing.tcl > $(FLAT)/1000/flat_func_$$corner.log 2>&1 \
			|| { status=1; tail -5 $(FLAT)/1000/flat_func_$$corner.log; }; \
		grep -h "^flat" $(FLAT)/1000/flat_func_$$corner.log; \
	done; exit $$status

# The report must first fail on a top whose u_slice2 leg buffer is weakened.
clock-report: $(TOP)/6_final.gds
	mkdir -p $(FLAT)/unbalanced
	$(flat_env) OUT=$(FLAT)/unbalanced TOP_NETLIST=$(TOP)/6_final.v RUN="$(PNR) -threads $(TOP_BACK_THREADS) -exit" \
		bash tests/cases/clock_report_unbalanced.sh
	status=0; for corner in ss ff; do \
		$(flat_env) TOP_NETLIST=$(TOP)/6_final.v CORNER=$$corner \
		$(PNR) -threads $(TOP_BACK_THREADS) -exit scripts/clock_report.tcl > $(FLAT)/clock_$$corner.log 2>&1 || status=1; \
		grep -h "^clock" $(FLAT)/clock_$$corner.log; \
	done; exit $$status

# The failing setup endpoints of the flat design at SS by level, unit and cause, with each
# group's worst path. A measurement for the run record, not a check.
period-survey: $(TOP)/6_final.gds
	mkdir -p $(FLAT)/survey
	$(flat_env) OUT=$(FLAT)/survey TOP_NETLIST=$(TOP)/6_final.v CORNER=ss \
	$(PNR) -threads $(TOP_BACK_THREADS) -exit scripts/period_survey.tcl > $(FLAT)/survey/survey_ss.log 2>&1 \
		|| { tail -5 $(FLAT)/survey/survey_ss.log; exit 1; }
	cat $(FLAT)/survey/survey_ss.txt

# TAP ESTIMATE
# The route stage's arrivals at the five H-tree taps against the extracted layout's, within
# 3 ps. The check must first fail on the route stage's figures with one tap moved by 7 ps.
TAP_REPORT ?= $(TOP)/reports/5_1_taps.txt
tap_env = PLATFORM_DIR=$(PLATFORM_DIR) CELL_LIBS="$(CORNER_LIBS_ss)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	FAST_LIBS="$(TOP_FAST_LIBS)" PNR_DONT_USE="$(PNR_DONT_USE)" THREADS=$(TOP_BACK_THREADS) FLOW_HOOKS=tools/hooks \
	TOP_DB=$(TOP)/6_final.odb TOP_SPEF=$(TOP)/6_final.spef TAP_LIMIT=3 PNR="$(PNR) -threads $(TOP_BACK_THREADS)"
tap-estimate: $(TOP)/6_final.gds
	mkdir -p build/checks/logs
	$(tap_env) TAP_REPORT=$(TAP_REPORT) bash tests/cases/tap_estimate_moved.sh
	$(tap_env) TAP_REPORT=$(TAP_REPORT) $(PNR) -threads $(TOP_BACK_THREADS) -exit scripts/tap_estimate.tcl \
		> build/checks/logs/tap_estimate_rob_top.log 2>&1; status=$$?; \
		sed -n '/^tap /,/^TAPS/p' build/checks/logs/tap_estimate_rob_top.log; exit $$status

# Every stage of this file runs on four threads.
TOP_BACK_STAGES := $(TOP)/4_1_htree.odb $(TOP)/4_cts.odb $(TOP)/5_route.odb $(TOP)/5_eco.odb $(TOP)/6_final.gds
$(TOP_BACK_STAGES): THREADS = $(TOP_BACK_THREADS)
$(TOP_BACK_STAGES): export FAST_LIBS = $(TOP_FAST_LIBS)

# HAND-OFF VIEWS
# The top's abstract and one timing view a session and corner, each with the slices' view
# of the same corner.
TOP_VIEWS := $(TOP)/views
HANDOFF := build/handoff

views-top: $(TOP_VIEWS)/rob_top_ff.lib
$(TOP_VIEWS)/rob_top_ff.lib: $(call sums,$(TOP)/6_final.gds $(TOP)/6_final.spef $(SLICE_VIEWS)/rob_slice_ff.lib constraints/rob_top.func.sdc constraints/rob_top.crossing.sdc \
		flow/rob_top/views.tcl)
	$(foreach corner,ss tt ff,$(call top_view,$(corner))$(newline))

# The top's abstract must equal release 1.3's, which chip integration has taken: outline,
# pin names, directions, layers and shapes, against the digest committed from its LEF.
ABSTRACT_REFERENCE := runs/rob_top_abstract_1_3.txt
abstract-compare: $(TOP_VIEWS)/rob_top_ff.lib
	ABSTRACT_REFERENCE=$(ABSTRACT_REFERENCE) ABSTRACT_LEF=$(TOP_VIEWS)/rob_top.lef bash tests/cases/abstract_moved_pin.sh
	python3 scripts/abstract_digest.py $(TOP_VIEWS)/rob_top.lef --against $(ABSTRACT_REFERENCE)

# $(1) corner
define top_view
	$(call place_and_route,rob_top,views,$(call macro_libs,$(TOP_MACROS)) $(SLICE_VIEWS)/rob_slice_$(1).lib,$(TOP_MACRO_LEFS),$(1))
endef

# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, the H-tree script and the
# hand-off note, with a list of checksums.
# $(1) top's layout folder, $(2) its views folder
define handoff_copy
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef \
		$(HANDOFF)/sdc $(HANDOFF)/scripts $(HANDOFF)/doc
	cp $(1)/6_final.gds $(HANDOFF)/gds/rob_top.gds
	cp $(SLICE)/6_final.gds $(HANDOFF)/gds/rob_slice.gds
	cp $(2)/rob_top.lef $(SLICE_VIEWS)/rob_slice.lef $(HANDOFF)/lef/
	cp $(foreach corner,ss tt ff,$(2)/rob_top_$(corner).lib $(SLICE_VIEWS)/rob_slice_$(corner).lib) $(HANDOFF)/lib/
	cp $(1)/6_final.v $(HANDOFF)/netlist/rob_top.v
	cp $(SLICE)/6_final.v $(HANDOFF)/netlist/rob_slice.v
	cp $(1)/6_final.spef $(HANDOFF)/spef/rob_top.spef
	cp $(SLICE)/6_final.spef $(HANDOFF)/spef/rob_slice.spef
	for mode in func shift; do \
		sed -e '/^source constraints\/rob_top.crossing.sdc$$/{r constraints/rob_top.crossing.sdc' -e 'd' -e '}' \
			constraints/rob_top.$$mode.sdc > $(HANDOFF)/sdc/rob_top.$$mode.sdc; \
	done
	cp constraints/rob_slice.func.sdc constraints/rob_slice.shift.sdc $(HANDOFF)/sdc/
	cp flow/rob_top/htree.tcl $(HANDOFF)/scripts/
	cp doc/handoff.rst doc/integration.rst doc/pins.rst doc/slice_budgets.rst doc/scan_chains.rst doc/clock_arrival.rst doc/handoff_figures.rst \
		$(HANDOFF)/doc/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"
endef

handoff: views-top $(SLICE)/6_final.gds
	$(call handoff_copy,$(TOP),$(TOP_VIEWS))

# HAND-OFF READBACK
# Every view read back once, a session each, by the open tools: the abstract of each level
# with one Liberty corner through a generated wrapper, each netlist with its SPEF at SS, and
# each GDS against its LEF outline. make handoff-readback HANDOFF=<folder> reads another
# hand-off. Each bad-input case of the readback must fail first.
READBACK := build/readback
readback_cases := tests/cases/readback_liberty_pin.sh tests/cases/readback_spef_net.sh \
	tests/cases/readback_gds_outline.sh
readback_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" CELL_LIBS="$(CORNER_LIBS_ss)" HANDOFF=$(HANDOFF)
READBACK_SLICE_LIBS = $(call macro_libs,$(SLICE_MACROS))
READBACK_TOP_LIBS = $(call macro_libs,$(TOP_MACROS)) $(HANDOFF)/lib/rob_slice_ss.lib

# $(1) log name, $(2) command
define readback_session
	$(2) > $(READBACK)/$(1).log 2>&1 || status=1; \
	grep -h "^READBACK" $(READBACK)/$(1).log || { status=1; echo "READBACK FAIL $(1): no result, see $(READBACK)/$(1).log"; };
endef

.PHONY: handoff-readback
handoff-readback:
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	@status=0; for case in $(readback_cases); do \
		$(readback_env) SLICE_MACRO_LIBS="$(READBACK_SLICE_LIBS)" READBACK=$(READBACK)/cases bash $$case || status=1; \
	done; \
	for level in rob_slice rob_top; do for corner in ss tt ff; do \
		$(call readback_session,abstract_$${level}_$$corner,$(readback_env) VIEW=abstract LEVEL=$$level CORNER=$$corner \
			OUT=$(READBACK) openroad -no_init -threads 1 -exit scripts/readback.tcl) \
	done; done; \
	$(call readback_session,parasitics_rob_slice,$(readback_env) VIEW=parasitics LEVEL=rob_slice CORNER=ss \
		MACRO_LIBS="$(READBACK_SLICE_LIBS)" OUT=$(READBACK) sta -no_init -threads $(TOP_BACK_THREADS) -exit scripts/readback.tcl) \
	$(call readback_session,parasitics_rob_top,$(readback_env) VIEW=parasitics LEVEL=rob_top CORNER=ss \
		MACRO_LIBS="$(READBACK_TOP_LIBS)" OUT=$(READBACK) sta -no_init -threads $(TOP_BACK_THREADS) -exit scripts/readback.tcl) \
	for level in rob_slice rob_top; do \
		$(call readback_session,gds_$$level,$(PYTHON_EXE) scripts/readback_gds.py $$level $(HANDOFF)/gds/$$level.gds \
			$(HANDOFF)/lef/$$level.lef) \
	done; \
	exit $$status

# CROSSTALK BOUND
# Flat timing in functional mode with the coupling doubled for setup at SS and removed for
# hold at FF, against the parasitics as extracted. Failing paths and moved taps are findings
# in the report, not failures. The bound must first refuse parasitics without coupling.
.PHONY: crosstalk-bound
CROSSTALK := $(FLAT)/crosstalk
crosstalk-bound: $(TOP)/6_final.gds
	rm -rf $(CROSSTALK)
	mkdir -p $(CROSSTALK)/no_coupling
	$(flat_env) OUT=$(CROSSTALK)/no_coupling TOP_NETLIST=$(TOP)/6_final.v RUN="$(PNR) -threads $(TOP_BACK_THREADS) -exit" \
		bash tests/cases/crosstalk_bound_no_coupling.sh
	for session in "ss 1" "ss 2" "ff 1" "ff 0"; do set -- $$session; \
		$(flat_env) OUT=$(CROSSTALK) TOP_NETLIST=$(TOP)/6_final.v CORNER=$$1 COUPLING_FACTOR=$$2 \
		$(PNR) -threads $(TOP_BACK_THREADS) -exit scripts/crosstalk_bound.tcl > $(CROSSTALK)/crosstalk_$$1_$$2.log 2>&1 \
			|| { tail -5 $(CROSSTALK)/crosstalk_$$1_$$2.log; exit 1; }; \
		grep -h "^crosstalk" $(CROSSTALK)/crosstalk_$$1_$$2.log; \
	done
