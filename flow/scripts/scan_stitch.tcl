# Scan chains by location after a first global placement, and the scan_en buffer tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# First global placement, for the flops' locations
if {![all_pins_placed]} {
    error "scan: pins must be placed before the first global placement"
}
global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A flop whose data cone, within three cells, starts at a flop of the other clock may be a
# synchronizer's first stage.
proc first_stage {inst domain} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set clock [$source findITerm CLK]
                if {$clock ne "NULL"} {
                    if {[clock_source $clock] ne $domain} {
                        return 1
                    }
                    continue
                }
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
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

set domains [dict create core_clk {} axi_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} {
        error "scan: [$inst getName] is clocked from '$domain'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $domain [list $x $y $inst]
}

# Strips of equal flop count, west to east, each walked in serpentine bands of 10 um
proc order_strip {flops} {
    set band [expr {round(10.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set order {}
    set forward 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set forward [expr {!$forward}]
    }
    return $order
}

proc split_chains {flops count} {
    set flops [lsort -integer -index 0 $flops]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        lappend chains [order_strip [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]]
    }
    return $chains
}

# Chains 0 to 6 take the core_clk flops and chain 7 the axi_clk flops, so no chain mixes clocks.
# The reset synchronizer flops have no scan twin and stay out.
set chains [concat [split_chains [dict get $domains core_clk] [expr {$chain_count - 1}]] \
                   [split_chains [dict get $domains axi_clk] 1]]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Stitching. SDFH has only QN, so every stage of a chain inverts.
set chain_index 0
foreach chain $chains domain [concat [lrepeat [expr {$chain_count - 1}] core_clk] axi_clk] {
    set flops [lmap flop $chain { lindex $flop 2 }]
    if {![llength $flops]} {
        error "scan: chain $chain_index has no flops"
    }
    # No chain may end on a synchronizer's first stage.
    set last [expr {[llength $flops] - 1}]
    for {set k $last} {$k >= 0 && ([first_stage [lindex $flops $k] $domain] ||
                                    [named_first_stage [lindex $flops $k]])} {incr k -1} {}
    if {$k < 0} {
        error "scan: chain $chain_index holds only synchronizer stages"
    }
    if {$k != $last} {
        set flops [concat [lrange $flops 0 [expr {$k - 1}]] [lrange $flops [expr {$k + 1}] end] [list [lindex $flops $k]]]
    }

    set previous [port_net "scan_in\[$chain_index\]"]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net [$flop findITerm QN]]
    }

    # The tie cell that held scan_out low goes.
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$tie_net getITerms]]} {
            odb::dbNet_destroy $tie_net
        }
    }
    $out_port connect $previous
    puts "scan: chain $chain_index, $domain, [llength $flops] flops"
    incr chain_index
}

# scan_en tree: a buffer for each 24 um bin of enable pins, and one for each group of 4 x 4 bins
proc build_tree_level {loads bin_um buffer_master prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {round($bin_um * $dbu)}]
    set bins [dict create]
    foreach load $loads {
        lassign $load x y iterm
        dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $load
    }
    set drivers {}
    set index 0
    foreach key [lsort [dict keys $bins]] {
        set members [dict get $bins $key]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set buffer [odb::dbInst_create $block $buffer_master "${prefix}_$index"]
        set net [odb::dbNet_create $block "${prefix}_net_$index"]
        [$buffer findITerm Y] connect $net
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $drivers
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend loads [list $x $y $iterm]
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaves [build_tree_level $loads 24.0 $buffer_master scan_en_leaf]
set trunks [build_tree_level $leaves 96.0 $buffer_master scan_en_trunk]
foreach trunk $trunks {
    set iterm [lindex $trunk 2]
    $iterm disconnect
    $iterm connect $enable_net
}
puts "scan: scan_en drives [llength $trunks] trunk buffers, [llength $leaves] leaf buffers and [llength $loads] enable pins"
