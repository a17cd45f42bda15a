SIGNOFF_CONFIG := signoff/loach_pfe.toml
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=

.PHONY: all ci check-function check-early check-floorplan signoff signoff-release-1.1 signoff-release-1.2 own-checks grid-ir grid-ir-one-bump scan-shift scan-shift-cut reset-xcheck clock-report clean picture picture-final

all: place

include flow/flow.mk
include flow/picture.mk
include flow/views.mk
include tests/faults.mk
include eco/eco.mk
include eco/tapeout.mk

# checks of every landing
ci: check-function eco-function gate-check eco-gate-check counter-proof check-early check-floorplan

check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

check-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	$(FLOOR_CHECK)

# full sign-off, outside CI: the flow to GDS, the command, then the project's own checks. Every
# part runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run. signoff is release 1.3's (the
# tape-out ECO on the release 1.2 layout, eco/tapeout.mk). Releases 1.1 and 1.2 stay buildable
# and are signed by signoff-release-1.1 and signoff-release-1.2.
signoff: tapeout-signoff

signoff-release-1.2: eco-signoff

signoff-release-1.1: finish views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k -j4 own-checks || status=1; \
	exit $$status

# the targets that the command does not measure
own-checks: grid-ir scan-shift reset-xcheck clock-report check-views

scan-shift: $(FINAL_GDS)
	tclsh scripts/scan_shift.tcl $(flow_results)/6_final.v $(flow_results)/scan_chains.txt build/checks/scan_shift

# a copy with its first scan input tied low must report misses
scan-shift-cut: $(FINAL_GDS)
	mkdir -p build/checks/scan_cut
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(flow_results)/6_final.v > build/checks/scan_cut/netlist.v
	-tclsh scripts/scan_shift.tcl build/checks/scan_cut/netlist.v $(flow_results)/scan_chains.txt build/checks/scan_cut > build/checks/scan_cut/result.log
	cat build/checks/scan_cut/result.log
	grep -q 'SCAN SHIFT MISS' build/checks/scan_cut/result.log

reset-xcheck: $(FINAL_GDS)
	scripts/reset_xcheck.sh rtl rtl build/checks/xcheck_rtl
	scripts/reset_xcheck.sh netlist $(flow_results)/1_2_yosys.v build/checks/xcheck_synth
	scripts/reset_xcheck.sh netlist $(flow_results)/6_final.v build/checks/xcheck_final

# static drop of the grid at the bump feed points, ahead of routing
grid-ir: place
	scripts/grid_ir.sh $(PLACED_ODB) build/checks/grid_ir

# a single bump per rail must break the limit
grid-ir-one-bump: place
	mkdir -p build/checks/grid_one_bump
	sed -E 's/^(sources\.[A-Z]+ = \[\[[^]]*\]).*/\1]/' signoff/loach_pfe.toml > build/checks/grid_one_bump/config.toml
	! GRID_CONFIG=build/checks/grid_one_bump/config.toml scripts/grid_ir.sh $(PLACED_ODB) build/checks/grid_one_bump

clock-report: $(FINAL_GDS)
	scripts/clock_report.sh $(FINAL_ODB) $(flow_results)/6_final.spef build/checks/clock_report

clean:
	rm -rf build/flow build/signoff build/views

# layout picture of the routed block for the README
picture-final: finish
	$(PYTHON_EXE) scripts/layout_picture.py $(flow_results)/6_final.def runs/routed_layout.png 600 M3,M4,M4.OBS

# layout picture of the placed block
picture: place
	openroad -no_init -exit scripts/write_placed_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/placed.def runs/trial_placement.png 600
