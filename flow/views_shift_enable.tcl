# The kit's clock gates carry a rising edge only in their unconditional CLK to GCLK arc, and
# OpenSTA drops that arc once SE at 1 makes the conditional one (ENA + !ENA SE) true, which leaves
# every flop behind a gate unclocked. A gate with SE at 1 passes CLK through the same arcs as an
# enabled gate, so the scan enable is held at the scan flops' SE pins instead and the gates' SE
# pins are left unknown. The walk below stops on any other load, for which this would not hold.

# scan enable loads, through its buffers
set scan_flop_enables {}
set gate_enables {}
set nets [get_nets scan_en]
while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set port [get_property $pin lib_pin_name]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {$port eq "SE" && [string match SDF* $master]} {
            lappend scan_flop_enables $pin
        } elseif {$port eq "SE" && [string match ICG* $master]} {
            lappend gate_enables $pin
        } else {
            error "scan_en reaches [get_full_name $pin], which is the SE pin of no scan flop or clock gate"
        }
    }
    set nets $next
}
puts "scan_en reaches [llength $scan_flop_enables] scan flops and [llength $gate_enables] clock gates"

set_case_analysis 1 $scan_flop_enables
unset_case_analysis [get_ports scan_en]

# scan_en is static while shifting, so neither the gates' own checks nor the gating checks that
# OpenSTA infers apply at their SE pins
set_false_path -to $gate_enables
