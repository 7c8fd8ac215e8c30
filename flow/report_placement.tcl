# Placement report

source [file join [file dirname [info script]] common.tcl]

# Read the placed design, or the routed one to measure the regions after every repair
set stage 6_place_detail
set report_name placement.rpt
if {[info exists ::env(REPORT_STAGE)] && $::env(REPORT_STAGE) ne ""} {
    set stage $::env(REPORT_STAGE)
    set report_name $stage.rpt
}
open_stage $stage
set block [ord::get_db_block]
file mkdir $build_dir/reports
set report [open $build_dir/reports/$report_name w]

proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Time the placed design at the slow corner
estimate_parasitics -placement
say [format "setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints (slow corner, 5%% OCV, 0.37 ns uncertainty)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]

# Count slew, load and fanout misses
say [format "electrical: %d slew, %d capacitance, %d fanout violations on placed wires" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Worst slack by unit
set worst [dict create]
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
        continue
    }
    set name [get_full_name $pin]
    if {![regexp {^(g_channel\[[0-9]+\]\.u_channel\.u_[a-z_]+|u_[a-z_]+)} $name -> unit]} {
        set unit [expr {[string first / $name] < 0 ? "ports" : "top"}]
    }
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list $slack $name 0]
    }
    lassign [dict get $worst $unit] least endpoint failing
    if {$slack < 0} {
        incr failing
    }
    if {$slack < $least} {
        set least $slack
        set endpoint $name
    }
    dict set worst $unit [list $least $endpoint $failing]
}
say "\nWorst setup slack by unit"
say [format "%-36s %9s %8s  %s" unit "slack ns" failing "worst endpoint"]
set ranked [lsort -real -index 1 [lmap {unit entry} $worst {list $unit {*}$entry}]]
foreach entry $ranked {
    lassign $entry unit slack endpoint failing
    say [format "%-36s %9.3f %8d  %s" $unit $slack $failing $endpoint]
}
close $report
foreach entry [lrange $ranked 0 [expr {$report_unit_paths - 1}]] {
    report_checks -path_delay max -to [lindex $entry 2] -format full -digits 3 >> $build_dir/reports/$report_name
}
set report [open $build_dir/reports/$report_name a]

# Fences and the logic areas that the floorplan recorded
set regions {}
foreach region [$block getRegions] {
    lappend regions [list [$region getName] [lmap box [$region getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
}
foreach property [odb::dbProperty_getProperties $block] {
    if {[regexp {^area (.+)$} [$property getName] -> name]} {
        lappend regions [list $name [list [lmap value [$property getValue] {dbu $value}]]]
    }
}
if {![llength [lsearch -all -index 0 $regions south_band]]} {
    error "the floorplan recorded no south band"
}

# Measure cell density of each region over its rows
proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}
say "\nCell density by region (cells without taps over row area)"
say [format "%-16s %12s %12s %8s" region "cells um2" "rows um2" density]
foreach region $regions {
    lassign $region name boxes
    set rows 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set width [expr {min($x2, [$row_box xMax]) - max($x1, [$row_box xMin])}]
            if {$width > 0 && [$row_box yMin] >= $y1 && [$row_box yMax] <= $y2} {
                set rows [expr {$rows + [microns $width] * [microns [$row_box dy]]}]
            }
        }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set box [$inst getBBox]
        if {[inside [$box xCenter] [$box yCenter] $boxes]} {
            set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set density [expr {$rows > 0 ? $cells / $rows : 0.0}]
    set note ""
    if {[regexp {^(south_)?band} $name] && $density > $band_density_limit} {
        set note "  over the band limit"
    }
    say [format "%-16s %12.0f %12.0f %7.1f%%%s" $name $cells $rows [expr {100 * $density}] $note]
}

# Find where each unit was placed
say "\nUnit places (share of the unit's cell area in its main region)"
say [format "%-36s %10s %8s %8s  %s" unit "cells um2" "x um" "y um" "main region"]
set units {u_regs u_scheduler u_trigger}
for {set channel 0} {$channel < 4} {incr channel} {
    foreach name {u_aligner u_decoder u_framer u_ranging u_payload} {
        lappend units "[format $channel_prefix $channel]$name"
    }
}
foreach unit $units {
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    set shares [dict create]
    foreach inst [$block getInsts] {
        if {[string first $unit. [plain_name $inst]] != 0 || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set area [expr {[microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        set total [expr {$total + $area}]
        set sum_x [expr {$sum_x + $area * [microns [$box xCenter]]}]
        set sum_y [expr {$sum_y + $area * [microns [$box yCenter]]}]
        foreach region $regions {
            lassign $region name boxes
            if {$name ne "whole_core" && $name ne "south_band" && [inside [$box xCenter] [$box yCenter] $boxes]} {
                if {![dict exists $shares $name]} {
                    dict set shares $name 0.0
                }
                dict set shares $name [expr {[dict get $shares $name] + $area}]
            }
        }
    }
    if {$total == 0} {
        error "no cells of $unit"
    }
    set main "elsewhere"
    set best [expr {$total - [tcl::mathop::+ 0.0 {*}[dict values $shares]]}]
    dict for {name area} $shares {
        if {$area > $best} {
            set best $area
            set main $name
        }
    }
    say [format "%-36s %10.0f %8.0f %8.0f  %s %.0f%%" $unit $total [expr {$sum_x / $total}] [expr {$sum_y / $total}] \
        $main [expr {100 * $best / $total}]]
}

# Scan chains and the scan enable tree
say "\nScan chains"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        set next ""
        foreach iterm [loads_through_buffers $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        incr length
        set net [[$next findITerm Q] getNet]
    }
    say [format "chain %d: %4d flops, last drives %s" $chain $length [ports_through_buffers $net]]
}
set loads [loads_through_buffers [[$block findBTerm $scan_enable_port] getNet]]
proc count_buffers {net} {
    global buffer_masters
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [matches_any [[$inst getMaster] getName] $buffer_masters]} {
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                say "scan enable: buffer [$inst getName] drives nothing"
                incr count
                continue
            }
            incr count [expr {1 + [count_buffers [$output getNet]]}]
        }
    }
    return $count
}
say "scan enable: [llength $loads] loads behind [count_buffers [[$block findBTerm $scan_enable_port] getNet]] buffers"

# Trial global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [route_global -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt]
say "\nTrial global route, capacity cut by $layer_adjustments"
foreach line $congestion {
    say $line
}
close $report
