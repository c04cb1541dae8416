# SRAM clock pins on the register tree, about 50 ps ahead of the registers that drive their inputs

# The constraints are read again with the tree built, so that port budgets follow it.
set ::clock_tree_built 1
read_sdc $::env(USEQ_FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(OBJECTS_DIR)/sram_clock_nets.txt r]
set detached [split [string trim [read $record]] "\n"]
set detached [lmap line $detached { if {$line eq ""} continue; set line }]
close $record
source [file join [file dirname [info script]] sram_clock_arrival.tcl]

# Whether a tree buffer hangs on the clock port through buffers alone, behind no clock gate
proc ungated {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set inst $driver
    }
    return 0
}

# Ungated tree buffer outputs of a clock, with their arrival
proc tree_taps {clock} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set arrival [rise_arrival [get_pins [$inst getName]/Y] $clock]
        if {$arrival eq ""} continue
        lassign [$inst getLocation] x y
        lappend taps [list $arrival $x $y [$output getNet]]
    }
    return $taps
}

# Each macro gets a branch of two buffers: one beside a tree net that it taps, so that the long way
# to the macro loads no register of the tree, and one beside the clock pin. The tap is the ungated
# tree net that brings the pin closest to its target, measured for the taps that the estimate
# (arrival, 40 ps of buffers and 0.4 ps for each um) ranks first. Clocked early, the macros meet
# their 50 ps of input hold without hold buffers. A head of another size then trims the arrival.
# The head stands at the pin of the tapped net nearest to the macro, not at the net's driver, so
# that the unbuffered link to the tail is as short as the net allows. Sign-off's extraction takes
# a long straight wire as one piece with its capacitance at its ends, and read the 200 um link
# from the root to patch RAM 1 11 ps slower than the flow's finer extraction
# (runs/2026-12-21-hold-gap.rst).
set ::early_by 50.0
set ::tries 24
set ::head_sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# The routed branches reach their macros 7 to 17 ps sooner than the placement estimate says, as
# measured on the first two routed layouts, so the estimate aims 10 ps later.
set ::routing_gain 10.0

proc branch_target {inst_name} {
    expr {[driver_arrival $inst_name core_clk] - $::early_by + $::routing_gain}
}

# The pin of a tree net nearest to a point, among its driver and the tree cells that it drives
proc nearest_pin {net x y driver_x driver_y} {
    set best [list $driver_x $driver_y]
    set best_distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sram_clk* [$inst getName]] || ![string match clkbuf* [$inst getName]]} continue
        lassign [$inst getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $pin_x $pin_y]
            set best_distance $distance
        }
    }
    return $best
}

proc tune_macro {inst_name branch taps} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $branch head tail
    set target [branch_target $inst_name]
    lassign [$tail getLocation] x y
    set head_input [$head findITerm A]
    set ranked {}
    foreach tap $taps {
        lassign $tap arrival driver_x driver_y net
        lassign [nearest_pin $net $x $y $driver_x $driver_y] tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set estimate [expr {$arrival + 0.4 * $distance + 40.0}]
        lappend ranked [list [expr {abs($estimate - $target)}] $net $tap_x $tap_y]
    }

    # The target is measured again for each candidate, since the branch moves the registers a little.
    set best ""
    set best_error -1
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$::tries - 1}]] {
        lassign $candidate estimate net tap_x tap_y
        if {[$head_input getNet] ne "NULL"} {
            $head_input disconnect
        }
        $head_input connect $net
        $head setLocation $tap_x $tap_y
        estimate_parasitics -placement
        set arrival [rise_arrival [get_pins $inst_name/clk] core_clk]
        if {$arrival eq ""} continue
        set target [branch_target $inst_name]
        set error [expr {abs($arrival - $target)}]
        if {$best_error < 0 || $error < $best_error} {
            set best [list $net $tap_x $tap_y $arrival $target]
            set best_error $error
        }
    }
    lassign $best net tap_x tap_y arrival target
    $head_input disconnect
    $head_input connect $net
    $head setLocation $tap_x $tap_y

    set best_master [$head getMaster]
    foreach name $::head_sizes {
        $head swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set size_arrival [rise_arrival [get_pins $inst_name/clk] core_clk]
        set size_target [branch_target $inst_name]
        set error [expr {abs($size_arrival - $size_target)}]
        if {$error < $best_error} {
            set best_master [$head getMaster]
            set best_error $error
            set arrival $size_arrival
            set target $size_target
        }
    }
    $head swapMaster $best_master
    puts [format "SRAM clock: %s on %s through %s, arrival %.1f ps for a target of %.1f ps" \
        $inst_name [$net getName] [$best_master getName] $arrival $target]
}

proc fix_branches {branches fixed} {
    foreach branch $branches {
        foreach buffer [lrange $branch 1 2] {
            if {$fixed} {
                $buffer setPlacementStatus FIRM
                set_dont_touch [get_cells [$buffer getName]]
            } else {
                unset_dont_touch [get_cells [$buffer getName]]
                $buffer setPlacementStatus PLACED
            }
        }
    }
}

set head_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set tail_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set branches {}
foreach entry $detached {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm clk]
    set old_net [$block findNet $net_name]
    if {![llength [$old_net getBTerms]]} {
        $clock_pin connect $old_net
        continue
    }

    # Tail buffer in the pin channel, 3 um west of the pin
    set index [llength $branches]
    set head [odb::dbInst_create $block $head_master "sram_clkhead_$index"]
    set tail [odb::dbInst_create $block $tail_master "sram_clktail_$index"]
    set link [odb::dbNet_create $block "sram_clklink_$index"]
    set leaf [odb::dbNet_create $block "sram_clknet_$index"]
    foreach net [list $link $leaf] {
        $net setSigType CLOCK
    }
    [$head findITerm Y] connect $link
    [$tail findITerm A] connect $link
    [$tail findITerm Y] connect $leaf
    $clock_pin connect $leaf
    set pin_box [$clock_pin getBBox]
    $tail setLocation [expr {[$pin_box xMin] - round(3.0 * $dbu)}] [$pin_box yMin]
    foreach buffer [list $head $tail] {
        $buffer setPlacementStatus PLACED
    }
    set branch [list $inst_name $head $tail]
    tune_macro $inst_name [lrange $branch 1 2] [tree_taps core_clk]
    lappend branches $branch
}
detailed_placement
fix_branches $branches 1
estimate_parasitics -placement

# Repair as the stage would have done without SKIP_CTS_REPAIR_TIMING
repair_timing_helper
detailed_placement

# Repair moves registers and resizes tree buffers, so the taps are chosen again.
fix_branches $branches 0
estimate_parasitics -placement
foreach branch $branches {
    tune_macro [lindex $branch 0] [lrange $branch 1 2] [tree_taps core_clk]
}
detailed_placement
fix_branches $branches 1
estimate_parasitics -placement
foreach branch $branches {
    set inst_name [lindex $branch 0]
    puts [format "SRAM clock: %s arrives at %.1f ps, its input registers at %.1f ps" $inst_name \
        [rise_arrival [get_pins $inst_name/clk] core_clk] [driver_arrival $inst_name core_clk]]
}
