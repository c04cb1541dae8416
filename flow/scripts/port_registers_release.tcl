# After global placement: the port registers that port_registers.tcl held beside their pins are
# freed, so that legalization and the later repairs may move them a little like any other cell.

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
    $inst setPlacementStatus PLACED
    incr count
}
puts "port registers: $count freed for legalization"
