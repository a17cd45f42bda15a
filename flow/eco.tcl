# ECO stage on the routed layout, in three sessions (ECO_MODE):
#   func   repair slew and capacitance, then setup and hold, on the extracted wires in func
#   shift  repair hold on the extracted wires in shift
#   route  route the block afresh once the edits are in, place fill, and time the new wires
# An edit session times the extracted wires, with a placement estimate for each net that has no
# wire or whose cells it moves, legalizes its new, moved and resized cells with every other cell
# locked, removes the wires of each net whose pins changed or moved, and gives those nets new
# route guides by an incremental global route. The route session then routes every signal net
# from its guide (runs/eco_stage.rst gives the reason).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(ECO_MODE)
set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT_STEM).rpt
set spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_STEM).spef
set sdc [dict get [dict create func $::env(PROJECT_SDC) route $::env(PROJECT_SDC) shift $::env(SHIFT_SDC)] $mode]

read_db $input
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc unrouted_count {block} {
    set count 0
    foreach net [signal_nets $block] {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

# Parasitics: the routed wires are extracted and read for each corner over a placement estimate
# of every net, so that a net without wires, or one named in $stale (whose cells have moved),
# keeps its estimate. write_spef names nets by index, so the stale nets are dropped by name map.
proc eco_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

proc eco_read_parasitics {spef stale} {
    set source $spef
    if {[llength $stale]} {
        set names [dict create]
        foreach net $stale {
            dict set names [string map {\\ {}} [$net getName]] 1
        }
        set source [file rootname $spef]_kept.spef
        set in [open $spef r]
        set out [open $source w]
        set ids [dict create]
        set state map
        set dropped 0
        set skip 0
        while {[gets $in line] >= 0} {
            if {$state eq "map" && [regexp {^\*(PORTS|D_NET)} $line]} {
                set state nets
            }
            if {$state eq "map" && [regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
                set plain [string map {\\ {}} $name]
                if {[dict exists $names $plain]} {
                    dict set ids $id 1
                }
            }
            if {[regexp {^\*D_NET (\S+)} $line -> id]} {
                set skip [dict exists $ids $id]
                incr dropped $skip
            }
            if {!$skip || $state eq "map"} {
                puts $out $line
            }
            if {[string match {\*END*} $line]} {
                set skip 0
            }
        }
        close $in
        close $out
        # a stale net may have no wire and so no section, but none found means the names failed
        if {$dropped == 0 || $dropped > [dict size $names]} {
            error "eco: [dict size $names] stale nets but $dropped sections dropped from $spef"
        }
        puts "eco: $dropped of [dict size $names] stale nets keep their placement estimate"
    }
    estimate_parasitics -placement
    set divider [lindex [exec grep -m1 DIVIDER $source] 1]
    sta::set_path_divider $divider
    foreach corner {slow fast} {
        read_spef -corner $corner $source
    }
    sta::set_path_divider /
}

proc eco_figures {label} {
    set line $label
    foreach corner {slow fast} {
        append line [format "  %s setup %.1f hold %.1f ps" $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    append line "  slew [sta::max_slew_violation_count]  cap [sta::max_capacitance_violation_count]"
    puts "eco: $line"
    return $line
}

proc eco_report {file lines} {
    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
}

# the port budgets count from the mean clock arrival, so the constraints follow the parasitics
proc eco_constraints {sdc} {
    set ::clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]
}

set lines [list "mode $mode, hold margin $hold_margin ps, setup margin $setup_margin ps, input [file tail $input]"]

if {$mode eq "route"} {
    set unrouted [unrouted_count $block]
    lappend lines "$unrouted nets without wires"
    if {$unrouted == 0} {
        # neither edit session changed a net: the routed database passes on unchanged
        lappend lines "no edit, database copied"
        file copy -force $input $output
        # the copy keeps the input's date, cut to the second, which make would read as stale
        file mtime $output [clock seconds]
        eco_report $report_file $lines
        exit
    }
    # Every wire goes and the block is routed again from the guides: an untouched net keeps
    # the guide of the flow's global route, and a changed net has the one that its edit session
    # gave it. A detailed route over the old wires crashed (runs/eco_stage.rst), and new guides
    # for every net moved the clock leaves and the slack by up to 35 ps.
    set unguided 0
    foreach net [signal_nets $block] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unguided
        }
    }
    if {$unguided} {
        error "eco: $unguided nets without a route guide"
    }
    source $::env(PROJECT_FLOW_DIR)/pre_route.tcl
    set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT_STEM)_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty dbProcessNode]} {
        lappend route_args -db_process_node $::env(dbProcessNode)
    }
    detailed_route {*}$route_args
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    # The database is written ahead of the extraction: extract_parasitics rewrites every wire in
    # its own order and drops the router's patch shapes (150,354 of them on the closing layout,
    # the via enclosures and minimum-area patches), which broke DRC in the GDS of run eco4.
    orfs_write_db $output
    eco_extract $spef
    eco_read_parasitics $spef {}
    eco_constraints $sdc
    lappend lines [eco_figures "extracted after routing (func):"]
    eco_report $report_file $lines
    exit
}

eco_extract $spef
eco_read_parasitics $spef {}
eco_constraints $sdc
lappend lines "[unrouted_count $block] nets without wires before the edits"
lappend lines [eco_figures "extracted before:"]

# An output's buffer far from its pin leaves a long wire between the buffer and the port, whose
# delay the Liberty view does not carry (merged3_valid: 102 um and 46 ps of wire after its
# buffer). In func, each output buffer over ECO_PORT_DISTANCE um from its pin moves to the pin;
# the wire then lies ahead of the buffer, where repair treats it as any internal net.
proc far_output_buffers {block limit} {
    set micron [$block getDbUnitsPerMicron]
    set far {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set pin [$bterm getBBox]
        set box [$inst getBBox]
        set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2)
            + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance > $limit * $micron} {
            lappend far [list $inst $bterm]
        }
    }
    return $far
}
set far {}
set wide {}
if {$mode eq "func"} {
    set far [far_output_buffers $block $::env(ECO_PORT_DISTANCE)]
    source $::env(PROJECT_FLOW_DIR)/eco_split.tcl
    set wide [eco_wide_nets $block $::env(ECO_SPLIT_FANOUT)]
}

# nothing to mend: the database passes on unchanged
set hold_floor [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
set setup_floor [expr {min([sta::worst_slack -max -corner slow], [sta::worst_slack -max -corner fast])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$hold_floor >= $hold_margin && ($mode eq "shift" || ($setup_floor >= 0 && $electrical == 0 && ![llength $far] && ![llength $wide]))} {
    lappend lines "no repair needed, database copied"
    file copy -force $input $output
    file mtime $output [clock seconds]
    eco_report $report_file $lines
    exit
}

# pins and places before the edits, to find the nets and cells that the edits change
proc place_of {inst} {
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [place_of $inst]
}
set pins [dict create]
foreach net [signal_nets $block] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
# the global router follows the edits and guides only the nets that they change
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set stale {}
if {[llength $far]} {
    set core [$block getCoreArea]
    foreach item $far {
        lassign $item inst bterm
        set pin [$bterm getBBox]
        set w [[$inst getMaster] getWidth]
        set h [[$inst getMaster] getHeight]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $w / 2, [$core xMin]), [$core xMax] - $w)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $h / 2, [$core yMin]), [$core yMax] - $h)}]
        $inst setLocation $x $y
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend stale [$iterm getNet]
            }
        }
    }
    lappend lines "[llength $far] output buffers moved to their pins (over $::env(ECO_PORT_DISTANCE) um away)"
    puts "eco: [llength $far] output buffers moved to their pins"
}
if {[llength $wide]} {
    foreach item $wide {
        lappend stale [lindex $item 0]
    }
    set split [eco_split_wide_nets $block $::env(ECO_SPLIT_FANOUT) $::env(ECO_SPLIT_GROUP) $::env(ECO_SPLIT_CELL)]
    foreach line $split {
        lappend lines "split: $line"
        puts "eco: split $line"
    }
}
if {[llength $stale]} {
    eco_read_parasitics $spef [lsort -unique $stale]
    lappend lines [eco_figures "estimated after moving the output buffers and splitting the wide nets:"]
}

# Slew and capacitance are mended to 80% of the limits, as in the flow, since the new route
# will not follow the old wires exactly; hold repair keeps the setup margin.
if {$mode eq "func"} {
    repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set setup_floor [expr {min([sta::worst_slack -max -corner slow], [sta::worst_slack -max -corner fast])}]
    if {$setup_floor < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -verbose
    }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
lappend lines [eco_figures "estimated after edits:"]

# only new, moved and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [place_of $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
lappend lines [eco_figures "estimated after legalization:"]

# the wires of every net whose pins changed or moved go, for the route session
set touched 0
foreach net [signal_nets $block] {
    set now [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set changed [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $now}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {![dict exists $places $name] || [dict get $places $name] ne [place_of [$iterm getInst]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        incr touched
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT_STEM)_congestion.rpt
lappend lines "$touched nets changed, their wires removed and their guides renewed"
puts "eco: $touched nets changed"

orfs_write_db $output
eco_report $report_file $lines
