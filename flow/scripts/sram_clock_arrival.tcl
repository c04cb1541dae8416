# Clock arrivals that aim the SRAM clock branches

# Rising arrival of a clock at a pin at the slow corner, midway between early and late
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Mean arrival of the registers whose data reach a macro's inputs
proc driver_arrival {inst_name clock} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set arrivals {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {![string match */CLK [get_full_name $pin]]} continue
        set arrival [rise_arrival $pin $clock]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}
