# Placed design (DEF_FILE) and flow settings (FLOW_CONFIG) against the floorplan and scan targets

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc check {condition label} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $label"
        incr ::passed
    } else {
        puts "FAIL: $label"
        incr ::failed
    }
}

proc um {value} {
    expr {$value / $::dbu}
}

# Outline and utilization
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set aspect [expr {$core_width / $core_height}]
set utilization [expr {100 * $area / ($core_width * $core_height)}]
check {$aspect > 1.4 && $aspect < 1.6} [format "outline %.1f x %.1f um, aspect %.2f (3:2)" $core_width $core_height $aspect]
check {$utilization >= 46 && $utilization <= 51} [format "utilization %.1f%% (48%% at the floorplan)" $utilization]

# Macros: banks in rows on the south and north edges, facing west (MX south, R0 north) or east
# (R180 south, MY north), the two banks of a column facing the same way; patch RAM 0 at the
# east end of the south row, patch RAM 1 in the northwest corner facing east (MY)
set banks [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue; set inst }]
set patches [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue; set inst }]
check {[llength $banks] == 8 && [llength $patches] == 2} "8 store banks and 2 patch RAMs"
set flush [expr {round(0.1 * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set faces_east [expr {[$inst getOrient] in {MY R180}}]
    set is_bank [expr {[[$inst getMaster] getName] eq "fakeram7_256x256"}]
    if {[$box yMin] - [$core yMin] <= $flush} {
        if {$is_bank} {
            check {[$inst getOrient] in {MX R180}} "$name on the south edge, mirrored (MX) or turned (R180), [$inst getOrient]"
        } else {
            check {[$inst getOrient] eq "MX"} "$name on the south edge, mirrored (MX)"
        }
    } elseif {[$core yMax] - [$box yMax] <= $flush} {
        if {!$is_bank} {
            check {$faces_east && [$box xMin] - [$core xMin] <= $flush} "$name on the north edge facing east (MY), flush with the west edge"
        } else {
            check {[$inst getOrient] in {R0 MY}} "$name on the north edge, upright (R0) or mirrored (MY), [$inst getOrient]"
        }
    } else {
        check 0 "$name flush with the south or north core edge"
    }
    set halo [$inst getHalo]
    check {$halo ne "NULL" && [$halo xMin] >= 2 * $dbu - 1} "$name has a halo of 2 um"
    if {$faces_east} {
        set channel_x0 [$box xMax]
        set channel_x1 [expr {[$box xMax] + round(17.0 * $dbu)}]
        set side east
    } else {
        set channel_x0 [expr {[$box xMin] - round(17.0 * $dbu)}]
        set channel_x1 [$box xMin]
        set side west
    }
    set blocked 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMax] > $channel_x0 && [$other_box xMin] < $channel_x1 &&
            [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            set blocked 1
        }
    }
    check {!$blocked && $channel_x0 >= [$core xMin] && $channel_x1 <= [$core xMax]} \
        "$name has a free channel of 17 um or more on its $side (pin) side"
}
foreach inst $banks {
    foreach other $banks {
        if {[$other getName] <= [$inst getName] || [[$other getBBox] xMin] != [[$inst getBBox] xMin]} continue
        set east [lmap bank [list $inst $other] { expr {[$bank getOrient] in {MY R180}} }]
        check {[lindex $east 0] == [lindex $east 1]} "[$inst getName] and [$other getName] in one column face the same way"
    }
}
set east_bank [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] xMax }]]
set west_bank [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] xMin }]]
set east_patches [lmap inst $patches {
    set box [$inst getBBox]
    if {!([$box xMin] > $east_bank && [$core xMax] - [$box xMax] <= $flush)} continue
    set inst
}]
set west_patches [lmap inst $patches {
    set box [$inst getBBox]
    if {!([$box xMax] < $west_bank && [$box xMin] - [$core xMin] <= $flush && [$inst getOrient] eq "MY")} continue
    set inst
}]
check {[llength $east_patches] == 1 && [llength $west_patches] == 1} \
    "one patch RAM closes a row at the east edge and one stands in the northwest corner"

# Keep-outs: no cell inside a macro or its halo once legalized. Global placement leaves some
# cells there, so a copy in memory is legalized first.
set legalized [expr {![catch {detailed_placement} message]}]
check {$legalized} "cells legalize around the macros"
set inside 0
foreach inst $cells {
    if {[$inst isFixed]} continue
    set cell_box [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [$macro getHalo]
        if {[$cell_box xMax] > [$box xMin] - [$halo xMin] && [$cell_box xMin] < [$box xMax] + [$halo xMax] &&
            [$cell_box yMax] > [$box yMin] - [$halo yMin] && [$cell_box yMin] < [$box yMax] + [$halo yMax]} {
            incr inside
            break
        }
    }
}
check {$inside == 0} "no cell inside a macro or its halo ($inside found)"
set halo_blockages 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        incr halo_blockages
    }
}
check {$halo_blockages >= [llength $macros]} "hard blockages over the macro halos ($halo_blockages)"
# Every macro's pin channel keeps the placer's logic out by a soft blockage, checked 5 um from
# the pin edge, level with the middle of the macro
set uncovered {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set x [expr {[$box xMax] + round(5.0 * $dbu)}]
    } else {
        set x [expr {[$box xMin] - round(5.0 * $dbu)}]
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] <= $x && $x <= [$area xMax] && [$area yMin] <= $y && $y <= [$area yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend uncovered [$inst getName]
    }
}
check {![llength $uncovered]} "soft blockages in the pin channels of all [llength $macros] macros (uncovered: $uncovered)"

# Pins by interface and edge
proc pin_spot {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        return ""
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}

proc edge_of {spot} {
    lassign $spot x y
    set die [$::block getDieArea]
    set margin [expr {round(0.5 * $::dbu)}]
    if {$x <= [$die xMin] + $margin} { return west }
    if {$x >= [$die xMax] - $margin} { return east }
    if {$y <= [$die yMin] + $margin} { return south }
    if {$y >= [$die yMax] - $margin} { return north }
    return inside
}

proc group_pins {pattern} {
    lmap bterm [$::block getBTerms] { if {![string match $pattern [$bterm getName]]} continue; $bterm getName }
}

proc check_group {label patterns edge from to} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[group_pins $pattern]
    }
    set wrong {}
    set places {}
    set die [$::block getDieArea]
    foreach name $names {
        set spot [pin_spot $name]
        if {$spot eq "" || [edge_of $spot] ne $edge} {
            lappend wrong $name
            continue
        }
        if {$edge in {south north}} {
            set share [expr {double([lindex $spot 0] - [$die xMin]) / ([$die xMax] - [$die xMin])}]
        } else {
            set share [expr {double([lindex $spot 1] - [$die yMin]) / ([$die yMax] - [$die yMin])}]
        }
        if {$share < $from || $share > $to} {
            lappend wrong $name
        }
        lappend places $share
    }
    check {[llength $names] > 0 && ![llength $wrong]} \
        "$label: [llength $names] pins on the $edge edge between [expr {round(100 * $from)}]% and [expr {round(100 * $to)}]% [lrange $wrong 0 2]"
    set places [lsort -real $places]
    if {[llength $places] > 2} {
        set gaps {}
        for {set k 1} {$k < [llength $places]} {incr k} {
            lappend gaps [expr {[lindex $places $k] - [lindex $places [expr {$k - 1}]]}]
        }
        set least [tcl::mathfunc::min {*}$gaps]
        set most [tcl::mathfunc::max {*}$gaps]
        check {$least > 0 && $most < 1.5 * $least + 0.002} "$label pins spread evenly"
    }
}

check_group decode {dec_*} west 0.0 1.0
check_group allocation {alloc_*} east 0.0 1.0
check_group AXI4-Lite {s_axi_*} south 0.0 0.4
check_group "clocks and resets" {core_clk core_rst_n axi_clk axi_rst_n} south 0.35 0.65
check_group "condition flags" {be_cond*} south 0.0 1.0
check_group flush {be_flush} south 0.9 1.0
check_group scan {scan_*} north 0.0 1.0

# Routing layers and the M7 reservation
set settings [dict create]
set config [open $::env(FLOW_CONFIG) r]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
check {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"} \
    "signal routing layers M2 to M7 in the flow settings"
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                incr high
            }
        }
    }
}
check {$high == 0} "no signal pin above M7"
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks 0
for {set pattern 0} {$pattern < [$grid getNumGridPatternsX]} {incr pattern} {
    incr tracks [lindex [$grid getGridPatternX $pattern] 1]
}
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set reserved [lsort -integer $reserved]
set steps [lsort -unique [lmap a [lrange $reserved 0 end-1] b [lrange $reserved 1 end] { expr {$b - $a} }]]
set pitch [lindex [$grid getGridPatternX 0] 2]
check {abs([llength $reserved] - $tracks / 3.0) <= 1 && $steps eq [list [expr {3 * $pitch}]]} \
    "one M7 track in three reserved over the whole height ([llength $reserved] of $tracks)"

# Power metal on reserved M7 tracks
# A via stack's M7 landing pad must keep the wire spacing from every reserved track, so that the
# core's wires passing over the block find the track whole.
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set reserved_set [dict create]
foreach x $reserved {
    dict set reserved_set $x 1
}
set m7_origin [lindex [$grid getGridPatternX 0] 0]
set power_shapes 0
set blocking 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set spans {}
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set via_x [lindex [$sbox getViaXY] 0]
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $m7} {
                        lappend spans [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
                    }
                }
            } elseif {[$sbox getTechLayer] eq $m7} {
                lappend spans [list [$sbox xMin] [$sbox xMax]]
            }
            foreach span $spans {
                lassign $span x0 x1
                incr power_shapes
                set first [expr {int(ceil(double($x0 - $keep_out - $m7_origin) / $pitch))}]
                set last [expr {int(floor(double($x1 + $keep_out - $m7_origin) / $pitch))}]
                for {set track $first} {$track <= $last} {incr track} {
                    set x [expr {$m7_origin + $track * $pitch}]
                    if {[dict exists $reserved_set $x] && $x0 < $x + $keep_out && $x1 > $x - $keep_out} {
                        incr blocking
                        break
                    }
                }
            }
        }
    }
}
check {$power_shapes > 0 && $blocking == 0} \
    "no power shape on or beside a reserved M7 track ($blocking of $power_shapes M7 power shapes)"

# Scan chains
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        set iterm [$source findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$source findITerm A] }
    }
    return ""
}

# Scan inputs and scan_out ports reached from a net, through buffers and the inverter pairs of repair
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $found
}

# A flop whose data cone, within three cells, starts at a flop of another clock may be a
# synchronizer's first stage.
proc first_stage {inst} {
    set domain [clock_port $inst]
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[$source findITerm CLK] ne "NULL"} {
                    if {[clock_port $source] ne $domain} { return 1 }
                    continue
                }
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}

# The synchronizer wrappers name their first register first_stage, and synthesis keeps register
# names. Their data pins come through logic that merges the scan-mode bypass, so the cone
# alone does not tell a reset synchronizer's first stage.
proc named_first_stage {inst} {
    string match {*.first_stage*} [$inst getName]
}

set scan_flops [lmap inst $cells { if {![string match SDF* [[$inst getMaster] getName]]} continue; set inst }]
set plain_flops [lmap inst $cells { if {![regexp {^DFF} [[$inst getMaster] getName]]} continue; set inst }]
set chained 0
set chains 0
set mixed {}
set broken {}
set wrong_clock {}
set sync_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken $chain
        continue
    }
    set domains {}
    set net [$port getNet]
    set length 0
    set ended ""
    while {$length <= [llength $scan_flops]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        lassign [lindex $loads 0] kind what
        if {$kind eq "port"} {
            set ended $what
            break
        }
        lappend domains [clock_port $what]
        set last $what
        incr length
        set net [[$what findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$ended ne "scan_out\[$chain\]" || !$length} {
        lappend broken $chain
        continue
    }
    incr chains
    incr chained $length
    if {[llength [lsort -unique $domains]] != 1 || [lindex $domains 0] eq ""} {
        lappend mixed $chain
    }
    if {[lindex $domains 0] ne [expr {$chain < 7 ? "core_clk" : "axi_clk"}]} {
        lappend wrong_clock $chain
    }
    if {[first_stage $last] || [named_first_stage $last]} {
        lappend sync_ends $chain
    }
}
check {$chains == 8 && ![llength $broken]} "8 scan chains from scan_in to scan_out (broken: $broken)"
check {![llength $mixed]} "every chain on one clock (mixed: $mixed)"
check {![llength $wrong_clock]} "chains 0 to 6 on core_clk, chain 7 on axi_clk (wrong: $wrong_clock)"
check {![llength $sync_ends]} "no chain ends on a synchronizer's first stage ($sync_ends)"
check {$chained == [llength $scan_flops] && [llength $scan_flops] > 0} \
    "all [llength $scan_flops] scan flops on a chain ($chained chained)"
set plain_names [lmap inst $plain_flops { [$inst getMaster] getName }]
check {[llength [lsearch -all -inline -not -glob $plain_names DFFASRHQN*]] == 0} \
    "flops outside the chains are reset synchronizer flops only ([llength $plain_flops])"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
