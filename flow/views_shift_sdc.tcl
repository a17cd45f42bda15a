set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)

read_db $::env(VIEWS_ODB)
if {![llength $::env(VIEWS_LIBS)]} {
    error "no libraries for the $corner corner"
}
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_spef [file join $output loach_pfe_$corner.spef]

set stream [open [file join $output loach_pfe_shift_$corner.sdc] r]
set text [read $stream]
close $stream

# the shift boundary constraints without driving cells, as for the func view, and with the slew
# of each input's driver instead
set model_lines {}
set drivers {}
foreach line [split [string trimright $text \n] \n] {
    if {[string match {set_driving_cell *} $line]} {
        lappend drivers $line
    } else {
        lappend model_lines $line
    }
    if {[string match {create_clock *} $line]} {
        eval $line
    }
}
foreach line $drivers {
    eval $line
}
lappend model_lines "# input slews from the driving cell of the boundary constraints"
foreach port [all_inputs -no_clocks] {
    set name [list [get_full_name $port]]
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    lappend model_lines [format "set_input_transition -rise %.3f \[get_ports %s\]" $rise $name]
    lappend model_lines [format "set_input_transition -fall %.3f \[get_ports %s\]" $fall $name]
}

set stream [open [file join $work model_shift_$corner.sdc] w]
puts $stream [join $model_lines \n]
close $stream
