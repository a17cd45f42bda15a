set project [file normalize [file join [file dirname [info script]] ..]]
set failures {}
set lines {}
set drops {}
set shift [expr {[info exists ::env(GRID_SHIFT_POWER)] && [string trim $::env(GRID_SHIFT_POWER)] ne ""}]
set label [expr {$shift ? "SHIFT IR" : "GRID IR"}]

proc say {text} {
    lappend ::lines $text
    puts $text
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc finish {} {
    foreach failure $::failures {
        say "$::label FAIL $failure"
    }
    if {[llength $::failures] == 0 && $::shift} {
        say "SHIFT IR PASS [join $::drops {, }]"
    } elseif {[llength $::failures] == 0} {
        say "GRID IR PASS"
    }
    if {[info exists ::out] && [file isdirectory $::out]} {
        set handle [open [file join $::out grid_ir.rpt] w]
        puts $handle [join $::lines \n]
        close $handle
    }
    exit [expr {[llength $::failures] ? 1 : 0}]
}

# reads the key = value lines of one table of a TOML file into a dict, arrays as Tcl lists.
# only numbers, strings and arrays of them are accepted, so that nothing is skipped unread
proc toml_table {path table} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set values [dict create]
    set current ""
    set pending ""
    foreach line [split $text \n] {
        regsub {\s*#[^"]*$} $line "" line
        if {$pending eq ""} {
            if {[string trim $line] eq ""} {
                continue
            }
            if {[regexp {^\s*\[\[?\s*([^\]]+?)\s*\]\]?\s*$} $line -> header]} {
                set current $header
                continue
            }
        }
        if {$current ne $table} {
            continue
        }
        append pending $line
        if {[regexp -all {\[} $pending] != [regexp -all {\]} $pending]} {
            continue
        }
        if {![regexp {^\s*([A-Za-z0-9_.-]+)\s*=\s*(.+?)\s*$} $pending -> key value]} {
            error "$path \[$table\]: cannot read '$pending'"
        }
        dict set values $key [toml_value $value "$path \[$table\] $key"]
        set pending ""
    }
    if {$pending ne ""} {
        error "$path \[$table\]: unterminated value '$pending'"
    }
    return $values
}

proc toml_value {text where} {
    set stack [list {}]
    set rest [string trim $text]
    while {$rest ne ""} {
        if {![regexp {^(\[|\]|,|"[^"]*"|[-+]?[0-9][0-9_]*(\.[0-9]+)?([eE][-+]?[0-9]+)?)(.*)$} $rest -> token - - rest]} {
            error "$where: cannot read '$rest'"
        }
        switch -- $token {
            "\[" {
                lappend stack {}
            }
            "\]" {
                if {[llength $stack] < 2} {
                    error "$where: unbalanced value '$text'"
                }
                set inner [lindex $stack end]
                set stack [lrange $stack 0 end-1]
                set top [lindex $stack end]
                lset stack end [lappend top $inner]
            }
            "," {}
            default {
                set top [lindex $stack end]
                lset stack end [lappend top [string trim $token \"]]
            }
        }
        set rest [string trim $rest]
    }
    if {[llength $stack] != 1 || [llength [lindex $stack 0]] != 1} {
        error "$where: unbalanced value '$text'"
    }
    return [lindex $stack 0 0]
}

proc nominal_voltage {path} {
    set handle [open $path]
    if {[string match *.gz $path]} {
        zlib push gunzip $handle
    }
    set head [read $handle 20000]
    close $handle
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $head -> volts]} {
        error "no nom_voltage in [file tail $path]"
    }
    return $volts
}

if {[catch {

    set odb [setting GRID_ODB]
    set out [setting GRID_OUT]
    set libraries [setting GRID_LIBS]
    file mkdir $out
    set config [expr {[info exists ::env(GRID_CONFIG)] && $::env(GRID_CONFIG) ne "" ? $::env(GRID_CONFIG) : "$project/signoff/loach_pfe.toml"}]
    if {![file readable $config]} {
        error "no configuration $config"
    }

    # limit, macro power and feed points
    set power [toml_table $config power]
    set limits [toml_table $config limits]
    set top [toml_table $config ""]
    if {[dict exists $top include]} {
        set include [file join $project [dict get $top include]]
        if {![file readable $include]} {
            error "no limits file $include"
        }
        set limits [dict merge [toml_table $include limits] $limits]
        set power [dict merge [toml_table $include power] $power]
    }
    if {![dict exists $limits ir_drop_pct]} {
        error "no ir_drop_pct under \[limits\]"
    }
    set limit_pct [dict get $limits ir_drop_pct]
    set macro_mw [dict create]
    dict for {key value} $power {
        if {[regexp {^macro_mw\.(.+)$} $key -> master]} {
            dict set macro_mw $master $value
        }
    }

    # measured scan shift power by group
    if {$shift} {
        set shift_file [setting GRID_SHIFT_POWER]
        if {![file readable $shift_file]} {
            error "no shift power $shift_file"
        }
        set measured [toml_table $shift_file shift_power]
        foreach key {toggle_share chains sequential_mw combinational_mw clock_mw macro_mw total_mw} {
            if {![dict exists $measured $key]} {
                error "$shift_file gives no $key"
            }
        }
        foreach group {sequential combinational clock macro} {
            set milliwatts [dict get $measured ${group}_mw]
            if {![string is double -strict $milliwatts] || $milliwatts <= 0} {
                error "$shift_file gives no $group power"
            }
        }
        set share [dict get $measured toggle_share]
        if {![string is double -strict $share] || $share <= 0 || $share > 1} {
            error "$shift_file gives a toggle share of '$share'"
        }
        set chain_list [dict get $measured chains]
        if {![file readable $chain_list]} {
            error "no chain list $chain_list"
        }
    }

    # The SS libraries place the current. The supply is the typical corner's, at which sign-off
    # reads the workload's power and the drop.
    set supply ""
    foreach library $libraries {
        if {![file readable $library]} {
            error "no Liberty file $library"
        }
        set name [file tail $library]
        if {[string match *_SS_* $name]} {
            set typical [file join [file dirname $library] [string map {_SS_ _TT_} $name]]
            if {![file readable $typical]} {
                error "no typical view [file tail $typical] beside $name"
            }
            set volts [nominal_voltage $typical]
            if {$supply eq ""} {
                set supply $volts
                set supply_library [file tail $typical]
            } elseif {$volts != $supply} {
                error "[file tail $typical] is characterized at $volts V, $supply_library at $supply V"
            }
        } elseif {![dict exists $macro_mw [lindex [split $name .] 0]]} {
            # only a macro with a power allowance may bring its typical view
            error "$name is not an SS library"
        }
    }
    if {$supply eq ""} {
        error "no SS library in GRID_LIBS"
    }
    say "supply $supply V, the nominal voltage of $supply_library and the other TT libraries"

    if {![file readable $odb]} {
        error "no database $odb"
    }
    read_db $odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend nets $net
        }
    }
    if {[llength $nets] == 0} {
        error "no supply nets in $odb"
    }
    foreach key [dict keys $power sources.*] {
        set name [string range $key [string length sources.] end]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            error "$config gives sources for $name, which is not a supply net"
        }
    }

    # one source file a net, one point a bump
    foreach net $nets {
        set name [$net getName]
        if {![dict exists $power sources.$name] || [llength [dict get $power sources.$name]] == 0} {
            error "$config gives no sources for $name"
        }
        set boxes {}
        set top_level 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                if {[$layer getRoutingLevel] > $top_level} {
                    set top_level [$layer getRoutingLevel]
                    set top_layer [$layer getName]
                }
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$top_level == 0} {
            error "$name has no wires"
        }

        set volts [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
        set rows {}
        foreach source [dict get $power sources.$name] {
            if {[llength $source] != 3 || ![string is double -strict [lindex $source 1]]
                || ![string is double -strict [lindex $source 2]]} {
                error "source '$source' of $name is not \[layer, x, y\]"
            }
            lassign $source layer x y
            # the solver puts every source on the net's top layer, so any other layer would move silently
            if {$layer ne $top_layer} {
                error "source $layer ($x, $y) of $name is not on its top layer $top_layer"
            }
            set px [expr {round($x * $dbu)}]
            set py [expr {round($y * $dbu)}]
            set on_wire 0
            foreach box $boxes {
                lassign $box box_layer x0 y0 x1 y1
                if {$box_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                    set on_wire 1
                    set size [expr {double(min($x1 - $x0, $y1 - $y0)) / $dbu}]
                    break
                }
            }
            if {!$on_wire} {
                error "source $layer ($x, $y) of $name lies on no $layer wire of $name"
            }
            # each point feeds a square as wide as its strap, as a pad meets the strap
            lappend rows [format "%.4f,%.4f,%.4f,%s" $x $y $size $volts]
        }
        set handle [open [file join $out $name.vsrc] w]
        puts $handle [join $rows \n]
        close $handle
    }

    # timing views and parasitics
    foreach library $libraries {
        read_liberty $library
    }
    if {$shift} {
        source $project/constraints/loach_pfe_shift.sdc
    } else {
        source $project/constraints/loach_pfe_func.sdc
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement

    # M8 and M9 have no resistance in the platform
    source $project/flow/final_rc.tcl

    if {$shift} {
        # Instance power in scan shift. The shift activities of the power measurement place the
        # current, here at SS on estimated wires, and each group is scaled to its measured total.

        # shift activities, as the measurement sets them
        set handle [open $chain_list]
        set scan_flops {}
        while {[gets $handle line] >= 0} {
            if {![regexp {^[0-9]+ (\S+)$} $line -> name] || [set flop [sta::find_instance $name]] eq "NULL"} {
                error "$chain_list: '$line' names no flop of $odb"
            }
            lappend scan_flops $flop
        }
        close $handle
        set_power_activity -input -activity 0 -duty 0
        set_power_activity -input_ports [get_ports {scan_en core_rst_n ring_rst_n}] -activity 0 -duty 1
        set_power_activity -input_ports [get_ports scan_in*] -activity $share
        set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] -activity $share
        set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
        if {[llength $gates]} {
            set_power_activity -pins [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"] -activity 2
        }
        set macros [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
        if {[llength $macros]} {
            set_power_activity -pins [get_pins -of_objects $macros -filter "direction == output"] -activity $share
        }
        tee -file [file join $out power.rpt] report_power

        # groups as the tool's power report counts them
        set registers [dict create]
        foreach register [all_registers -cells] {
            dict set registers [get_full_name $register] 1
        }
        set group_mw [dict create sequential 0.0 combinational 0.0 clock 0.0 macro 0.0]
        set group_of [dict create]
        set instance_mw [dict create]
        set macro_count 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            set name [$inst getName]
            set sta_inst [sta::find_instance $name]
            if {$sta_inst eq "NULL"} {
                continue
            }
            set milliwatts [expr {1e3 * [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]}]
            if {[[$inst getMaster] isBlock]} {
                if {![dict exists $macro_mw $master]} {
                    error "no power allowance for macro $master"
                }
                set group macro
                incr macro_count
            } elseif {$milliwatts <= 0} {
                continue
            } else {
                set group clock
                foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
                    if {[llength [get_property $pin clocks]] == 0} {
                        set group [expr {[dict exists $registers [get_full_name $sta_inst]] ? "sequential" : "combinational"}]
                        break
                    }
                }
            }
            dict set group_of $name $group
            dict set instance_mw $name $milliwatts
            dict set group_mw $group [expr {[dict get $group_mw $group] + $milliwatts}]
        }
        if {$macro_count == 0} {
            error "no macro"
        }
        say [format "shift power of %s: %.1f mW at TT, %s of the scan flops changing state each cycle" \
            $shift_file [dict get $measured total_mw] $share]

        # A group that reads more here than measured keeps its own power, as in func, which
        # overstates the drop.
        set group_scale [dict create]
        foreach group {sequential combinational clock macro} {
            set here [dict get $group_mw $group]
            if {$here <= 0} {
                error "no $group power at the shift activity"
            }
            dict set group_scale $group [expr {max(1.0, [dict get $measured ${group}_mw] / $here)}]
            say [format "%s %.2f mW at the shift activity, scaled by %.2f to %.2f mW (measured %.2f)" $group $here \
                [dict get $group_scale $group] [expr {$here * [dict get $group_scale $group]}] [dict get $measured ${group}_mw]]
        }

        set allowance [lindex [dict values $macro_mw] 0]
        say [format "%d macros at %.2f mW each on average (Liberty in shift and the specification's allowance of %s)" \
            $macro_count [expr {[dict get $group_mw macro] * [dict get $group_scale macro] / $macro_count + $allowance}] $allowance]
        dict for {name milliwatts} $instance_mw {
            set group [dict get $group_of $name]
            set milliwatts [expr {$milliwatts * [dict get $group_scale $group]}]
            if {$group eq "macro"} {
                set milliwatts [expr {$milliwatts + [dict get $macro_mw [[[$block findInst $name] getMaster] getName]]}]
            }
            dict set instance_mw $name $milliwatts
        }
        set scale 1.0
    } else {
        # Instance power. The tool's default activity (0.1 at the inputs, propagated) only places the
        # current, because it reads about a sixth of the workload's power and a tenth of the macros'.
        # The totals are the sign-off workload's by group, with room for the hold buffers and repair
        # still to come (power by group in the run record of the closing run).
        set cell_budget_mw 80.0
        set macro_workload_mw 5.72
        tee -file [file join $out power.rpt] report_power
        set cell_mw 0.0
        set macro_count 0
        set instance_mw [dict create]
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            set name [$inst getName]
            set sta_inst [sta::find_instance $name]
            if {$sta_inst eq "NULL"} {
                continue
            }
            set milliwatts [expr {1e3 * [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]}]
            if {[[$inst getMaster] isBlock]} {
                if {![dict exists $macro_mw $master]} {
                    error "no power allowance for macro $master"
                }
                dict set instance_mw $name [expr {$macro_workload_mw + [dict get $macro_mw $master]}]
                incr macro_count
            } elseif {$milliwatts > 0} {
                dict set instance_mw $name $milliwatts
                set cell_mw [expr {$cell_mw + $milliwatts}]
            }
        }
        if {$cell_mw <= 0 || $macro_count == 0} {
            error "no cell or macro power at the default activity"
        }
        # A routed database, with its clock tree and repair buffers, can read more than the budget at
        # the default activity. Its power then stands unscaled, which overstates the workload's.
        set scale [expr {max(1.0, $cell_budget_mw / $cell_mw)}]
        say [format "power %.2f mW of cells at the default activity, scaled by %.2f to %.1f mW" $cell_mw $scale [expr {$cell_mw * $scale}]]
        say [format "%d macros at %.2f mW each (%.2f from Liberty at the workload and the specification's allowance)" \
            $macro_count [expr {$macro_workload_mw + [lindex [dict values $macro_mw] 0]}] $macro_workload_mw]
    }

    # The solver adds a set power to the instance's own Liberty power, whatever its total line
    # says, so each instance is given the difference.
    set total_mw 0.0
    dict for {name milliwatts} $instance_mw {
        set liberty_mw [expr {1e3 * [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]}]
        if {![[[$block findInst $name] getMaster] isBlock]} {
            set milliwatts [expr {$milliwatts * $scale}]
        }
        if {$milliwatts < $liberty_mw} {
            error "$name takes [format %.4f $milliwatts] mW, below its Liberty power at the default activity"
        }
        set_pdnsim_inst_power -inst $name -power [expr {($milliwatts - $liberty_mw) * 1e-3}]
        set total_mw [expr {$total_mw + $milliwatts}]
    }
    say [format "power %.1f mW in all" $total_mw]

    # static drop
    foreach net $nets {
        if {[$net getSigType] eq "POWER"} {
            set_pdnsim_net_voltage -net [$net getName] -voltage $supply
        }
    }
    foreach net $nets {
        set name [$net getName]
        set ground [expr {[$net getSigType] eq "GROUND"}]
        set voltages [file join $out $name.voltage.csv]
        file delete $voltages
        tee -variable log [list analyze_power_grid -net $name -vsrc [file join $out $name.vsrc] -voltage_file $voltages]
        if {![regexp {Worstcase IR drop:\s*(\S+) V} $log -> drop_v] || ![string is double -strict $drop_v]} {
            error "no worst-case drop in the report of $name"
        }
        if {![regexp {Total power\s*:\s*(\S+) W} $log -> solved_w] || $solved_w <= 0} {
            error "the solver saw no power on $name"
        }

        # worst instance pin
        if {![file readable $voltages]} {
            error "no voltage file for $name"
        }
        set handle [open $voltages]
        gets $handle
        set worst ""
        while {[gets $handle row] >= 0} {
            lassign [split $row ,] inst pin - x y pin_volts
            set pin_drop [expr {$ground ? $pin_volts : $supply - $pin_volts}]
            if {$worst eq "" || $pin_drop > [lindex $worst 4]} {
                set worst [list $inst $pin $x $y $pin_drop]
            }
        }
        close $handle
        if {$worst eq ""} {
            error "the voltage file of $name lists no pins"
        }
        lassign $worst inst pin x y pin_drop
        set drop_v [expr {max($drop_v, $pin_drop)}]

        set drop_pct [expr {100.0 * $drop_v / $supply}]
        say [format "%s worst drop %.3g mV, %.2f%% of %s V, limit %s%%, %d feed points" \
            $name [expr {1e3 * $drop_v}] $drop_pct $supply $limit_pct [llength [dict get $power sources.$name]]]
        say [format "%s worst pin %s/%s at (%.1f, %.1f) um, %.3g mV" $name $inst $pin $x $y [expr {1e3 * $pin_drop}]]
        lappend drops [format "%s %.2f%%" $name $drop_pct]
        if {$drop_pct > $limit_pct} {
            lappend failures [format "%s drop %.2f%% over %s%%" $name $drop_pct $limit_pct]
        }
    }

} message]} {
    lappend failures "could not run: $message"
}

finish
