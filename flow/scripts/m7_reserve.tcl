# One M7 track in three kept from the router for the core's wiring over the block

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]

set grid [$block findTrackGrid $m7]
set tracks {}
for {set pattern 0} {$pattern < [$grid getNumGridPatternsX]} {incr pattern} {
    lassign [$grid getGridPatternX $pattern] origin count step
    for {set k 0} {$k < $count} {incr k} {
        lappend tracks [expr {$origin + $k * $step}]
    }
}
set tracks [lsort -integer -unique $tracks]

# M7 pads of the via stacks, as x spans
set pads {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layers {}
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            if {"M7" in $layers} {
                lappend pads [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}

proc track_cut {x pads half_width} {
    foreach pad $pads {
        if {$x + $half_width > [lindex $pad 0] && $x - $half_width < [lindex $pad 1]} {
            return 1
        }
    }
    return 0
}

# The reserved third is the phase of the track grid that the power grid's M7 pads touch least.
set pad_spans [lsort -unique $pads]
set best_phase 0
set best_cuts -1
for {set phase 0} {$phase < 3} {incr phase} {
    set cuts 0
    for {set k $phase} {$k < [llength $tracks]} {incr k 3} {
        incr cuts [track_cut [lindex $tracks $k] $pad_spans $half_width]
    }
    if {$best_cuts < 0 || $cuts < $best_cuts} {
        set best_phase $phase
        set best_cuts $cuts
    }
}

set reserved 0
for {set k $best_phase} {$k < [llength $tracks]} {incr k 3} {
    set x [lindex $tracks $k]
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
puts "M7: $reserved of [llength $tracks] tracks reserved, $best_cuts of them under power grid pads ([llength $pad_spans] pad spans)"
if {$best_cuts > 0} {
    utl::warn FLW 71 "$best_cuts reserved M7 tracks run under power grid pads"
}
