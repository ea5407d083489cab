# SLICE BACK END
# Clock tree, routing, ECO, final database, GDS and the routed views of rob_slice. The stages
# load SS and FF together.
SLICE := build/rob_slice
SLICE_BACK_THREADS := 6
SLICE_MACRO_LIBS = $(call macro_libs,$(SLICE_MACROS))
SLICE_MACRO_LEFS = $(call macro_lefs,$(SLICE_MACROS))

# $(1) stage script under flow/rob_slice, $(2) log name, $(3) more environment
define slice_stage
	mkdir -p $(SLICE)/reports
	@$(3) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	CELL_LIBS="$(CORNER_LIBS_ss)" MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
	FAST_LIBS="$(CORNER_LIBS_ff) $(SLICE_MACRO_LIBS)" MACRO_LEFS="$(SLICE_MACRO_LEFS)" \
	PNR_DONT_USE="$(PNR_DONT_USE)" PNR_DONT_USE_SLVT="$(PNR_DONT_USE_SLVT)" \
	THREADS=$(SLICE_BACK_THREADS) FLOW_HOOKS=tools/hooks \
	$(PNR) -threads $(SLICE_BACK_THREADS) -exit flow/rob_slice/$(1).tcl > $(SLICE)/$(2).log 2>&1 \
		|| { tail -30 $(SLICE)/$(2).log; exit 1; }
	grep -h "^rob_slice \|^clock: \|^route: \|^eco: \|^final: " $(SLICE)/$(2).log || true
endef

STAGE_COMMON := flow/common/setup.tcl flow/common/two_corners.tcl flow/common/clock_tools.tcl flow/common/fill.tcl \
	flow/rob_slice/setup.tcl constraints/rob_slice.func.sdc

.PHONY: cts-slice route-slice eco-slice final-slice gds-slice views-slice signoff-slice slice-route-picture

cts-slice: $(SLICE)/4_cts.odb
$(SLICE)/4_cts.odb: $(call sums,$(SLICE)/3_place.odb flow/rob_slice/clock.tcl flow/common/timing_report.tcl $(STAGE_COMMON))
	$(call slice_stage,clock,clock)

route-slice: $(SLICE)/5_route.odb
$(SLICE)/5_route.odb: $(call sums,$(SLICE)/4_cts.odb flow/rob_slice/route.tcl $(STAGE_COMMON))
	$(call slice_stage,route,route)

# The ECO repairs what extraction shows on the routed database and routes the changes, in
# scan shift first and then in the functional mode.
eco-slice: $(SLICE)/5_eco.odb
$(SLICE)/5_eco.odb: $(call sums,$(SLICE)/5_route.odb flow/rob_slice/eco.tcl flow/common/eco_tools.tcl \
		constraints/rob_slice.shift.sdc $(STAGE_COMMON))
	$(call slice_stage,eco,eco_shift,ECO_MODE=shift ECO_FROM=5_route)
	$(call slice_stage,eco,eco_func,ECO_MODE=func ECO_FROM=5_eco)

final-slice: $(SLICE)/6_final.odb
$(SLICE)/6_final.odb: $(call sums,$(SLICE)/5_eco.odb flow/rob_slice/finish.tcl $(STAGE_COMMON))
	$(call slice_stage,finish,finish)

# The SRAMs have no layout in the kit, so they stay empty cells (black boxes) in the GDS.
gds-slice: $(SLICE)/6_final.gds
$(SLICE)/6_final.gds: $(call sums,$(SLICE)/6_final.odb flow/common/merge_gds.py)
	TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(SLICE_MACRO_LEFS)" \
	CELL_GDS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds) $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)" \
	LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt ALLOW_EMPTY='fakeram.*' \
	$(PYTHON_EXE) flow/common/merge_gds.py rob_slice $(SLICE)/6_final.def $@ > $(SLICE)/gds.log 2>&1 \
		|| { tail -20 $(SLICE)/gds.log; exit 1; }
	tail -3 $(SLICE)/gds.log

# Views of the routed slice: the abstract and one timing view a session and corner.
views-slice: $(SLICE_VIEWS)/rob_slice_ff.lib
$(SLICE_VIEWS)/rob_slice_ff.lib: $(call sums,$(SLICE)/6_final.odb $(SLICE)/6_final.spef constraints/rob_slice.func.sdc \
		flow/common/routed_views.tcl flow/common/abstract.tcl)
	$(foreach corner,ss tt ff,$(call slice_view,$(corner))$(newline))

define newline


endef

# $(1) corner
define slice_view
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(SLICE_MACRO_LEFS)" \
	CELL_LIBS="$(CORNER_LIBS_$(1))" MACRO_LIBS="$(SLICE_MACRO_LIBS)" VIEW_CORNER=$(1) VIEW_STAGE=6_final \
	PNR_DONT_USE="$(PNR_DONT_USE)" PNR_DONT_USE_SLVT="$(PNR_DONT_USE_SLVT)" \
	THREADS=$(SLICE_BACK_THREADS) FLOW_HOOKS=tools/hooks \
	$(PNR) -threads $(SLICE_BACK_THREADS) -exit flow/common/routed_views.tcl > $(SLICE)/views_$(1).log 2>&1 \
		|| { tail -30 $(SLICE)/views_$(1).log; exit 1; }
endef

# The routed picture, cut to 24 colours like the placed ones.
slice-route-picture: $(SLICE)/6_final.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PICTURE_WIDTH=520 \
	MACRO_LEFS="$(SLICE_MACRO_LEFS)" DEF=$(SLICE)/6_final.def PICTURE=$(SLICE)/6_final.png \
		openroad -exit flow/common/route_picture.tcl > $(SLICE)/route_picture.log 2>&1
	convert $(SLICE)/6_final.png -colors 24 PNG8:doc/images/rob_slice_route.png

signoff-slice: $(SLICE)/6_final.gds $(SLICE_VIEWS)/rob_slice_ff.lib
	signoff run signoff/rob_slice.toml
