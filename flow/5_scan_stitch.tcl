# Scan stitch by location

source [file join [file dirname [info script]] common.tcl]
open_stage 4_place_global
set block [ord::get_db_block]

# Sort the scan flops by clock domain and pair each synchronizer's first stage with its second
# Spare flops stay off the chains, since their clock is tied low until an ECO uses one.
set domains [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni [list $line_clock_port $register_clock_port]} {
        error "scan flop [$inst getName] is clocked from $clock"
    }
    dict set domains $inst $clock
}
dict for {inst clock} $domains {
    set source [driver_through_buffers [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} {
        continue
    }
    set foreign [expr {[dict exists $domains [$source getInst]] && [dict get $domains [$source getInst]] ne $clock}]
    set constant [expr {[[[$source getInst] getMaster] getName] eq $tie_cell}]
    if {!$foreign && !$constant} {
        continue
    }
    set sinks [loads_through_buffers [[$inst findITerm Q] getNet]]
    if {[llength $sinks] == 1 && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
        set second [[lindex $sinks 0] getInst]
        if {[dict exists $domains $second] && [dict get $domains $second] eq $clock} {
            dict set first_stages $inst $second
        }
    }
}
puts "[dict size $first_stages] synchronizer stages kept in pairs"

# Order each domain along vertical strips, up one strip and down the next
proc strip_order {units} {
    global scan_bin_width
    set keyed {}
    foreach unit $units {
        set box [[lindex $unit 0] getBBox]
        set strip [expr {int([microns [$box xCenter]] / $scan_bin_width)}]
        set y [microns [$box yCenter]]
        lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $unit]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}]
}

set units [dict create $line_clock_port {} $register_clock_port {}]
set seconds [dict values $first_stages]
dict for {inst clock} $domains {
    if {$inst in $seconds} {
        continue
    }
    set unit [list $inst]
    if {[dict exists $first_stages $inst]} {
        lappend unit [dict get $first_stages $inst]
    }
    dict lappend units $clock $unit
}

# Cut the line clock order into the line chains and keep the register clock whole
set line_units [strip_order [dict get $units $line_clock_port]]
set line_flops [llength [concat {*}$line_units]]
set line_chains [expr {$scan_chain_count - 1}]
set chains [lrepeat $scan_chain_count {}]
set chain 0
set filled 0
foreach unit $line_units {
    if {$filled >= ($chain + 1) * double($line_flops) / $line_chains && $chain < $line_chains - 1} {
        incr chain
    }
    lset chains $chain [concat [lindex $chains $chain] $unit]
    incr filled [llength $unit]
}
lset chains $register_chain [concat {*}[strip_order [dict get $units $register_clock_port]]]

# Start each chain at its west end, next to the scan pins
# A chain over the limit is still stitched, so that placement goes on; the floorplan
# check fails on it.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }
    if {[[[lindex $flops end] getBBox] xMin] < [[[lindex $flops 0] getBBox] xMin]} {
        set flops [lreverse $flops]
        dict for {first second} $first_stages {
            set at [lsearch -exact $flops $second]
            if {$at >= 0 && [lindex $flops [expr {$at + 1}]] eq $first} {
                set flops [lreplace $flops $at [expr {$at + 1}] $first $second]
            }
        }
    }
    lset chains $chain $flops
}

# Flop with an asynchronous reset or set that some cell drives
proc has_reset {inst} {
    global tie_cell
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        lassign [net_driver [$iterm getNet]] kind driver
        if {$kind eq "port" || ($kind eq "pin" && [[[$driver getInst] getMaster] getName] ne $tie_cell)} {
            return 1
        }
    }
    return 0
}

# End each chain on a flop with a reset
# Otherwise scan_out stays unknown after reset in functional mode. The flop with a reset that
# lies nearest the end of the chain moves to the end, and synchronizer stages stay in place.
set paired [concat [dict keys $first_stages] [dict values $first_stages]]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    for {set at [expr {[llength $flops] - 1}]} {$at >= 0} {incr at -1} {
        set flop [lindex $flops $at]
        if {$flop ni $paired && [has_reset $flop]} {
            break
        }
    }
    if {$at < 0} {
        error "scan chain $chain holds no flop with a reset to end on"
    }
    lset chains $chain [concat [lreplace $flops $at $at] [list $flop]]
    puts "chain $chain ends on [$flop getName], taken from [expr {[llength $flops] - 1 - $at}] flops before the end"
}

# Stitch: scan_in to the first flop, each Q to the next scan data pin, the last Q to scan_out
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [output_net [$flop findITerm Q]]
        puts $report "$chain [$flop getName]"
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dangling $tied
    set over [expr {[llength $flops] > $scan_chain_limit ? ", over the limit of $scan_chain_limit" : ""}]
    puts [format "chain %d: %4d flops, %s%s" $chain [llength $flops] [dict get $domains [lindex $flops 0]] $over]
}
close $report
check_constraints
check_supplies

write_verilog $build_dir/5_scan_stitch.v
save_stage 5_scan_stitch 1
