# Macros legal and every supply pin on its net, on the placed design

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
    upvar #0 failures failures
    puts "FAIL: $message"
    incr failures
}

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "no macros"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    # The orientations that the macro's symmetry allows, without turning it by 90 degrees
    set master [$inst getMaster]
    set allowed {R0}
    if {[$master getSymmetryX]} {
        lappend allowed MX
    }
    if {[$master getSymmetryY]} {
        lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
        lappend allowed R180
    }
    if {[$inst getOrient] ni $allowed} {
        fail "$name has orientation [$inst getOrient], its symmetry allows $allowed"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] <= $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Supplies: every supply pin on a net, the grid whole, and each macro's pins reached by vias
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 5} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open} {
    fail "$open supply pins are on no net"
}
source [file join [file dirname [info script]] layer_rc.tcl]
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no supply net $net"
        continue
    }
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        fail "$net grid is not connected ($message)"
    }
    if {![llength [[$block findNet $net] getBTerms]]} {
        fail "$net has no block pins"
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
                    [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
        if {!$vias} {
            fail "[$inst getName] $net_name pins reach no via"
        }
    }
}

if {$failures} {
    puts "FAIL: $failures physical checks failed"
    exit 1
}
puts "macros legal ([llength $macros]), supplies connected"
