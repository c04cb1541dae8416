# Picture of a placed or routed DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF_FILE)

# Display controls need the GUI, so the grid and the M7 reservation leave this copy to show the cells.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
# Macros labelled by role, the patch RAMs as P0 and P1 to fit their width
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d)} $name -> index]} {
        $inst rename "bank $index"
    } elseif {[regexp {g_patch\\?\[(\d)} $name -> index]} {
        $inst rename "P$index"
    }
}

set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_FILE)
