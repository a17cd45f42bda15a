set project [file normalize [file join [file dirname [info script]] ..]]
set failures {}
set lines {}

proc say {text} {
    lappend ::lines $text
    puts $text
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc finish {} {
    foreach failure $::failures {
        say "SHIFT POWER FAIL $failure"
    }
    if {[llength $::failures] == 0} {
        say $::verdict
    }
    if {[info exists ::out] && [file isdirectory $::out]} {
        set handle [open [file join $::out shift_power.rpt] w]
        puts $handle [join $::lines \n]
        close $handle
    }
    exit [expr {[llength $::failures] ? 1 : 0}]
}

proc is_physical {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

if {[catch {

    set odb [setting SHIFT_ODB]
    set spef [setting SHIFT_SPEF]
    set chain_list [setting SHIFT_CHAINS]
    set share [setting SHIFT_TOGGLE_SHARE]
    set out [setting SHIFT_OUT]
    file mkdir $out
    file delete [file join $out shift_power.toml]
    if {![string is double -strict $share] || $share <= 0 || $share > 1} {
        error "toggle share '$share' is not a number above 0 and at most 1"
    }
    foreach path [list $odb $spef $chain_list] {
        if {![file readable $path]} {
            error "no file $path"
        }
    }

    # typical views of every threshold
    set thresholds {}
    foreach library [setting SHIFT_LIBS] {
        if {![file readable $library]} {
            error "no Liberty file $library"
        }
        set name [file tail $library]
        # the macro has a typical view only
        if {![string match fakeregfile_* $name] && ![string match *_TT_* $name]} {
            error "$name is not a TT library"
        }
        if {[regexp {_(LVT|RVT|SLVT)_TT_} $name -> threshold]} {
            lappend thresholds $threshold
        }
        read_liberty $library
    }
    foreach threshold {LVT RVT SLVT} {
        if {$threshold ni $thresholds} {
            error "no $threshold library among SHIFT_LIBS"
        }
    }

    read_db $odb
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    dict for {name master} $masters {
        if {![is_physical $master] && [llength [get_lib_cells -quiet */$name]] == 0} {
            error "no TT timing view of $name"
        }
    }
    read_spef $spef

    set ::clock_tree_built 1
    source $project/constraints/loach_pfe_shift.sdc
    set clocks [all_clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne "scan_clk"
        || abs([get_property $clocks period] - 10000) > 0.5} {
        error "the shift constraints do not give scan_clk alone at 10000 ps"
    }

    # scan flops of the chains
    set handle [open $chain_list]
    set scan_flops {}
    while {[gets $handle line] >= 0} {
        if {![regexp {^[0-9]+ (\S+)$} $line -> name]} {
            error "$chain_list: cannot read '$line'"
        }
        set flop [sta::find_instance $name]
        if {$flop eq "NULL"} {
            error "chain flop $name is not in $odb"
        }
        if {![string match SDF* [get_property $flop ref_name]]} {
            error "chain flop $name is a [get_property $flop ref_name]"
        }
        lappend scan_flops $flop
    }
    close $handle
    set scan_outputs [get_pins -of_objects $scan_flops -filter "direction == output"]
    if {[llength $scan_flops] == 0 || [llength $scan_outputs] != [llength $scan_flops]} {
        error "[llength $scan_flops] chain flops with [llength $scan_outputs] outputs"
    }

    # Shift activities. The tester holds the functional inputs low and scan_en and both resets
    # high. The tool does not read the case values as constants for power, so each gets its state
    # as a duty.
    set_power_activity -input -activity 0 -duty 0
    set_power_activity -input_ports [get_ports {scan_en core_rst_n ring_rst_n}] -activity 0 -duty 1
    set_power_activity -input_ports [get_ports scan_in*] -activity $share
    set_power_activity -pins $scan_outputs -activity $share

    # The tool gates a clock by ENA alone and ignores SE, so every gate held open by scan_en is
    # given the clock's own two transitions a period.
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    foreach gate $gates {
        set test_enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
        if {[sta::pin_sim_logic_value $test_enable] ne "1"} {
            error "clock gate [get_full_name $gate] is not held open by scan_en"
        }
    }
    if {[llength $gates]} {
        set_power_activity -pins [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"] -activity 2
    }

    # The macro model has no function for its read data, which the tool would leave still. They
    # take the scan flops' share, because the read ports see the shifted state every cycle.
    set macros [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
    if {[llength $macros] == 0} {
        error "no fakeregfile_128x64 macro"
    }
    set_power_activity -pins [get_pins -of_objects $macros -filter "direction == output"] -activity $share

    # power by group
    tee -file [file join $out power.rpt] {report_power -digits 4}
    sta::redirect_string_begin
    report_power -format json -digits 6
    set json [sta::redirect_string_end]
    set groups {Sequential sequential Combinational combinational Clock clock Macro macro Pad pad Total total}
    set figures [dict create]
    foreach {key group} $groups {
        set figure {}
        foreach part {internal switching leakage total} {
            if {![regexp [format {"%s":\s*\{[^\}]*"%s":\s*([-+0-9.eE]+)} $key $part] $json -> watts]
                || ![string is double -strict $watts]} {
                error "no $part power of $key in the power report"
            }
            lappend figure [expr {1e3 * $watts}]
        }
        dict set figures $group $figure
    }
    set sum 0.0
    foreach group {sequential combinational clock macro pad} {
        set sum [expr {$sum + [lindex [dict get $figures $group] 3]}]
    }
    set total_mw [lindex [dict get $figures total] 3]
    foreach group {sequential combinational clock macro} {
        if {[lindex [dict get $figures $group] 3] <= 0} {
            error "no $group power"
        }
    }
    if {abs($sum - $total_mw) > 1e-3 * $total_mw} {
        error [format "the groups add to %.4f mW, the total reads %.4f mW" $sum $total_mw]
    }

    say [format "scan shift power of loach_pfe at TT, scan_clk 100 MHz on core_clk and ring_clk, %.4f of the scan flops changing state each cycle" $share]
    say "database   $odb"
    say "parasitics $spef"
    say "chains     $chain_list ([llength $scan_flops] flops)"
    say "functional inputs held, scan inputs, scan flops and macro read data at the share, [llength $gates] clock gates held open"
    say ""
    say [format "%-14s %10s %10s %10s %10s %6s" group internal switching leakage total share]
    foreach group {sequential combinational clock macro total} {
        lassign [dict get $figures $group] internal switching leakage total
        say [format "%-14s %10.3f %10.3f %10.3f %10.3f %5.1f%%" $group $internal $switching $leakage $total \
            [expr {100.0 * $total / $total_mw}]]
    }
    say "(mW; the macro row is the model's Liberty power alone, without the specification's allowance)"
    say ""

    set handle [open [file join $out shift_power.toml] w]
    puts $handle "\[shift_power\]"
    puts $handle "toggle_share = $share"
    puts $handle "chains = \"[file join [pwd] $chain_list]\""
    foreach group {sequential combinational clock macro total} {
        puts $handle [format "%s_mw = %.6f" $group [lindex [dict get $figures $group] 3]]
    }
    close $handle

    set verdict [format "SHIFT POWER PASS %.2f mW at TT: sequential %.2f, combinational %.2f, clock %.2f, macro %.2f" \
        $total_mw {*}[lmap group {sequential combinational clock macro} {lindex [dict get $figures $group] 3}]]

} message]} {
    lappend failures "could not run: $message"
}

finish
