# Store banks in columns of two along the south and north edges, patch RAMs closing the rows at the east end

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [plan_core_box] core_x0 core_y0 core_x1 core_y1
set columns [plan_columns [plan_core_box]]

set banks [plan_macros $::plan(bank_master)]
set patches [plan_macros $::plan(patch_master)]
if {[llength $banks] != 8 || [llength $patches] != 2} {
    error "macros: found [llength $banks] $::plan(bank_master) and [llength $patches] $::plan(patch_master), expected 8 and 2"
}
lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
lassign [plan_master_size $::plan(patch_master)] patch_width patch_height

# Macros are flush with the core edge, because rows under 14 um beside them get no taps.
# place_macro puts the pins on tracks, which can push a north macro past the core edge, so such a
# macro is placed again a little lower.
proc place_flush {inst x edge height} {
    lassign [plan_core_box] core_x0 core_y0 core_x1 core_y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$edge eq "south"} {
        place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX
    } else {
        set y [expr {$core_y1 - $height}]
        for {set try 0} {$try < 3} {incr try} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
            set overshoot [expr {double([[$inst getBBox] yMax]) / $dbu - $core_y1}]
            if {$overshoot <= 0} break
            set y [expr {$y - $overshoot - 0.024}]
            $inst setPlacementStatus PLACED
        }
    }
    $inst setPlacementStatus FIRM
}

# Banks whose read data meet in one gate of the line multiplexer share a column, one on each
# edge, so that the gate sits in the middle band at that column and only its output crosses the
# other columns. The pairs come from the netlist: two banks pair when their rd_out[0] pins drive
# a common cell. Pairs that also meet a patch RAM's read data stand next to the patch column.
proc read_sinks {inst} {
    set net [[$inst findITerm {rd_out[0]}] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend sinks [[$iterm getInst] getName]
        }
    }
    return $sinks
}

proc shares_sink {a b} {
    foreach sink [read_sinks $a] {
        if {$sink in [read_sinks $b]} {
            return 1
        }
    }
    return 0
}

set plain_pairs {}
set patch_pairs {}
set unpaired $banks
while {[llength $unpaired]} {
    set first [lindex $unpaired 0]
    set partners [lmap inst [lrange $unpaired 1 end] { if {![shares_sink $first $inst]} continue; set inst }]
    if {[llength $partners] != 1} {
        error "macros: [$first getName] shares its read-data gate with [llength $partners] other banks, expected 1"
    }
    set second [lindex $partners 0]
    set unpaired [lmap inst $unpaired { if {$inst eq $first || $inst eq $second} continue; set inst }]
    set with_patch [llength [lmap patch $patches { if {![shares_sink $first $patch]} continue; set patch }]]
    if {$with_patch} {
        set patch_pairs [linsert $patch_pairs 0 [list $first $second]]
    } else {
        lappend plain_pairs [list $first $second]
    }
}
set pairs [concat $plain_pairs $patch_pairs]

# The lower-numbered bank of a pair is mirrored (MX) on the south edge and the other stands
# upright (R0) on the north edge, so that the read-data pins of every bank face the middle band.
# All macro pins are on the west side, where each column has its channel.
for {set column 0} {$column < 4} {incr column} {
    set x [lindex $columns $column 1]
    lassign [lindex $pairs $column] south north
    place_flush $south $x south $bank_height
    place_flush $north $x north $bank_height
    puts "macros: column $column holds [$south getName] (south) and [$north getName] (north)"
}
set x [lindex $columns 4 1]
place_flush [lindex $patches 0] $x south $patch_height
place_flush [lindex $patches 1] $x north $patch_height

# Halos, held by hard blockages too, since global placement reads only blockages
set halo [expr {round(2.0 * $dbu)}]
foreach inst [concat $banks $patches] {
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Soft blockages keep the placer's logic out of the pin channels, while buffers may still go there.
foreach column $columns pair [concat $pairs [list $patches]] {
    lassign $column channel_x0 channel_x1
    lassign $pair south north
    set x0 [expr {round($channel_x0 * $dbu)}]
    set x1 [expr {round(($channel_x1 - 2.0) * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x0 [expr {round($core_y0 * $dbu)}] $x1 [[$south getBBox] yMax]]
    $blockage setSoft
    set blockage [odb::dbBlockage_create $block $x0 [[$north getBBox] yMin] $x1 [expr {round($core_y1 * $dbu)}]]
    $blockage setSoft
}
puts "macros: [llength $banks] banks and [llength $patches] patch RAMs placed, west channels of $::plan(channel) um"
