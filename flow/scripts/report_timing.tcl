# Timing of one stage's database at the slow corner, against the sign-off and the ECO period
# Environment: ODB, LIBS (slow Liberty files), SDC, PERIODS, REPORT, PROPAGATED after the tree

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set report [open $::env(REPORT) w]
foreach period $::env(PERIODS) {
    set ::core_period $period
    if {[info exists ::env(PROPAGATED)]} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC)
    if {[info exists ::env(PROPAGATED)]} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement

    puts $report "period $period ps"
    puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
    puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
}
close $report

report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
