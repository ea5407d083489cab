# PROJECT CHECKS
# Targets that the sign-off command does not measure, on any stage of the layout:
# make vt-share CHECK_STAGE=5_route reads build/<level>/5_route.def. The hold share reads
# the database, which alone carries the hold repair record.
CHECK_STAGE ?= 3_place
UTILIZATION_STAGE ?= 2_floorplan
SLICE_MACRO_LEFS = $(call macro_lefs,$(SLICE_MACROS))
checks_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)"
slice_check = $(checks_env) MACRO_LEFS="$(SLICE_MACRO_LEFS)" CHECK_DEF=$(2) openroad -no_init -exit $(1)
top_check = $(checks_env) MACRO_LEFS="$(TOP_MACRO_LEFS)" CHECK_DEF=$(2) openroad -no_init -exit $(1)
check_log = build/checks/logs

.PHONY: hold-share vt-share utilization spare-distance clock-cells inserted-cells power-groups scan-shift scan-enable xcheck check-bad-inputs

# Each check prints its result line last; the full log stays in build/checks/logs.
define run_check
	@mkdir -p $(check_log)
	@$(1) > $(check_log)/$(2).log 2>&1; status=$$?; \
		grep -E '^[A-Z]+ (PASS|FAIL)' $(check_log)/$(2).log || tail -5 $(check_log)/$(2).log; exit $$status
endef

hold-share:
	$(call run_check,CHECK_DB=build/rob_slice/$(CHECK_STAGE).odb $(PNR) -no_init -exit scripts/hold_share.tcl,hold_share_rob_slice)
	$(call run_check,CHECK_DB=build/rob_top/$(CHECK_STAGE).odb $(PNR) -no_init -exit scripts/hold_share.tcl,hold_share_rob_top)

vt-share:
	$(call run_check,$(call slice_check,scripts/vt_share.tcl,build/rob_slice/$(CHECK_STAGE).def),vt_share_rob_slice)
	$(call run_check,$(call top_check,scripts/vt_share.tcl,build/rob_top/$(CHECK_STAGE).def),vt_share_rob_top)

# Every register within reach of a complete spare group, for a metal-only fix.
spare-distance:
	$(call run_check,SPARE_LIMIT=30 $(call slice_check,scripts/spare_distance.tcl,build/rob_slice/$(CHECK_STAGE).def),spare_distance_rob_slice)
	$(call run_check,SPARE_LIMIT=40 $(call top_check,scripts/spare_distance.tcl,build/rob_top/$(CHECK_STAGE).def),spare_distance_rob_top)

# Clock cells of each level by type, read from its netlist, and no delay chain.
clock-cells:
	$(call run_check,python3 scripts/clock_cells.py build/rob_slice/$(CHECK_STAGE).v core_clk rob_slice,clock_cells_rob_slice)
	$(call run_check,python3 scripts/clock_cells.py build/rob_top/$(CHECK_STAGE).v core_clk rob_top,clock_cells_rob_top)

# The cells that each level's layout adds to its synthesized netlist, by the step that
# inserted them, and its hold cells by the repair record, spare cells aside. The slice's
# limits are half as much again as release 1.4's slice added (4,331 cells, 1,002 hold cells).
inserted-cells:
	$(call run_check,CHECK_DB=build/rob_slice/$(CHECK_STAGE).odb OUT=$(check_log)/inserted_cells_rob_slice.txt \
		ADDED_LIMIT=6500 HOLD_LIMIT=1500 $(PNR) -no_init -exit scripts/inserted_cells.tcl,inserted_cells_rob_slice)
	$(call run_check,CHECK_DB=build/rob_top/$(CHECK_STAGE).odb OUT=$(check_log)/inserted_cells_rob_top.txt \
		ADDED_LIMIT=10800 HOLD_LIMIT=3000 $(PNR) -no_init -exit scripts/inserted_cells.tcl,inserted_cells_rob_top)

# Each level's power by group from its sign-off run, with each macro at the power that the
# limits add and each slice at its own run's figure, against release 1.4's power scaled to
# 1.1 GHz: 56.593 mW a slice and 274.435 mW for the whole design.
power-groups:
	$(call run_check,python3 scripts/power_groups.py build/signoff/rob_slice/power \
		--macro-mw fakeram_256x128=4.0 fakeram7_256x32=1.5 --limit-mw 62.25,power_groups_rob_slice)
	$(call run_check,python3 scripts/power_groups.py build/signoff/rob_top/power \
		--slice-report build/signoff/rob_slice/report.json --macro-mw 2.5 --limit-mw 301.9,power_groups_rob_top)

# The slice is held to its floorplan, the top's channels to its placed slices.
utilization:
	$(call run_check,$(call slice_check,scripts/utilization.tcl,build/rob_slice/$(UTILIZATION_STAGE).def),utilization_rob_slice)
	$(call run_check,$(call top_check,scripts/utilization.tcl,build/rob_top/$(CHECK_STAGE).def),channels_rob_top)

scan-shift:
	$(call run_check,bash scripts/scan_shift.sh rob_slice build/rob_slice/$(CHECK_STAGE).v,scan_shift_rob_slice)
	$(call run_check,bash scripts/scan_shift.sh rob_top build/rob_top/$(CHECK_STAGE).v build/rob_slice/$(CHECK_STAGE).v,scan_shift_rob_top)

# Every scan flip-flop and slice must follow scan_en, which the functional mode's scan
# port exceptions rest on.
scan-enable:
	$(call run_check,$(checks_env) MACRO_LEFS="$(SLICE_MACRO_LEFS)" CHECK_NETLIST=build/rob_slice/$(CHECK_STAGE).v \
		CHECK_LEVEL=rob_slice openroad -no_init -exit scripts/scan_enable.tcl,scan_enable_rob_slice)
	$(call run_check,$(checks_env) MACRO_LEFS="$(TOP_MACRO_LEFS)" CHECK_NETLIST=build/rob_top/$(CHECK_STAGE).v \
		CHECK_LEVEL=rob_top openroad -no_init -exit scripts/scan_enable.tcl,scan_enable_rob_top)

xcheck:
	$(call run_check,bash scripts/xcheck.sh,xcheck_rob_top)

# BAD INPUTS
# Each case breaks a copy of an input and passes only when its check fails on it. The hold
# share case reads the final slice whatever the stage, since hold repair starts at the clock
# tree.
bad_input_cases := tests/cases/hold_share_buffers.sh tests/cases/vt_share_slvt.sh \
	tests/cases/utilization_grown.sh tests/cases/utilization_channel.sh tests/cases/spare_distance_group.sh \
	tests/cases/scan_shift_open_enable.sh tests/cases/scan_shift_cut_link.sh tests/cases/scan_enable_functional_net.sh \
	tests/cases/xcheck_no_reset.sh tests/cases/clock_cells_chain.sh tests/cases/inserted_cells_untagged.sh
check-bad-inputs:
	@failed=0; for case in $(bad_input_cases); do \
		$(checks_env) MACRO_LEFS="$(SLICE_MACRO_LEFS)" SLICE_MACRO_LEFS="$(SLICE_MACRO_LEFS)" TOP_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
			PNR=$(PNR) CHECK_STAGE=$(CHECK_STAGE) bash $$case || failed=1; \
	done; exit $$failed

# INTEGRATION TABLES
# The tables of the integration notes and the hand-off note, renewed from the last full
# run's flat reports, checks, sign-off reports and hand-off abstract. Each generator stops
# on a missing or unreadable input.
.PHONY: integration-tables
integration-tables:
	python3 scripts/slice_budget_table.py --build $(BUILD) --output doc/slice_budgets.rst
	python3 scripts/pin_table.py --lef $(TOP_VIEWS)/rob_top.lef --output doc/pins.rst
	python3 scripts/scan_table.py --build $(BUILD) --output doc/scan_chains.rst
	python3 scripts/clock_table.py --build $(BUILD) --output doc/clock_arrival.rst
	python3 scripts/handoff_figures.py --build $(BUILD) --output doc/handoff_figures.rst
