# Shared stage setup

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl

if {[info exists ::env(LAYOUT_BUILD)]} {
    set build_dir [file normalize $::env(LAYOUT_BUILD)]
} else {
    set build_dir $project_dir/build/layout
}
file mkdir $build_dir
set_thread_count $thread_count

# Read the libraries of the given corners, with the SRAM views copied for the flow
# The SRAM Liberty puts a 0.04 ns transition limit, the top of its tables, on address and
# mask pins. No cell drives a pin that fast, so slew repair would stop there. The copy gives
# those pins the view's default_max_transition (0.5 ns) instead, which the timer would
# otherwise apply to outputs only. The SRAMs have a typical view only, which serves every
# corner.
proc read_libraries {{corners slow}} {
    global cell_libs kit_dir macro_lib_names build_dir dont_use_cells
    define_corners {*}$corners
    file mkdir $build_dir/lib
    set copies {}
    foreach name $macro_lib_names {
        set copy $build_dir/lib/$name
        set source [open $kit_dir/sky130_sram_macros/lib/$name]
        set text [read $source]
        close $source

        # Raise the address and mask pin limits to the view's default
        if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> default_limit]} {
            error "no default_max_transition in $name"
        }
        set raised [regsub -all {(\n\s*max_transition\s*:\s*)0\.04(\s*;)} $text "\\1$default_limit\\2" text]
        if {$raised == 0} {
            error "no 0.04 ns transition limit in $name"
        }
        puts "$name: $raised pin limits of 0.04 ns raised to $default_limit ns"
        set target [open $copy.part w]
        puts -nonewline $target $text
        close $target
        file rename -force $copy.part $copy
        lappend copies $copy
    }
    foreach corner $corners {
        read_liberty -corner $corner [dict get $cell_libs $corner]
        foreach copy $copies {
            read_liberty -corner $corner $copy
        }
    }
    set_dont_use $dont_use_cells
}

# Copy the SRAM LEFs with a gate area on every input pin
# The kit's LEFs give no antenna values, so nets into the macros would pass the antenna
# check while the layout breaks the rule. The copies serve the whole flow.
proc macro_lef_copies {} {
    global macro_lefs build_dir macro_antenna_gate_area
    file mkdir $build_dir/lef
    set copies {}
    foreach lef $macro_lefs {
        set source [open $lef]
        set text [read $source]
        close $source
        set count [regsub -all {(\n\s*)(DIRECTION INPUT ;)} $text "\\1\\2\\1ANTENNAGATEAREA $macro_antenna_gate_area ;" text]
        if {$count == 0} {
            error "no input pin in $lef"
        }
        set copy $build_dir/lef/[file tail $lef]
        set target [open $copy.part w]
        puts -nonewline $target $text
        close $target
        file rename -force $copy.part $copy
        lappend copies $copy
    }
    return $copies
}

# Read the functional constraints with the test controls released, so that repair
# also sees the shift paths and the reset bypass.
proc read_constraints {} {
    global project_dir platform_dir scan_enable_port
    read_sdc $project_dir/constraints/func.sdc
    unset_case_analysis [get_ports $scan_enable_port]
    unset_case_analysis [get_ports test_mode]

    # Time no path from test_mode itself
    # It is held in every constrained mode, at 0 in the functional one and at 1 in shift, so its
    # own paths into the reset trees and gate enables are false, and repair would chase them.
    # The bypass from the reset pins stays timed.
    set_false_path -from [get_ports test_mode]

    # Wire values for estimates
    source $platform_dir/setRC.tcl
}

# Clock pins of the SRAM macros, by their Liberty clock attribute
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
            if {$lib_pin ne "" && [get_property $lib_pin is_clock] && [$iterm getNet] ne "NULL"} {
                lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Repair setup and hold, with the extra hold margin at the SRAM clock pins
proc repair_timing_with_macro_margin {} {
    global hold_margin macro_hold_margin
    set pins [macro_clock_pins]
    if {![llength $pins]} {
        error "no SRAM clock pin for the macro hold margin"
    }
    # A pin's uncertainty takes the place of its clock's 0.05 ns in the constraints
    set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin - $hold_margin}] $pins
    repair_timing -setup -hold -hold_margin $hold_margin
    unset_clock_uncertainty -hold $pins
    puts "macro hold margin: [llength $pins] SRAM clock pins held to [format %.2f $macro_hold_margin] ns in hold repair"
}

# Open the database of an earlier stage
proc open_stage {name {corners slow}} {
    global build_dir
    puts "open $name"
    read_libraries $corners
    read_db $build_dir/$name.odb
    read_constraints
}

# Save a stage, the database last so that it stands for a complete stage
proc save_stage {name {with_def 0}} {
    global build_dir
    if {$with_def} {
        write_def $build_dir/$name.def.part
        file rename -force $build_dir/$name.def.part $build_dir/$name.def
    }
    write_db $build_dir/$name.odb.part
    file rename -force $build_dir/$name.odb.part $build_dir/$name.odb
    puts "saved $name"
}

# Scan twin of a flip-flop master, or empty for other cells
proc scan_twin {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix base]} {
        return ""
    }
    set twin ${prefix}s$base
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        error "no scan twin $twin for $master_name"
    }
    return $twin
}

# Instance name without escapes, with dots between levels
proc plain_name {inst} {
    return [string map {\\ "" / .} [$inst getName]]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Stop on unconstrained endpoints
# Before stitching, the open scan data pins are the only ones allowed.
proc check_constraints {{unstitched 0}} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set messages [utl::teeStringEnd]
    set open {}
    foreach line [split $messages "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> endpoint] && !($unstitched && [string match */SCD $endpoint])} {
            lappend open $endpoint
        }
    }
    if {[llength $open]} {
        error "[llength $open] endpoints are unconstrained, such as [lindex $open 0]"
    }
}

# Stop on a supply pin that is not connected
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {[incr open] <= 5} {
                    puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Driver of a net as {port BTERM}, {pin ITERM} or {none NULL}
proc net_driver {net} {
    if {$net eq "NULL"} {
        return {none NULL}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none NULL}
}

# Port that clocks a net, through clock gates and buffers
proc clock_source {net} {
    global buffer_masters clock_gate_masters
    while 1 {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [$driver getName]
        }
        if {$kind eq "none"} {
            return "nothing"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[matches_any $master $clock_gate_masters]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[matches_any $master $buffer_masters]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            return [$inst getName]
        }
    }
}

# First driver that is no buffer, as an instance pin, or NULL for a port or nothing
proc driver_through_buffers {net} {
    global buffer_masters
    while 1 {
        lassign [net_driver $net] kind driver
        if {$kind ne "pin"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![matches_any [[$inst getMaster] getName] $buffer_masters]} {
            return $driver
        }
        set net [[$inst getFirstInput] getNet]
    }
}

# Load pins of a net, looking through buffers
proc loads_through_buffers {net} {
    global buffer_masters
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[matches_any [[$inst getMaster] getName] $buffer_masters]} {
            lappend loads {*}[loads_through_buffers [[$inst getFirstOutput] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Net on an output pin, made if the pin is open
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Remove a net that nothing reads, with the cells that then drive nothing
proc remove_dangling {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    lassign [net_driver $net] kind driver
    odb::dbNet_destroy $net
    if {$kind ne "pin"} {
        return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        }
    }
    puts "removed [[$inst getMaster] getName] [$inst getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
        remove_dangling $input
    }
}

# Output ports that a net reaches through buffers
proc ports_through_buffers {net} {
    global buffer_masters
    if {$net eq "NULL"} {
        return {}
    }
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [matches_any [[$inst getMaster] getName] $buffer_masters]} {
            lappend ports {*}[ports_through_buffers [[$inst getFirstOutput] getNet]]
        }
    }
    return $ports
}

# Area of the standard cells without taps and fill
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# Print setup, hold, electrical misses and cell area of a stage at each corner
proc report_stage {stage} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        puts [format "%s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    puts [format "%s: %d slew, %d capacitance, %d fanout violations, cell area %.0f um2" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
        [cell_area]]
}

# Put new cells that stand in a fence into its group
# Repair and clock cells join no group, and legalization would push them out of the south band.
proc adopt_into_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        foreach fence $fences {
            lassign $fence x1 y1 x2 y2 group
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "$adopted new cells kept in their fence"
}

# Route in detail on the signal layers
# Returns the router's final violation count and its lines on wire length and vias.
proc route_detail {drc_report} {
    global signal_layers
    lassign [split $signal_layers -] bottom top
    utl::teeStringBegin
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    set messages [utl::teeStringEnd]
    set violations ""
    set summary {}
    foreach line [split $messages "\n"] {
        regexp {Number of violations = ([0-9]+)} $line -> violations
        if {[regexp {^Total (wire length|wire length on LAYER met[0-9]|number of vias) } $line]} {
            lappend summary $line
        }
    }
    if {$violations eq ""} {
        error "the router printed no violation count"
    }
    return [list $violations $summary]
}

# Route globally and return the lines of the final congestion table
proc route_global {args} {
    utl::teeStringBegin
    global_route -verbose {*}$args
    set messages [utl::teeStringEnd]
    set table [string first "Final congestion report" $messages]
    if {$table < 0} {
        error "global route printed no congestion report"
    }
    set lines {}
    foreach line [split [string range $messages $table end] "\n"] {
        if {[regexp {^\s*(Layer|met[0-9]|Total)\s} $line]} {
            lappend lines $line
        }
    }
    if {![llength [lsearch -all -regexp $lines {^Total}]]} {
        error "global route printed no total congestion"
    }
    return $lines
}
