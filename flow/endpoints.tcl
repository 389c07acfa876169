# Setup ends of a routed database below ENDPOINTS_SLACK ps (0: failing), by unit and by path class

source flow/load_routed.tcl

# unit_of PIN: the register's unit, two levels down in the back end
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_full_name [get_property $pin instance]]
    set name [string trimleft $name "\\"]
    if {[regexp {^(u_back_end\.u_[a-z_]+)\.} $name -> unit] || [regexp {^(u_[a-z_]+[0-9]*)[.\[]} $name -> unit]} {
        return $unit
    }
    return top
}

proc master_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_property [get_property $pin instance] ref_name
}

# path_class START END
proc path_class {start end} {
    set start_unit [unit_of $start]
    set end_unit [unit_of $end]
    set names "[get_full_name $start] [get_full_name $end]"
    if {$start_unit eq "port" || $end_unit eq "port"} {
        return port
    }
    if {[string match ICG* [master_of $end]]} {
        return clock-gate-enable
    }
    # Every macro output is registered in its wrapper, so the read data starts at those registers.
    if {[string match fakeram* [master_of $start]] || [regexp {u_(sram|bank)\.rdata} [get_full_name $start]]} {
        return sram-output
    }
    if {[string match fakeram* [master_of $end]]} {
        return sram-input
    }
    if {[regexp {u_csr|u_csr_bridge} $names]} {
        return csr
    }
    if {[regexp {u_sa_table\.(forward|peek|pending)|u_setup\.(seq|entry)} $names]} {
        return sequence-forward
    }
    if {[regexp {u_len_crc} $names]} {
        return crc
    }
    if {[regexp {u_shift_(head|tail)} $names]} {
        return shifter
    }
    return register
}

proc add_to {table_name key slack} {
    upvar $table_name table
    if {![info exists table($key)]} {
        set table($key) [list 0 0.0 $slack]
    }
    lassign $table($key) count total worst
    set table($key) [list [incr count] [expr {$total + min($slack, 0.0)}] [expr {min($worst, $slack)}]]
}

proc print_table {title table_name} {
    upvar $table_name table
    puts [format "%-40s %9s %12s %10s" $title endpoints "TNS (ps)" "WNS (ps)"]
    set rows {}
    foreach key [array names table] {
        lappend rows [concat [list $key] $table($key)]
    }
    foreach row [lsort -real -index 3 $rows] {
        lassign $row key count total worst
        puts [format "%-40s %9d %12.1f %10.1f" $key $count $total $worst]
    }
}

set worst_count [expr {[info exists ::env(WORST_PATHS)] ? $::env(WORST_PATHS) : 40}]
set slack_limit [expr {[info exists ::env(ENDPOINTS_SLACK)] ? $::env(ENDPOINTS_SLACK) : 0}]
foreach scene $scenes {
    array unset by_unit
    array unset by_class
    set failing {}
    set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $slack_limit]
    set total 0.0
    set worst $slack_limit
    foreach path_end $ends {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set slack [expr {[$path_end slack] * 1e12}]
        set total [expr {$total + min($slack, 0.0)}]
        set worst [expr {min($worst, $slack)}]
        add_to by_unit [unit_of $end] $slack
        set class [path_class $start $end]
        add_to by_class $class $slack
        lappend failing [list $slack $class [get_full_name $start] [get_full_name $end]]
    }
    puts "\nendpoints $scene: [llength $ends] below $slack_limit ps, WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps"
    print_table "unit of the endpoint" by_unit
    puts ""
    print_table "path class" by_class
    puts ""
    foreach row [lrange [lsort -real -index 0 $failing] 0 [expr {$worst_count - 1}]] {
        lassign $row slack class start end
        puts [format "%8.1f %-18s %s -> %s" $slack $class $start $end]
    }
}
