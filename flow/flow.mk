FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES ?= 8

flow_work    := $(abspath $(FLOW_WORK))
flow_results := $(flow_work)/results/asap7/loach_pfe/base
flow_reports := $(flow_work)/reports/asap7/loach_pfe/base
flow_logs    := $(flow_work)/logs/asap7/loach_pfe/base
flow_rtl     ?= $(sort $(wildcard rtl/*.sv))

# the platform assigns DONT_USE_CELLS itself, so the list is given on the command line.
# DFFHQx4 has no scan twin.
synth_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# synthesis maps to LVT alone, because ABC takes SLVT wherever it is faster at equal area (a
# third of the cells). Repair may then use SLVT where the slack needs it.
synth_dont_use += *_ASAP7_75t_SL

# After synthesis the HB delay cells are free for hold repair, which otherwise strings two or
# three buffers on each of the 2,304 SRAM inputs. The other weak xp cells stay barred.
flow_dont_use := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_work) \
	NUM_CORES=$(FLOW_CORES) VERILOG_FILES='$(abspath $(flow_rtl))'
orfs = $(orfs_make) DONT_USE_CELLS='$(flow_dont_use)'

PLACED_ODB  := $(flow_results)/3_place.odb
CTS_ODB     := $(flow_results)/4_cts.odb
GRT_ODB     := $(flow_results)/5_1_grt.odb
FILLED_ODB  := $(flow_results)/5_3_fillcell.odb
ECO_FUNC_ODB  := $(flow_results)/5_4_eco_func.odb
ECO_SHIFT_ODB := $(flow_results)/5_5_eco_shift.odb
ECO_ROUTE_ODB := $(flow_results)/5_6_eco_route.odb
ECO_SWAP_ODB  := $(flow_results)/5_7_eco_swap.odb
ROUTED_ODB  := $(flow_results)/5_route.odb
FINAL_ODB   := $(flow_results)/6_final.odb
FINAL_GDS   := $(flow_results)/6_final.gds
FLOOR_CHECK := FLOORPLAN_ODB=$(flow_results)/2_floorplan.odb PLACED_ODB=$(PLACED_ODB) \
	FLOW_CONFIG=flow/config.mk openroad -no_init -exit -threads $(FLOW_CORES) scripts/check_floorplan.tcl

.PHONY: synth floorplan place cts grt route eco finish

synth: $(flow_results)/1_synth.odb
floorplan: $(flow_results)/2_floorplan.odb
place: $(flow_reports)/3_checks.ok
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTED_ODB)
eco: $(ECO_SWAP_ODB)
finish: $(FINAL_GDS)

$(flow_results)/1_synth.odb: $(flow_rtl) flow/config.mk flow/loach_pfe_flow.sdc constraints/loach_pfe_func.sdc
	$(orfs) clean_synth
	$(orfs_make) DONT_USE_CELLS='$(synth_dont_use)' synth

$(flow_work)/die_area.mk: $(flow_results)/1_synth.odb flow/die_area.py
	python3 flow/die_area.py $(flow_reports)/synth_stat.txt $(flow_results)/1_2_yosys.v $@

$(flow_results)/2_floorplan.odb: $(flow_results)/1_synth.odb $(flow_work)/die_area.mk \
		flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/clock_gates.tcl
	$(orfs) do-floorplan

$(PLACED_ODB): $(flow_results)/2_floorplan.odb flow/connect_supplies.tcl flow/scan_stitch.tcl
	$(orfs) do-place

# the placed database must pass the flow's own gates in each mode before anything uses it.
$(flow_reports)/3_checks.ok: $(PLACED_ODB) flow/place_checks.tcl flow/loach_pfe_flow.sdc \
		constraints/loach_pfe_func.sdc constraints/loach_pfe_shift.sdc
	rm -f $@
	CHECK_MODE=func CHECK_SDC=$(abspath constraints/loach_pfe_func.sdc) \
		$(orfs) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_checks_func
	CHECK_MODE=shift CHECK_SDC=$(abspath constraints/loach_pfe_shift.sdc) \
		$(orfs) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_checks_shift
	CHECK_MODE=flow CHECK_SDC=$(abspath flow/loach_pfe_flow.sdc) \
		$(orfs) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_checks_flow
	touch $@

$(CTS_ODB): $(flow_reports)/3_checks.ok flow/clock_trunk.tcl flow/trunk_plan.tcl flow/post_cts.tcl
	$(orfs) do-cts

$(GRT_ODB): $(CTS_ODB)
	$(orfs) do-grt

# the routing hook is given here rather than in the configuration, whose change would start
# the flow again from synthesis
$(FILLED_ODB): $(GRT_ODB) flow/pre_route.tcl
	$(orfs) PRE_DETAIL_ROUTE_TCL=$(abspath flow/pre_route.tcl) do-5_2_route do-5_3_fillcell

# Hold and electrical repair on the extracted wires: edits in func, then in shift, then one
# route of the whole block (flow/eco.tcl). The route moves every wire, which can shift a path's
# slack by several ps, so hold and setup are repaired to 8 ps.
ECO_HOLD_MARGIN ?= 8
ECO_SETUP_MARGIN ?= 8
ECO_PORT_DISTANCE ?= 10
# nets with more loads than this on one driver get a buffer per group of ECO_SPLIT_GROUP loads
ECO_SPLIT_FANOUT ?= 100
ECO_SPLIT_GROUP ?= 36
ECO_SPLIT_CELL ?= BUFx12f_ASAP7_75t_L
eco_run = $(orfs) run RUN_SCRIPT=$(abspath flow/eco.tcl) SHIFT_SDC=$(abspath constraints/loach_pfe_shift.sdc) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_PORT_DISTANCE=$(ECO_PORT_DISTANCE) ECO_SPLIT_FANOUT=$(ECO_SPLIT_FANOUT) \
	ECO_SPLIT_GROUP=$(ECO_SPLIT_GROUP) ECO_SPLIT_CELL=$(ECO_SPLIT_CELL)

$(ECO_FUNC_ODB): $(FILLED_ODB) flow/eco.tcl flow/eco_split.tcl flow/loach_pfe_flow.sdc constraints/loach_pfe_func.sdc
	rm -f $@
	$(eco_run) ECO_MODE=func ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_func.odb \
		ECO_OUTPUT_STEM=5_4_eco_func RUN_LOG_NAME_STEM=5_4_eco_func
	test -s $@

$(ECO_SHIFT_ODB): $(ECO_FUNC_ODB) constraints/loach_pfe_shift.sdc
	rm -f $@
	$(eco_run) ECO_MODE=shift ECO_INPUT=5_4_eco_func.odb ECO_OUTPUT=5_5_eco_shift.odb \
		ECO_OUTPUT_STEM=5_5_eco_shift RUN_LOG_NAME_STEM=5_5_eco_shift
	test -s $@

$(ECO_ROUTE_ODB): $(ECO_SHIFT_ODB)
	rm -f $@
	$(eco_run) ECO_MODE=route ECO_INPUT=5_5_eco_shift.odb ECO_OUTPUT=5_6_eco_route.odb \
		ECO_OUTPUT_STEM=5_6_eco_route RUN_LOG_NAME_STEM=5_6_eco_route
	test -s $@

# setup misses left by the route, mended by SLVT twins without a wire change (flow/eco_swap.tcl)
$(ECO_SWAP_ODB): $(ECO_ROUTE_ODB) flow/eco_swap.tcl
	rm -f $@
	$(orfs) run RUN_SCRIPT=$(abspath flow/eco_swap.tcl) ECO_INPUT=5_6_eco_route.odb ECO_SPEF=5_6_eco_route.spef \
		ECO_OUTPUT=5_7_eco_swap.odb ECO_OUTPUT_STEM=5_7_eco_swap RUN_LOG_NAME_STEM=5_7_eco_swap \
		ECO_SWAP_MARGIN=5 ECO_SWAP_HOLD_FLOOR=3
	test -s $@

# the finished layout is the ECO stage's
$(ROUTED_ODB): $(ECO_SWAP_ODB)
	cp $(ECO_SWAP_ODB) $@
	$(orfs) do-5_route.sdc

$(FINAL_GDS): $(ROUTED_ODB) flow/final_rc.tcl
	$(orfs) do-finish
	$(orfs) do-gds
