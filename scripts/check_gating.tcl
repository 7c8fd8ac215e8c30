# Clock gating checks of the upstream clock gates

source [file join [file dirname [info script]] .. flow common.tcl]
set report_file $::env(GATING_REPORT)

# Read the final layout with the extracted corners, as the final report does
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build_dir/10_finish.odb
set spef_files [dict create slow final_slow.spef fast final_fast.spef]
dict for {corner spef} $spef_files {
    read_spef -corner $corner $build_dir/$spef
}
read_sdc $project_dir/constraints/func.sdc
dict for {corner spef} $spef_files {
    read_spef -corner $corner $build_dir/$spef
}

# Apply a bad input
if {[info exists ::env(GATING_CASE)] && $::env(GATING_CASE) ne ""} {
    puts "gating: case $::env(GATING_CASE)"
    source $::env(GATING_CASE)
}

# Find the upstream clock gates
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *.u_upstream_gate.* [$inst getName]] \
        && [matches_any [[$inst getMaster] getName] $clock_gate_masters]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    puts "gating: FAIL no upstream clock gate in the database"
    exit 1
}

# Report setup at the slow corner and hold at the fast one on each gate's enable
set failures 0
set report [open $report_file w]
puts $report [format "%-50s %-6s %-5s %8s  %s" gate check scene slack_ns startpoint]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set pin_name "[string map {\\ ""} [$gate getName]]/GATE"
    foreach {kind corner check} {max slow setup min fast hold} {
        set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay $kind -scenes $corner] 0]
        if {$path eq ""} {
            puts "gating: FAIL no $check path to $pin_name at $corner"
            incr failures
            continue
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        puts $report [format "%-50s %-6s %-5s %8.3f  %s" $pin_name $check $corner $slack $start]
        if {$slack < 0} {
            puts [format "gating: FAIL %s %s slack %.3f ns at %s" $pin_name $check $slack $corner]
            incr failures
        }
    }

    # Report the path from the channel's enable_seen flop, which release 1.2 adds
    set channel [string range $pin_name 0 [string first .u_upstream_gate $pin_name]]
    set seen [get_cells -quiet "${channel}u_aligner.enable_seen*"]
    if {[llength $seen] != 1} {
        puts "gating: FAIL [llength $seen] enable_seen flops for $pin_name"
        incr failures
        continue
    }
    foreach {kind corner check} {max slow setup min fast hold} {
        set path [lindex [find_timing_paths -from $seen -to [get_pins $pin_name] -path_delay $kind -scenes $corner] 0]
        if {$path eq ""} {
            puts $report [format "%-50s %-6s %-5s %8s  %s" $pin_name $check $corner none "[get_full_name $seen], no path"]
        } else {
            puts $report [format "%-50s %-6s %-5s %8.3f  %s" $pin_name $check $corner [get_property $path slack] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
}
close $report
puts [exec cat $report_file]
if {$failures} {
    puts "gating: FAIL $failures checks"
    exit 1
}
puts "gating: PASS [llength $gates] gates"
