# Core size from the synthesized area at the planned utilization

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        if {$twin ne "NULL"} {
            set master $twin
            incr flops
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $::plan(utilization)}]
set width [expr {$site_width * round(sqrt($core_area * $::plan(aspect)) / $site_width)}]
set height [expr {$row_height * round($width / $::plan(aspect) / $row_height)}]

# The macro rows need their channels and a middle band.
lassign [plan_master_size $::plan(bank_master)] bank_width bank_height
lassign [plan_master_size $::plan(patch_master)] patch_width
if {$width < 4 * $bank_width + 2 * $patch_width + 5 * $::plan(channel)} {
    error "floorplan: $width um is too narrow for the four bank columns, two patch RAMs and five channels"
}
if {$height - 2 * $bank_height < $::plan(min_band)} {
    error "floorplan: $height um leaves no middle band between the bank rows"
}

set margin $::plan(die_margin)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "floorplan: cells %.1f um2 (%d flops as scan flops), macros %.1f um2, core %.2f x %.2f um at %.0f%%" \
    $cell_area $flops $macro_area $width $height [expr {100 * $::plan(utilization)}]]
