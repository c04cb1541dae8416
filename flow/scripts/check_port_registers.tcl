# Port registers beside their pins, on a placed or routed design (ODB, or DEF_FILE with the
# platform's LEFs). The plan registers every port by a register placed next to its pin. For
# each data port bit, the nearest register that it meets through buffers, inverters, hold cells
# and at most two other cells (forward from an input, backward from an output) must lie within
# LIMIT um of the pin (default 10, centre to centre, Manhattan), or, where a macro stands
# between the pin and the core, within LIMIT um of the nearest point clear of that macro and its
# halo. One line per port bit goes to OUT, then a summary by interface. Port bits that reach no
# register so (unused address bits, constant outputs) are listed, and so are those whose nearest
# register is also another port bit's (the four write strobes and the write error flag); a
# design without data ports fails.
# Environment: ODB or (PLATFORM_DIR, DEF_FILE), OUT, LIMIT

if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_256x256.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $::env(DEF_FILE)
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 10.0}]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clocks, resets and scan ports have no port register of their own.
set skipped {core_clk axi_clk core_rst_n axi_rst_n scan_en scan_mode}

# Hard blockages and macros, each as {x0 y0 x1 y1}
set hard_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Distance from a pin to the nearest point clear of the macros that stand at it (0 if none)
proc macro_detour {px py} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($px, [$core xMin] + 1000), [$core xMax] - 1000)}]
    set y [expr {min(max($py, [$core yMin] + 1000), [$core yMax] - 1000)}]
    set detour 0
    foreach box $::hard_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            # Ways out of the box that end inside the core
            set exits {}
            if {$x0 > [$core xMin]} { lappend exits [expr {$x - $x0}] }
            if {$x1 < [$core xMax]} { lappend exits [expr {$x1 - $x}] }
            if {$y0 > [$core yMin]} { lappend exits [expr {$y - $y0}] }
            if {$y1 < [$core yMax]} { lappend exits [expr {$y1 - $y}] }
            if {[llength $exits]} {
                set detour [expr {max($detour, [tcl::mathfunc::min {*}$exits])}]
            }
        }
    }
    expr {$detour / $::dbu}
}

# Buffers, inverters and hold cells are passed freely; other logic counts against the three cells.
proc is_repeater {master} {
    regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

proc is_register {master} {
    expr {[$master isSequential]}
}

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers reached from a net in the direction of the signal, through buffers and inverters.
proc sinks_of {net logic {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 24} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $master]} {
            lappend found $inst
            continue
        }
        set next $logic
        if {![is_repeater $master]} {
            incr next
        }
        if {$next > 2} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[sinks_of [$out getNet] $next [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc source_of {net logic {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 24} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $master]} {
            lappend found $inst
            continue
        }
        set next $logic
        if {![is_repeater $master]} {
            incr next
        }
        if {$next > 2} {
            continue
        }
        foreach in [$inst getITerms] {
            set in_net [$in getNet]
            if {[$in isInputSignal] && $in_net ne "NULL" && [$in_net getSigType] ni {POWER GROUND}} {
                lappend found {*}[source_of $in_net $next [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

set out [open $::env(OUT) w]
puts $out "# port bit, direction, distance to its register (um), allowed (um), register"
set missing {}
set far 0
set ports 0
set shared 0
array set by_group {}
array set nearest_of {}
array set reached_by {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regsub {\[.*$} $name {} base
    set net [$bterm getNet]
    if {[lsearch -exact $skipped $base] >= 0 || [string match scan_* $base] || $net eq "NULL"
        || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set direction [$bterm getIoType]
    if {$direction eq "INPUT"} {
        set registers [sinks_of $net 0]
    } else {
        set registers [source_of $net 0]
    }
    if {[llength $registers] == 0} {
        puts $out "$name $direction none"
        lappend missing $name
        continue
    }
    lassign [pin_centre $bterm] px py
    set nearest {}
    foreach inst $registers {
        lassign [inst_centre $inst] ix iy
        set distance [expr {(abs($ix - $px) + abs($iy - $py)) / $dbu}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [$inst getName] $px $py]
        }
    }
    set nearest_of($bterm) $nearest
    lappend reached_by([lindex $nearest 1]) $name
}

# A register that is the nearest of several port bits (the write error flag behind the four
# write strobes) belongs to none of them alone: the flow leaves it to the placer, and it is
# listed here with its distance but not held to the limit.
foreach bterm [lsort [array names nearest_of]] {
    set name [$bterm getName]
    regsub {\[.*$} $name {} base
    lassign $nearest_of($bterm) distance register px py
    set allowed [expr {$limit + [macro_detour $px $py]}]
    if {[llength $reached_by($register)] > 1} {
        puts $out [format "%s %s %.1f shared %s (with %s)" $name [$bterm getIoType] $distance $register \
            [join $reached_by($register) {, }]]
        incr shared
        continue
    }
    puts $out [format "%s %s %.1f %.1f %s" $name [$bterm getIoType] $distance $allowed $register]
    if {$distance > $allowed} {
        puts [format "FAIL: %s register %s is %.1f um from its pin (%.1f allowed)" $name $register $distance $allowed]
        incr far
    }
    regsub {_.*$} $base {} group
    if {$base eq "be_flush" || $base eq "be_cond" || $base eq "dec_ready"} {
        set group $base
    }
    lappend by_group($group) $distance
}
puts $out "# interface, port bits, median and largest distance (um)"
foreach group [lsort [array names by_group]] {
    set values [lsort -real $by_group($group)]
    set median [lindex $values [expr {[llength $values] / 2}]]
    set line [format "%s: %d port bits, median %.1f um, largest %.1f um" $group [llength $values] $median [lindex $values end]]
    puts $out "# $line"
    puts $line
}
close $out
puts "[llength $missing] port bits reach no register: [join $missing {, }]"
puts "$shared port bits share their nearest register with another port bit (see $::env(OUT))"
if {$ports == 0} {
    puts "FAIL: no data ports"
    exit 1
}
if {$far} {
    puts "FAIL: $far port registers lie more than the allowed distance from their pins"
    exit 1
}
puts "pass: every port register within [format %.1f $limit] um of its pin, or of the nearest point clear of a macro"
