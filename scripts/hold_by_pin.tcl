# Hold slack of each listed pin at one corner, on the flow's own extraction of the final layout
# Environment: LIBS, ODB, SPEF, SDC, PERIOD (ps), PINS (one pin a line, first column), OUT
# Writes "pin <tab> slack in ps" for every pin, and fails if a pin is not in the design.

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::core_period $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set missing 0
set count 0
set in [open $::env(PINS)]
set out [open $::env(OUT) w]
while {[gets $in line] >= 0} {
    set name [lindex [split $line \t] 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts "hold_by_pin: $name is not a pin of the design"
        incr missing
        continue
    }
    puts $out [format "%s\t%.3f" $name [get_property $pin slack_min]]
    incr count
}
close $in
close $out
puts "hold_by_pin: $count pins timed, $missing not found"
if {$missing || !$count} {
    exit 1
}
