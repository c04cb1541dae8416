# SRAM clock branches trimmed on the routed database

# The tree stage aims each branch with the placement estimate, which misses the routed arrival
# by up to about 30 ps on the long branches from the root. Here the routed layout is extracted
# and every macro that leads its input registers by less than 50 or more than 60 ps gets a head
# of another threshold voltage and a tail of another size. A head keeps its footprint, so the
# tree net that it taps keeps its wires, and only the tails' two nets are routed again. The
# report lists any tapped tree net whose wire length the router changed.

# The tail drives the macro's 25 fF clock pin, so it is BUFx4f or larger, which keeps the pin's
# slew under 50 ps at the typical corner and under 80 ps at the slow one. BUFx3 gave 63 ps at
# the typical corner, more than the registers' 60 ps. The tree is RVT, so an LVT or SLVT cell in
# a branch must bring the lead at least 2 ps closer to its target.

source [file join [file dirname [info script]] sram_clock_arrival.tcl]

# Sign-off's extraction reads these leads 6 to 10 ps below this stage's (runs/
# 2026-12-22-sram-lead-aim.rst): on the layouts of b88e118 the branches left at 42 to 47 ps here
# read 35.7 to 36.7 ps there. The aim sits that much above the plan's 50 ps, and the window is
# narrow enough that no branch is left near its lower edge.
set ::trim_target 55.0
set ::trim_tolerance 5.0
set ::trim_report [open $::env(REPORTS_DIR)/sram_clock_trim.txt w]

proc trim_note {text} {
    puts $::trim_report $text
    flush $::trim_report
    puts "SRAM clock trim: $text"
}

proc trim_name {name} {
    string map {\\ {}} $name
}

proc lead_of {macro} {
    expr {[driver_arrival $macro core_clk] - [rise_arrival [get_pins $macro/clk] core_clk]}
}

# Extraction, written and read back as the final report does. Timing on the extraction held in
# memory reads these branches up to 25 ps away from the same extraction read back from SPEF.
proc routed_parasitics {} {
    set spef $::env(RESULTS_DIR)/sram_clock_trim.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

proc vt_family {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} size
    return $size
}

# Branches
set branches {}
foreach tail [[ord::get_db_block] getInsts] {
    if {![string match sram_clktail_* [$tail getName]]} continue
    set link [[$tail findITerm A] getNet]
    set head ""
    foreach iterm [$link getITerms] {
        if {[$iterm isOutputSignal]} {
            set head [$iterm getInst]
        }
    }
    set macro ""
    foreach iterm [[[$tail findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "clk"} {
            set macro [[$iterm getInst] getName]
        }
    }
    if {$head eq "" || $macro eq ""} {
        error "SRAM clock trim: branch of [$tail getName] has no head or no macro"
    }
    lappend branches [list $macro $head $tail]
}
trim_note "[llength $branches] branches, target lead $::trim_target ps, kept within $::trim_tolerance ps"

# Tree nets that the heads tap, to show that they keep their wires
proc tap_wires {branches} {
    set nets [lsort -unique [lmap branch $branches {
        [[[lindex $branch 1] findITerm A] getNet] getName
    }]]
    lmap name $nets {
        list $name [[[[ord::get_db_block] findNet $name] getWire] getLength]
    }
}
set taps_before [tap_wires $branches]

set tail_sizes {BUFx4f BUFx6f BUFx8}
set vts {R L SL}
set vt_price 2.0

for {set pass 1} {$pass <= 3} {incr pass} {
    routed_parasitics

    # Branches outside the window
    set outside {}
    foreach branch $branches {
        lassign $branch macro head tail
        set lead [lead_of $macro]
        trim_note [format "pass %d: %s leads by %.1f ps (%s, %s)" $pass [trim_name $macro] $lead \
            [[$head getMaster] getName] [[$tail getMaster] getName]]
        if {abs($lead - $::trim_target) > $::trim_tolerance} {
            lappend outside $branch
        }
    }
    if {![llength $outside]} break
    if {$pass == 3} {
        trim_note "[llength $outside] branches still outside the window after the last pass"
        break
    }

    # New cells, chosen on the extracted wires
    # The wires stay as they are while cells are swapped, so each choice is timed on the routed
    # parasitics of its branch.
    global_route -start_incremental
    set moved {}
    foreach branch $outside {
        lassign $branch macro head tail
        unset_dont_touch [get_cells [$head getName]]
        unset_dont_touch [get_cells [$tail getName]]
        set head_size [vt_family [[$head getMaster] getName]]
        set tail_start [[$tail getMaster] getName]
        set best ""
        set best_error -1
        foreach head_vt $vts {
            replace_cell [get_cells [$head getName]] [get_lib_cells */${head_size}_ASAP7_75t_$head_vt]
            foreach tail_size $tail_sizes {
                foreach tail_vt $vts {
                    replace_cell [get_cells [$tail getName]] [get_lib_cells */${tail_size}_ASAP7_75t_$tail_vt]
                    set error [expr {abs([lead_of $macro] - $::trim_target)}]
                    set error [expr {$error + $vt_price * (($head_vt ne "R") + ($tail_vt ne "R"))}]
                    if {$best_error < 0 || $error < $best_error - 0.5} {
                        set best [list ${head_size}_ASAP7_75t_$head_vt ${tail_size}_ASAP7_75t_$tail_vt]
                        set best_error $error
                    }
                }
            }
        }
        lassign $best head_master tail_master
        replace_cell [get_cells [$head getName]] [get_lib_cells */$head_master]
        replace_cell [get_cells [$tail getName]] [get_lib_cells */$tail_master]
        set_dont_touch [get_cells [$head getName]]
        set_dont_touch [get_cells [$tail getName]]
        trim_note [format "pass %d: %s gets %s and %s, lead %.1f ps on the present wires" $pass [trim_name $macro] \
            $head_master $tail_master [lead_of $macro]]
        if {$tail_master ne $tail_start} {
            lappend moved $tail
        }
    }

    # Legal rows for the new tails, every other cell held in place
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst in $moved} continue
        set status [$inst getPlacementStatus]
        if {$status in {FIRM PLACED}} {
            lappend held $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    foreach tail $moved {
        $tail setPlacementStatus PLACED
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    foreach tail $moved {
        $tail setPlacementStatus FIRM
    }
    check_placement

    # Wires of the moved tails
    foreach tail $moved {
        foreach pin {A Y} {
            set net [[$tail findITerm $pin] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    if {[repair_antennas]} {
        detailed_route {*}$::all_args
    }
    trim_note "pass $pass: [llength $outside] branches trimmed, [llength $moved] tails placed and routed again"
}

# Hold on the SRAM inputs at the fast corner
# The trim comes after the last hold repair, so a branch made later must not leave an input short.
set worst_hold ""
foreach branch $branches {
    set macro [lindex $branch 0]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    foreach path [find_timing_paths -to $inputs -path_delay min -corner fast] {
        set slack [get_property $path slack]
        if {$worst_hold eq "" || $slack < $worst_hold} {
            set worst_hold $slack
            set worst_pin [get_full_name [get_property $path endpoint]]
        }
    }
}
if {$worst_hold eq ""} {
    error "SRAM clock trim: no hold path reaches the SRAM inputs"
}
trim_note [format "worst hold on the SRAM inputs at the fast corner: %.1f ps at %s" $worst_hold [trim_name $worst_pin]]
if {$worst_hold < 0} {
    error [format "SRAM clock trim: hold on the SRAM inputs misses by %.1f ps" [expr {-$worst_hold}]]
}

foreach before $taps_before after [tap_wires $branches] {
    if {$before ne $after} {
        trim_note "tree net [lindex $before 0] routed again, [lindex $before 1] to [lindex $after 1] dbu of wire"
    }
}
close $::trim_report
