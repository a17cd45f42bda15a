set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# source macros by pipe and role
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^u_source([0-3])\.u_(meta0|meta1|meta2|desc)\.u_macro$} [$inst getName] -> pipe role]} {
        error "macros: [$inst getName] is not a source macro"
    }
    dict set clusters $pipe $role $inst
    set master [$inst getMaster]
}
foreach pipe {0 1 2 3} {
    if {![dict exists $clusters $pipe] || [dict size [dict get $clusters $pipe]] != 4} {
        error "macros: pipe $pipe does not have four macros"
    }
}
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# a cluster is two face-to-face pairs. The pins are on the macro's west edge, so the west macro
# of a pair is mirrored (MY) to face its partner across a channel of rows for the interface flops.
# The channel takes the interface flops of both macros (about 290) and some five hold buffers for
# each driven macro input, about 170 um2 on 33.6 um of rows, which is half full at 10.8 um.
set channel 10.8
set cluster_width [expr {4 * $macro_width + 2 * $channel}]
set quadrant_width [expr {($core_right - $core_left) / 2}]
set margin [expr {($quadrant_width - $cluster_width) / 2}]
if {$margin < 4.0} {
    error "macros: a cluster of [format %.1f $cluster_width] um does not fit a quadrant of [format %.1f $quadrant_width] um"
}
set track [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set offsets [list 0.0 [expr {$macro_width + $channel}] [expr {2 * $macro_width + $channel}] [expr {3 * $macro_width + 2 * $channel}]]

# the descriptor macro sits at the die edge and meta2 next to the centre column. North clusters
# keep the read data pins at the macro's south end, towards the centre line, and south clusters are
# flipped (MX, R180) for the same reason.
foreach pipe {0 1 2 3} {
    if {$pipe in {0 1}} {
        set left [expr {$core_left + $margin}]
        set order {desc meta0 meta1 meta2}
    } else {
        set left [expr {$core_left + $quadrant_width + $margin}]
        set order {meta2 meta1 meta0 desc}
    }
    if {$pipe in {0 2}} {
        set bottom [expr {$core_top - $macro_height}]
        set orientations {MY R0 MY R0}
    } else {
        set bottom $core_bottom
        set orientations {R180 MX R180 MX}
    }
    foreach role $order offset $offsets orientation $orientations {
        set inst [dict get $clusters $pipe $role]
        set x [expr {$left + $offset}]

        # place_macro moves the pins onto tracks, so the macro is asked for one track inside
        # the core edge and cannot be lifted past it
        if {$pipe in {0 2}} {
            set y [expr {$bottom - $track}]
        } else {
            set y [expr {$bottom + $track}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax] || [$box yMin] < [$core yMin]} {
            error "macros: [$inst getName] lies outside the core"
        }
    }
}
