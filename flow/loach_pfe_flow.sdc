source $::env(FUNC_SDC)

# the flow leaves scan_en free, so that the paths into the scan inputs are timed and repaired for
# hold at the core period. Sign-off holds it by case analysis in each mode. The tester changes
# scan_en with the clocks stopped, so its tree to every flop is given the whole period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_side -max 0 [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
