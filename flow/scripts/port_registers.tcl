# Port registers next to their pins, before the first global placement
#
# The plan registers every port at the boundary by a register placed next to its pin. The
# placer alone pulls a register towards its larger fan-out: the decode packet's input register,
# which feeds the eight queue entries, landed 100 to 280 um from its pins. Each port's own
# register is therefore set beside its pin here and held fixed through global placement;
# port_registers_release.tcl frees it for legalization afterwards.
#
# A port's own register is the one that the port reaches through the fewest cells (at most two,
# forward from an input, backward from an output), when no other port reaches it as directly.
# Registers that several ports reach equally (a reset synchronizer behind the ready outputs, say)
# are left to the placer. Clocks, resets and scan ports have no register of their own.

# The flow sources its hooks inside a procedure: the procedures below share these as globals.
global core die max_depth gap site_width row_height edge_slot_pitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set max_depth 2
# Gap between the core edge and the register, clear of the row-end tap cells (um)
set edge_gap 1.0

proc port_is_data {bterm} {
    set name [$bterm getName]
    regsub {\[.*$} $name {} base
    if {$base in {core_clk axi_clk core_rst_n axi_rst_n} || [string match scan_* $base]} {
        return 0
    }
    set net [$bterm getNet]
    expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}}
}

# Registers that a net reaches in the direction of the signal, with the cells passed on the way
proc reach_forward {net depth registers_name} {
    upvar 1 $registers_name registers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            if {![info exists registers($inst)] || $registers($inst) > $depth} {
                set registers($inst) $depth
            }
        } elseif {$depth < $::max_depth} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    reach_forward [$out getNet] [expr {$depth + 1}] registers
                }
            }
        }
    }
}

proc reach_backward {net depth registers_name} {
    upvar 1 $registers_name registers
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            if {![info exists registers($inst)] || $registers($inst) > $depth} {
                set registers($inst) $depth
            }
        } elseif {$depth < $::max_depth} {
            foreach in [$inst getITerms] {
                set in_net [$in getNet]
                if {[$in isInputSignal] && $in_net ne "NULL" && [$in_net getSigType] ni {POWER GROUND}} {
                    reach_backward $in_net [expr {$depth + 1}] registers
                }
            }
        }
    }
}

# For every register: the least depth at which any port reaches it, and the ports at that depth
array set least {}
array set owners {}
foreach bterm [$block getBTerms] {
    if {![port_is_data $bterm]} continue
    array unset registers
    array set registers {}
    if {[$bterm getIoType] eq "INPUT"} {
        reach_forward [$bterm getNet] 0 registers
    } else {
        reach_backward [$bterm getNet] 0 registers
    }
    foreach inst [array names registers] {
        set depth $registers($inst)
        if {![info exists least($inst)] || $depth < $least($inst)} {
            set least($inst) $depth
            set owners($inst) [list $bterm]
        } elseif {$depth == $least($inst)} {
            lappend owners($inst) $bterm
        }
    }
}

# Edge of a pin, and the point on the core edge beside it
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
        west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}] \
        south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    list $edge $x $y
}

set hard_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return $box
        }
    }
    return {}
}

proc inside_core {x0 y0 x1 y1} {
    expr {$x0 >= [$::core xMin] && $y0 >= [$::core yMin] && $x1 <= [$::core xMax] && $y1 <= [$::core yMax]}
}

set site_width 0
set row_height 0
foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    break
}
set gap [expr {round($edge_gap * $dbu)}]
set placed_boxes {}
set moved 0
set skipped_shared 0
set names {}

# Lower-left corner of a register of width w beside a pin, stepped inward by 'slot' widths, then
# snapped to the site grid
proc spot {edge x y w h slot} {
    set step [expr {$slot * ($::edge_slot_pitch)}]
    switch $edge {
        west  { set lx [expr {[$::core xMin] + $::gap + $step}]; set ly [expr {$y - $h / 2}] }
        east  { set lx [expr {[$::core xMax] - $::gap - $w - $step}]; set ly [expr {$y - $h / 2}] }
        south { set lx [expr {$x - $w / 2}]; set ly [expr {[$::core yMin] + $::gap + $step}] }
        north { set lx [expr {$x - $w / 2}]; set ly [expr {[$::core yMax] - $::gap - $h - $step}] }
    }
    set lx [expr {[$::core xMin] + $::site_width * round(double($lx - [$::core xMin]) / $::site_width)}]
    set ly [expr {[$::core yMin] + $::row_height * round(double($ly - [$::core yMin]) / $::row_height)}]
    list $lx $ly
}

foreach inst [lsort [array names owners]] {
    if {[llength $owners($inst)] != 1} {
        incr skipped_shared
        continue
    }
    set bterm [lindex $owners($inst) 0]
    lassign [pin_edge $bterm] edge x y
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    # Step inward past other port registers, and past a macro or its halo at the pin, or aside
    # along the edge where that is shorter
    set ::edge_slot_pitch [expr {$edge in {west east} ? $w : $h}]
    set best {}
    set best_cost 0
    set step [expr {round(0.5 * $dbu)}]
    for {set k 0} {$k <= 160} {incr k} {
        set shift [expr {($k % 2 ? 1 : -1) * (($k + 1) / 2) * $step}]
        if {$best ne "" && abs($shift) >= $best_cost} break
        if {$edge in {west east}} {
            set px $x
            set py [expr {$y + $shift}]
        } else {
            set px [expr {$x + $shift}]
            set py $y
        }
        for {set slot 0} {$slot < 400} {incr slot} {
            set cost [expr {abs($shift) + $slot * $::edge_slot_pitch}]
            if {$best ne "" && $cost >= $best_cost} break
            lassign [spot $edge $px $py $w $h $slot] lx ly
            set box [list $lx $ly [expr {$lx + $w}] [expr {$ly + $h}]]
            if {![inside_core {*}$box] || [llength [overlaps {*}$box $hard_boxes]]
                || [llength [overlaps {*}$box $placed_boxes]]} {
                continue
            }
            set best [list $lx $ly $box]
            set best_cost $cost
            break
        }
    }
    if {$best eq ""} {
        error "port registers: no room beside [$bterm getName] for [$inst getName]"
    }
    lassign $best lx ly box
    if {$best_cost > 20 * $dbu} {
        incr moved
    }
    lappend placed_boxes $box
    $inst setOrient R0
    $inst setLocation $lx $ly
    $inst setPlacementStatus FIRM
    lappend names [$inst getName]
}

if {![llength $names]} {
    error "port registers: no port register found"
}
odb::dbStringProperty_create $block useq_port_registers [join $names "\n"]
puts [format "port registers: %d set beside their pins (%d more than 20 um away, past a macro or other registers), %d shared by several ports left to the placer" \
    [llength $names] $moved $skipped_shared]
