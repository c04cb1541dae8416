# Wires across the band by source, to find what crowds the global route
# Environment: ODB (a global-route or later database), CUTS (x positions in um), and RPT, a
# congestion report of the global router, optional.
# For each cut, counts the signal nets whose pins lie on both sides of it; with RPT, counts the
# nets named on its congested gcell edges. A net is named by its source: a port, a macro, or the
# register or cell behind any buffers and inverters that drive it.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc source_of {net depth} {
    global source_memo
    if {[info exists source_memo($net)]} {
        return $source_memo($net)
    }
    set name "undriven"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set name "port:[regsub {\[.*} [$bterm getName] {}]"
        }
    }
    if {$name eq "undriven"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                set name "macro:[regsub -all {\\} [$inst getName] {}]"
            } elseif {$depth < 30 && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set name [source_of [$input getNet] [expr {$depth + 1}]]
                    }
                }
            } else {
                set inst_name [regsub -all {\\} [$inst getName] {}]
                if {[regexp {^(u_\w+(\.u_\w+)?)\.(\w+?)(_q)?[\[$.]} $inst_name -> unit - register]} {
                    set name "$unit.$register"
                } elseif {[regexp {^(u_\w+)} $inst_name -> unit]} {
                    set name "$unit:[regsub {_ASAP7.*} $master {}]"
                } else {
                    set name "cell:[regsub {_ASAP7.*} $master {}]"
                }
            }
            break
        }
    }
    set source_memo($net) $name
    return $name
}

proc print_counts {title var_name} {
    upvar 1 $var_name counts
    set rows {}
    set total 0
    foreach key [array names counts] {
        lappend rows [list $key $counts($key)]
        incr total $counts($key)
    }
    puts "$title, total $total:"
    foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 11] {
        puts [format "  %6d  %s" [lindex $row 1] [lindex $row 0]]
    }
}

foreach cut $::env(CUTS) {
    array unset crossing
    array set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        }
        if {[llength $xs] < 2} continue
        set xs [lsort -real $xs]
        if {[lindex $xs 0] < $cut && [lindex $xs end] > $cut} {
            incr crossing([source_of $net 0])
        }
    }
    print_counts "nets across x = $cut um" crossing
}

if {[info exists ::env(RPT)] && $::env(RPT) ne ""} {
    set file [open $::env(RPT)]
    set text [read $file]
    close $file
    array set congested {}
    set missing 0
    foreach {line names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach token $names {
            if {![regexp {^net:(.*)$} $token -> net_name]} continue
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                incr missing
                continue
            }
            incr congested([source_of $net 0])
        }
    }
    if {![array size congested]} {
        error "crossings_by_source: no nets read from $::env(RPT)"
    }
    print_counts "nets on congested gcell edges of [file tail $::env(RPT)] (not found: $missing)" congested
}
