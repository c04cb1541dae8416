# Trial only, appended to flow/scripts/pdn.tcl (it uses that script's variables): soft
# placement blockages at half density, 0.4 um either side of each M5 strap pair's column.
# As hard blockages they stop detailed placement on the taps beneath them.
set core [$block getCoreArea]
set n 0
for {set x [expr {$core_x0 + $m5_offset}]} {$x < double([$core xMax]) / $dbu} {set x [expr {$x + $m5_pitch}]} {
    set x1 [expr {round(($x - 0.4) * $dbu)}]
    set x2 [expr {round(($x + 3 * $m7_pitch + $m5_width + 0.4) * $dbu)}]
    set b [odb::dbBlockage_create $block $x1 [$core yMin] $x2 [$core yMax]]
    $b setMaxDensity 50
    $b setSoft
    incr n
}
puts "strap column strips: $n"
