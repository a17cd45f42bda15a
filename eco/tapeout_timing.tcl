proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "tapeout timing: $name is not set"
    }
    return [string trim $::env($name)]
}

set task [setting TIMING_TASK]
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set report_dir [setting TIMING_OUT]
set target_ps 8.0
file mkdir $report_dir

# libraries and layout
suppress_message STA 1212
foreach library [setting TIMING_LIBS] {
    read_liberty $library
}
read_db [setting TIMING_ODB]
read_lef -library [setting TIMING_RVT_LEF]
read_spef [setting TIMING_SPEF]

# The shift constraints hold scan_en at 1 at the port, and OpenSTA then passes no clock edge
# through the clock gates, whose test enable is that port. The scan flops' SE pins are held
# at 1 instead, which leaves every scan flop in shift and every gated branch clocked.
set ::clock_tree_built 1
set sdc_text [read [open [setting TIMING_SDC] r]]
if {$mode eq "shift"} {
    set held {set_case_analysis 1 [get_ports scan_en]}
    if {[string first $held $sdc_text] < 0} {
        error "tapeout timing: the shift constraints no longer hold scan_en by case analysis"
    }
    set sdc_text [string map [list $held {set_case_analysis 1 [scan_enable_pins]}] $sdc_text]
}
proc scan_enable_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical */SE] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}
set sdc_file $report_dir/${mode}.sdc
set stream [open $sdc_file w]
puts $stream $sdc_text
close $stream
read_sdc $sdc_file

# plan lines: swap INSTANCE MASTER, delay PIN MASTER X Y, split PIN... MASTER X Y
proc apply_plan {file} {
    set count 0
    if {$file eq "" || ![file exists $file]} {
        return 0
    }
    set stream [open $file r]
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        set kind [lindex $line 0]
        switch $kind {
            swap {
                lassign $line -> instance master
                replace_cell [get_cells $instance] [get_lib_cells */$master]
            }
            delay {
                lassign $line -> pin master x y name
                insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -location [list $x $y] \
                    -buffer_name $name -net_name ${name}_net
            }
            split {
                set pins [lrange $line 1 end-4]
                lassign [lrange $line end-3 end] master x y name
                insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -location [list $x $y] \
                    -buffer_name $name -net_name ${name}_net
            }
            default {
                error "tapeout timing: plan line not understood: $line"
            }
        }
        incr count
    }
    close $stream
    return $count
}
set applied [apply_plan [expr {[info exists ::env(TIMING_PLAN_IN)] ? $::env(TIMING_PLAN_IN) : ""}]]
puts "tapeout timing: $applied plan lines applied"

proc hold_ps {pin} {
    set ends [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

proc listed_endpoints {} {
    set names {}
    set stream [open [setting TIMING_LIST] r]
    foreach line [split [read $stream] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} {
            lappend names [lindex $line 1]
        }
    }
    close $stream
    return [lsort -unique $names]
}

proc rvt_twin {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^(HB|BUF|INV)\S*_ASAP7_75t_(L|SL)$} $master]} {
        return ""
    }
    regsub {_(L|SL)$} $master _R twin
    if {[get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

proc path_cells {pin} {
    set ends [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1]
    set cells {}
    foreach point [get_property [lindex $ends 0] points] {
        set point_pin [get_property $point pin]
        if {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"} {
            lappend cells [get_cells -of_objects $point_pin]
        }
    }
    return $cells
}

switch $task {
    mend {
        # swaps from the path's start first, delay cells before buffers and inverters, then a
        # new delay cell on the capture pin's own branch where no swap is left
        set plan_text ""
        if {[info exists ::env(TIMING_PLAN_IN)] && [file exists $::env(TIMING_PLAN_IN)]} {
            set plan_text [read [open $::env(TIMING_PLAN_IN) r]]
        }
        set delay_count [llength [lsearch -all [split $plan_text \n] delay*]]
        set plan_out [open [setting TIMING_PLAN_OUT] w]
        puts -nonewline $plan_out $plan_text
        foreach pin [listed_endpoints] {
            set slack [hold_ps $pin]
            if {$slack eq "" || $slack >= $target_ps} {
                continue
            }
            set start_slack $slack
            set cells [path_cells $pin]
            set ordered [concat \
                [lmap cell $cells {expr {[string match HB* [get_property $cell ref_name]] ? $cell : [continue]}}] \
                [lmap cell $cells {expr {[string match HB* [get_property $cell ref_name]] ? [continue] : $cell}}]]
            foreach cell $ordered {
                set twin [rvt_twin $cell]
                if {$twin eq ""} {
                    continue
                }
                set name [get_full_name $cell]
                replace_cell $cell [get_lib_cells */$twin]
                puts $plan_out "swap $name $twin"
                set slack [hold_ps $pin]
                puts [format "tapeout timing: %s %.2f ps after %s to %s" $pin $slack $name $twin]
                if {$slack >= $target_ps} {
                    break
                }
            }
            if {$slack < $target_ps} {
                set flop [get_cells -of_objects [get_pins $pin]]
                set box [[sta::sta_to_db_inst $flop] getBBox]
                set micron [[ord::get_db_block] getDbUnitsPerMicron]
                set x [expr {[$box xMin] / double($micron)}]
                set y [expr {[$box yMin] / double($micron)}]
                set name tapeout_hold_[incr delay_count]
                insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
                    -location [list $x $y] -buffer_name $name -net_name ${name}_net
                puts $plan_out [format "delay %s HB1xp67_ASAP7_75t_L %.3f %.3f %s" $pin $x $y $name]
                set slack [hold_ps $pin]
                puts [format "tapeout timing: %s %.2f ps after a new delay cell" $pin $slack]
            }
            flush $plan_out
        }
        close $plan_out
    }
    near {
        # pins within 10 ps of the slew limit or 10% of the capacitance limit
        set slew_report $report_dir/slew_${mode}_${corner}.rpt
        set capacitance_report $report_dir/capacitance_${mode}_${corner}.rpt
        report_check_types -max_slew -max_count 200 > $slew_report
        report_check_types -max_capacitance -max_count 1000000 > $capacitance_report
        set near {}
        set read_lines 0
        foreach {report margin} [list $slew_report slew $capacitance_report capacitance] {
            foreach line [split [read [open $report r]] \n] {
                if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
                    continue
                }
                incr read_lines
                if {($margin eq "slew" && $slack < 10.0) || ($margin eq "capacitance" && $value > 0.9 * $limit)} {
                    lappend near [list $pin $margin $limit $value]
                }
            }
        }
        if {!$read_lines} {
            error "tapeout timing: no slew or capacitance figure read"
        }

        # a BUFx2 halfway from the driver to the near pins takes those pins
        set plan_out [open [setting TIMING_PLAN_OUT] w]
        set nets [dict create]
        set block [ord::get_db_block]
        set micron [$block getDbUnitsPerMicron]
        foreach item $near {
            lassign $item pin margin limit value
            puts [format "tapeout timing: near limit %s %s %.2f of %.2f" $pin $margin $value $limit]
            set sta_pin [get_pins $pin]
            set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
            if {[get_property $sta_pin direction] eq "output"} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        dict lappend nets [$net getName] [get_full_name [sta::db_to_sta_pin $load]]
                    }
                }
            } else {
                dict lappend nets [$net getName] $pin
            }
        }
        set count 0
        dict for {net_name pins} $nets {
            set net [$block findNet $net_name]
            set driver [[$net getFirstOutput] getInst]
            set pins [lsort -unique $pins]
            set x 0.0
            set y 0.0
            foreach pin $pins {
                set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
                set x [expr {$x + [$box xMin]}]
                set y [expr {$y + [$box yMin]}]
            }
            set box [$driver getBBox]
            set x [expr {([$box xMin] + $x / [llength $pins]) / 2.0 / $micron}]
            set y [expr {([$box yMin] + $y / [llength $pins]) / 2.0 / $micron}]
            puts $plan_out [list split {*}$pins BUFx2_ASAP7_75t_L [format %.3f $x] [format %.3f $y] tapeout_split_[incr count]]
        }
        close $plan_out
    }
}

# every listed endpoint, the worst of the rest, and the electrical worst
set stream [open $report_dir/${task}_${mode}_${corner}.txt w]
set under 0
foreach pin [listed_endpoints] {
    set slack [hold_ps $pin]
    if {$slack eq ""} {
        error "tapeout timing: no hold path to $pin"
    }
    if {$slack < $target_ps} {
        incr under
    }
    puts $stream [format "endpoint %s hold %.3f" $pin $slack]
}
set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
puts $stream [format "worst setup %.3f ps, worst hold %.3f ps, %d listed endpoints under %.1f ps" $setup $hold $under $target_ps]
close $stream
report_check_types -max_slew -max_capacitance -max_count 5 > $report_dir/electrical_${task}_${mode}_${corner}.rpt
puts [format "tapeout timing: %s %s %s worst setup %.3f ps, worst hold %.3f ps, %d listed endpoints under %.1f ps" \
    $task $mode $corner $setup $hold $under $target_ps]
