# Store banks in columns of two along the south and north edges, one patch RAM at each end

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
proc place_flush {inst x edge height {orientation ""}} {
    lassign [plan_core_box] core_x0 core_y0 core_x1 core_y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$edge eq "south"} {
        if {$orientation eq ""} {
            set orientation MX
        }
        place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orientation
    } else {
        if {$orientation eq ""} {
            set orientation R0
        }
        set y [expr {$core_y1 - $height}]
        for {set try 0} {$try < 3} {incr try} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            set overshoot [expr {double([[$inst getBBox] yMax]) / $dbu - $core_y1}]
            if {$overshoot <= 0} break
            set y [expr {$y - $overshoot - 0.024}]
            $inst setPlacementStatus PLACED
        }
    }
    $inst setPlacementStatus FIRM
}

# Banks whose read data meet in one gate of a line multiplexer share a column, one on each
# edge, so that the gate sits in the middle band at that column. The pairs come from the
# netlist: two banks pair when their rd_out[0] pins drive a common cell. Line L is in bank
# L[2:0] and patch line P in patch RAM P[0], so the banks of a pair and the patch RAM that meets
# them must agree in the parity of their index.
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

proc line_of {inst} {
    expr {[lindex [regexp -all -inline {\d+} [$inst getName]] end] % 2}
}

set pair_of [dict create]
set patch_of [dict create]
set unpaired $banks
while {[llength $unpaired]} {
    set first [lindex $unpaired 0]
    set partners [lmap inst [lrange $unpaired 1 end] { if {![shares_sink $first $inst]} continue; set inst }]
    if {[llength $partners] != 1} {
        error "macros: [$first getName] shares its read-data gate with [llength $partners] other banks, expected 1"
    }
    set second [lindex $partners 0]
    set unpaired [lmap inst $unpaired { if {$inst eq $first || $inst eq $second} continue; set inst }]
    set line [line_of $first]
    if {[line_of $second] != $line} {
        error "macros: [$first getName] and [$second getName] share a gate but belong to different lines"
    }
    set meeting [lmap patch $patches { if {![shares_sink $first $patch]} continue; set patch }]
    if {[llength $meeting] > 1 || ([llength $meeting] && [line_of [lindex $meeting 0]] != $line)} {
        error "macros: the gate of [$first getName] and [$second getName] meets the wrong patch RAMs"
    }
    set kind [expr {[llength $meeting] ? "patch" : "plain"}]
    if {[dict exists $pair_of $line $kind]} {
        error "macros: line $line has two pairs of kind $kind"
    }
    dict set pair_of $line $kind [list $first $second]
    if {[llength $meeting]} {
        dict set patch_of $line [lindex $meeting 0]
    }
}
if {[dict size $patch_of] != 2} {
    error "macros: found the patch RAMs of [dict size $patch_of] lines in the read-data gates, expected 2"
}

# Each line's macros stand together. The odd line takes the west half, from patch RAM 1 in the
# northwest corner, and the even line the east half, up to patch RAM 0 at the east end. The
# lower-numbered bank of a pair stands on the south edge, mirrored (MX), and the other on the
# north edge, upright (R0), so that the read-data pins of every bank face the middle band.
set pairs [list [dict get $pair_of 1 patch] [dict get $pair_of 1 plain] \
               [dict get $pair_of 0 plain] [dict get $pair_of 0 patch]]
# The even line's plain pair (third column) is turned to face east instead (R180 south, MY
# north), so that its read-data pins and those of the even line's patch pair face one channel,
# beside which the even line multiplexer stands, and its 512 read-data wires no longer cross
# its own column in the band on their way to that multiplexer.
set facing_east {2}
for {set column 0} {$column < 4} {incr column} {
    set x [lindex $columns $column 1]
    lassign [lindex $pairs $column] south north
    if {$column in $facing_east} {
        place_flush $south $x south $bank_height R180
        place_flush $north $x north $bank_height MY
    } else {
        place_flush $south $x south $bank_height
        place_flush $north $x north $bank_height
    }
    puts "macros: column $column holds [$south getName] (south) and [$north getName] (north)"
}
set east_patch [dict get $patch_of 0]
set west_patch [dict get $patch_of 1]
place_flush $east_patch [lindex $columns 4 1] south $patch_height

# Patch RAM 1 is mirrored about the vertical axis (MY), so that its pins face east into the
# first channel, away from the decode pins on the west edge.
place_flush $west_patch $core_x0 north $patch_height MY
puts "macros: [$west_patch getName] in the northwest corner (MY), [$east_patch getName] at the east end"

# Halos, held by hard blockages too, since global placement reads only blockages
set halo [expr {round(2.0 * $dbu)}]
foreach inst [concat $banks $patches] {
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Soft blockages keep the placer's logic out of the pin channels, while buffers may still go
# there. North of patch RAM 0 the east end stays open for steering, and so does the channel
# west of the third column, which no pins face.
foreach column $columns pair [concat $pairs [list [list $east_patch {}]]] {
    lassign $column channel_x0 channel_x1
    lassign $pair south north
    if {[lsearch -exact $pairs $pair] in $facing_east} continue
    set x0 [expr {round($channel_x0 * $dbu)}]
    set x1 [expr {round(($channel_x1 - 2.0) * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x0 [expr {round($core_y0 * $dbu)}] $x1 [[$south getBBox] yMax]]
    $blockage setSoft
    if {$north ne ""} {
        set blockage [odb::dbBlockage_create $block $x0 [[$north getBBox] yMin] $x1 [expr {round($core_y1 * $dbu)}]]
        $blockage setSoft
    }
}
puts "macros: [llength $banks] banks and [llength $patches] patch RAMs placed, bank channels of $::plan(channel) um"
