# New cells and nets of an ECO on the extracted slow corner

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 10_finish {slow}
read_spef $build_dir/final_slow.spef
set block [ord::get_db_block]

# Read the cells that the edit stage added, and the diodes and buffers of the route stage
set new_cells [dict create]
set source [open $build_dir/eco_cells.txt]
foreach line [split [string trim [read $source]] "\n"] {
    dict set new_cells [lindex $line 0] [lindex $line 1]
}
close $source
foreach inst [$block getInsts] {
    if {[string match eco_antenna* [$inst getName]]} {
        dict set new_cells [$inst getName] [[$inst getMaster] getName]
    }
}

# Count the new cells by kind
set kinds [dict create]
dict for {name master} $new_cells {
    if {[$block findInst $name] eq "NULL"} {
        error "eco: new cell $name is not in the final database"
    }
    if {[regexp {__s?e?df} $master]} {
        dict incr kinds flops
    } elseif {[matches_any $master $buffer_masters]} {
        dict incr kinds buffers
    } elseif {$master eq $diode_cell} {
        dict incr kinds diodes
    } else {
        dict incr kinds gates
    }
}

# List every net on a new cell with its routed length and worst slew
set nets [dict create]
dict for {name master} $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set report [open $build_dir/reports/eco_nets.rpt w]
puts $report [format "%-44s %5s %9s %9s  %s" net loads length_um slew_ns driver]
set rows {}
set total_length 0.0
set worst_slew 0.0
dict for {name net} $nets {
    set length [expr {[$net getWire] eq "NULL" ? 0.0 : [microns [[$net getWire] getLength]]}]
    set total_length [expr {$total_length + $length}]
    set slew 0.0
    set loads 0
    set driver -
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
            continue
        }
        incr loads
        if {[llength $pin]} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    lappend rows [list $name $loads $length $slew $driver]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
    puts $report [format "%-44s %5d %9.1f %9.3f  %s" {*}$row]
}
close $report
puts [format "eco: new cells %s, %d nets on them, %.0f um of routed wire, worst slew %.3f ns at ss" \
    [join [lmap {kind count} $kinds {string cat "$count $kind"}] ", "] [dict size $nets] $total_length $worst_slew]
