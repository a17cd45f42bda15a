set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Spreads the pins evenly over the interval in list order, from south to north or from west to
# east, alternating between the two layers. place_pin puts each one on a track of its layer.
proc place_group {edge low high names layers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    foreach layer $layers {
        set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
        if {[llength $layers] * $step < 2 * $pitch} {
            error "pins: [lindex $names 0] and its group need more than [format %.2f [expr {$high - $low}]] um"
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set wire [expr {[$tech_layer getWidth] / double($dbu)}]
        set length [expr {max(0.084, [$tech_layer getArea] / $wire)}]
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $edge {
            west {
                set location [list [expr {$length / 2}] $along]
                set size [list $length $wire]
            }
            east {
                set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along]
                set size [list $length $wire]
            }
            south {
                set location [list $along [expr {$length / 2}]]
                set size [list $wire $length]
            }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# pipe ports, west and east
set corner 2.0
set middle_gap 1.0
set half [expr {($height - 2 * $corner - $middle_gap) / 2}]
foreach {pipe edge half_side} {0 west north 1 west south 2 east north 3 east south} {
    set groups [list \
        [port_bits [list fold${pipe}_valid fold${pipe}_ready fold${pipe}_dest* fold${pipe}_desc* fold${pipe}_meta*]] \
        [port_bits [list native${pipe}_valid native${pipe}_ready native${pipe}_data*]] \
        [port_bits [list merged${pipe}_valid merged${pipe}_data*]]]
    set total 0
    foreach names $groups {
        incr total [llength $names]
    }

    # The fold pins lie at the end of the half edge next to the pipe's macro cluster. A group is
    # laid from the south, so the south pipes take their lists reversed to keep valid and ready
    # at the end towards the middle of the edge, as in the north pipes.
    set position 0.0
    foreach names $groups {
        set span [expr {$half * [llength $names] / double($total)}]
        if {$half_side eq "north"} {
            set high [expr {$height - $corner - $position}]
            set low [expr {$high - $span}]
        } else {
            set low [expr {$corner + $position}]
            set high [expr {$low + $span}]
            set names [lreverse $names]
        }
        place_group $edge $low $high $names {M4 M6}
        set position [expr {$position + $span}]
    }
}

# clock, resets, ring and scan, south
set middle [expr {$width / 2}]
set ring_span 20.0
place_group south $corner [expr {$corner + 1.0}] [port_bits core_clk] M5
place_group south [expr {$middle - 3.0 - $ring_span}] [expr {$middle - 1.0 - $ring_span}] [port_bits {core_rst_n ring_rst_n}] {M5 M7}
place_group south [expr {$middle - 1.0 - $ring_span}] [expr {$middle - 1.0}] [port_bits ring_in_*] {M5 M7}
place_group south [expr {$middle - 0.5}] [expr {$middle + 0.5}] [port_bits ring_clk] M5
place_group south [expr {$middle + 1.0}] [expr {$middle + 1.0 + $ring_span}] [port_bits ring_out_*] {M5 M7}
place_group south [expr {$middle + 1.0 + $ring_span}] [expr {$middle + 15.0 + $ring_span}] [port_bits {scan_en scan_in* scan_out*}] {M5 M7}
