# Every flop with a scan twin becomes that twin, its enable on scan_en

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan: no net on port scan_en"
}
set enable_net [$enable_port getNet]

# scan_replace crashes on ASAP7, so the database is edited instead.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
        if {[regexp {^DFF} $name]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
        lappend kept [$inst getName]
        continue
    }

    set inst_name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        set iterm [$inst findITerm $term]
        dict set nets $term [$iterm getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    $scan_flop setDoNotTouch $dont_touch
    incr swapped
}

puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept without scan ([join [lrange $kept 0 3] {, }])"
