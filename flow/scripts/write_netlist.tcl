# Verilog netlist of a stage's database, and a copy without the scan outputs for equivalence

read_db $::env(ODB_FILE)

# Physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# The reference drives scan_out with zeros, so the stitched chain ends are taken off the ports.
# The database is not written back.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical $::env(SCANLESS_NETLIST_FILE)
