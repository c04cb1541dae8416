# SRAM clock pins off the clock net while the tree is built

# The tree builder would give the macros a tree of their own, clocked well before the flops, so
# their pins wait aside and join the register tree afterwards.

set block [ord::get_db_block]
set record [open $::env(OBJECTS_DIR)/sram_clock_nets.txt w]
foreach inst [$block getInsts] {
    if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    puts $record [list [$inst getName] [$net getName]]
    $clock_pin disconnect
}
close $record
