# Clock tree figures of a placed or routed database, and their limits
# Environment: ODB, SLOW_LIBS, FAST_LIBS, TYPICAL_LIBS, SDC, PLATFORM_DIR, SPEF (optional), REPORT

define_corners slow fast typical
foreach {corner libs} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner {slow fast typical} {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
set failures 0

proc note {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    note "FAIL: $text"
    incr ::failures
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Rising clock arrival at a pin at the slow corner, midway between early and late as the port
# budgets count it
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc is_macro {inst} {
    string match fakeram7_* [get_property [get_cells $inst] ref_name]
}

# Register clock pins among the startpoints of a set of pins, macros left out
proc register_clocks {pins} {
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![string match */CLK $name]} continue
        lappend found $pin
    }
    return $found
}

# Insertion delay and skew, one tree per clock
foreach clock {core_clk axi_clk} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        if {![llength [get_property $pin clocks]]} continue
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        fail "$clock reaches no register"
        continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    note [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $clock [llength $arrivals] $low $high [mean $arrivals] [expr {$high - $low}]]
    if {$low < 20} {
        fail "$clock has no tree (insertion $low ps)"
    }
}

# Port registers against the mean arrival that the port budgets count from
set port_limit 30.0
foreach {clock inputs outputs} [list \
    core_clk [get_ports {dec_valid dec_packet[*] alloc_credit[*] be_flush be_cond[*]}] \
             [get_ports {dec_ready alloc_valid[*] alloc_uop[*]}] \
    axi_clk  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}] \
             [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]] {
    set reference [mean_clock_arrival $clock slow]
    set pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {[regexp {^(.*)/D$} $name -> inst] && ![is_macro $inst]} {
            lappend pins [get_pins $inst/CLK]
        }
    }
    lappend pins {*}[register_clocks [get_fanin -to $outputs -startpoints_only -flat]]
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set offset [expr {[clock_arrival $pin] - $reference}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin [get_full_name $pin]
        }
    }
    note [format "%s port registers: %d, mean arrival %.1f ps, farthest %+.1f ps (%s)" \
        $clock [llength $pins] $reference $worst $worst_pin]
    if {abs($worst) > $port_limit} {
        fail [format "%s port register %s is %+.1f ps from the mean, over %.0f ps" $clock $worst_pin $worst $port_limit]
    }
}

# SRAM clock pins against the registers that drive their inputs, which they should lead by about 50 ps
set lead_min 30.0
set lead_max 70.0
set macro_hold_buffers {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
    set name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set inputs [lmap pin $inputs { if {[get_property $pin lib_pin_name] eq "clk"} continue; set pin }]
    set drivers [lmap pin [register_clocks [get_fanin -to $inputs -startpoints_only -flat]] { clock_arrival $pin }]
    set macro_clock [clock_arrival [get_pins $name/clk]]
    set lead [expr {[mean $drivers] - $macro_clock}]
    set buffers 0
    foreach cell [get_fanin -to $inputs -only_cells -flat] {
        if {[string match hold* [get_full_name $cell]]} {
            incr buffers
            dict set macro_hold_buffers [get_full_name $cell] 1
        }
    }
    note [format "%s: clock %.1f ps, %d driving registers at %.1f ps, leads by %.1f ps, %d hold buffers on its inputs" \
        $name $macro_clock [llength $drivers] [mean $drivers] $lead $buffers]
    if {$lead < $lead_min || $lead > $lead_max} {
        fail [format "%s clock leads its input registers by %.1f ps, outside %.0f to %.0f ps" $name $lead $lead_min $lead_max]
    }
}

# Slew at the SRAM clock pins at the typical corner, held to the registers' clock slew limit
set macro_slew_limit 60.0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
    set pin [get_pins [get_full_name $macro]/clk]
    with_output_to_variable text [list report_slews -scenes typical -digits 1 $pin]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] "\n"] end]]
    if {[llength $values] != 4} {
        fail "no slew read at [get_full_name $pin]"
        continue
    }
    set slew [tcl::mathfunc::max {*}$values]
    note [format "%s: clock pin slew %.1f ps at the typical corner" [get_full_name $macro] $slew]
    if {$slew > $macro_slew_limit} {
        fail [format "%s clock pin slew %.1f ps at the typical corner, over %.0f ps" [get_full_name $macro] $slew $macro_slew_limit]
    }
}

# Hold at the fast corner
set register_hold [worst_slack -min -corner fast]
set hold_buffers [llength [get_cells -hierarchical hold*]]
note [format "hold at the fast corner: worst %.1f ps, %d hold buffers, %d of them on SRAM inputs" \
    $register_hold $hold_buffers [dict size $macro_hold_buffers]]

close $report
if {$failures} {
    puts "FAIL: $failures clock checks failed"
    exit 1
}
puts "PASS: clock trees"
