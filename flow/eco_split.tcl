# Designed buffer trees for the widest data nets, sourced by flow/eco.tcl in its func session.
# A net with more loads than ECO_SPLIT_FANOUT on one driver is RC-dominated at its far loads, and
# its slew there follows the detailed route rather than the driver: net13835 (source 2's skid
# multiplexer select, 142 loads on one BUFx24) read 243 ps at FF on the flow's wires and 331 ps
# once the ECO stage had routed it again along the same guide (runs/eco_stage.rst). Each such net
# is split by position into groups of at most ECO_SPLIT_GROUP loads, each group driven by its own
# buffer at the group's centre, so that no load hangs on a long thin wire.

proc eco_wide_nets {block fanout} {
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads {}
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clocked 1
            }
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {!$clocked && [llength $loads] > $fanout} {
            lappend wide [list $net $loads]
        }
    }
    return $wide
}

# returns the nets it split, with their groups, as lines for the stage report
proc eco_split_wide_nets {block fanout group_size cell} {
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set lines {}
    foreach item [eco_wide_nets $block $fanout] {
        lassign $item net loads
        set name [$net getName]
        set places {}
        set xs {}
        set ys {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend places [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
        # groups are cut across the patch's longer side
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set places [lsort -integer -index $axis $places]
        set count [expr {([llength $places] + $group_size - 1) / $group_size}]
        set size [expr {([llength $places] + $count - 1) / $count}]
        set k 0
        for {set first 0} {$first < [llength $places]} {incr first $size} {
            set group [lrange $places $first [expr {$first + $size - 1}]]
            set sx 0
            set sy 0
            set pins {}
            foreach place $group {
                lassign $place iterm x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set cx [expr {$sx / [llength $group] / $micron}]
            set cy [expr {$sy / [llength $group] / $micron}]
            insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] \
                -buffer_name eco_split_${k}_[string map {[ _ ] _ . _ / _ \\ _} $name] \
                -net_name eco_split_${k}_[string map {[ _ ] _ . _ / _ \\ _} $name]
            incr k
        }
        lappend lines "$name: [llength $loads] loads split into $k groups of at most $size"
    }
    return $lines
}
