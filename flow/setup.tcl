# Libraries and views for every layout stage

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Cells kept out of every stage, SLVT too until timing repair
set never_used {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}
set_dont_use [concat $never_used {*_SL}]

# Instances of a macro master, in name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc load_stage {odb} {
    read_db $odb
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::env(OUT_DIR)/$name.odb
}
