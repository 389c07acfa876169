# Scan flop swap

source flow/setup.tcl
load_stage $::env(OUT_DIR)/pdn.odb

# The router has no scan insertion, so every DFFHQN is replaced on the database by the SDFH of the
# same drive and Vt, under the same name. SI stays open until the chains are stitched after global
# placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach term {D CLK QN} {
        lappend connections $term [[$inst findITerm $term] getNet]
    }

    $inst rename ${name}_plain
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {term net} $connections {
        [$scan_flop findITerm $term] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan flops: $swapped"

global_connect
save_stage scan
