# These targets have no prerequisites, so that a check run by a declared fault in a copy of the
# project never starts a rebuild of the flow there.
check_results ?= build/flow/results/asap7/loach_pfe/base
check_work ?= build/checks

.PHONY: gate-check counter-proof floorplan-check-placed grid-ir-placed scan-shift-final clock-report-final \
	reset-xcheck-together

# regional clock gates stop in every idle cycle of every bench run (RTL, Verilator)
gate-check:
	tests/gate_check.sh $(check_work)/gate_check

# counter increment from any state (SymbiYosys)
counter-proof:
	sby -f --prefix $(check_work)/counter_proof tests/counter_proof.sby

floorplan-check-placed:
	FLOORPLAN_ODB=$(check_results)/2_floorplan.odb PLACED_ODB=$(check_results)/3_place.odb \
		FLOW_CONFIG=flow/config.mk openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

grid-ir-placed:
	scripts/grid_ir.sh $(check_results)/3_place.odb $(check_work)/grid_ir

scan-shift-final:
	tclsh scripts/scan_shift.tcl $(check_results)/6_final.v $(check_results)/scan_chains.txt $(check_work)/scan_shift

clock-report-final:
	scripts/clock_report.sh $(check_results)/6_final.odb $(check_results)/6_final.spef $(check_work)/clock_report

reset-xcheck-together:
	scripts/reset_xcheck.sh rtl rtl $(check_work)/xcheck_together together

tapeout_check_results ?= build/tapeout/flow/results/asap7/loach_pfe/base

.PHONY: spare-check-final
spare-check-final:
	mkdir -p $(check_work)
	SPARE_ODB=$(tapeout_check_results)/6_final.odb SPARE_REACH_UM=15.0 SPARE_LIST=$(check_work)/spare_cells.txt \
		openroad -no_init -no_splash -exit -threads 2 eco/spare_list.tcl
