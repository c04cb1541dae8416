# Floorplan geometry for the sizing, pin and macro scripts (um)

set ::plan(utilization) 0.48
set ::plan(aspect) 1.5
set ::plan(die_margin) 2.16
set ::plan(channel) 18.0
set ::plan(min_band) 30.0
set ::plan(bank_master) fakeram7_256x256
set ::plan(patch_master) fakeram7_64x256

proc plan_master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: no LEF for $name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc plan_core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }
}

# Channels of the macro columns, west to east: four bank columns and the patch column at the
# east end. Each bank column has its channel on the west side. Patch RAM 1 stands in the
# northwest corner facing east, so the first channel starts at its east edge and takes the room
# that the other channels leave.
proc plan_columns {core_box} {
    lassign $core_box x0 y0 x1 y1
    lassign [plan_master_size $::plan(bank_master)] width
    lassign [plan_master_size $::plan(patch_master)] patch_width
    set pitch [expr {$::plan(channel) + $width}]
    set east_patch_x [expr {$x1 - $patch_width}]
    set first_bank_x [expr {$east_patch_x - $::plan(channel) - 3 * $pitch - $width}]
    set columns [list [list [expr {$x0 + $patch_width}] $first_bank_x]]
    for {set column 1} {$column < 4} {incr column} {
        set channel_x [expr {$first_bank_x + $width + ($column - 1) * $pitch}]
        lappend columns [list $channel_x [expr {$channel_x + $::plan(channel)}]]
    }
    lappend columns [list [expr {$east_patch_x - $::plan(channel)}] $east_patch_x]
    return $columns
}

# The index that an instance name gives a macro (the last number in it), else its rank by name.
proc plan_order {instances} {
    set keyed {}
    foreach inst $instances {
        set numbers [regexp -all -inline {\d+} [$inst getName]]
        lappend keyed [list [expr {[llength $numbers] ? [lindex $numbers end] : 0}] [$inst getName] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
    set indexes [lsort -unique [lmap entry $keyed { lindex $entry 0 }]]
    if {[llength $indexes] != [llength $instances]} {
        set order [lmap entry [lsort -index 1 $keyed] { lindex $entry 2 }]
    }
    return $order
}

proc plan_macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    plan_order $found
}
