# SRAM clock pins on the register tree, about 50 ps ahead of the mean register arrival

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

# Latest rising arrival of a clock at a pin, at one corner
proc rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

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

# Ungated tree buffer outputs of a clock, with their arrival at the slow corner
proc tree_taps {clock} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set arrival [rise_arrival [get_pins [$inst getName]/Y] $clock slow]
        if {$arrival eq ""} continue
        lassign [$inst getLocation] x y
        lappend taps [list $arrival $x $y [$output getNet]]
    }
    return $taps
}

# Each macro on the clock port takes the ungated tree net whose arrival lies closest to the target, counting
# 0.1 ps for each um between the net's buffer and the clock pin. Clocked early, the macros meet
# their 50 ps of input hold without hold buffers.
set early_by 50.0
set cost_per_um 0.1
set target [expr {[mean_clock_arrival core_clk slow] - $early_by}]
set taps [tree_taps core_clk]
foreach entry $detached {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm clk]
    set old_net [$block findNet $net_name]
    if {![llength [$old_net getBTerms]]} {
        $clock_pin connect $old_net
        continue
    }
    set pin_box [$clock_pin getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]
    set best $old_net
    set best_cost -1
    set best_arrival ""
    foreach tap $taps {
        lassign $tap arrival tap_x tap_y net
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set cost [expr {abs($arrival - $target) + $cost_per_um * $distance}]
        if {$best_cost < 0 || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
        }
    }
    $clock_pin connect $best
    puts "SRAM clock: $inst_name on [$best getName], arrival $best_arrival for a target of [format %.1f $target]"
}

# Repair as the stage would have done without SKIP_CTS_REPAIR_TIMING
estimate_parasitics -placement
repair_timing_helper
detailed_placement
