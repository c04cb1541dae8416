# Trial only, after a global route in the same session: reroute the nets that cross
# overflowed gcell edges, a few rounds. Environment: OUT (folder of the reports), ROUNDS.
proc overflow_nets {rpt} {
    set f [open $rpt r]; set text [read $f]; close $f
    set nets {}
    foreach {- list} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach item $list { if {[string match net:* $item]} { dict set nets [string range $item 4 end] 1 } }
    }
    return [dict keys $nets]
}
set block [ord::get_db_block]
for {set round 1} {$round <= $::env(ROUNDS)} {incr round} {
    set nets [overflow_nets $::env(OUT)/congestion.rpt]
    if {$round > 1} { set nets [overflow_nets $::env(OUT)/congestion_r[expr {$round-1}].rpt] }
    puts "round $round: [llength $nets] nets in overflowed gcells"
    if {[llength $nets] == 0} break
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net isDoNotTouch]} continue
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isDoNotTouch]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
    }
    global_route -end_incremental -congestion_report_file $::env(OUT)/congestion_r$round.rpt
}
