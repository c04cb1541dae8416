# Power grid from the M1 and M2 rails to the M9 pins, with no strap on M7

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps repeat every 84 M7 tracks, a multiple of three, and their centres fall midway
# between two M7 tracks. Every M7 landing pad then covers the same two tracks of each group of
# three, which leaves the third free for the reservation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_origin [expr {double([lindex [$m7_grid getGridPatternX 0] 0]) / $dbu}]
set m7_pitch [expr {double([lindex [$m7_grid getGridPatternX 0] 2]) / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m5_width 0.12
set m5_pitch [expr {84 * $m7_pitch}]
set first_track [expr {ceil(($core_x0 + 0.3 - $m7_origin) / $m7_pitch)}]
set m5_offset [expr {$m7_origin + ($first_track + 0.5) * $m7_pitch - $m5_width / 2 - $core_x0}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {3 * $m7_pitch - $m5_width}] \
    -pitch $m5_pitch -offset $m5_offset
# Over the macros M6 is the only horizontal signal layer, since they block M1 to M4, so its
# straps stand 10.8 um apart. At 5.4 um they took a seventh of its tracks.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened to the deck's via spacing on V6 and V8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: the M5 straps cross them and land on their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram7_256x256 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
