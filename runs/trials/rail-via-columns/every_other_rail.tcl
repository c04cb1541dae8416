# Trial only. Keeps each rail's via stack to the core M5 straps of its net at every other strap, staggered
# from rail to rail of the net, so that a strap's column blocks half as many M4 tracks.
set block [ord::get_db_block]
set row_h 270
set removed 0
set kept 0
foreach netname {VDD VSS} {
    set net [$block findNet $netname]
    set bottom {}
    set upper {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set bl [[$via getBottomLayer] getName]
            set tl [[$via getTopLayer] getName]
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$bl eq "M2" && $tl eq "M3"} { lappend bottom [list $x $y $sbox] }
            if {($bl eq "M3" && $tl eq "M4") || ($bl eq "M4" && $tl eq "M5")} { lappend upper [list $x $y $sbox] }
        }
    }
    set xs {}; set ys {}
    foreach b $bottom { lappend xs [lindex $b 0]; lappend ys [expr {round(double([lindex $b 1]) / $row_h)}] }
    set xs [lsort -integer -unique $xs]; set ys [lsort -integer -unique $ys]
    set xi {}; set i 0; foreach x $xs { dict set xi $x $i; incr i }
    set yi {}; set i 0; foreach y $ys { dict set yi $y $i; incr i }
    set drop {}
    foreach b $bottom {
        lassign $b x y sbox
        set r [expr {round(double($y) / $row_h)}]
        if {([dict get $xi $x] + [dict get $yi $r]) % 2} {
            dict set drop "$x,$r" 1
            odb::dbSBox_destroy $sbox
            incr removed
        } else { incr kept }
    }
    foreach u $upper {
        lassign $u x y sbox
        set r [expr {round(double($y) / $row_h)}]
        foreach xr $xs {
            if {abs($x - $xr) < 200} {
                if {[dict exists $drop "$xr,$r"]} { odb::dbSBox_destroy $sbox; incr removed }
                break
            }
        }
    }
}
puts "rail via stacks: kept $kept, removed $removed vias"
