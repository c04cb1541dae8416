# Early global route of the placed design, against the overflow limit per direction
# Environment: ODB, PLATFORM_DIR, FLOW_CONFIG, REPORT_DIR, LIMIT (percent of gcells)

# Layers and capacity adjustment as the flow sets them
foreach file [list $::env(PLATFORM_DIR)/config.mk $::env(FLOW_CONFIG)] {
    set config [open $file r]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|MIN_CLK_ROUTING_LAYER)\s*[:?]?=\s*(\S+)\s*$} \
                 $line -> key value]} {
            set ::env($key) $value
        }
    }
    close $config
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl

set report $::env(REPORT_DIR)/early_congestion.rpt
file delete -force $report
global_route -allow_congestion -congestion_report_file $report

# Each entry of the report is one gcell over its derated capacity in one direction.
set grid [[ord::get_db_block] getGCellGrid]
set gcells [expr {[llength [$grid getGridX]] * [llength [$grid getGridY]]}]
if {$gcells == 0} {
    puts "FAIL: early route: no gcell grid"
    exit 1
}
set over [dict create Horizontal 0 Vertical 0]
if {[file exists $report]} {
    set file [open $report r]
    foreach line [split [read $file] "\n"] {
        if {![string match "violation type:*" $line]} continue
        if {![regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
            puts "FAIL: early route: unread line in the congestion report: $line"
            exit 1
        }
        dict incr over $direction
    }
    close $file
}

# The report stops at 10,000 entries of a kind, which makes a count there a lower bound. The
# limit lies well below it.
set failed 0
foreach direction {Horizontal Vertical} {
    set count [dict get $over $direction]
    set share [expr {100.0 * $count / $gcells}]
    set bound [expr {$count >= 10000 ? "at least " : ""}]
    set text [format "%s overflow after early global route: %s%d of %d gcells, %.2f%% (limit %s%%)" \
        $direction $bound $count $gcells $share $::env(LIMIT)]
    if {$share > $::env(LIMIT)} {
        puts "FAIL: $text"
        set failed 1
    } else {
        puts "pass: $text"
    }
}
exit $failed
