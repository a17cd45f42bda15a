source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CHECK_MODE)
set failures {}

# unmatched names in the constraints
set ::unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_logged
proc ::sta::sta_warn {id message} {
    if {[string match {*not found*} $message]} {
        lappend ::unmatched "STA-$id $message"
    }
    ::sta::sta_warn_logged $id $message
}
read_sdc $::env(CHECK_SDC)
foreach message $::unmatched {
    lappend failures "$mode constraints: $message"
}

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which would leave
# every gated register of the shift mode unclocked here. scan_en is freed for this check instead,
# as in the flow's own constraints.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock scan_clk [get_ports scan_en]
}

# unconstrained endpoints, where one that a set_max_delay bounds counts as constrained
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
set listing ""
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
        set listing endpoints
    } elseif {[regexp {^Warning} $line]} {
        set listing ""
        lappend failures "$mode check_setup: $line"
    } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)} $line -> endpoint]} {
        set object [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
        if {![llength [find_timing_paths -to $object -path_delay max]]} {
            lappend failures "$mode check_setup: $endpoint is unconstrained"
        }
    }
}

if {$mode eq "func"} {
    # legal placement
    if {[catch {check_placement -verbose} result]} {
        lappend failures "check_placement: $result"
    }

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] != 16} {
        lappend failures "macros: [llength $macros] found, 16 expected"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macros: $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend failures "macros: $name is off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend failures "macros: $name overlaps [$other getName]"
            }
        }
    }

    # supply pins on their nets, and each net in one piece with the grid
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
    # the platform gives M8 and M9 no resistance, which stops the grid analysis. These are the
    # extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_checks_$net.rpt} result] || $result != 1} {
            lappend failures "supply: check_power_grid -net $net failed ($result)"
        }
    }

    # slack at the slow corner, for the record
    puts "slow corner: worst slack [sta::worst_slack -max -corner slow] ps, total negative slack [sta::total_negative_slack -max -corner slow] ps"
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_checks_paths.rpt
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FLOW CHECK FAIL $failure"
    }
    exit 1
}
puts "FLOW CHECK PASS $mode"
