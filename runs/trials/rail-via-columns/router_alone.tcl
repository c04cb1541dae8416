# The global router alone, without timing, on a clock-tree database with its grid rebuilt, at the
# platform's layer adjustment and the flow's congestion rounds. For trials only.
# Environment: DB, OUT (folder), ROUNDS (congestion rounds), and those of rebuild_grid.tcl.
read_db $::env(DB)
source [file join [file dirname [info script]] rebuild_grid.tcl]
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
set_thread_count 2
global_route -congestion_report_file $::env(OUT)/congestion.rpt \
    -congestion_iterations $::env(ROUNDS) -congestion_report_iter_step 5 -verbose -allow_congestion
write_def $::env(OUT)/grid.def
