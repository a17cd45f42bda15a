set failures {}
proc fail {message} {
    lappend ::failures $message
}

# flow settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name]} {
        fail "settings: $name is not set in $::env(FLOW_CONFIG)"
        dict set settings $name 0
    }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    fail "settings: MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
}
if {[dict get $settings MIN_ROUTING_LAYER] ni {M1 M2}} {
    fail "settings: MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]"
}

proc microns {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc is_physical {master} {
    return [string match {CORE_WELLTAP} [$master getType]]
}

# utilization and outline at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_physical $master]} {
        set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    }
}
set utilization [expr {100 * $used / $core_area}]
set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.2f%%, height %.3f times the width" \
    [microns $block [$core dx]] [microns $block [$core dy]] $utilization $aspect]
if {abs($utilization - 52.0) > 1.0} {
    fail [format "utilization at the floorplan is %.2f%%, not 52%%" $utilization]
}
if {abs($aspect - 1.2) > 0.02} {
    fail [format "core height is %.3f times the width, not 1.2" $aspect]
}

# placed database
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]

# macro clusters
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![regexp {^u_source([0-3])\.u_(meta[0-2]|desc)\.u_macro$} [$inst getName] -> pipe]} {
            fail "macros: [$inst getName] is no source macro"
            continue
        }
        dict lappend clusters $pipe $inst
    }
}
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
foreach pipe {0 1 2 3} {
    if {![dict exists $clusters $pipe] || [llength [dict get $clusters $pipe]] != 4} {
        fail "macros: pipe $pipe does not have four macros"
        continue
    }
    set north [expr {$pipe in {0 2}}]
    set west [expr {$pipe in {0 1}}]
    set row {}
    foreach inst [dict get $clusters $pipe] {
        set box [$inst getBBox]
        lappend row [list [$box xMin] $inst]
        set name [$inst getName]
        if {$north && [$core yMax] - [$box yMax] > $halo_y} {
            fail "macros: $name does not stand against the north core edge"
        }
        if {!$north && [$box yMin] - [$core yMin] > $halo_y} {
            fail "macros: $name does not stand against the south core edge"
        }
        if {$west != ([$box xMax] <= $center_x) || !$west != ([$box xMin] >= $center_x)} {
            fail "macros: $name lies outside the quadrant of pipe $pipe"
        }
        # read data towards the centre line: unflipped in the north, flipped in the south
        set orientation [$inst getOrient]
        if {($north && $orientation ni {R0 MY}) || (!$north && $orientation ni {MX R180})} {
            fail "macros: $name is $orientation"
        }
    }

    # from west to east the pin edges face east, west, east, west, in two face-to-face pairs
    set row [lsort -integer -index 0 $row]
    foreach entry $row facing {east west east west} {
        set inst [lindex $entry 1]
        set actual [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
        if {$actual ne $facing} {
            fail "macros: [$inst getName] has its pins facing $actual, not $facing"
        }
    }
    for {set index 0} {$index < 3} {incr index} {
        set left [[lindex $row $index 1] getBBox]
        set right [[lindex $row [expr {$index + 1}] 1] getBBox]
        set gap [expr {[$right xMin] - [$left xMax]}]
        if {$index != 1 && $gap < 2 * $halo_x + 2 * $dbu} {
            fail "macros: the pin channel of pipe $pipe is [microns $block $gap] um wide"
        }
    }
}

# keep-outs: no row and no cell within the halo of a macro
set macros {}
dict for {pipe insts} $clusters {
    lappend macros {*}$insts
}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            fail "keep-out: row [$row getName] enters the halo of [$inst getName]"
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
            fail "keep-out: [$cell getName] lies in the halo of [$inst getName]"
        }
    }
}

# pin sides and groups
proc pin_place {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} {
                return [list west $x $y $layer]
            } elseif {[$box xMax] >= [$die xMax]} {
                return [list east $x $y $layer]
            } elseif {[$box yMin] <= [$die yMin]} {
                return [list south $x $y $layer]
            } elseif {[$box yMax] >= [$die yMax]} {
                return [list north $x $y $layer]
            }
            return [list inside $x $y $layer]
        }
    }
    return [list none 0 0 none]
}

set spans {}
set pipe_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_place $bterm] side x y layer
    if {[regexp {^(fold|native|merged)([0-3])_} $name -> group pipe]} {
        set expected [expr {$pipe in {0 1} ? "west" : "east"}]
        set half [expr {$pipe in {0 2} ? "north" : "south"}]
        if {$side ne $expected || ($half eq "north") != ($y > $center_y)} {
            fail "pins: $name is on the $side edge at y [microns $block $y], not in the $half half of the $expected edge"
        }
        if {$layer ni {M4 M6}} {
            fail "pins: $name is on $layer"
        }
        dict lappend spans $pipe,$group $y
        dict set pipe_layers $pipe $layer 1
    } else {
        if {$side ne "south"} {
            fail "pins: $name is on the $side edge, not the south edge"
        }
        if {[regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n)$} $name]} {
            dict lappend spans $name $x
        } elseif {[regexp {^(ring|scan)_} $name -> group]} {
            dict lappend spans $group $x
        } else {
            fail "pins: $name belongs to no port group"
        }
    }
}

proc span {spans key} {
    set values [dict get $spans $key]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

foreach pipe {0 1 2 3} {
    if {![dict exists $pipe_layers $pipe M4] || ![dict exists $pipe_layers $pipe M6]} {
        fail "pins: pipe $pipe does not use both M4 and M6"
    }
    set ranges {}
    foreach group {fold native merged} {
        if {![dict exists $spans $pipe,$group]} {
            fail "pins: pipe $pipe has no $group pins"
            continue
        }
        lappend ranges [list {*}[span $spans $pipe,$group] $group]
    }
    set ranges [lsort -integer -index 0 $ranges]
    for {set index 0} {$index < [llength $ranges] - 1} {incr index} {
        if {[lindex $ranges $index 1] >= [lindex $ranges [expr {$index + 1}] 0]} {
            fail "pins: the [lindex $ranges $index 2] and [lindex $ranges [expr {$index + 1}] 2] pins of pipe $pipe interleave"
        }
    }
}
foreach name {core_clk ring_clk core_rst_n ring_rst_n ring scan} {
    if {![dict exists $spans $name]} {
        fail "pins: no $name pin on the south edge"
        dict set spans $name [expr {[$die xMax] / 2}]
    }
}
lassign [span $spans ring] ring_west ring_east
set width [$die dx]
if {[lindex [span $spans core_clk] 1] > 0.1 * $width} {
    fail "pins: core_clk is not at the west end of the south edge"
}
if {abs([lindex [span $spans ring_clk] 0] - $width / 2) > 0.05 * $width} {
    fail "pins: ring_clk is not in the middle of the south edge"
}
foreach reset {core_rst_n ring_rst_n} {
    lassign [span $spans $reset] low high
    if {$low <= [lindex [span $spans core_clk] 1] || $high >= $ring_west} {
        fail "pins: $reset is not between core_clk and the ring ports"
    }
}
if {[lindex [span $spans scan] 0] <= $ring_east} {
    fail "pins: the scan ports are not east of the ring ports"
}

# scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
proc driver_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
set swapped 0
set tied 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_(core|ring)_reset_sync\.} $name]} {
        if {[regexp {^SDF} $master]} {
            fail "scan: reset synchronizer flop $name is a scan flop"
        }
        continue
    }
    if {![regexp {^SDFH} $master]} {
        fail "scan: $name is $master, not a scan flop"
        continue
    }
    incr swapped
    if {[driver_root [[$inst findITerm SE] getNet]] ne $scan_enable} {
        fail "scan: SE of $name does not come from scan_en"
    }
    set scan_input [[$inst findITerm SI] getNet]
    foreach iterm [$scan_input getITerms] {
        if {[regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} {
            incr tied
        }
    }
}
puts "scan: $swapped scan flops, $tied with SI tied low until the chains are stitched"

# signal layers
set top_signal [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
                fail "layers: pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ([llength [$net getSWires]] || [$net getWire] ne "NULL")} {
        fail "layers: signal net [$net getName] is routed already, which this check does not judge"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FLOORPLAN CHECK FAIL $failure"
    }
    exit 1
}
puts "FLOORPLAN CHECK PASS"
