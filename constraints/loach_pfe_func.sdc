# clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro has a typical view only, so its delays carry 10% either way at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
set_load 10 [all_outputs]

# scan is off in functional mode, which also holds the test enable of every clock gate at 0
set_case_analysis 0 [get_ports scan_en]

# port budgets
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]

set fold_inputs [get_ports {fold*_valid fold*_desc fold*_meta fold*_dest}]
set_input_delay {*}$core_side -max 445 $fold_inputs
set_input_delay {*}$core_side -min 0 $fold_inputs

set native_inputs [get_ports {native*_valid native*_data}]
set_input_delay {*}$core_side -max 400 $native_inputs
set_input_delay {*}$core_side -min 0 $native_inputs

set core_outputs [get_ports {fold*_ready native*_ready merged*_valid merged*_data}]
set_output_delay {*}$core_side -max 355 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

set_input_delay {*}$ring_side -max 3200 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 3200 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out_*]

# chains 0 to 14 hold the core_clk flops and chain 15 the ring_clk flops
set_input_delay {*}$core_side -max 445 [get_ports {scan_in[14:0]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[14:0]}]
set_output_delay {*}$core_side -max 355 [get_ports {scan_out[14:0]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[14:0]}]
set_input_delay {*}$ring_side -max 3200 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_side -max 3200 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[15]}]

# clock crossings
# ring words are held while their load toggle is synchronized, so one core period bounds them
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# snapshot words and stale flags are held likewise on their way into the ring domain
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so there is no hold relation from ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# core_clk and ring_clk are unrelated, so no hold check applies from core to ring either
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# asynchronous resets
# a reset pin changes at any time and is synchronized on assertion and release, so one core period bounds its path to the first stage
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# a reset pin is sampled only by its synchronizer, so it has no hold relation to the clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
