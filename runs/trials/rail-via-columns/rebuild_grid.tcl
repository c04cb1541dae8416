# Rebuilds the power grid of a loaded database from another grid script, for trials only.
# Environment: PDN (grid script), POST (optional script run after the grid), FLOW_SCRIPTS
# (the flow's scripts folder, for the M7 reservation, which is taken off and put back).
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set n 0
foreach ob [$block getObstructions] {
    if {[[$ob getBBox] getTechLayer] eq $m7} {
        odb::dbObstruction_destroy $ob
        incr n
    }
}
puts "removed $n M7 obstructions"
pdngen -ripup
source $::env(PDN)
pdngen
if {[info exists ::env(POST)] && $::env(POST) ne ""} {
    source $::env(POST)
}
source [file join $::env(FLOW_SCRIPTS) m7_reserve.tcl]
