# Hand-off views of one corner: parasitics and timing model, with the abstract at the slow corner
# Environment: CORNER, LIBS, ODB, SDC, RCX_RULES, VIEWS_DIR, VIEWS_WORK, ABSTRACT (1 at one corner)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics
# ASAP7 has one set of extraction rules, so every corner's SPEF comes from the same rules.
set corner $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/useq_$corner.spef
read_spef $::env(VIEWS_DIR)/useq_$corner.spef

# Timing model
# The model would carry the clock ports' source latency inside its arcs, so it is set to 0.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name useq_$corner -cell_name useq $::env(VIEWS_DIR)/useq_$corner.lib

# Abstract

# Lines of a LEF, with the first and last line of one layer's obstructions
proc obstruction_lines {path layer} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set start [lsearch -regexp $lines {^\s*OBS\s*$}]
    if {$start < 0} {
        error "$path: no OBS section"
    }
    set first [lsearch -regexp -start $start $lines "^\\s*LAYER $layer ;\\s*\$"]
    if {$first < 0} {
        error "$path: no $layer obstruction"
    }
    set last [lsearch -regexp -start [expr {$first + 1}] $lines {^\s*(LAYER|END)\M}]
    return [list $lines $first [expr {$last - 1}]]
}

if {$::env(ABSTRACT)} {
    # The reserved M7 tracks belong to the core, so their obstructions are dropped here. The
    # database is never written back, so the layout keeps them.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dropped 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr dropped
        }
    }
    puts "abstract: $dropped reserved M7 tracks left open"

    # Every layer but M7 is closed over the whole block. M7 keeps its own shapes as drawn, since
    # at any bloat they would grow over the reserved tracks between them.
    set closed $::env(VIEWS_WORK)/useq_closed.lef
    set drawn $::env(VIEWS_WORK)/useq_drawn.lef
    write_abstract_lef -bloat_occupied_layers $closed
    write_abstract_lef -bloat_factor 0 $drawn

    lassign [obstruction_lines $closed M7] lines first last
    lassign [obstruction_lines $drawn M7] drawn_lines drawn_first drawn_last
    set lines [lreplace $lines $first $last {*}[lrange $drawn_lines $drawn_first $drawn_last]]
    set file [open $::env(VIEWS_DIR)/useq.lef w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    file delete $closed $drawn
    puts "abstract: [expr {$drawn_last - $drawn_first}] M7 rectangles as drawn"
}
