# Setup timing of a stage database on its global routes, at the slow corner
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FREE)]} { set ::scan_controls_free 1 }
set ::core_period $::env(PERIOD)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(ROUTE)]} {
    global_route
}
estimate_parasitics -global_routing
puts "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
report_checks -path_delay max -group_path_count 60 -format end
