set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# every DFFHQN flop but those of the reset synchronizers
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN} [[$inst getMaster] getName]] && ![regexp {^u_(core|ring)_reset_sync\.} [$inst getName]]} {
        lappend flops [list [$inst getName] $inst]
    }
}
set flops [lsort -dictionary -index 0 $flops]

# SDFH has the same drive and pin names plus SE and SI. odb cannot swap between masters whose pins
# differ, so each flop is rebuilt under its own name.
set swapped 0
set tie_net NULL
foreach entry $flops {
    lassign $entry name inst
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        error "scan_swap: $name has no scan twin"
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFH${drive}_ASAP7_75t_$vt for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable

    # until the chains are stitched, SI is tied low. One tie cell serves 32 flops in name order,
    # which keeps each tie net small and local to one register.
    if {$swapped % 32 == 0} {
        set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / 32}]]
        set tie_net [odb::dbNet_create $block scan_tie_[expr {$swapped / 32}]]
        [$tie findITerm L] connect $tie_net
    }
    [$scan findITerm SI] connect $tie_net
    incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH, [expr {($swapped + 31) / 32}] tie cells on SI"
