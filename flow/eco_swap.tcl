# Metal-free ECO on the routed layout: each data cell on a path that misses setup at the slow
# corner by less than ECO_SWAP_MARGIN takes its SLVT twin, which has the same footprint and pins,
# so no wire changes. A swap that brings hold at the fast corner under ECO_SWAP_HOLD_FLOOR on
# any of the path's endpoints is undone. The route of eco4 left three fold1_meta paths 7 ps
# short of setup at SS (runs/eco_stage.rst).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
set margin $::env(ECO_SWAP_MARGIN)
set hold_floor $::env(ECO_SWAP_HOLD_FLOOR)
set report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT_STEM).rpt

read_db $input
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

proc figures {label} {
    set line [format "%s  slow setup %.1f ps  fast hold %.1f ps  slew %d  cap %d" $label \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts "eco_swap: $line"
    return $line
}
set lines [list "input [file tail $input], parasitics [file tail $spef], setup margin $margin ps, hold floor $hold_floor ps"]
lappend lines [figures "before:"]

proc twin {master} {
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} name]} {
        return ""
    }
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# the paths are read in full first, since a swap invalidates the timing paths found before it
set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
lappend lines "[llength $ends] endpoints under $margin ps of setup at the slow corner"
set candidates {}
foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    lappend candidates [list [get_full_name [get_property $end endpoint]] $cells]
}
set swapped {}
foreach candidate $candidates {
    lassign $candidate endpoint cells
    foreach name $cells {
        set cell [get_cells $name]
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] || [set twin_name [twin $master]] eq ""} {
            continue
        }
        replace_cell $cell $twin_name
        set hold [sta::time_sta_ui [get_property [get_pins $endpoint] slack_min]]
        if {[sta::worst_slack -min -corner fast] < $hold_floor || $hold < $hold_floor} {
            replace_cell $cell $master
            lappend lines "kept $name ($master): hold would fall under $hold_floor ps"
            continue
        }
        lappend swapped "$name $master -> $twin_name"
    }
}
foreach item $swapped {
    lappend lines "swapped $item"
}
lappend lines [figures "after [llength $swapped] swaps:"]

orfs_write_db $output
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
