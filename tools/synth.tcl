# Synthesis of afu at the slow corner

# Output folder, SDC, then the RTL sources in order
lassign $argv out sdc
set sources [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

set_thread_count $::env(THREADS)

# Libraries
# The first Liberty file sets the units (ps, fF), so the fakerams, in ns and pF, come last.
foreach vt {L R} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

# Weak drives and the scan flops stay out. DFFHQx4 has no scan twin, and the flop swap after the
# floorplan needs a DFFHQN for every register.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Registers as written
# Keeping every register by name lets the equivalence and rtl checks pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top afu {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/synth_stages
report_results
stat
write_netlist $out/synth.v
