export DESIGN_NAME = loach_pfe
export PLATFORM    = asap7

flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project  := $(abspath $(flow_dir)/..)

# synthesis
export VERILOG_FILES      ?= $(sort $(wildcard $(project)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 0
export SDC_FILE            = $(flow_dir)/loach_pfe_flow.sdc
export FUNC_SDC            = $(project)/constraints/loach_pfe_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC
# The platform's adder map builds every counter as a ripple of half adders, over 1 ns for the
# 32-bit event counters. Left empty, ABC maps the adders with the rest of the logic.
export ADDER_MAP_FILE      =
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY     = fakeregfile_128x64

# timing corners for repair
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
-include $(WORK_HOME)/die_area.mk
export FOOTPRINT_TCL       = $(flow_dir)/pins.tcl
export POST_FLOORPLAN_TCL  = $(flow_dir)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(flow_dir)/pdn.tcl
export POST_PDN_TCL        = $(flow_dir)/clock_gates.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# placement
export PLACE_DENSITY         = 0.60
# Repair works to 80% of the slew and capacitance limits, because a long net's routed wire
# exceeds its estimate (one reset net read 397 ps against 320 at SS after routing).
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/connect_supplies.tcl

# clock tree
export PROJECT_FLOW_DIR       = $(flow_dir)
export PROJECT_SDC            = $(flow_dir)/loach_pfe_flow.sdc
export PRE_CTS_TCL            = $(flow_dir)/clock_trunk.tcl
export POST_CTS_TCL           = $(flow_dir)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 4

# routing and finishing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_FINAL_REPORT_TCL  = $(flow_dir)/final_rc.tcl

# the stock per-stage reports time every path again at 84k cells; the project reads its own
export SKIP_REPORT_METRICS = 1
