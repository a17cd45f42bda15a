# largest difference allowed between a view's figure and the block's own, in ps. Where the
# port's buffer sits at its pin, the views came within 3.8 ps of the block at every corner,
# while a driving cell counted into the arcs moves them by about 20 ps.
set tolerance_ps 4.0

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc ps {time} {
    return [sta::time_sta_ui $time]
}

# setup and hold at each input, as write_timing_model defines them: the data delay from the
# input's arrival, less the capture clock's latency, plus the register's own check
proc input_arcs {port rf ends values_name} {
    upvar $values_name values
    set name [get_full_name $port]
    foreach end $ends {
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[ps [$end data_arrival_time]] - $start}]
        set clock [ps [$end target_clk_delay]]
        set check [ps [$end margin]]
        if {[$end min_max] eq "max"} {
            set class setup
            set value [expr {$data - $clock + $check}]
        } else {
            set class hold
            set value [expr {$clock - $data + $check}]
        }
        set key [list $class $name $rf [get_name [$end target_clk]]]
        if {![dict exists $values $key] || $value > [dict get $values $key]} {
            dict set values $key $value
        }
    }
}

proc measure {} {
    set values {}

    foreach port [all_inputs -no_clocks] {
        foreach rf {rise fall} {
            set ends [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1]
            # a path delay end is ranked by slack without the clock latency, so its worst slack
            # need not be its largest arc: every endpoint is taken instead
            if {[llength [lmap end $ends {expr {[$end is_path_delay] ? 1 : [continue]}}]]} {
                set ends [find_timing_paths -${rf}_from $port -path_delay min_max \
                    -group_path_count 10000 -endpoint_path_count 1]
            }
            input_arcs $port $rf $ends values
        }
    }

    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach {class delay} {clock-to-output max earliest min} {
                foreach end [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1] {
                    set key [list $class $name $rf]
                    set value [ps [$end data_arrival_time]]
                    if {![dict exists $values $key] || ($delay eq "max") == ($value > [dict get $values $key])} {
                        dict set values $key $value
                    }
                }
            }
        }
    }

    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 3
    set report [sta::redirect_string_end]
    set clock ""
    set edge ""
    foreach line [split $report \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            continue
        }
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
            dict set values [list "clock latency" $clock $edge min] $early
            dict set values [list "clock latency" $clock $edge max] $late
        }
    }
    return $values
}

proc boundary_netlist {netlist path} {
    set stream [open $netlist r]
    set declarations {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*wire\M} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        }
    }
    close $stream
    if {![llength $declarations]} {
        error "no ports in $netlist"
    }
    set names [lmap declaration $declarations {lindex $declaration 2}]
    set stream [open $path w]
    puts $stream "module loach_pfe_boundary ([join $names {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $stream "  [string trim "$direction $range"] $name;"
    }
    puts $stream "  loach_pfe block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream
}

proc compare {block model corner tolerance} {
    set failed 0
    foreach class {setup hold clock-to-output "clock latency"} {
        set count 0
        set worst -1
        set where ""
        set misses {}
        foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
            if {[lindex $key 0] ne $class} {
                continue
            }
            incr count
            set item [join [lrange $key 1 end]]
            if {![dict exists $model $key]} {
                lappend misses [list inf "$item: no arc in the view"]
                continue
            }
            if {![dict exists $block $key]} {
                lappend misses [list inf "$item: arc in the view but no path in the block"]
                continue
            }
            set difference [expr {abs([dict get $model $key] - [dict get $block $key])}]
            set figures [format "view %.2f, block %.2f ps" [dict get $model $key] [dict get $block $key]]
            if {$difference > $worst} {
                set worst $difference
                set where "$item, $figures"
            }
            if {$difference > $tolerance} {
                lappend misses [list $difference "$item: $figures"]
            }
        }
        if {!$count} {
            lappend misses [list inf "nothing to compare"]
        }
        set verdict [expr {[llength $misses] ? "fail, [llength $misses] over" : "pass"}]
        puts [format "LIBERTY CHECK %s %-15s %5d figures, largest difference %.2f ps (%s), %s" \
            $corner $class $count [expr {max($worst, 0)}] $where $verdict]
        set misses [lmap miss [lsort -real -decreasing -index 0 $misses] {lindex $miss 1}]
        foreach miss [lrange $misses 0 4] {
            puts "LIBERTY CHECK $corner     $miss"
        }
        if {[llength $misses] > 5} {
            puts "LIBERTY CHECK $corner     and [expr {[llength $misses] - 5}] more"
        }
        if {[llength $misses]} {
            set failed 1
        }
    }

    # the view has one clock-to-output delay per arc, the late one, which the top also takes
    # for hold. How much earlier the block can switch is shown here and not judged.
    set worst -1
    foreach key [dict keys $block] {
        if {[lindex $key 0] ne "earliest"} {
            continue
        }
        set late [list clock-to-output {*}[lrange $key 1 end]]
        if {[dict exists $block $late]} {
            set lead [expr {[dict get $block $late] - [dict get $block $key]}]
            if {$lead > $worst} {
                set worst $lead
                set where [join [lrange $key 1 end]]
            }
        }
    }
    if {$worst >= 0} {
        puts [format "LIBERTY CHECK %s note: the earliest output change comes up to %.1f ps before the view's clock-to-output (%s)" \
            $corner $worst $where]
    }
    return $failed
}

if {[catch {
    set side [setting LIBERTY_CHECK_SIDE]
    set corner [setting LIBERTY_CHECK_CORNER]
    set mode [expr {[info exists ::env(LIBERTY_CHECK_MODE)] ? [string trim $::env(LIBERTY_CHECK_MODE)] : "func"}]
    set label [expr {$mode in {"" func} ? $corner : "$mode $corner"}]
    set sdc [setting LIBERTY_CHECK_SDC]
    set netlist [setting LIBERTY_CHECK_NETLIST]
    set table [setting LIBERTY_CHECK_TABLE]
    foreach library [setting LIBERTY_CHECK_LIBS] {
        read_liberty $library
    }

    if {$side eq "block"} {
        read_verilog $netlist
        link_design loach_pfe
        read_spef [setting LIBERTY_CHECK_SPEF]
        read_sdc $sdc

        # in shift the block is timed with the scan enable moved as for its view, so that the
        # flops behind the clock gates are clocked. The view itself gets the plain constraints.
        set how ""
        if {[info exists ::env(LIBERTY_CHECK_BLOCK_ENABLE)] && $::env(LIBERTY_CHECK_BLOCK_ENABLE) ne ""} {
            source $::env(LIBERTY_CHECK_BLOCK_ENABLE)
            set how " with the scan enable held at the scan flops' SE pins"
        }
        set values [measure]
        set stream [open $table w]
        puts $stream $values
        close $stream
        puts "LIBERTY CHECK $label block timing measured$how, [dict size $values] figures"
        exit 0
    }

    if {$side ne "model"} {
        error "LIBERTY_CHECK_SIDE is $side, not block or model"
    }
    set stream [open $table r]
    set block [read $stream]
    close $stream
    if {![dict size $block]} {
        error "$table holds no figures"
    }
    read_liberty [setting LIBERTY_CHECK_MODEL]
    set wrapper [file join [file dirname $table] boundary.v]
    boundary_netlist $netlist $wrapper
    read_verilog $wrapper
    link_design loach_pfe_boundary
    read_sdc $sdc
    set model [measure]
    set stream [open [file join [file dirname $table] model.tcl] w]
    puts $stream $model
    close $stream
    set failed [compare $block $model $label $tolerance_ps]
} message]} {
    puts "LIBERTY CHECK FAIL $message"
    exit 1
}

if {$failed} {
    puts "LIBERTY CHECK FAIL"
    exit 1
}
puts "LIBERTY CHECK PASS"
exit 0
