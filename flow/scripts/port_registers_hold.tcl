# After detailed placement: the port registers stand where legalization put them, beside their
# pins, and are held there (FIRM) through the clock tree and global route repairs, whose own
# legalization would otherwise push them aside for the cells that those repairs add. They may
# still be resized or change threshold voltage.

set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block useq_port_registers]
if {$property eq "NULL"} {
    error "port registers: the database does not list them"
}
set count 0
foreach name [split [$property getValue] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "port registers: $name is gone"
    }
    $inst setPlacementStatus FIRM
    incr count
}
puts "port registers: $count held in place after legalization"
