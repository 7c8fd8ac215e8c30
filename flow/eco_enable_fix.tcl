# Channel enable fix ECO on the routed release 1.1 database

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set base_dir [file normalize $::env(ECO_BASE)]
set register_record $::env(ECO_REGISTERS)
file mkdir $build_dir/reports

# Open the base database with the flow's SRAM views
read_libraries {slow fast}
macro_lef_copies
read_db $base_dir/10_finish.odb
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Take out the fill, which the finish stage puts back
remove_fillers
set released_insts [$block getInsts]
set released_nets [$block getNets]
puts "eco: base database with [llength $released_insts] cells and [llength $released_nets] nets without fill"

# Read the register record of the patched synthesis: RTL name to instance name
set record [dict create]
set source [open $register_record]
foreach line [split [read $source] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] >= 3} {
        dict set record [lindex $fields 0] [lindex $fields 2]
    }
}
close $source

# Find the enable_seen flop of every aligner in the database
# The channels are counted here, so the stage follows the database and not a constant.
set seen_flops {}
foreach rtl_name [lsort -dictionary [dict keys $record]] {
    if {[string match g_channel*/u_aligner/enable_seen $rtl_name]} {
        set flop [$block findInst [dict get $record $rtl_name]]
        if {$flop eq "NULL"} {
            error "eco: [dict get $record $rtl_name] of the register record is not in the database"
        }
        lappend seen_flops $flop
    }
}
set channels [llength $seen_flops]
set named 0
foreach inst $released_insts {
    if {[string match *u_aligner.enable_seen* [$inst getName]]} {
        incr named
    }
}
if {!$channels || $named != $channels} {
    error "eco: $channels enable_seen flops in the register record and $named in the database"
}
puts "eco: $channels channels"

# Find the clock gate that clocks a flop, through the clock buffers
proc gate_above {flop} {
    global buffer_masters clock_gate_masters
    set net [[$flop findITerm CLK] getNet]
    while 1 {
        lassign [net_driver $net] kind driver
        if {$kind ne "pin"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[matches_any $master $clock_gate_masters]} {
            return $inst
        }
        if {![matches_any $master $buffer_masters]} {
            return NULL
        }
        set net [[$inst getFirstInput] getNet]
    }
}

# Take each channel's upstream clock gate from its aligner's clock
set gates {}
foreach flop $seen_flops {
    set gate [gate_above $flop]
    if {$gate eq "NULL"} {
        error "eco: no clock gate clocks [$flop getName]"
    }
    if {$gate in $gates} {
        error "eco: [$gate getName] clocks more than one aligner"
    }
    lappend gates $gate
    puts "eco: [$flop getName] is clocked by [$gate getName]"
}

# Record the clock nets and each gate's clock and enable before the edit
proc clock_connections {} {
    set connections [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}
set clocks_before [clock_connections]
set gate_clocks [dict create]
foreach gate $gates {
    dict set gate_clocks [$gate getName] [[[$gate findITerm CLK] getNet] getName]
}
puts "eco: [dict size $clocks_before] clock nets recorded"

# Put an OR of enable_seen at each gate's enable
# The gate keeps the aligner's clock running for one more edge after the enable falls.
set fix_cells {}
foreach flop $seen_flops gate $gates {
    set channel [llength $fix_cells]
    set gate_pin [$gate findITerm GATE]
    set enable [$gate_pin getNet]
    set seen [[$flop findITerm Q] getNet]
    if {$enable eq "NULL" || $seen eq "NULL"} {
        error "eco: [$gate getName] has no enable or [$flop getName] drives nothing"
    }
    set cell [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__or2_1] "eco_enable_$channel"]
    lassign [$gate getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $gate_pin disconnect
    [$cell findITerm A] connect $enable
    [$cell findITerm B] connect $seen
    set net [odb::dbNet_create $block "eco_enable_net_$channel"]
    [$cell findITerm X] connect $net
    $gate_pin connect $net
    lappend fix_cells $cell
}

# Check that each new gate sits beside its clock gate and drives its own channel's gate
# The enable_seen input must come from a flop that the driven gate clocks, and no clock
# net may change. Repair buffers between the cells are looked through.
set beside_limit_um 25.0
proc check_fix {step} {
    global fix_cells clocks_before gate_clocks beside_limit_um
    set failures 0
    foreach cell $fix_cells {
        set loads [loads_through_buffers [[$cell findITerm X] getNet]]
        set gate_pins [lmap iterm $loads {
            if {[[$iterm getMTerm] getName] ne "GATE"} continue
            set iterm
        }]
        if {[llength $loads] != 1 || [llength $gate_pins] != 1} {
            puts "FAIL clock gate: [$cell getName] drives [llength $loads] pins, not one gate enable"
            incr failures
            continue
        }
        set gate [[lindex $gate_pins 0] getInst]
        set driver [driver_through_buffers [[$cell findITerm B] getNet]]
        set flop [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        set clocking [expr {$flop eq "NULL" ? "NULL" : [gate_above $flop]}]
        if {$clocking ne $gate} {
            puts "FAIL clock gate: [$cell getName] drives [$gate getName] but takes its enable_seen from\
                [expr {$flop eq "NULL" ? "no flop" : [$flop getName]}], which that gate does not clock"
            incr failures
        }
        set distance [expr {[microns [expr {abs([[$cell getBBox] xCenter] - [[$gate getBBox] xCenter]) \
            + abs([[$cell getBBox] yCenter] - [[$gate getBBox] yCenter])}]]}]
        if {$distance > $beside_limit_um} {
            puts [format "FAIL clock gate: %s stands %.1f um from %s" [$cell getName] $distance [$gate getName]]
            incr failures
        }
        set clock [[[$gate findITerm CLK] getNet] getName]
        if {$clock ne [dict get $gate_clocks [$gate getName]]} {
            puts "FAIL clock gate: [$gate getName] is clocked by $clock after the edit"
            incr failures
        }
        puts [format "eco: %s at %.1f um from %s, enable_seen from %s" [$cell getName] $distance [$gate getName] \
            [$flop getName]]
    }
    set clocks_after [clock_connections]
    if {$clocks_after ne $clocks_before} {
        puts "FAIL clock gate: the clock nets changed"
        incr failures
    }
    if {$failures} {
        error "eco: $failures clock gate checks failed $step"
    }
    puts "eco: clock gate checks passed $step"
}
check_fix "after the edit"

# Legalize the new cells with every released cell locked
proc place_new_cells {} {
    global released_insts
    set locked {}
    foreach inst $released_insts {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    adopt_into_fences
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_new_cells
check_placement
check_fix "after placement"

# Hold every released cell and net for repair
# The nets that gained a pin stay free, so that repair may buffer them.
set changed_nets [dict create]
foreach cell $fix_cells {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}
foreach inst $released_insts {
    $inst setDoNotTouch 1
}
foreach net $released_nets {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Repair slew, capacitance, setup and hold of the new and changed nets on their global routes
set congestion [route_global -allow_congestion -congestion_report_file $build_dir/reports/congestion_eco.rpt]
puts "eco global route: [lindex $congestion end]"
estimate_parasitics -global_routing
report_stage "eco edited"
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
place_new_cells
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "eco repaired"
check_placement
global_connect
check_supplies
check_fix "after repair"

# Time the new paths into the gates' enables
foreach cell $fix_cells {
    set gate_pin [lindex [loads_through_buffers [[$cell findITerm X] getNet]] 0]
    set pin_name "[[$gate_pin getInst] getName]/GATE"
    foreach {kind corner} {max slow min fast} {
        set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay $kind -scenes $corner] 0]
        puts [format "eco: %s %s at %s, slack %.3f ns" $pin_name [expr {$kind eq "max" ? "setup" : "hold"}] \
            $corner [get_property $path slack]]
    }
}

# Release the hold on the released cells and nets
foreach inst $released_insts {
    $inst setDoNotTouch 0
}
foreach net $released_nets {
    $net setDoNotTouch 0
}

# Free every net whose pins changed, so that the router routes it again
set released_names [dict create]
foreach inst $released_insts {
    dict set released_names [$inst getName] 1
}
set rerouted {}
foreach inst [$block getInsts] {
    if {[dict exists $released_names [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $rerouted] nets to route"

# Count the changes and list the new cells for the ECO report
set added 0
set listing [open $build_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released_names [$inst getName]]} {
        puts $listing "[$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
close $listing
puts "eco: $added cells added to [dict size $released_names] cells of the base without fill"

# Carry the scan chains of the base, which the fix leaves as they are
file copy -force $base_dir/scan_chains.txt $build_dir/scan_chains.txt

write_verilog $build_dir/eco_edit.v
write_guides $build_dir/eco_edit.guide
save_stage eco_edit
