# Pins by interface, each group spread evenly along its own stretch of edge

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_x1 [expr {double([$die xMax]) / $dbu}]
set ::die_y1 [expr {double([$die yMax]) / $dbu}]
set core_box [plan_core_box]
set columns [plan_columns $core_box]

# Bus bits in index order, then single ports
proc port_list {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> index
                lappend found [list [expr {[info exists index] ? $index : 0}] $name]
                unset -nocomplain index
            }
        }
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
    }
    return $names
}

# Pins on tracks between two points of one edge
proc spread_pins {names edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    set at [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west  { set layer M4; set location [list 0 $at] }
            east  { set layer M4; set location [list $::die_x1 $at] }
            south { set layer M5; set location [list $at 0] }
            north { set layer M5; set location [list $at $::die_y1] }
        }
        if {$layer eq "M4"} {
            set size {0.192 0.024}
        } else {
            set size {0.024 0.192}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# Decode, west edge below patch RAM 1 in the northwest corner
lassign [plan_master_size $::plan(patch_master)] patch_width patch_height
set decode_top [expr {[lindex $core_box 3] - $patch_height - 6.0}]
spread_pins [port_list {dec_valid dec_ready dec_packet*}] west [expr {0.05 * $::die_y1}] $decode_top

# Allocation, east edge above patch RAM 0 in the southeast corner, so that every output register
# can stand beside its pin
set allocation_bottom [expr {[lindex $core_box 1] + $patch_height + 4.0}]
spread_pins [port_list {alloc_credit* alloc_valid* alloc_uop*}] east $allocation_bottom [expr {0.95 * $::die_y1}]

# AXI4-Lite, west part of the south edge under the AXI logic
spread_pins [port_list {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}] south \
    [expr {0.02 * $::die_x1}] [expr {[lindex $columns 0 0] - 2.0}]

# Clocks and resets under the middle channel
lassign [lindex $columns 2] channel_x0 channel_x1
spread_pins [port_list {core_clk core_rst_n axi_clk axi_rst_n}] south $channel_x0 $channel_x1

# Condition flags under the next channel east, so that their registers climb it to the band
lassign [lindex $columns 3] channel_x0 channel_x1
spread_pins [port_list {be_cond*}] south $channel_x0 $channel_x1

# The flush pin sits at the east end, near the output registers that it clears.
spread_pins [port_list {be_flush}] south [expr {0.96 * $::die_x1}] [expr {0.98 * $::die_x1}]

# Scan, north edge
spread_pins [port_list {scan_en scan_mode scan_in* scan_out*}] north [expr {0.30 * $::die_x1}] [expr {0.70 * $::die_x1}]

set unplaced [lmap bterm [$block getBTerms] { if {[llength [$bterm getBPins]]} continue; $bterm getName }]
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced {, }]"
}
