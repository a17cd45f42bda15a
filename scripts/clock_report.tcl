set project [file normalize [file join [file dirname [info script]] ..]]

set limits [dict create insertion_max_ps 350 skew_max_ps 80 gate_window_ps 20 gated_min_pct 85 slvt_max_pct 25]
set gates {u_gate_source0 u_gate_source1 u_gate_source2 u_gate_source3 u_gate_dest0 u_gate_dest1 u_gate_dest2 u_gate_dest3}
set failures {}
set lines {}

proc say {text} {
    lappend ::lines $text
    puts $text
}

proc fail {message} {
    lappend ::failures $message
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc ps {value} {
    return [format %.1f $value]
}

proc is_physical {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

# late (max) and early (min) arrival of the rising clock edge
proc arrival {pin} {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e9 || abs($early) > 1e9} {
        error "no propagated core_clk arrival at $name"
    }
    if {"core_clk" ni [get_property [get_property $pin clocks] name]} {
        error "$name is not clocked by core_clk"
    }
    return [list $late $early]
}

proc finish {} {
    if {[llength $::failures]} {
        foreach failure $::failures {
            say "CLOCK REPORT FAIL $failure"
        }
    } else {
        say "CLOCK REPORT PASS"
    }
    if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
        file mkdir [file dirname $::env(CLOCK_REPORT)]
        set out [open $::env(CLOCK_REPORT) w]
        puts $out [join $::lines \n]
        close $out
    }
    exit [expr {[llength $::failures] ? 1 : 0}]
}

if {[catch {

    # limits, which a run may only tighten
    if {[info exists ::env(CLOCK_TIGHTEN)]} {
        foreach item $::env(CLOCK_TIGHTEN) {
            if {![regexp {^(\w+)=([0-9.]+)$} $item -> name value] || ![dict exists $limits $name]} {
                error "CLOCK_TIGHTEN entry '$item' is not name=value of a known limit"
            }
            set spec [dict get $limits $name]
            if {($name eq "gated_min_pct" && $value < $spec) || ($name ne "gated_min_pct" && $value > $spec)} {
                error "CLOCK_TIGHTEN $name=$value is looser than the specification's $spec"
            }
            dict set limits $name $value
            say "limit $name tightened from $spec to $value for this run"
        }
    }

    set corner [setting CLOCK_CORNER]
    if {![dict exists {slow SS fast FF} $corner]} {
        error "CLOCK_CORNER is '$corner', not slow or fast"
    }
    set process [dict get {slow SS fast FF} $corner]

    # trunk plan
    set plan_file [expr {[info exists ::env(TRUNK_PLAN)] ? $::env(TRUNK_PLAN) : "$project/flow/trunk_plan.tcl"}]
    if {![file readable $plan_file]} {
        error "no trunk plan $plan_file"
    }
    set reader [interp create -safe]
    set handle [open $plan_file]
    $reader eval [read $handle]
    close $handle
    if {![$reader eval {info exists trunk_plan_latency_ps}]} {
        error "$plan_file does not set trunk_plan_latency_ps"
    }
    set plan [$reader eval {set trunk_plan_latency_ps}]
    interp delete $reader
    foreach gate $gates {
        if {![dict exists $plan $gate] || ![string is double -strict [dict get $plan $gate]]} {
            error "$plan_file gives no latency for $gate"
        }
    }

    # design and libraries of one corner
    set odb [setting CLOCK_ODB]
    if {![file readable $odb]} {
        error "no database $odb"
    }
    read_db $odb
    set block [ord::get_db_block]
    foreach library [setting CLOCK_LIBS] {
        if {![file readable $library]} {
            error "no Liberty file $library"
        }
        # the macro has a typical view only, which serves every corner
        set name [file tail $library]
        if {![string match fakeregfile_* $name] && ![string match *_${process}_* $name]} {
            error "$name is not an $process library"
        }
        read_liberty $library
    }

    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    dict for {name master} $masters {
        if {![is_physical $master] && [llength [get_lib_cells -quiet */$name]] == 0} {
            error "no $process timing view of $name"
        }
    }

    set ::clock_tree_built 1
    source $project/constraints/loach_pfe_func.sdc
    set clock [get_clocks -quiet core_clk]
    if {[llength $clock] != 1 || ![get_property $clock is_propagated]} {
        error "core_clk is not a propagated clock"
    }
    if {abs([get_property $clock period] - 889) > 0.5} {
        error "core_clk period reads [get_property $clock period], so the time unit is not ps"
    }

    # parasitics
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        if {![file readable $::env(CLOCK_SPEF)]} {
            error "no SPEF $::env(CLOCK_SPEF)"
        }
        read_spef $::env(CLOCK_SPEF)
        set parasitics "SPEF $::env(CLOCK_SPEF)"
    } elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "placement"} {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        # clock wires as the flow's own tree steps estimate them
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "placement estimate with clock wires on M5, not a routed figure"
    } else {
        error "no parasitics: set CLOCK_SPEF, or CLOCK_PARASITICS=placement before routing"
    }

    # sinks
    set gate_insts {}
    foreach gate $gates {
        if {[llength [get_pins -quiet $gate.u_icg/CLK]] != 1 || [llength [get_pins -quiet $gate.u_icg/GCLK]] != 1} {
            error "no clock gate $gate.u_icg with CLK and GCLK"
        }
        lappend gate_insts $gate.u_icg
    }
    # a register whose clock pin carries no clock would drop out of every count below. Spare
    # flops are the exception, with their clock pins tied low by their group's tie cell.
    set spares 0
    foreach pin [all_registers -clock_pins] {
        if {[llength [get_property $pin clocks]] == 0} {
            set name [get_full_name $pin]
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            if {[regexp {^spare_[0-9]+_SDFHx1_[0-9]+/CLK$} $name] && $driver ne "NULL"
                    && [[[$driver getInst] getMaster] getName] eq "TIELOx1_ASAP7_75t_L"} {
                incr spares
                continue
            }
            error "register clock pin $name carries no clock"
        }
    }
    if {$spares} {
        say "$spares spare flops with their clock pins tied low are left out"
    }
    set flops {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] in $gate_insts || [[$inst getMaster] isBlock]} {
            continue
        }
        if {![regexp {^(DFFH|DFFASRH|SDFH)} $master]} {
            error "[get_full_name $pin] belongs to $master, which is not a rising-edge flop"
        }
        lappend flops $pin
    }
    set macro_ports {}
    foreach port [get_lib_pins -quiet */fakeregfile_128x64/*] {
        if {[get_property $port is_clock]} {
            lappend macro_ports [get_property $port name]
        }
    }
    set macro_pins {}
    foreach cell [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] {
        foreach port [lsort -unique $macro_ports] {
            set pin [get_pins -quiet [get_full_name $cell]/$port]
            if {[llength $pin] != 1} {
                error "[get_full_name $cell] has no pin $port"
            }
            lappend macro_pins $pin
        }
    }
    if {[llength $flops] == 0 || [llength $macro_pins] == 0} {
        error "[llength $flops] core_clk flops and [llength $macro_pins] macro clock pins found"
    }

    # sink arrivals
    set latest {-1e30 none}
    set earliest {1e30 none}
    set earliest_late {1e30 none}
    set nominal_high {-1e30 none}
    set nominal_low {1e30 none}
    foreach pin [concat $flops $macro_pins] {
        lassign [arrival $pin] late early
        set nominal [expr {($late + $early) / 2}]
        if {$late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
        if {$early < [lindex $earliest 0]} {
            set earliest [list $early [get_full_name $pin]]
        }
        if {$late < [lindex $earliest_late 0]} {
            set earliest_late [list $late [get_full_name $pin]]
        }
        if {$nominal > [lindex $nominal_high 0]} {
            set nominal_high [list $nominal [get_full_name $pin]]
        }
        if {$nominal < [lindex $nominal_low 0]} {
            set nominal_low [list $nominal [get_full_name $pin]]
        }
    }

    # clock tree walk from the port
    set buffers [dict create]
    dict for {name master} $masters {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            dict set buffers $name 1
        }
    }
    set sink_ids [dict create]
    foreach pin [concat $flops $macro_pins] {
        dict set sink_ids [[sta::sta_to_db_pin $pin] getId] 1
    }
    set behind [dict create]
    set tree_drivers [dict create]
    set strays {}
    set visited [dict create]
    set pending [list [list [[$block findBTerm core_clk] getNet] ungated]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net branch
        if {[dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set terminal [[$iterm getMTerm] getName]
            if {[$iterm getIoType] eq "OUTPUT"} {
                dict set tree_drivers [$iterm getId] [$inst getName]/$terminal
                continue
            }
            if {[dict exists $sink_ids [$iterm getId]]} {
                dict set behind [$iterm getId] $branch
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] && $terminal eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
                set gate [lindex [split [$inst getName] .] 0]
                if {$next ne "NULL"} {
                    lappend pending [list $next [expr {$gate in $gates ? $gate : $branch}]]
                }
            } elseif {[dict exists $buffers $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $branch]
                    }
                }
            } else {
                lappend strays [$inst getName]/$terminal
            }
        }
    }

    set gated 0
    set per_gate [dict create]
    foreach pin $flops {
        set id [[sta::sta_to_db_pin $pin] getId]
        if {![dict exists $behind $id]} {
            error "[get_full_name $pin] is not reached from core_clk through buffers, inverters and gates"
        }
        set branch [dict get $behind $id]
        dict incr per_gate $branch
        if {$branch ne "ungated"} {
            incr gated
        }
    }
    foreach pin $macro_pins {
        if {![dict exists $behind [[sta::sta_to_db_pin $pin] getId]]} {
            error "[get_full_name $pin] is not reached from core_clk through buffers, inverters and gates"
        }
    }

    # every net of the tree must carry parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set bare 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {$name eq "core_clk"} {
            error "the core_clk port net has no parasitics"
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            if {[llength [get_ports -quiet $name]] == 1} {
                continue
            }
            error "parasitic annotation line '$line' names no pin or port"
        }
        if {[dict exists $tree_drivers [[sta::sta_to_db_pin $pin] getId]]} {
            error "clock net driven by $name has no parasitics"
        }
        incr bare
    }

    # cells
    set counts [dict create logic 0 slvt 0 taps 0 fillers 0 decaps 0 other_physical 0 macros 0]
    set area [dict create logic 0.0 taps 0.0 decaps 0.0 macros 0.0]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set box [$inst getBBox]
        set cell_area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set x0 [expr {max([$box xMin], [$core xMin])}]
            set y0 [expr {max([$box yMin], [$core yMin])}]
            set x1 [expr {min([$box xMax], [$core xMax])}]
            set y1 [expr {min([$box yMax], [$core yMax])}]
            dict incr counts macros
            dict set area macros [expr {[dict get $area macros] + max(0, $x1 - $x0) * max(0, $y1 - $y0) / double($dbu * $dbu)}]
        } elseif {[is_physical $master]} {
            if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
                dict incr counts taps
                dict set area taps [expr {[dict get $area taps] + $cell_area}]
            } elseif {[string match FILLER* $name]} {
                dict incr counts fillers
            } elseif {[string match DECAP* $name]} {
                dict incr counts decaps
                dict set area decaps [expr {[dict get $area decaps] + $cell_area}]
            } else {
                dict incr counts other_physical
            }
        } else {
            dict incr counts logic
            dict set area logic [expr {[dict get $area logic] + $cell_area}]
            if {[string match *_ASAP7_75t_SL $name]} {
                dict incr counts slvt
            }
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set free_area [expr {$core_area - [dict get $area macros]}]

    # report
    say "clock report of loach_pfe at $process ($corner), func constraints, propagated clocks"
    say "database   $odb"
    say "parasitics $parasitics"
    say "trunk plan $plan_file"
    say "arrivals are core_clk rising-edge arrivals: insertion takes the late (OCV-derated) arrival, while"
    say "skew and the gates against their plan take the nominal arrival, midway between early and late,"
    say "as the plan's latencies do"
    say ""
    say [format "%-16s %8s %8s %8s %8s %7s  %s" gate plan late early nom-plan flops result]
    set roots {}
    foreach gate $gates {
        lappend roots $gate [get_pins $gate.u_icg/CLK]
    }
    set ungated_buffers [lsort -dictionary [lmap cell [get_cells -quiet clock_ungated_*] {get_full_name $cell}]]
    if {[llength $ungated_buffers] == 0} {
        error "no clock_ungated_* trunk buffer for the ungated branch"
    }
    lappend roots ungated [get_pins [lindex $ungated_buffers end]/Y]
    foreach {gate root} $roots {
        lassign [arrival $root] late early
        set planned [dict get $plan $gate]
        set offset [expr {($late + $early) / 2 - $planned}]
        set count [expr {[dict exists $per_gate $gate] ? [dict get $per_gate $gate] : 0}]
        if {$corner ne "slow"} {
            set result "reported only"
        } elseif {abs($offset) <= [dict get $limits gate_window_ps]} {
            set result PASS
        } else {
            set result FAIL
            fail "$gate arrives at [ps $late] ps, [ps $offset] ps from its planned [ps $planned] ps (window [dict get $limits gate_window_ps] ps)"
        }
        say [format "%-16s %8s %8s %8s %+8.1f %7d  %s" $gate [ps $planned] [ps $late] [ps $early] $offset $count $result]
        if {$count == 0 && $gate ne "ungated"} {
            fail "$gate drives no core_clk flop"
        }
    }
    foreach key [dict keys $plan] {
        if {$key ni [dict keys $roots]} {
            say [format "%-16s %8s %8s %8s %8s %7d  %s" $key [ps [dict get $plan $key]] - - - \
                [expr {$key eq "ungated" && [dict exists $per_gate ungated] ? [dict get $per_gate ungated] : 0}] "no gate pin, not judged"]
        }
    }
    say ""

    say "sinks: [llength $flops] core_clk flop clock pins and [llength $macro_pins] macro clock pins; the eight gates are tree elements"
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $nominal_high 0] - [lindex $nominal_low 0]}]
    set derated_skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set spread [expr {[lindex $latest 0] - [lindex $earliest_late 0]}]
    set gated_pct [expr {100.0 * $gated / [llength $flops]}]
    set slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts logic])}]
    set checks [list \
        [list "insertion delay, latest sink" "[ps $insertion] ps" "<= [dict get $limits insertion_max_ps] ps" \
            [expr {$insertion <= [dict get $limits insertion_max_ps]}] [lindex $latest 1]] \
        [list "insertion delay, earliest sink" "[ps [lindex $earliest 0]] ps" "" "" [lindex $earliest 1]] \
        [list "skew, nominal arrivals" "[ps $skew] ps" "<= [dict get $limits skew_max_ps] ps" \
            [expr {$skew <= [dict get $limits skew_max_ps]}] "[lindex $nominal_low 1] to [lindex $nominal_high 1]"] \
        [list "skew, late max - early min" "[ps $derated_skew] ps" "" "" ""] \
        [list "skew, late arrivals only" "[ps $spread] ps" "" "" [lindex $earliest_late 1]] \
        [list "flops behind a regional gate" [format "%.2f%%" $gated_pct] ">= [dict get $limits gated_min_pct]%" \
            [expr {$gated_pct >= [dict get $limits gated_min_pct]}] "$gated of [llength $flops]"] \
        [list "SLVT share of logic cells" [format "%.2f%%" $slvt_pct] "<= [dict get $limits slvt_max_pct]%" \
            [expr {$slvt_pct <= [dict get $limits slvt_max_pct]}] "[dict get $counts slvt] of [dict get $counts logic]"] \
        [list "utilization, logic cells" [format "%.2f%%" [expr {100 * [dict get $area logic] / $free_area}]] "" "" \
            [format "%.1f of %.1f um2" [dict get $area logic] $free_area]] \
        [list "utilization, with taps and decaps" [format "%.2f%%" [expr {100 * ([dict get $area logic] + [dict get $area taps] + [dict get $area decaps]) / $free_area}]] "" "" ""]]
    say [format "%-34s %10s %10s  %-7s %s" target figure limit result where]
    foreach check $checks {
        lassign $check label figure limit passed where
        if {$passed eq ""} {
            set result info
        } elseif {$passed} {
            set result PASS
        } else {
            set result FAIL
            fail "$label is $figure, limit $limit"
        }
        say [format "%-34s %10s %10s  %-7s %s" $label $figure $limit $result $where]
    }
    say ""
    say "the SLVT share and the logic utilization count no taps ([dict get $counts taps]), fillers ([dict get $counts fillers]), decaps ([dict get $counts decaps]) or other physical-only cells ([dict get $counts other_physical])"
    say [format "core %.1f um2, %d macros %.1f um2, free for standard cells %.1f um2" $core_area [dict get $counts macros] [dict get $area macros] $free_area]
    if {[llength $strays]} {
        say "clock loads other than buffers, gates and sinks: [llength $strays], first [lindex $strays 0]"
    }
    say "unannotated drivers off the clock tree: $bare"
} error]} {
    fail "could not measure: $error"
}
finish
