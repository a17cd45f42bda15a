set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc pin_center {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "clock_gates: no port $name"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {block x0 y0 x1 y1} {
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

# puts the cell on the first free site of the nearest row, searching from the target towards the
# core centre. Rows are cut around the macros, so a target over a macro moves off it.
proc place_on_row {inst x y} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set core [$block getCoreArea]
    set step_x [expr {[$core xMin] + [$core xMax] > 2 * $x ? 1 : -1}]
    set step_y [expr {[$core yMin] + [$core yMax] > 2 * $y ? 1 : -1}]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    for {set tries 0} {$tries < 400} {incr tries} {
        foreach row $rows {
            set box [$row getBBox]
            if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + [$master getWidth] > [$box xMax]} {
                continue
            }
            set site [[$row getSite] getWidth]
            set left [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            while {$left >= [$box xMin] && $left + [$master getWidth] <= [$box xMax]} {
                if {![overlaps $block $left [$box yMin] [expr {$left + [$master getWidth]}] [$box yMax]]} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $left [$box yMin]
                    $inst setPlacementStatus FIRM
                    return [list $left [$box yMin]]
                }
                incr left [expr {$step_x * $site}]
            }
        }
        incr y [expr {$step_y * $row_height}]
    }
    error "clock_gates: no free site near [$inst getName]"
}

proc find_gate {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "clock_gates: no clock gate $name"
    }
    return $inst
}

# a source gate is clocked about 120 ps early and its enable starts at foldP_valid, so it sits
# a few microns inside its fold pins. A destination gate sits halfway from its native pins to
# the centre column.
set inset [expr {int(6.0 * $dbu)}]
set reach [expr {40.0 * $dbu}]
foreach pipe {0 1 2 3} {
    lassign [pin_center fold${pipe}_valid] pin_x pin_y
    set x [expr {$pin_x < $center_x ? $pin_x + $inset : $pin_x - $inset}]
    lassign [place_on_row [find_gate u_gate_source${pipe}.u_icg] $x $pin_y] gate_x gate_y
    set distance [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]
    if {$distance > $reach} {
        error "clock_gates: u_gate_source${pipe} lies [expr {$distance / $dbu}] um from fold${pipe}_valid"
    }
    puts "clock_gates: u_gate_source${pipe} at [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}], [expr {$distance / double($dbu)}] um from fold${pipe}_valid"

    lassign [pin_center native${pipe}_valid] pin_x pin_y
    set x [expr {($pin_x + $center_x) / 2}]
    lassign [place_on_row [find_gate u_gate_dest${pipe}.u_icg] $x $pin_y] gate_x gate_y
    puts "clock_gates: u_gate_dest${pipe} at [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]"
}
