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
set route_args [list -output_drc $::env(ECO_WORK)/route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
    lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args
set after [unrouted $block]
if {[llength $after] || ![design_is_routed]} {
    error "eco route: [llength $after] nets without wires after the route"
}
orfs_write_db $::env(ECO_OUTPUT)
