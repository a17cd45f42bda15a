#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_shift.tcl NETLIST CHAIN_LIST WORK_DIR ?toggles?

proc fail {message} {
    puts "SCAN SHIFT FAIL $message"
    exit 1
}

if {[llength $argv] ni {3 4} || ([llength $argv] == 4 && [lindex $argv 3] ne "toggles")} {
    fail "usage: scan_shift.tcl NETLIST CHAIN_LIST WORK_DIR ?toggles?"
}
lassign $argv netlist chain_list work
set toggles [expr {[llength $argv] == 4}]
set project [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set model_dir $flow_home/platforms/asap7/verilog/stdcell
foreach path [list $netlist $chain_list $model_dir] {
    if {![file exists $path]} {
        fail "$path does not exist"
    }
}
foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not installed"
    }
}
file mkdir $work

# chain list
set lengths [dict create]
set listed [dict create]
set file [open $chain_list]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {![regexp {^([0-9]|1[0-5]) (\S+)$} $line -> chain name]} {
        fail "$chain_list line $number is not a chain number and a flop name"
    }
    if {[dict exists $listed $name]} {
        fail "$name is listed on chain [dict get $listed $name] and again on chain $chain"
    }
    dict set listed $name $chain
    dict incr lengths $chain
}
close $file
for {set k 0} {$k < 16} {incr k} {
    if {![dict exists $lengths $k]} {
        fail "$chain_list has no chain $k"
    }
}

# cells and scan flops of the netlist
set masters [dict create]
set flops [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+|fakeregfile_128x64)\s+\\?(\S+)\s*\(} $line -> master name]} {
        dict set masters $master 1
        if {[regexp {^SDF[HL]} $master]} {
            dict set flops $name 1
        }
    }
}
close $file
if {[dict size $flops] == 0} {
    fail "$netlist holds no scan flop"
}
# spare flops sit outside the chains, with clock, scan enable, data and scan input tied low
set unlisted {}
set spares 0
dict for {name value} $flops {
    if {[regexp {^spare_[0-9]+_SDFHx1_[0-9]+$} $name] && ![dict exists $listed $name]} {
        incr spares
    } elseif {![dict exists $listed $name]} {
        lappend unlisted $name
    }
}
if {$spares} {
    puts "scan_shift: $spares spare flops outside the chains"
}
set absent {}
dict for {name chain} $listed {
    if {![dict exists $flops $name]} {
        lappend absent $name
    }
}
if {[llength $unlisted]} {
    fail "[llength $unlisted] scan flops of the netlist are on no chain, first [lindex $unlisted 0]"
}
if {[llength $absent]} {
    fail "[llength $absent] listed flops are no scan flop of the netlist, first [lindex $absent 0]"
}

# port lists of the kit's models
set ports [dict create]
set model_files [lsort [glob $model_dir/asap7sc7p5t_*.v]]
lappend model_files $model_dir/empty.v
foreach path $model_files {
    set file [open $path]
    set module ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;} $line -> module list]} {
            dict set ports $module [list [regexp -all -inline {\w+} $list] {}]
        } elseif {$module ne "" && [regexp {^\s*output\s+([\w\s,]+);} $line -> names]} {
            dict set ports $module [list [lindex [dict get $ports $module] 0] [regexp -all -inline {\w+} $names]]
        } elseif {[regexp {^\s*endmodule} $line]} {
            set module ""
        }
    }
    close $file
}

# The kit models only the RVT flavor, so each cell of the netlist becomes a wrapper around its
# RVT model. Flop outputs get 1 ps, so that a flop behind a deeper clock branch never takes its
# neighbor's new value in the same time step, which with ideal delays rests on the event order.
set wrappers [open $work/cells.v w]
puts $wrappers "`timescale 1ps / 1ps"
dict for {master value} $masters {
    if {$master eq "fakeregfile_128x64"} {
        continue
    }
    # an RVT gate is the model itself
    if {[regexp {^(\w+)_ASAP7_75t_R$} $master -> cell] && ![regexp {^(DFF|SDF)} $cell]} {
        if {![dict exists $ports $master]} {
            fail "no model for $master in $model_dir"
        }
        continue
    }
    if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $master -> cell]} {
        fail "$master has no wrapper, because only LVT and SLVT cells and RVT gates are mapped onto the RVT models"
    }
    if {![dict exists $ports ${cell}_ASAP7_75t_R]} {
        fail "no model for $master in $model_dir"
    }
    lassign [dict get $ports ${cell}_ASAP7_75t_R] pins outputs
    set delayed [regexp {^(DFF|SDF)} $cell]
    set scan [regexp {^SDF} $cell]
    if {[regexp {^SDFL} $cell]} {
        fail "$master is a falling-edge scan flop, and the bench shifts every chain on the rising edge"
    }
    if {$scan && ([lsort $pins] ne {CLK D QN SE SI} || $outputs ne {QN})} {
        fail "$master has pins [lsort $pins], not those of a scan flop with QN"
    }
    puts $wrappers "module $master ([join $pins {, }]);"
    set connections {}
    foreach pin $pins {
        if {$pin in $outputs} {
            puts $wrappers "    output $pin;"
            if {$delayed} {
                puts $wrappers "    wire ${pin}_model;"
                puts $wrappers "    assign #1 $pin = ${pin}_model;"
                lappend connections ".$pin\(${pin}_model\)"
                continue
            }
        } else {
            puts $wrappers "    input $pin;"
        }
        lappend connections ".$pin\($pin\)"
    }
    puts $wrappers "    ${cell}_ASAP7_75t_R model ([join $connections {, }]);"
    if {$scan} {
        puts $wrappers "    scan_flop_check check (.clock(CLK), .scan_enable(SE), .scan_input(SI), .inverted_state(QN));"
        if {$toggles} {
            puts $wrappers "    scan_flop_toggles count (.clock(CLK), .inverted_state(QN));"
        }
    }
    puts $wrappers "endmodule"
}

# state changes of the scan flops, for the shift power
if {$toggles} {
    puts $wrappers {
// At each rising edge QN still holds the state that the previous edge loaded, so the flop compares
// it with the state before that edge. Cycles with an unknown state, while a chain fills, are left out.
module scan_flop_toggles (
    input logic clock,
    input logic inverted_state
);

    logic last = 1'bx;

    always @(posedge clock) begin
        if (scan_shift_tb.shifting && !$isunknown(last) && !$isunknown(inverted_state)) begin
            scan_toggle_count.compared++;
            if (inverted_state !== last) begin
                scan_toggle_count.changes++;
            end
        end
        last = inverted_state;
    end

endmodule

module scan_toggle_count;

    longint changes = 0;
    longint compared = 0;

    final begin
        if (compared > 0) begin
            $display("scan toggles: %0d state changes in %0d flop cycles, share %0.4f", changes, compared,
                     real'(changes) / real'(compared));
        end
    end

endmodule}
}

# Spare flops never clock, so they take a wrapper of their own without the per-flop check, in a
# copy of the netlist, and the bench counts only the chained flops.
set simulated $netlist
if {$spares} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set renamed [regsub -all -line {^(\s*)SDFHx1_ASAP7_75t_L(\s+\\?spare_[0-9]+_SDFHx1_[0-9]+\s)} $text {\1SDFHx1_spare\2} text]
    if {$renamed != $spares} {
        fail "$renamed of $spares spare flops found for their own wrapper"
    }
    set simulated $work/netlist.v
    set file [open $simulated w]
    puts -nonewline $file $text
    close $file
    puts $wrappers "module SDFHx1_spare (CLK, D, QN, SE, SI);"
    puts $wrappers "    input CLK, D, SE, SI;"
    puts $wrappers "    output QN;"
    puts $wrappers "    SDFHx1_ASAP7_75t_R model (.CLK(CLK), .D(D), .QN(QN), .SE(SE), .SI(SI));"
    puts $wrappers "endmodule"
}
close $wrappers

# build and run
set log $work/scan_shift.log
set start [clock seconds]
set sources [list $project/tb/scan_shift_tb.sv $project/models/fakeregfile_128x64.sv $work/cells.v $simulated {*}$model_files]
set roots [list -s scan_shift_tb]
if {$toggles} {
    lappend roots -s scan_toggle_count
}
if {[catch {exec iverilog -g2012 -o $work/scan_shift.vvp {*}$roots {*}$sources >& $work/compile.log} message]} {
    puts [exec tail -20 $work/compile.log]
    fail "iverilog stopped, see $work/compile.log"
}
set built [clock seconds]
set plusargs [list +scan_flops=[expr {[dict size $flops] - $spares}]]
dict for {chain length} $lengths {
    lappend plusargs +length$chain=$length
}
set status [catch {exec timeout 3600 vvp -n $work/scan_shift.vvp {*}$plusargs >& $log} message]
set file [open $log]
set output [read $file]
close $file
foreach line [split $output \n] {
    if {[regexp {^(SCAN SHIFT|scan chain|scan flops|scan toggles)} $line]} {
        puts $line
    }
}
puts "scan_shift: compiled in [expr {$built - $start}] s, shifted in [expr {[clock seconds] - $built}] s"
if {$status} {
    fail "vvp stopped: $message"
}
if {![regexp -line {^SCAN SHIFT PASS} $output] || [regexp {SCAN SHIFT (FAIL|MISS)} $output]} {
    fail "see $log"
}
if {$toggles && ![regexp -line {^scan toggles: .* share ([0-9.]+)$} $output -> share]} {
    fail "no toggle share in $log"
}
