# Release 1.2: the pipe status register, taken into the signed release 1.1 layout as a functional
# ECO. The frozen RTL, benches and flow stay as they are; the patches in eco/ apply to a copy.
ECO_CONFIG := signoff/loach_pfe_eco.toml
eco_work   := build/eco
eco_src    := $(eco_work)/src
eco_patches := eco/status_rtl.patch $(wildcard eco/status_bench.patch)

.PHONY: eco-source eco-function

# The patched copy is renewed only where its content changes, and rtl.ok is touched only when the
# patched RTL changes, so a bench change or a fresh checkout does not start the ECO again.
eco-source: $(eco_src)/patched.ok

$(eco_src)/patched.ok: $(eco_patches) $(wildcard rtl/*.sv tb/*.sv tb/*.svh models/*)
	rm -rf $(eco_work)/src.new
	mkdir -p $(eco_work)/src.new $(eco_src)
	cp -r rtl tb models $(eco_work)/src.new/
	for patch in $(eco_patches); do patch -d $(eco_work)/src.new -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	if ! diff -r -q $(eco_work)/src.new/rtl $(eco_src)/rtl > /dev/null 2>&1; then touch $(eco_work)/src.new/rtl.ok; fi
	rsync -r --checksum --delete --exclude '*.ok' $(eco_work)/src.new/ $(eco_src)/
	if [ -e $(eco_work)/src.new/rtl.ok ] || [ ! -e $(eco_src)/rtl.ok ]; then touch $(eco_src)/rtl.ok; fi
	rm -rf $(eco_work)/src.new
	touch $@

$(eco_src)/rtl.ok: $(eco_src)/patched.ok

eco-function: eco-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# the patched RTL synthesized by the frozen flow's own synthesis, in a work folder of its own:
# the reference netlist of the ECO's equivalence check
eco_flow    := $(eco_work)/flow
eco_results := $(abspath $(eco_flow))/results/asap7/loach_pfe/base
ECO_SYNTH   := $(eco_results)/1_2_yosys.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(eco_src)/rtl.ok flow/config.mk flow/loach_pfe_flow.sdc constraints/loach_pfe_func.sdc
	$(MAKE) --no-print-directory FLOW_WORK=$(eco_flow) flow_rtl="$$(ls $(eco_src)/rtl/*.sv | tr '\n' ' ')" synth
	test -s $@

# the ECO on the release 1.1 finished layout: the start guard and netlist edit, the route of the
# changed nets, then the flow's own finishing in the ECO's work folder
ECO_START       ?= $(FINAL_ODB)
# the route of run st2 ran on 12 threads, and the router repeats exactly only at its thread count
ECO_THREADS     ?= 12
ECO_EDIT_ODB    := $(eco_results)/7_1_status_edit.odb
ECO_ROUTE_ODB_STATUS := $(eco_results)/7_2_status_route.odb
ECO_ROUTED_ODB  := $(eco_results)/5_route.odb
ECO_FINAL_ODB   := $(eco_results)/6_final.odb
ECO_FINAL_GDS   := $(eco_results)/6_final.gds
eco_logs        := $(abspath $(eco_flow))/logs/asap7/loach_pfe/base
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(eco_flow)) NUM_CORES=$(ECO_THREADS) VERILOG_FILES='$(abspath $(ECO_SYNTH))' \
	DONT_USE_CELLS='$(flow_dont_use)'
eco_env = ECO_WORK=$(abspath $(eco_work)/edit) ECO_RELEASED_SUM=$(abspath eco/release_1.1_netlist.sha256) \
	ECO_STATUS_X=82 ECO_STATUS_Y=45 ECO_SYNC_X=86 ECO_SYNC_Y=10 ECO_DECODE_X=70 ECO_DECODE_Y=4 ECO_FILL_WINDOW=4

.PHONY: eco-edit eco-route eco-finish eco-guard-bad

eco-edit: $(ECO_EDIT_ODB)
eco-route: $(ECO_ROUTED_ODB)
eco-finish: $(ECO_FINAL_GDS)

$(ECO_EDIT_ODB): $(FINAL_GDS) $(ECO_SYNTH) eco/status_edit.tcl eco/release_1.1_netlist.sha256
	rm -f $@
	mkdir -p $(eco_work)/edit
	$(eco_orfs) run RUN_SCRIPT=$(abspath eco/status_edit.tcl) RUN_LOG_NAME_STEM=7_1_status_edit \
		$(eco_env) ECO_START=$(abspath $(ECO_START)) ECO_OUTPUT=$@ \
		ECO_CHAINS_IN=$(flow_results)/scan_chains.txt ECO_CHAINS_OUT=$(eco_results)/scan_chains.txt
	test -s $@

$(ECO_ROUTE_ODB_STATUS): $(ECO_EDIT_ODB) eco/status_route.tcl eco/route_clear_pins.txt
	rm -f $@
	$(eco_orfs) run RUN_SCRIPT=$(abspath eco/status_route.tcl) RUN_LOG_NAME_STEM=7_2_status_route \
		ECO_WORK=$(abspath $(eco_work)/edit) ECO_ROUTE_ATTEMPTS=3 ECO_ROUTE_CLEAR=$(abspath eco/route_clear_pins.txt) ECO_INPUT=$< ECO_OUTPUT=$@
	test -s $@

$(ECO_ROUTED_ODB): $(ECO_ROUTE_ODB_STATUS)
	cp $< $@
	cp $(flow_results)/5_route.sdc $(eco_results)/5_route.sdc

$(ECO_FINAL_GDS): $(ECO_ROUTED_ODB) flow/final_rc.tcl
	$(eco_orfs) do-finish
	$(eco_orfs) do-gds

# the guard must stop the stage on a start that differs from release 1.1 by one cell's size
eco-guard-bad: $(FINAL_GDS)
	mkdir -p $(eco_work)/guard_bad
	ECO_RESIZE_INPUT=$(abspath $(ECO_START)) ECO_RESIZE_OUTPUT=$(abspath $(eco_work)/guard_bad/start.odb) \
		openroad -no_init -exit -threads 2 eco/resize_one_cell.tcl > $(eco_work)/guard_bad/resize.log 2>&1
	! $(eco_orfs) run RUN_SCRIPT=$(abspath eco/status_edit.tcl) RUN_LOG_NAME_STEM=7_0_guard_bad \
		$(eco_env) ECO_WORK=$(abspath $(eco_work)/guard_bad) ECO_GUARD_ONLY=1 \
		ECO_START=$(abspath $(eco_work)/guard_bad/start.odb) ECO_OUTPUT=/dev/null \
		> $(eco_work)/guard_bad/guard.log 2>&1
	grep 'eco guard: FAIL' $(eco_work)/guard_bad/guard.log

# hand-off views of the ECO layout; the small ones are committed in eco/views
ECO_VIEWS := $(eco_work)/views
eco_views = $(MAKE) --no-print-directory VIEWS_DIR=$(ECO_VIEWS) VIEWS_ODB=$(ECO_FINAL_ODB) VIEWS_GDS=$(ECO_FINAL_GDS)

.PHONY: eco-views eco-views-update eco-check-views
eco-views: $(ECO_FINAL_GDS)
	$(eco_views) views

eco-views-update: eco-views
	mkdir -p eco/views
	cp $(ECO_VIEWS)/loach_pfe.lef $(ECO_VIEWS)/loach_pfe_*.lib $(ECO_VIEWS)/loach_pfe_*.sdc eco/views/

eco-check-views: eco-views
	$(eco_views) check-views

# the project's own checks on the ECO layout
eco_checks := $(eco_work)/checks

.PHONY: eco-own-checks eco-scan-shift eco-reset-xcheck eco-clock-report eco-grid-ir
eco-own-checks: eco-grid-ir eco-scan-shift eco-reset-xcheck eco-clock-report eco-check-views

eco-scan-shift: $(ECO_FINAL_GDS)
	tclsh scripts/scan_shift.tcl $(eco_results)/6_final.v $(eco_results)/scan_chains.txt $(eco_checks)/scan_shift

eco-reset-xcheck: $(ECO_FINAL_GDS)
	scripts/reset_xcheck.sh rtl $(eco_src)/rtl $(eco_checks)/xcheck_rtl
	scripts/reset_xcheck.sh netlist $(ECO_SYNTH) $(eco_checks)/xcheck_synth
	scripts/reset_xcheck.sh netlist $(eco_results)/6_final.v $(eco_checks)/xcheck_final

eco-clock-report: $(ECO_FINAL_GDS)
	scripts/clock_report.sh $(ECO_FINAL_ODB) $(eco_results)/6_final.spef $(eco_checks)/clock_report

eco-grid-ir: $(ECO_FINAL_GDS)
	scripts/grid_ir.sh $(ECO_FINAL_ODB) $(eco_checks)/grid_ir

# sign-off of release 1.2: release 1.1 built to its finished layout, the ECO on it, the command
# on the ECO layout, then the own checks. Every part runs even when an earlier one fails.
.PHONY: eco-signoff
eco-signoff: eco-source eco-views
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k -j4 eco-own-checks || status=1; \
	exit $$status

# regional clock gates stop in every idle cycle of every run of the patched bench
.PHONY: eco-gate-check
eco-gate-check: eco-source
	tests/gate_check.sh $(eco_checks)/gate_check $(eco_src)/rtl $(eco_src)/tb

# layout picture of the ECO layout with the new cells marked
.PHONY: eco-picture
eco-picture: $(ECO_FINAL_GDS)
	$(PYTHON_EXE) eco/status_picture.py $(eco_results)/6_final.def $(eco_work)/edit/edit_summary.txt runs/eco_status_layout.png 600
