# Static drop of both supplies at the slow corner, the macros at the power the limits give them
# Environment: ODB, LIBS (slow), SDC, SPEF, LIMITS, REPORT

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source [file join [file dirname [info script]] .. flow scripts layer_rc.tcl]

# Macro power (macro_mw.NAME, mW) and the drop limit (ir_drop_pct) from the limits file
set limits [open $::env(LIMITS) r]
set macro_mw {}
set limit_pct ""
foreach line [split [read $limits] "\n"] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master power]} {
        dict set macro_mw $master $power
    }
    regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit_pct
}
close $limits
if {$limit_pct eq ""} {
    puts "FAIL: no ir_drop_pct in $::env(LIMITS)"
    exit 1
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
        incr macros
    }
}
if {$macros != 10} {
    puts "FAIL: macro power set on $macros macros, expected 10"
    exit 1
}

# The grid is fed over its M9 pins, as the block's parent feeds them. The supply is the slow
# corner's.
set report [open $::env(REPORT) w]
set failures 0
set supply 0.63
foreach {net voltage} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    with_output_to_variable text { analyze_power_grid -net $net -fed_at_ports -voltage_file $::env(REPORT).$net.csv }
    puts $text
    if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)} $text -> drop]} {
        puts "FAIL: no drop reported for $net"
        incr failures
        continue
    }
    set percent [expr {100.0 * $drop / $supply}]
    puts $report [format "%s: worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {$drop * 1e3}] $percent $supply]
    if {$percent > $limit_pct} {
        puts $report "FAIL: $net drops over $limit_pct%"
        incr failures
    }
}
close $report
if {$failures} {
    exit 1
}
