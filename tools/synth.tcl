# useq synthesis for ASAP7 (gatesyn)
# Words: NETLIST REPORT_DIR SDC RTL_FILE...

lassign $argv netlist report_dir sdc
set sources [lrange $argv 3 end]
set lib_dir $::env(ASAP7_LIB_DIR)
set macro_lib_dir $::env(ASAP7_MACRO_LIB_DIR)
file mkdir $report_dir

# Slow corner, LVT first for its time unit and flops
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
read_liberty $macro_lib_dir/fakeram7_256x256.lib
read_liberty $macro_lib_dir/fakeram7_64x256.lib

# Cells
# Scan flops come in at layout, and only flops with a scan twin may be used. Flops stay LVT,
# like the clock tree, while logic mixes all three threshold voltages.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DHL* DLL*
    DFFHQx4* DFFLQx4*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}
set_thread_count $::env(SYNTH_THREADS)

# Registers
# Registers keep their names and are never merged, so that sign-off and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Threshold voltage mix
# A leakier twin counts as this much larger, which holds SLVT near the base share.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_rtl -top useq {*}$sources
link_design

# Instantiated clock gates stay, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICGx*}]

# The repair period, if set, replaces the sign-off period.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
    set ::core_period $::env(CORE_PERIOD_PS)
}
read_sdc -read_dir /opt/signoff $sdc

# References for the equivalence check, beside the netlist; neither changes the netlist. The
# words file is the design as read, with the flops of this netlist under their names, for a
# proof register by register. The stages guide the proof against the RTL.
set equiv_base [file rootname $netlist]
file delete -force $equiv_base.stages
synthesize -words $equiv_base.words.v -stages $equiv_base.stages
write_netlist $netlist
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
