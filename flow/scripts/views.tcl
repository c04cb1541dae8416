# Hand-off views of one corner: parasitics and timing model, with the abstract at the slow corner
# Environment: CORNER, LIBS, ODB, SDC, RCX_RULES, VIEWS_DIR, ABSTRACT (1 at one corner)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics
# ASAP7 has one set of extraction rules, so every corner's SPEF comes from the same rules.
set corner $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/useq_$corner.spef
read_spef $::env(VIEWS_DIR)/useq_$corner.spef

# Timing model
# The model would carry the clock ports' source latency inside its arcs, so it is set to 0.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name useq_$corner -cell_name useq $::env(VIEWS_DIR)/useq_$corner.lib

if {$::env(ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/useq.lef
}
