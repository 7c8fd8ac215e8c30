# Clock gating checks of the upstream, register bank and SRAM clock gates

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

# Find the register bank gates
# Every other clock gate that drives no SRAM pin clocks a register bank. Its test enable must
# come from scan_en, and its enable is timed at both corners.
# Spare clock gates are left out by name: their inputs are tied and their outputs open until a
# metal change puts one into use, and then it is named in the change. Case bank_test_enable shows
# that a bank gate still fails.
set bank_gates {}
set spare_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![matches_any [[$inst getMaster] getName] $clock_gate_masters] || [lsearch -exact $gates $inst] >= 0} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_gates
        continue
    }
    set drives_macro 0
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
        foreach iterm [$gclk getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set drives_macro 1
            }
        }
    }
    if {!$drives_macro} {
        lappend bank_gates $inst
    }
}

# Registers behind a gate, through its buffers
proc gated_sinks {net} {
    global buffer_masters
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[matches_any $master $buffer_masters]} {
            set out [[$inst getFirstOutput] getNet]
            if {$out ne "NULL"} {
                incr count [gated_sinks $out]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr count
        }
    }
    return $count
}

puts $report ""
puts $report [format "%-64s %5s %8s %8s  %s" "register bank gate" sinks setup_ss hold_ff "setup startpoint"]
set bank_sinks 0
set worst_bank_setup ""
set worst_bank_hold ""
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank_gates] {
    set name [string map {\\ ""} [$gate getName]]
    set pin_name "$name/GATE"
    set test_net [[$gate findITerm SCE] getNet]
    lassign [net_driver $test_net] kind driver
    while {$kind eq "pin" && [matches_any [[[$driver getInst] getMaster] getName] $buffer_masters]} {
        lassign [net_driver [[[$driver getInst] getFirstInput] getNet]] kind driver
    }
    if {$kind ne "port" || [$driver getName] ne "scan_en"} {
        puts "gating: FAIL $name has no test enable from scan_en"
        incr failures
    }
    set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
    incr bank_sinks $sinks
    if {$sinks < 1} {
        puts "gating: FAIL $name clocks no register"
        incr failures
    }
    set row [list $pin_name $sinks]
    set start ""
    foreach {kind corner check} {max slow setup min fast hold} {
        set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay $kind -scenes $corner] 0]
        if {$path eq ""} {
            puts "gating: FAIL no $check path to $pin_name at $corner"
            incr failures
            lappend row none
            continue
        }
        set slack [get_property $path slack]
        lappend row [format %.3f $slack]
        if {$check eq "setup"} {
            set start [get_full_name [get_property $path startpoint]]
            if {$worst_bank_setup eq "" || $slack < $worst_bank_setup} {
                set worst_bank_setup $slack
            }
        } elseif {$worst_bank_hold eq "" || $slack < $worst_bank_hold} {
            set worst_bank_hold $slack
        }
        if {$slack < 0} {
            puts [format "gating: FAIL %s %s slack %.3f ns at %s" $pin_name $check $slack $corner]
            incr failures
        }
    }
    puts $report [format "%-64s %5s %8s %8s  %s" {*}$row $start]
}
if {[llength $bank_gates]} {
    puts $report [format "%d register bank gates clock %d registers; worst enable setup %.3f ns at ss, hold %.3f ns at ff" \
        [llength $bank_gates] $bank_sinks $worst_bank_setup $worst_bank_hold]
} else {
    puts $report "no register bank gate"
}
puts $report "$spare_gates spare clock gates left out by name"

# Find the SRAM macros and the driver of each port clock
# Release 1.3 gates every used port's clock beside its pin and ties each unused one high.
# Once a layout holds such a gate, every used port must have one.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    puts "gating: FAIL no SRAM macro in the database"
    exit 1
}
set port_rows {}
set sram_gates 0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set name [string map {\\ ""} [$macro getName]]
    foreach iterm [$macro getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set lib_pin [lindex [get_lib_pins -quiet */[[$macro getMaster] getName]/$pin_name] 0]
        if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} {
            continue
        }
        set select [$macro findITerm csb[string index $pin_name end]]
        lassign [net_driver [$select getNet]] kind driver
        set used [expr {!($kind eq "pin" && [[[$driver getInst] getMaster] getName] eq $tie_cell)}]
        lassign [net_driver [$iterm getNet]] kind driver
        set source [expr {$kind eq "pin" ? [[[$driver getInst] getMaster] getName] : $kind}]
        set gated [expr {$kind eq "pin" && [matches_any $source $clock_gate_masters]}]
        set tied [expr {$kind eq "pin" && $source eq $tie_cell && [[$driver getMTerm] getName] eq "HI"}]
        incr sram_gates $gated
        lappend port_rows [list $macro $name $pin_name $used $gated $tied $driver]
    }
}
if {$sram_gates} {
    foreach row $port_rows {
        lassign $row macro name pin_name used gated tied
        if {$used && !$gated} {
            puts "gating: FAIL $name/$pin_name is used and has no clock gate"
            incr failures
        }
        if {!$used && !$tied} {
            puts "gating: FAIL $name/$pin_name is unused and its clock is not tied high"
            incr failures
        }
    }
}

# Report each port clock's arrival and its gate's enable checks
puts $report ""
puts $report [format "%-62s %-6s %-28s %9s %9s" "SRAM port clock" used driver arrival_ss arrival_ff]
foreach row $port_rows {
    lassign $row macro name pin_name used gated tied driver
    set pin [sta::find_pin [$macro getName]/$pin_name]
    if {$tied} {
        puts $report [format "%-62s %-6s %-28s %9s %9s" $name/$pin_name $used "tied high" - -]
        continue
    }
    puts $report [format "%-62s %-6s %-28s %9.3f %9.3f" $name/$pin_name $used \
        [expr {$gated ? "gate" : "buffer"}] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    if {!$gated} {
        continue
    }
    set gate_pin "[string map {\\ ""} [[$driver getInst] getName]]/GATE"
    foreach {kind corner check} {max slow setup min fast hold} {
        set path [lindex [find_timing_paths -to [get_pins $gate_pin] -path_delay $kind -scenes $corner] 0]
        if {$path eq ""} {
            puts "gating: FAIL no $check path to $gate_pin at $corner"
            incr failures
            continue
        }
        set slack [get_property $path slack]
        puts $report [format "  %-60s %-6s %-5s %8.3f  %s" $gate_pin $check $corner $slack \
            [get_full_name [get_property $path startpoint]]]
        if {$slack < 0} {
            puts [format "gating: FAIL %s %s slack %.3f ns at %s" $gate_pin $check $slack $corner]
            incr failures
        }
    }
}

# Report hold into each macro's inputs, setup into them and the half-cycle reads
puts $report ""
puts $report [format "%-52s %14s %15s %15s" macro hold_in_ff setup_in_ss read_out_ss]
foreach macro [lsort -unique [lmap row $port_rows {lindex $row 0}]] {
    set inputs {}
    set outputs {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [sta::find_pin [$macro getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            lappend inputs $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin
        }
    }
    set slacks {}
    foreach {kind corner option pins} [list min fast -to $inputs max slow -to $inputs max slow -through $outputs] {
        set path [lindex [find_timing_paths $option $pins -path_delay $kind -scenes $corner] 0]
        if {$path eq ""} {
            puts "gating: FAIL no path $option [$macro getName] at $corner"
            incr failures
            lappend slacks none
            continue
        }
        set slack [get_property $path slack]
        lappend slacks [format %.3f $slack]
        if {$kind eq "min" && $slack < $macro_hold_floor} {
            puts [format "gating: FAIL hold into %s %.3f ns at %s, under %.3f ns" [$macro getName] $slack $corner $macro_hold_floor]
            incr failures
        } elseif {$slack < 0} {
            puts [format "gating: FAIL %s %s slack %.3f ns at %s" [$macro getName] $option $slack $corner]
            incr failures
        }
    }
    puts $report [format "%-52s %14s %15s %15s" [string map {\\ ""} [$macro getName]] {*}$slacks]
}
close $report
puts [exec cat $report_file]
if {$failures} {
    puts "gating: FAIL $failures checks"
    exit 1
}
puts "gating: PASS [llength $gates] upstream gates, [llength $bank_gates] register bank gates and $sram_gates SRAM port gates"
