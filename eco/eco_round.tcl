# One timing ECO round on a routed useq database

set round $::env(ECO_ROUND)
set out_dir $::env(ECO_OUT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir
set_thread_count $::env(ECO_THREADS)

# Libraries and database
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
source $platform/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

set block [ord::get_db_block]

# Parasitics
# Sign-off's extraction, where given, is read for both corners (ASAP7 has one rule set).
# Otherwise the round extracts the routed database itself.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# Constraints at the ECO period
# Scan controls stay free, as in the base flow, so that hold repair also sees the shift paths.
set ::core_period $::env(ECO_PERIOD)
set ::clock_tree_built 1
set ::scan_controls_free 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set report [open $out_dir/round.txt w]

proc note {text} {
    puts $::report $text
    flush $::report
    puts "ECO: $text"
}

proc slack_summary {label} {
    foreach corner {slow fast} {
        foreach {check kind} {setup max hold min} {
            note [format "%-8s %-4s %-5s WNS %7.1f ps  TNS %9.1f ps" $label $corner $check \
                [worst_slack -$kind -corner $corner] [total_negative_slack -$kind -corner $corner]]
        }
    }
    note [format "%-8s failing endpoints: setup %d, hold %d" $label \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Physical-only masters: taps, fillers and decaps
proc is_physical {inst} {
    regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]
}

proc is_supply {net} {
    expr {[$net getSigType] in {POWER GROUND}}
}

note "round $round from $::env(ECO_START_ODB) at $::core_period ps"
slack_summary start

# Start state of every cell and net, to count and reroute what the round touches
set start_cells {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins {}
foreach net [$block getNets] {
    if {[is_supply $net]} continue
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}
set cell_count [dict size $start_cells]

# Cells that earlier rounds touched count against the same budget
set earlier {}
foreach file [expr {[info exists ::env(ECO_EARLIER)] ? $::env(ECO_EARLIER) : {}}] {
    set channel [open $file r]
    foreach line [split [read $channel] "\n"] {
        foreach kind [lrange $line 1 end] {
            if {![dict exists $earlier [lindex $line 0]] || $kind ni [dict get $earlier [lindex $line 0]]} {
                dict lappend earlier [lindex $line 0] $kind
            }
        }
    }
    close $channel
}
note "cells touched by earlier rounds: [dict size $earlier]"
set touch_limit [expr {int(floor($::env(ECO_TOUCH_LIMIT_PCT) / 100.0 * $cell_count))}]
note "cells $cell_count, touch limit $touch_limit ($::env(ECO_TOUCH_LIMIT_PCT)%)"

# Cells added, removed, resized or moved since the start. A cell that was resized and moved counts
# twice, as in sign-off's frozen figures.
proc touched_cells {} {
    set touched {}
    set present {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_physical $inst]} continue
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $::start_cells $name]} {
            dict set touched $name added
            continue
        }
        lassign [dict get $::start_cells $name] master x y orient
        set kinds {}
        if {[[$inst getMaster] getName] ne $master} {
            lappend kinds resized
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend kinds moved
        }
        if {[llength $kinds]} {
            dict set touched $name $kinds
        }
    }
    foreach name [dict keys $::start_cells] {
        if {![dict exists $present $name]} {
            dict set touched $name removed
        }
    }
    return $touched
}

# Prints this round's changes and returns the changes of all rounds so far
proc touch_summary {label} {
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    set touched [touched_cells]
    set all $::earlier
    dict for {name kinds} $touched {
        foreach kind $kinds {
            dict incr counts $kind
            if {![dict exists $all $name] || $kind ni [dict get $all $name]} {
                dict lappend all $name $kind
            }
        }
    }
    set total [llength [concat {*}[dict values $all]]]
    note [format "%-8s added %d, removed %d, resized %d, moved %d; with earlier rounds %d (%.2f%%)" $label \
        {*}[dict values $counts] $total [expr {100.0 * $total / $::cell_count}]]
    return $total
}

# Edits
remove_fillers
global_route -start_incremental

# Clock tree cells keep their size and place
set tree_cells {}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro] || [[$block findInst [get_full_name $cell]] isDoNotTouch]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            lappend tree_cells [get_full_name $cell]
            break
        }
    }
}
foreach name $tree_cells {
    set_dont_touch [get_cells $name]
}
note "clock tree cells held: [llength $tree_cells]"

# SLVT share
# Where the round could take the share past its limit, it gets no SLVT cells at all.
proc slvt_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_physical $inst] && [string match *_SL [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set slvt_limit [expr {int(floor($::env(ECO_SLVT_MAX_PCT) / 100.0 * $cell_count))}]
set slvt_start [slvt_count]
note [format "SLVT cells %d (%.2f%%), limit %d" $slvt_start [expr {100.0 * $slvt_start / $cell_count}] $slvt_limit]
if {$slvt_start + $touch_limit > $slvt_limit} {
    set_dont_use *_ASAP7_75t_SL
    note "SLVT cells barred in this round"
}

# Setup: sizes, threshold voltages and pin swaps first, then buffers where those fall short.
# A hold-only round (ECO_HOLD_ONLY, the base flow's round after detailed routing) leaves setup
# alone.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
if {$hold_only} {
    note "hold only: setup is not repaired in this round"
}
if {!$hold_only && [worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence "size vt_swap swap" -skip_last_gasp
}
set touched [touch_summary sized]

# One repair call can touch far more cells than the budget (6,600 at 950 ps), and the count is
# only known after it, so the round fails below rather than write such a layout.
if {!$hold_only && [worst_slack -max] < $setup_margin && $touched < $touch_limit} {
    repair_timing -setup -setup_margin $setup_margin -sequence "size vt_swap swap buffer" -skip_last_gasp
    touch_summary buffered
}

# Hold
# Ends that meet the margin are left alone, so that a round changes nothing where nothing fails.
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
set touched [touch_summary repaired]
slack_summary placed
if {$touched > $touch_limit} {
    note "FAIL: $touched cells touched, over the limit of $touch_limit; nothing is written"
    close $report
    exit 1
}

# Legal rows
# Unchanged cells are locked, so that only new and resized cells move. Each gets its status back.
set changed [touched_cells]
set held {}
foreach inst [$block getInsts] {
    if {[is_physical $inst] || [dict exists $changed [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {FIRM PLACED}} {
        lappend held $inst $status
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement
touch_summary legal

# Wires of every net whose pins changed or moved
set changed [touched_cells]
set rerouted 0
foreach net [$block getNets] {
    if {[is_supply $net]} continue
    set pins [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
    set redo [expr {![dict exists $start_pins [$net getName]] || [dict get $start_pins [$net getName]] ne $pins}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set redo 1
            break
        }
    }
    if {!$redo} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "nets rerouted: $rerouted"
global_route -end_incremental

# Routing, fill and supplies
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

foreach name $tree_cells {
    unset_dont_touch [get_cells $name]
}

# Routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
slack_summary routed
touch_summary routed
set slvt_end [slvt_count]
note [format "routed   SLVT cells %d (%.2f%%)" $slvt_end [expr {100.0 * $slvt_end / [dict size $start_cells]}]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $out_dir/hold_paths.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $out_dir/worst_setup.txt
set changes [open $out_dir/touched.txt w]
dict for {name kinds} [touched_cells] {
    puts $changes "$name $kinds"
}
close $changes
close $report

# Outputs
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_db $out_dir/useq_eco.odb
write_def $out_dir/useq_eco.def
write_verilog -remove_cells $physical $out_dir/useq_eco.v
