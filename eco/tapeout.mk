# Release 1.3: spare cells and boundary hold margin, taken into the release 1.2 finished layout
# by ECO. Releases 1.1 and 1.2 stay as they are and are still built on the way.
TAPEOUT_CONFIG  := signoff/loach_pfe_tapeout.toml
tapeout_work    := build/tapeout
tapeout_flow    := $(tapeout_work)/flow
tapeout_results := $(abspath $(tapeout_flow))/results/asap7/loach_pfe/base
tapeout_plan    := $(tapeout_work)/plan
tapeout_vt      := LVT SLVT RVT

TAPEOUT_START      ?= $(ECO_FINAL_ODB)
TAPEOUT_START_SPEF ?= $(eco_results)/6_final.spef
TAPEOUT_THREADS    ?= 12
TAPEOUT_EDIT_ODB   := $(tapeout_results)/8_1_tapeout_edit.odb
TAPEOUT_ROUTE_ODB  := $(tapeout_results)/8_2_tapeout_route.odb
TAPEOUT_ROUTED_ODB := $(tapeout_results)/5_route.odb
TAPEOUT_FINAL_ODB  := $(tapeout_results)/6_final.odb
TAPEOUT_FINAL_GDS  := $(tapeout_results)/6_final.gds
tapeout_rvt_lef    := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# The flow's sessions read the RVT libraries too, because the delay cells' twins are RVT. The
# fill list stays the release's own.
tapeout_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(tapeout_flow)) NUM_CORES=$(TAPEOUT_THREADS) VERILOG_FILES='$(abspath $(ECO_SYNTH))' \
	DONT_USE_CELLS='$(flow_dont_use)' ASAP7_USE_VT='$(tapeout_vt)'
tapeout_fill = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) ASAP7_USE_VT='$(tapeout_vt)' \
	print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')
tapeout_libs = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	ASAP7_USE_VT='$(tapeout_vt)' print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p') \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
tapeout_corner_SS := WC
tapeout_corner_TT := TC
tapeout_corner_FF := BC

.PHONY: tapeout-lists tapeout-plan tapeout-edit tapeout-route tapeout-finish tapeout-guard-bad

# the hold list comes from a sign-off run of release 1.2; its output is committed
tapeout-lists:
	python3 eco/tapeout_lists.py build/signoff/loach_pfe_eco eco/tapeout_hold_list.txt

# one timing session: task, mode, corner, plan in, plan out and optionally its folder
tapeout_timing_dir = $(if $(6),$(6),$(tapeout_plan)/$(1)_$(2)_$(3))
tapeout_timing = TIMING_TASK=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(tapeout_timing_dir) \
	TIMING_LIBS='$(call tapeout_libs,$(tapeout_corner_$(3)))' TIMING_ODB=$(abspath $(TAPEOUT_START)) \
	TIMING_RVT_LEF=$(tapeout_rvt_lef) TIMING_SPEF=$(abspath $(TAPEOUT_START_SPEF)) \
	TIMING_SDC=constraints/loach_pfe_$(2).sdc TIMING_LIST=eco/tapeout_hold_list.txt \
	TIMING_PLAN_IN=$(4) TIMING_PLAN_OUT=$(5) \
	openroad -no_init -no_splash -exit -threads 4 eco/tapeout_timing.tcl > $(tapeout_timing_dir).log 2>&1 \
	|| { tail -20 $(tapeout_timing_dir).log; exit 1; }

tapeout_plan_inputs := $(ECO_FINAL_GDS) eco/tapeout_timing.tcl eco/tapeout_hold_list.txt \
	constraints/loach_pfe_func.sdc constraints/loach_pfe_shift.sdc

$(tapeout_plan)/near_%.txt: $(tapeout_plan_inputs)
	mkdir -p $(tapeout_plan)
	$(call tapeout_timing,near,$*,SS,,$@)

$(tapeout_plan)/mend_func.txt: $(tapeout_plan_inputs)
	mkdir -p $(tapeout_plan)
	$(call tapeout_timing,mend,func,FF,,$@)

$(tapeout_plan)/mend_shift.txt: $(tapeout_plan)/mend_func.txt
	$(call tapeout_timing,mend,shift,FF,$<,$@)

# the whole plan, and every mode and corner timed with it before any layout change
$(tapeout_plan)/plan.txt: $(tapeout_plan)/mend_shift.txt $(tapeout_plan)/near_func.txt $(tapeout_plan)/near_shift.txt
	cat $^ | awk '!seen[$$0]++' > $@.new
	mv $@.new $@

tapeout_checks := func_FF shift_FF func_SS shift_SS func_TT shift_TT
$(tapeout_plan)/check_%.ok: $(tapeout_plan)/plan.txt
	$(call tapeout_timing,check,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(abspath $<),)
	grep -q ' 0 listed endpoints under 8.0 ps' $(tapeout_plan)/check_$*/check_$*.txt
	awk '/^worst setup/ { exit ($$3 < 0) }' $(tapeout_plan)/check_$*/check_$*.txt
	touch $@

tapeout-plan: $(foreach check,$(tapeout_checks),$(tapeout_plan)/check_$(check).ok)

tapeout_env = ECO_WORK=$(abspath $(tapeout_work)/edit) ECO_RELEASED_SUM=$(abspath eco/release_1.2_netlist.sha256) \
	ECO_RVT_LEF=$(tapeout_rvt_lef) ECO_SPARE_COLUMNS=8 ECO_SPARE_ROWS=8 ECO_SPARE_KEEP_OUT=2.0 ECO_FILL_WINDOW=4 \
	ECO_FILL_CELLS='$(tapeout_fill)'

tapeout-edit: $(TAPEOUT_EDIT_ODB)
tapeout-route: $(TAPEOUT_ROUTED_ODB)
tapeout-finish: $(TAPEOUT_FINAL_GDS)

$(TAPEOUT_EDIT_ODB): $(foreach check,$(tapeout_checks),$(tapeout_plan)/check_$(check).ok) eco/tapeout_edit.tcl \
		eco/release_1.2_netlist.sha256
	rm -f $@
	mkdir -p $(tapeout_work)/edit
	$(tapeout_orfs) run RUN_SCRIPT=$(abspath eco/tapeout_edit.tcl) RUN_LOG_NAME_STEM=8_1_tapeout_edit \
		$(tapeout_env) ECO_START=$(abspath $(TAPEOUT_START)) ECO_PLAN=$(abspath $(tapeout_plan)/plan.txt) ECO_OUTPUT=$@
	test -s $@

# the release 1.2 route script serves unchanged, with release 1.2's pins to clear and its own
$(TAPEOUT_ROUTE_ODB): $(TAPEOUT_EDIT_ODB) eco/status_route.tcl eco/tapeout_route_clear_pins.txt
	rm -f $@
	$(tapeout_orfs) run RUN_SCRIPT=$(abspath eco/status_route.tcl) RUN_LOG_NAME_STEM=8_2_tapeout_route \
		ECO_WORK=$(abspath $(tapeout_work)/edit) ECO_ROUTE_ATTEMPTS=6 \
		ECO_ROUTE_CLEAR=$(abspath eco/tapeout_route_clear_pins.txt) ECO_INPUT=$< ECO_OUTPUT=$@
	test -s $@

$(TAPEOUT_ROUTED_ODB): $(TAPEOUT_ROUTE_ODB)
	cp $< $@
	cp $(eco_results)/5_route.sdc $(tapeout_results)/5_route.sdc
	cp $(eco_results)/scan_chains.txt $(tapeout_results)/scan_chains.txt

$(TAPEOUT_FINAL_GDS): $(TAPEOUT_ROUTED_ODB) flow/final_rc.tcl
	$(tapeout_orfs) do-finish
	$(tapeout_orfs) do-gds

# the guard must stop the stage on a start that differs from release 1.2 by one cell's size
tapeout-guard-bad: $(ECO_FINAL_GDS)
	mkdir -p $(tapeout_work)/guard_bad
	ECO_RESIZE_INPUT=$(abspath $(TAPEOUT_START)) ECO_RESIZE_OUTPUT=$(abspath $(tapeout_work)/guard_bad/start.odb) \
		openroad -no_init -exit -threads 2 eco/resize_one_cell.tcl > $(tapeout_work)/guard_bad/resize.log 2>&1
	! $(tapeout_orfs) run RUN_SCRIPT=$(abspath eco/tapeout_edit.tcl) RUN_LOG_NAME_STEM=8_0_guard_bad \
		$(tapeout_env) ECO_WORK=$(abspath $(tapeout_work)/guard_bad) ECO_GUARD_ONLY=1 \
		ECO_START=$(abspath $(tapeout_work)/guard_bad/start.odb) ECO_PLAN=/dev/null ECO_OUTPUT=/dev/null \
		> $(tapeout_work)/guard_bad/guard.log 2>&1
	grep 'eco guard: FAIL' $(tapeout_work)/guard_bad/guard.log

# the spare list that a metal-only change reads, committed; the check compares a fresh one
TAPEOUT_SPARE_LIST := eco/spare_cells.txt
tapeout_spare = SPARE_ODB=$(TAPEOUT_FINAL_ODB) SPARE_REACH_UM=15.0 openroad -no_init -no_splash -exit -threads 2 eco/spare_list.tcl

.PHONY: tapeout-spare-list tapeout-spare-check
tapeout-spare-list: $(TAPEOUT_FINAL_GDS)
	SPARE_LIST=$(TAPEOUT_SPARE_LIST) $(tapeout_spare)

tapeout-spare-check: $(TAPEOUT_FINAL_GDS)
	mkdir -p $(tapeout_work)/checks
	SPARE_LIST=$(tapeout_work)/checks/spare_cells.txt $(tapeout_spare) | tee $(tapeout_work)/checks/spare_list.log
	diff $(TAPEOUT_SPARE_LIST) $(tapeout_work)/checks/spare_cells.txt

# hand-off views of the release 1.3 layout, shift-mode Liberty at SS and FF among them
TAPEOUT_VIEWS := $(tapeout_work)/views
tapeout_views = $(MAKE) --no-print-directory VIEWS_DIR=$(TAPEOUT_VIEWS) VIEWS_ODB=$(TAPEOUT_FINAL_ODB) \
	VIEWS_GDS=$(TAPEOUT_FINAL_GDS) VIEWS_SHIFT_CORNERS='SS FF' ASAP7_USE_VT='$(tapeout_vt)'

.PHONY: tapeout-views tapeout-views-update tapeout-check-views
tapeout-views: $(TAPEOUT_FINAL_GDS)
	$(tapeout_views) views

tapeout-views-update: tapeout-views
	mkdir -p eco/tapeout_views
	cp $(TAPEOUT_VIEWS)/loach_pfe.lef $(TAPEOUT_VIEWS)/loach_pfe_*.lib $(TAPEOUT_VIEWS)/loach_pfe_*.sdc eco/tapeout_views/

tapeout-check-views: tapeout-views
	$(tapeout_views) check-views

# the project's own checks on the release 1.3 layout
tapeout_checks_dir := $(tapeout_work)/checks

.PHONY: tapeout-own-checks tapeout-scan-shift tapeout-reset-xcheck tapeout-clock-report tapeout-grid-ir \
	tapeout-shift-power
tapeout-own-checks: tapeout-grid-ir tapeout-scan-shift tapeout-reset-xcheck tapeout-clock-report \
	tapeout-check-views tapeout-spare-check tapeout-shift-power

# the shift run also counts the scan flops' state changes, which set the shift power's activity
tapeout-scan-shift: $(tapeout_checks_dir)/scan_shift/result.log

$(tapeout_checks_dir)/scan_shift/result.log: $(TAPEOUT_FINAL_GDS) scripts/scan_shift.tcl
	mkdir -p $(tapeout_checks_dir)/scan_shift
	tclsh scripts/scan_shift.tcl $(tapeout_results)/6_final.v $(tapeout_results)/scan_chains.txt \
		$(tapeout_checks_dir)/scan_shift toggles > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

tapeout-shift-power: $(tapeout_checks_dir)/scan_shift/result.log
	share=$$(sed -n 's/^scan toggles: .* share \([0-9.]*\)$$/\1/p' $<); \
	test -n "$$share" || { echo "SHIFT POWER FAIL: no toggle share in $<"; exit 1; }; \
	scripts/shift_power.sh $(TAPEOUT_FINAL_ODB) $(tapeout_results)/6_final.spef $(tapeout_checks_dir)/shift_power \
		$(tapeout_results)/scan_chains.txt $$share

tapeout-reset-xcheck: $(TAPEOUT_FINAL_GDS)
	scripts/reset_xcheck.sh rtl $(eco_src)/rtl $(tapeout_checks_dir)/xcheck_rtl
	scripts/reset_xcheck.sh netlist $(ECO_SYNTH) $(tapeout_checks_dir)/xcheck_synth
	scripts/reset_xcheck.sh netlist $(tapeout_results)/6_final.v $(tapeout_checks_dir)/xcheck_final

tapeout-clock-report: $(TAPEOUT_FINAL_GDS)
	CLOCK_THRESHOLDS='$(tapeout_vt)' scripts/clock_report.sh $(TAPEOUT_FINAL_ODB) $(tapeout_results)/6_final.spef \
		$(tapeout_checks_dir)/clock_report

tapeout-grid-ir: $(TAPEOUT_FINAL_GDS)
	GRID_THRESHOLDS='$(tapeout_vt)' scripts/grid_ir.sh $(TAPEOUT_FINAL_ODB) $(tapeout_checks_dir)/grid_ir

# sign-off of release 1.3: releases 1.1 and 1.2 built on the way, then the command on the
# release 1.3 layout with the own checks beside it, which saves about an hour of a clean build.
# Every part runs even when another fails.
.PHONY: tapeout-signoff
tapeout-signoff: eco-source tapeout-views
	mkdir -p $(tapeout_checks_dir)
	status=0; \
	$(MAKE) -k -j4 tapeout-own-checks > $(tapeout_checks_dir)/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(TAPEOUT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || status=1; \
	cat $(tapeout_checks_dir)/own_checks.log; \
	exit $$status

# layout picture with the spares and the new cells marked
.PHONY: tapeout-picture
tapeout-picture: $(TAPEOUT_FINAL_GDS)
	$(PYTHON_EXE) eco/tapeout_picture.py $(tapeout_results)/6_final.def $(tapeout_work)/edit/edit_summary.txt runs/tapeout_layout.png 600

# a spare input left floating must fail the spare check
.PHONY: tapeout-spare-bad tapeout-plan-bad
tapeout-spare-bad: $(TAPEOUT_FINAL_GDS)
	mkdir -p $(tapeout_work)/spare_bad
	SPARE_CUT_INPUT=$(TAPEOUT_FINAL_ODB) SPARE_CUT_OUTPUT=$(abspath $(tapeout_work)/spare_bad/final.odb) \
		openroad -no_init -no_splash -exit -threads 2 eco/spare_cut.tcl > $(tapeout_work)/spare_bad/cut.log 2>&1
	! SPARE_ODB=$(tapeout_work)/spare_bad/final.odb SPARE_REACH_UM=15.0 SPARE_LIST=$(tapeout_work)/spare_bad/spare_cells.txt \
		openroad -no_init -no_splash -exit -threads 2 eco/spare_list.tcl > $(tapeout_work)/spare_bad/result.log 2>&1
	grep 'spare_00_NAND2x1_0/A is not tied within its group' $(tapeout_work)/spare_bad/result.log

# the start timed without the plan must leave listed endpoints under the margin
tapeout-plan-bad: $(tapeout_plan_inputs)
	mkdir -p $(tapeout_work)/plan_bad
	$(call tapeout_timing,check,func,FF,,,$(tapeout_work)/plan_bad/check)
	! grep -q ' 0 listed endpoints under 8.0 ps' $(tapeout_work)/plan_bad/check/check_func_FF.txt
	grep 'listed endpoints under' $(tapeout_work)/plan_bad/check/check_func_FF.txt
