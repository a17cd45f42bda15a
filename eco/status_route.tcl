# Detailed route of the nets that the status edit changed, over every other wire of the
# release 1.1 layout as it was. The database is written before any extraction.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

proc unrouted {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}

set before [unrouted $block]
puts "eco route: [llength $before] nets without wires"
source $::env(PROJECT_FLOW_DIR)/pre_route.tcl
set route_args [list -output_drc $::env(ECO_WORK)/route_drc.rpt -drc_report_iter_step 1 -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
    lappend route_args -db_process_node $::env(dbProcessNode)
}
# A pin that the router finds without an access point stops the route (DRT-1231), on nets that
# the edit did not touch. The nets of the pins listed in ECO_ROUTE_CLEAR lose their wires before
# the route; a new stop adds its net the same way and the route starts again.
proc clear_pin_net {block pin} {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco route: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    return [$net getName]
}

set cleared {}
set listed [open $::env(ECO_ROUTE_CLEAR) r]
foreach pin [split [string trim [read $listed]] \n] {
    if {[string trim $pin] ne "" && ![string match #* $pin]} {
        lappend cleared [clear_pin_net $block [string trim $pin]]
    }
}
close $listed
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
        break
    }
    # the error carries only its id, so the pins are read from this session's log, every one
    # that a stop named and that is not cleared yet
    set pins {}
    if {$message eq "DRT-1231" && [file exists $log_file]} {
        set stream [open $log_file r]
        foreach line [split [read $stream] \n] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $pins} {
                lappend pins $pin
            }
        }
        close $stream
    }
    set fresh {}
    foreach pin $pins {
        set net [clear_pin_net $block $pin]
        if {$net ni $cleared} {
            lappend cleared $net
            lappend fresh $pin
        }
    }
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) || ![llength $fresh]} {
        error "eco route: $message"
    }
    puts "eco route: attempt $attempt stopped at [join $fresh {, }] without an access point, [llength $fresh] nets routed again"
}
puts "eco route: [llength $cleared] untouched nets routed again for pin access: $cleared"
set after [unrouted $block]
if {[llength $after] || ![design_is_routed]} {
    error "eco route: [llength $after] nets without wires after the route"
}
orfs_write_db $::env(ECO_OUTPUT)
