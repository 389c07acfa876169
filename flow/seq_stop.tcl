# Release 1.3: the sequence-number stop, as an ECO on release 1.2's routed database
#
# The entry stage gets a stop term (entry_stopped in the set-up unit): all ones in the sequence bits
# that the entry's format carries, on a transmit packet. It goes into the bypass register's input,
# and it keeps the old number in place of the incremented one in the sequence half of the
# write-back that loads the SA table's pending and forward registers. Every net is found from the
# registers that the change touches, which keep their names through synthesis and layout.
#
# New cells in free sites, with every cell of release 1.2 locked: the write-back needs 32
# multiplexers and 32 ORs, and the spare clusters near the set-up logic and the SA table hold 20 AO22
# (runs, "Sequence-number stop, ECO trials on release 1.2").

source flow/load_routed.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set before [list [worst_slack -max] [worst_slack -min]]
puts [format "seq stop: before setup %.1f ps, hold %.1f ps (every scene)" {*}$before]

# Start of each cell and its wires, to count what the change touches
proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }
}
proc net_wires {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        append data [$wire getOpcode $index] " " [$wire getData $index] ";"
    }
    zlib crc32 $data
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_wires {}
foreach net [signal_nets] {
    dict set start_wires [$net getName] [net_wires $net]
}

# Fill goes out so that the new cells find sites. It is laid again after routing, and its names
# follow its sites, so only the fill under the new cells changes.
remove_fillers
global_route -start_incremental

# Nets by query
# The database keeps the brackets of bus registers escaped, as the DEF writes them.
proc register_pin {register pin} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $register]]
    if {$inst eq "NULL"} {
        error "seq stop: no register $register"
    }
    return [$inst findITerm $pin]
}

# Logic value at a register's data pin: the net furthest back through the buffers, hold cells and
# inverters that repair put in front of the pin that still carries the value uninverted
proc logic_net {register} {
    set net [[register_pin $register D] getNet]
    set found $net
    set inverted 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "seq stop: $register/D has no driver"
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|HB|INV)} [$master getName]]} break
        if {[string match INV* [$master getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {!$inverted} {
            set found $net
        }
    }
    return $found
}

proc inverted_output {register} {
    [register_pin $register QN] getNet
}

set setup u_back_end.u_setup
set table u_back_end.u_sa_table

# The entry stage's sequence bits (seq_f's data) and the packet's direction (dir_f's data)
set seq {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend seq [logic_net "$setup.seq_f\[$bit\]\$_DFF_P_"]
}
set dir [logic_net "$setup.dir_f\$_DFF_P_"]

# Registers that the entry comes from
# The entry stage takes the early-read entry (peek_entry) on a peek take and the lookup result
# otherwise. The lookup result is the forward register (forward_entry) where its index matches the
# read, and otherwise the output register of the bank that the read's index bit 0 picks. The
# multiplexers that pick among them come last on the sequence bits (about 1,000 ps at SS), so the
# stop term is worked out on each register from its inverted outputs and the one-bit results are
# picked, by selects built anew from registers.
set sources {peek forward bank_0 bank_1}
set source_register(peek) $table.peek_entry
set source_register(forward) $table.forward_entry
set source_register(bank_0) "$table.g_bank\[0\].u_bank.rdata"
set source_register(bank_1) "$table.g_bank\[1\].u_bank.rdata"
foreach source $sources {
    set source_seq_low($source) {}
    for {set bit 64} {$bit < 128} {incr bit} {
        lappend source_seq_low($source) [inverted_output "$source_register($source)\[$bit\]\$_DFF_P_"]
    }
    set source_format_low($source) [lmap bit {0 1 2} { inverted_output "$source_register($source)\[$bit\]\$_DFF_P_" }]
}

# New cells
# Each one is created unplaced. Once all exist, they are spread between the cells that drive their
# inputs and the cells that their outputs drive, and legal placement then finds them sites.
set added {}
proc add_cell {master name connections} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] seq_stop_$name]
    foreach {pin net} $connections {
        if {$net eq "new"} {
            set net [odb::dbNet_create $block seq_stop_net_$name]
        }
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return [[$inst findITerm [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}
    }] 0]] getNet]
}

# Each half of the 64 bits reduced to two nets by four-input cells. The bits are taken in the order of
# their drivers' places (by x, then y), so that each cell gathers neighbours. The result is the lower
# half's two nets and the upper half's two.
proc halves {cell name bits} {
    set result {}
    foreach half {0 1} {
        set pending {}
        for {set bit [expr {32 * $half}]} {$bit < 32 * $half + 32} {incr bit} {
            set net [lindex $bits $bit]
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            lappend pending [list $x $y $net]
        }
        set pending [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $pending]] { lindex $entry 2 }]
        set index 0
        while {[llength $pending] > 2} {
            set net [add_cell $cell ${name}_${half}_$index [list A [lindex $pending 0] B [lindex $pending 1] \
                C [lindex $pending 2] D [lindex $pending 3] Y new]]
            set pending [concat [lrange $pending 4 end] [list $net]]
            incr index
        }
        lappend result {*}$pending
    }
    return $result
}

# Stop terms of each register: all ones in the lower half, in the upper half, and format 1. A zero
# bit is a one at the inverted output, so the trees are ORs of those.
foreach source $sources {
    set zero [halves OR4x2_ASAP7_75t_L ${source}_zero $source_seq_low($source)]
    set term($source,lower) [add_cell NOR2x2_ASAP7_75t_L ${source}_lower [list A [lindex $zero 0] B [lindex $zero 1] Y new]]
    set term($source,upper) [add_cell NOR2x2_ASAP7_75t_L ${source}_upper [list A [lindex $zero 2] B [lindex $zero 3] Y new]]
    lassign $source_format_low($source) format_0_low format_1_low format_2_low
    set format_0 [add_cell INVx1_ASAP7_75t_L ${source}_format_0 [list A $format_0_low Y new]]
    set term($source,format_1) [add_cell AND3x1_ASAP7_75t_L ${source}_format_1 [list A $format_2_low B $format_1_low \
        C $format_0 Y new]]
}

# Forward hit: a valid forward register whose index equals the returning read's
set index_differs {}
for {set bit 0} {$bit < 9} {incr bit} {
    lappend index_differs [add_cell XOR2x1_ASAP7_75t_L index_$bit [list \
        A [inverted_output "$table.forward_index\[$bit\]\$_DFF_P_"] \
        B [inverted_output "$table.read_index_2\[$bit\]\$_DFF_P_"] Y new]]
}
set index_miss {}
foreach first {0 3 6} {
    lappend index_miss [add_cell OR3x1_ASAP7_75t_L index_miss_$first [list A [lindex $index_differs $first] \
        B [lindex $index_differs $first+1] C [lindex $index_differs $first+2] Y new]]
}
set forward_miss [add_cell OR4x1_ASAP7_75t_L forward_miss [list A [lindex $index_miss 0] B [lindex $index_miss 1] \
    C [lindex $index_miss 2] D [inverted_output "$table.forward_valid\$_DFFE_PP_"] Y new]]
set forward_hit [add_cell INVx2_ASAP7_75t_L forward_hit [list A $forward_miss Y new]]
set bank_1_low [inverted_output "$table.read_index_2\[0\]\$_DFF_P_"]
set bank_1 [add_cell INVx2_ASAP7_75t_L bank_1 [list A $bank_1_low Y new]]

# The entry's terms
# A lookup returning in the entry stage gives the entry, and the early-read entry does otherwise.
# This differs from the RTL's peek take only in cycles without an entry, in which neither the bypass
# register nor the write-back registers load (their clock gates are closed), and it comes from a
# register, where the peek take follows the pop about 840 ps into the cycle.
set lookup_data_low [inverted_output "$setup.lookup_data\$_DFF_P_"]
set lookup_data [add_cell INVx2_ASAP7_75t_L lookup_data [list A $lookup_data_low Y new]]
foreach name {lower upper format_1} {
    set bank_term [add_cell AO22x2_ASAP7_75t_L bank_$name [list A1 $bank_1 A2 $term(bank_1,$name) \
        B1 $bank_1_low B2 $term(bank_0,$name) Y new]]
    set read_term [add_cell AO22x2_ASAP7_75t_L read_$name [list A1 $forward_hit A2 $term(forward,$name) \
        B1 $forward_miss B2 $bank_term Y new]]
    set $name [add_cell AO22x2_ASAP7_75t_L entry_$name [list A1 $lookup_data A2 $read_term \
        B1 $lookup_data_low B2 $term(peek,$name) Y new]]
}

# The CSR command write, which takes the write-back's registers ahead of any packet
# (cmd_state is CMD_WAIT, read_kind_2 is READ_COMMAND and the command is a write)
set state_wait [add_cell NOR2x1_ASAP7_75t_L state_wait [list A [inverted_output "$table.cmd_state\[1\]\$_DFFE_PP_"] \
    B [inverted_output "u_csr_regs.sa_cmd_write\$_DFFE_PP_"] Y new]]
set read_command [add_cell NOR2x1_ASAP7_75t_L read_command [list A [inverted_output "$table.read_kind_2\[0\]\$_DFF_P_"] \
    B [inverted_output "$table.read_kind_2\[1\]\$_DFF_P_"] Y new]]
set command_update [add_cell AND4x1_ASAP7_75t_L command_update [list A [inverted_output "$table.cmd_state\[0\]\$_DFFE_PP_"] \
    B [inverted_output "$table.cmd_state\[2\]\$_DFFE_PP_"] C $state_wait D $read_command Y new]]

# A transmit packet, and one that the command write does not override
set transmit [add_cell INVx1_ASAP7_75t_L transmit [list A $dir Y new]]
set transmit_alone [add_cell NOR2x1_ASAP7_75t_L transmit_alone [list A $dir B $command_update Y new]]

# Stop term of the bypass register
# The bypass register sits about 170 um west of the SA table's registers, and the term goes there
# through three repeaters.
set wide [add_cell OR2x2_ASAP7_75t_L wide [list A $upper B $format_1 Y new]]
set stopped [add_cell AND3x4_ASAP7_75t_L stopped [list A $lower B $wide C $transmit Y new]]
foreach quarter {1 2 3} {
    set stopped [add_cell BUFx12f_ASAP7_75t_L stopped_$quarter [list A $stopped Y new]]
}

# Bypass register
set bypass_pin [register_pin "$setup.bypass_f\$_DFF_P_" D]
set bypass_old [$bypass_pin getNet]
$bypass_pin disconnect
set bypass_new [add_cell OR2x2_ASAP7_75t_L bypass [list A $bypass_old B $stopped Y new]]
$bypass_pin connect $bypass_new

# Sequence half of the write-back
# The pending and forward registers of bit 64 + i share one data net. A stopped entry has all ones
# in bits [31:0], and in bits [63:32] too unless it is format 1, so the write-back is the old number
# where format 1 stops and all ones where the upper half stops. The incremented number arrives last,
# about 1,300 ps into the cycle at SS, so it meets only one gate: an OR in the lower half, and in
# the upper half an AND-OR with the old number's term. Each group of 16 bits has its own selects.
for {set group 0} {$group < 4} {incr group} {
    if {$group < 2} {
        set any_keep($group) [add_cell AND3x4_ASAP7_75t_L keep_any_$group [list A $lower B $transmit_alone \
            C $wide Y new]]
        continue
    }
    set upper_keep($group) [add_cell AND3x4_ASAP7_75t_L keep_upper_$group [list A $lower B $transmit_alone \
        C $upper Y new]]
    set format_keep($group) [add_cell AND3x4_ASAP7_75t_L keep_format_$group [list A $lower B $transmit_alone \
        C $format_1 Y new]]
    set format_pass($group) [add_cell NAND3x2_ASAP7_75t_L pass_format_$group [list A $lower B $transmit_alone \
        C $format_1 Y new]]
}
for {set bit 0} {$bit < 64} {incr bit} {
    set pins [lmap register {pending_entry forward_entry} {
        register_pin "$table.$register\[[expr {64 + $bit}]\]\$_DFF_P_" D
    }]
    set nets [lsort -unique [lmap pin $pins { $pin getNet }]]
    if {[llength $nets] != 1} {
        error "seq stop: write-back bit $bit has [llength $nets] data nets"
    }
    set old [lindex $nets 0]
    foreach pin $pins {
        $pin disconnect
    }
    set group [expr {$bit / 16}]
    if {$bit < 32} {
        set new [add_cell OR2x2_ASAP7_75t_L writeback_$bit [list A $old B $any_keep($group) Y new]]
    } else {
        set kept [add_cell AO21x1_ASAP7_75t_L kept_$bit [list A1 $format_keep($group) A2 [lindex $seq $bit] \
            B $upper_keep($group) Y new]]
        set new [add_cell AO21x2_ASAP7_75t_L writeback_$bit [list A1 $old A2 $format_pass($group) B $kept Y new]]
    }
    foreach pin $pins {
        $pin connect $new
    }
}
global_connect
puts "seq stop: [llength $added] cells added"

# Places of the new cells
# Each cell goes to the mean of its neighbours: the drivers of its inputs and the loads of its
# output. Twenty rounds settle the chains of new cells between the fixed ones.
# Early control terms (the lookup select, the packet's direction and the command write) have slack, so
# they pull no cell towards them.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getName] in $::early_nets && ![$iterm isOutputSignal]} continue
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend found [$other getInst]
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend found [$driver getInst]
            }
        }
    }
    return $found
}
set early_nets [lmap net [list $transmit_alone $transmit] { $net getName }]
set core [$block getCoreArea]
foreach inst $added {
    set place($inst) [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            if {[info exists place($other)]} {
                lassign $place($other) x y
            } else {
                lassign [$other getLocation] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            set place($inst) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
# The bypass register's gate sits at the register, and the stop term's repeaters at a quarter, half and
# three quarters of the way from the stop gate.
set bypass_place [[register_pin "$setup.bypass_f\$_DFF_P_" D] getInst]
set place([$block findInst seq_stop_bypass]) [$bypass_place getLocation]

# The direction's gates sit at its driver, about 200 um west of the SA table, so that the long wire
# is on their own outputs, which repair may buffer, and not on the entry stage's net, which it may not.
foreach name {transmit transmit_alone} {
    set place([$block findInst seq_stop_$name]) [[[$dir getFirstOutput] getInst] getLocation]
}
set place([$block findInst seq_stop_stopped]) $place([$block findInst seq_stop_entry_lower])
lassign $place([$block findInst seq_stop_stopped]) from_x from_y
lassign [$bypass_place getLocation] to_x to_y
foreach quarter {1 2 3} {
    set place([$block findInst seq_stop_stopped_$quarter]) [list \
        [expr {$from_x + ($to_x - $from_x) * $quarter / 4}] [expr {$from_y + ($to_y - $from_y) * $quarter / 4}]]
}
foreach inst $added {
    $inst setLocation {*}$place($inst)
    $inst setPlacementStatus PLACED
}

# Repair of the new logic
# Every cell and net of release 1.2 is kept as it is. Repair may size the new cells and buffer the
# new nets. The new nets have no wires yet, so repair times every net on wires estimated from the
# placement, and the extracted wires are read again once the change is routed.
set start_insts {}
foreach inst [$block getInsts] {
    if {![string match seq_stop_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend start_insts $inst
    }
}
set start_nets {}
foreach net [signal_nets] {
    if {![string match seq_stop_* [$net getName]]} {
        $net setDoNotTouch 1
        lappend start_nets $net
    }
}
estimate_parasitics -placement
unset_dont_use *_SL
set_dont_use $never_used
repair_design
repair_timing -setup -setup_margin $::env(SEQ_STOP_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_dont_use [concat $never_used {*_SL}]
foreach inst $start_insts {
    $inst setDoNotTouch 0
}
foreach net $start_nets {
    $net setDoNotTouch 0
}
set added [lmap inst [$block getInsts] {
    expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}
}]
puts "seq stop: [llength $added] cells after repair"

# Legal placement of the new cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Routing of the nets whose pins changed
# A net keeps its wires unless it has a new or a moved pin. The new cells' nets have none yet.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] 1
    }
}
dict set touched [$bypass_old getName] 1
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/seq_stop_drc.rpt -verbose 1

filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# Files
save_stage final
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v

# What changed against the start
set cells_added {}
set cells_removed {}
set cells_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name]} {
        lappend cells_added $name
    } elseif {[dict get $start_cells $name] ne $now} {
        lappend cells_changed $name
    }
}
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} {
        lappend cells_removed $name
    }
}
set rerouted {}
set disturbed {}
foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq [net_wires $net]} continue
    if {[dict exists $touched $name]} {
        lappend rerouted $name
    } else {
        lappend disturbed $name
    }
}
proc fill_count {names} {
    llength [lsearch -all -inline -glob $names FILLER_*]
}
puts [format "seq stop: %d cells added (%d fill), %d removed (%d fill), %d moved or resized" \
    [llength $cells_added] [fill_count $cells_added] [llength $cells_removed] [fill_count $cells_removed] \
    [llength $cells_changed]]
puts [format "seq stop: %d nets routed again, %d other nets with changed wires" [llength $rerouted] [llength $disturbed]]

# Timing on the extracted wires of the new layout
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $::env(OUT_DIR)/final.spef
read_spef $::env(OUT_DIR)/final.spef
foreach scene $scenes {
    puts [format "seq stop: after %-16s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -through [get_pins seq_stop_keep_upper_3/Y] -format full -digits 1
report_checks -path_delay max -through [get_pins seq_stop_bypass/Y] -format full -digits 1

set file [open $::env(OUT_DIR)/seq_stop.json w]
puts $file [format {{"cells_added": %d, "cells_removed": %d, "cells_changed": %d, "fill_added": %d, "fill_removed": %d, "rerouted": %d, "disturbed": %d}} \
    [llength $cells_added] [llength $cells_removed] [llength $cells_changed] [fill_count $cells_added] \
    [fill_count $cells_removed] [llength $rerouted] [llength $disturbed]]
close $file
