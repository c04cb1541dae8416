# Setup and hold at each corner on the extracted parasitics, at the sign-off and the repair period

# Each corner reads the SPEF by itself, since one read for all left fast-corner hold off.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/final_timing.txt w]
foreach period [list $::env(USEQ_SIGNOFF_PERIOD) $::env(USEQ_REPAIR_PERIOD)] {
    set ::core_period $period
    set ::clock_tree_built 1
    read_sdc $::env(USEQ_FUNC_SDC)
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        foreach {check kind} {setup max hold min} {
            set worst [worst_slack -$kind -corner $corner]
            set total [total_negative_slack -$kind -corner $corner]
            puts $report [format "period %s corner %s %s worst %.1f ps total %.1f ps" $period $corner $check $worst $total]
        }
    }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $::env(REPORTS_DIR)/final_hold_paths.txt
report_clock_skew > $::env(REPORTS_DIR)/final_skew.txt
