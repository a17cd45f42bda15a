# clocks
# the chip's clock controller drives the shift clock on both functional clock pins
create_clock -name scan_clk -period 10000 [get_ports {core_clk ring_clk}]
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

# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# both resets are held inactive while shifting
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

# port budgets
source /opt/signoff/sdc.tcl
set shift_side [at_mean_arrival scan_clk]

# the tester takes 40% of the shift period on either side of a chain
set_input_delay {*}$shift_side -max 4000 [get_ports scan_in*]
set_input_delay {*}$shift_side -min 0 [get_ports scan_in*]
set_output_delay {*}$shift_side -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift_side -min 0 [get_ports scan_out*]

# functional ports keep their budgets while the chip shifts
set fold_inputs [get_ports {fold*_valid fold*_desc fold*_meta fold*_dest}]
set_input_delay {*}$shift_side -max 445 $fold_inputs
set_input_delay {*}$shift_side -min 0 $fold_inputs

set native_inputs [get_ports {native*_valid native*_data}]
set_input_delay {*}$shift_side -max 400 $native_inputs
set_input_delay {*}$shift_side -min 0 $native_inputs

set core_outputs [get_ports {fold*_ready native*_ready merged*_valid merged*_data}]
set_output_delay {*}$shift_side -max 355 $core_outputs
set_output_delay {*}$shift_side -min 0 $core_outputs

set_input_delay {*}$shift_side -max 3200 [get_ports ring_in_*]
set_input_delay {*}$shift_side -min 0 [get_ports ring_in_*]
set_output_delay {*}$shift_side -max 3200 [get_ports ring_out_*]
set_output_delay {*}$shift_side -min 0 [get_ports ring_out_*]

# domain crossings
set ring_registers {}
set core_registers {}
foreach register [all_registers -cells] {
    if {[string match {u_ring_*} [get_full_name $register]]} {
        lappend ring_registers $register
    } else {
        lappend core_registers $register
    }
}
# a shifting flop ignores its data input and the two trees are not balanced, so ring to core data has no hold relation (argued in the implementation plan, Test)
set_false_path -hold -from $ring_registers -to $core_registers
# for the same reason core to ring data has no hold relation while shifting
set_false_path -hold -from $core_registers -to $ring_registers
