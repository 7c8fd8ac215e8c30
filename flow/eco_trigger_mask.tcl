# Trigger mask ECO on the routed release 1.0 database

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set base_dir [file normalize $::env(ECO_BASE)]
set register_record $::env(ECO_REGISTERS)
file mkdir $build_dir/reports

# Open the released database with the flow's SRAM views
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

# Record the released cells and nets
set released_insts [$block getInsts]
set released_nets [$block getNets]
puts "eco: released database with [llength $released_insts] cells and [llength $released_nets] nets"

# Take out the fill, which the finish stage puts back
remove_fillers
set released_insts [$block getInsts]

# Find a register of the released database by its name in the register record
proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the database"
    }
    return $inst
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Read the register record of the patched synthesis: RTL name to instance name
set record [dict create]
set source [open $register_record]
foreach line [split [read $source] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] >= 3} {
        dict set record [lindex $fields 0] [escaped [lindex $fields 2]]
    }
}
close $source

proc recorded {rtl_name} {
    global record
    if {![dict exists $record $rtl_name]} {
        error "eco: $rtl_name is not in the register record of the patched synthesis"
    }
    return [dict get $record $rtl_name]
}

# Make a cell beside a reference cell, and a net
set eco_count 0
proc eco_cell {master_name prefix near} {
    global db block eco_count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "eco_${prefix}_[incr eco_count]"]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc eco_net {prefix} {
    global block eco_count
    return [odb::dbNet_create $block "eco_${prefix}_[incr eco_count]"]
}

# Drive a new net from an output pin
proc drive {inst pin prefix} {
    set net [eco_net $prefix]
    [$inst findITerm $pin] connect $net
    return $net
}

proc q_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/Q drives nothing"
    }
    return $net
}

# Configuration flops of CONTROL
set channel_enables [lmap ch [lsearch -all -inline -glob [dict keys $record] u_regs/channel_enable*] {register [recorded $ch]}]
set sched_enables [lmap ch [lsearch -all -inline -glob [dict keys $record] u_regs/sched_enable*] {register [recorded $ch]}]
if {[llength $channel_enables] != 4 || [llength $sched_enables] != 4} {
    error "eco: expected 4 channel and 4 scheduler enable flops"
}
set control_flops [concat $channel_enables $sched_enables]

# Pick the clock leaf of the CONTROL flops
# The leaf that clocks most of them serves the mask flops.
set leaf_counts [dict create]
foreach flop $control_flops {
    dict incr leaf_counts [[[$flop findITerm CLK] getNet] getName]
}
set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]
set leaf [$block findNet $leaf_name]
if {$leaf eq "NULL"} {
    error "eco: no clock leaf $leaf_name"
}

# Check that the leaf is ungated and clocks a CONTROL flop
# A leaf behind a channel's clock gate would miss the write strobe while that channel is idle.
proc gates_above {net} {
    global buffer_masters clock_gate_masters
    set gates {}
    while 1 {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [list [$driver getName] $gates]
        }
        if {$kind eq "none"} {
            return [list nothing $gates]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[matches_any $master $clock_gate_masters]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[matches_any $master $buffer_masters]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            return [list [$inst getName] $gates]
        }
    }
}
lassign [gates_above $leaf] root gates
set clocks_control 0
foreach iterm [$leaf getITerms] {
    if {[$iterm getInst] in $control_flops} {
        incr clocks_control
    }
}
if {$root ne $line_clock_port || [llength $gates] || !$clocks_control} {
    error "eco: FAIL clock leaf $leaf_name of the mask flops comes from $root through gates {$gates} and clocks $clocks_control CONTROL flops"
}
puts "eco: mask flops on $leaf_name, ungated from $root, beside $clocks_control CONTROL flops"

# Reset and scan enable of the scheduler enables, which also reset to 0
set reference [lindex $sched_enables 0]
set reset_net [[$reference findITerm RESET_B] getNet]
set scan_enable_net [[$reference findITerm SCE] getNet]

# Add the mask flops as scan flops with the line reset
set channels 4
set mask_flops {}
set mask_nets {}
for {set ch 0} {$ch < $channels} {incr ch} {
    set name [recorded "u_regs/trigger_mask\[$ch\]"]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is in the released database already"
    }
    set master [$db findMaster [scan_twin sky130_fd_sc_hd__dfrtp_1]]
    set flop [odb::dbInst_create $block $master $name]
    lassign [[lindex $channel_enables $ch] getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm SCE] connect $scan_enable_net
    lappend mask_flops $flop
    lappend mask_nets [drive $flop Q mask]
}

# Decode a CONTROL access in the DECODE state
# access_address equals 0x001 and the sequencer state is DECODE (1).
set address [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {q_net [register [recorded "u_regs/access_address\[$bit\]"]]}]
set state [lmap bit {0 1 2} {register [recorded "u_regs/state\[$bit\]"]}]
set write_flop [register [recorded u_regs/access_write]]
set near [lindex $state 0]

set high_nor [eco_cell sky130_fd_sc_hd__nor4_1 decode $near]
foreach pin {A B C D} bit {8 9 10 11} {
    [$high_nor findITerm $pin] connect [lindex $address $bit]
}
set middle_nor [eco_cell sky130_fd_sc_hd__nor4_1 decode $near]
foreach pin {A B C D} bit {4 5 6 7} {
    [$middle_nor findITerm $pin] connect [lindex $address $bit]
}
set low_nor [eco_cell sky130_fd_sc_hd__nor3_1 decode $near]
foreach pin {A B C} bit {1 2 3} {
    [$low_nor findITerm $pin] connect [lindex $address $bit]
}
set address_and [eco_cell sky130_fd_sc_hd__and4_1 decode $near]
[$address_and findITerm A] connect [drive $high_nor Y decode]
[$address_and findITerm B] connect [drive $middle_nor Y decode]
[$address_and findITerm C] connect [drive $low_nor Y decode]
[$address_and findITerm D] connect [lindex $address 0]
set control_address [drive $address_and X decode]

set state_nor [eco_cell sky130_fd_sc_hd__nor3b_1 decode $near]
[$state_nor findITerm A] connect [q_net [lindex $state 2]]
[$state_nor findITerm B] connect [q_net [lindex $state 1]]
[$state_nor findITerm C_N] connect [q_net [lindex $state 0]]
set decode_state [drive $state_nor Y decode]

set write_and [eco_cell sky130_fd_sc_hd__and3_1 decode $near]
[$write_and findITerm A] connect $control_address
[$write_and findITerm B] connect $decode_state
[$write_and findITerm C] connect [q_net $write_flop]
set control_write [drive $write_and X decode]

set read_and [eco_cell sky130_fd_sc_hd__and3b_1 decode $near]
[$read_and findITerm A_N] connect [q_net $write_flop]
[$read_and findITerm B] connect $control_address
[$read_and findITerm C] connect $decode_state
set control_read [drive $read_and X decode]

# Load each mask bit from access_data on a CONTROL write
for {set ch 0} {$ch < $channels} {incr ch} {
    set flop [lindex $mask_flops $ch]
    set data [q_net [register [recorded "u_regs/access_data\[[expr {16 + $ch}]\]"]]]
    set mux [eco_cell sky130_fd_sc_hd__mux2_1 load $flop]
    [$mux findITerm A0] connect [lindex $mask_nets $ch]
    [$mux findITerm A1] connect $data
    [$mux findITerm S] connect $control_write
    [$flop findITerm D] connect [drive $mux X load]
}

# Return the mask in CONTROL bits 16 and up on a CONTROL read
# The released read data are 0 there for CONTROL, so the mask is ORed in.
for {set ch 0} {$ch < $channels} {incr ch} {
    set flop [register [recorded "u_regs/access_data\[[expr {16 + $ch}]\]"]]
    set d_pin [$flop findITerm D]
    set released [$d_pin getNet]
    set gate [eco_cell sky130_fd_sc_hd__a21o_1 read $flop]
    $d_pin disconnect
    [$gate findITerm A1] connect $control_read
    [$gate findITerm A2] connect [lindex $mask_nets $ch]
    [$gate findITerm B1] connect $released
    $d_pin connect [drive $gate X read]
}

# Gate the input of each channel's fan_cmd stage
for {set ch 0} {$ch < $channels} {incr ch} {
    for {set bit 0} {$bit < 16} {incr bit} {
        set flop [register [recorded "u_trigger/fan_cmd\[[expr {16 * $ch + $bit}]\]"]]
        set d_pin [$flop findITerm D]
        set released [$d_pin getNet]
        set gate [eco_cell sky130_fd_sc_hd__nor2b_1 mask $flop]
        $d_pin disconnect
        [$gate findITerm A] connect [lindex $mask_nets $ch]
        [$gate findITerm B_N] connect $released
        $d_pin connect [drive $gate Y mask]
    }
}
puts "eco: $eco_count new cells and nets"

# Place the decode gates among their inputs
# Every other new cell stands at the flop that it serves.
proc centre_of {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
foreach inst [$block getInsts] {
    if {[string match eco_decode_* [$inst getName]]} {
        $inst setLocation {*}[centre_of $inst]
    }
}

# Stitch the mask flops into the line chain that passes nearest
# They go in after the nearest line chain flop that has room, so the chain stays within its limit.
set chains [dict create]
set source [open $base_dir/scan_chains.txt]
foreach line [split [string trim [read $source]] "\n"] {
    dict lappend chains [lindex $line 0] [lindex $line 1]
}
close $source
lassign [[lindex $mask_flops 0] getLocation] mask_x mask_y
set best {}
dict for {chain names} $chains {
    if {$chain == $register_chain || [llength $names] + $channels > $scan_chain_limit} {
        continue
    }
    for {set at 0} {$at < [llength $names] - 1} {incr at} {
        lassign [[register [lindex $names $at]] getLocation] x y
        set distance [expr {abs($x - $mask_x) + abs($y - $mask_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $chain $at]
        }
    }
}
if {![llength $best]} {
    error "eco: no line chain has room for $channels more flops"
}
lassign $best distance chain at
set names [dict get $chains $chain]
set next [register [lindex $names [expr {$at + 1}]]]
set scan_data [$next findITerm SCD]
set previous [$scan_data getNet]
$scan_data disconnect
foreach flop $mask_flops net $mask_nets {
    [$flop findITerm SCD] connect $previous
    set previous $net
}
$scan_data connect $previous
set names [linsert $names [expr {$at + 1}] {*}[lmap flop $mask_flops {$flop getName}]]
dict set chains $chain $names
puts [format "eco: mask flops stitched into chain %d after %s, %.1f um away, %d flops" $chain \
    [lindex $names $at] [microns $distance] [llength $names]]
set report [open $build_dir/scan_chains.txt w]
dict for {chain names} [lsort -stride 2 -integer -index 0 $chains] {
    foreach name $names {
        puts $report "$chain $name"
    }
}
close $report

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
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_new_cells
check_placement

# Hold every released cell and net for repair
foreach inst $released_insts {
    $inst setDoNotTouch 1
}
foreach net $released_nets {
    if {[$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}

# Repair slew, capacitance and setup of the new nets on their global routes
# The mask nets run from the register unit to each channel's fan_cmd flops, up to some 1.3 mm.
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
puts "eco: $added cells added to [dict size $released_names] released cells without fill"
write_verilog $build_dir/eco_edit.v
write_guides $build_dir/eco_edit.guide
save_stage eco_edit
