# Constraints of one mode as they apply to the routed design, clock references resolved
# Environment: LIBS, ODB, SDC, SPEF, OUT

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)
