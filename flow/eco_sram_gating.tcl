# SRAM clock gating ECO on the routed release 1.2 database

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set base_dir [file normalize $::env(ECO_BASE)]
set cone_table $::env(ECO_CONES)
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

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc location_um {iterm} {
    set box [$iterm getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc distance_um {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc inst_um {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

# Port and gates above a clock net, through clock buffers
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

# Find the SRAM macros and their port clock pins
# A port is used unless its chip select is tied off, and its clock pairs with the select of
# the same port number.
set macros {}
set used_ports {}
set unused_ports {}
foreach inst $released_insts {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/$pin_name] 0]
        if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} {
            continue
        }
        if {![regexp {([0-9]+)$} $pin_name -> port]} {
            error "eco: clock pin $pin_name of [$inst getName] has no port number"
        }
        set select [$inst findITerm csb$port]
        if {$select eq "NULL"} {
            error "eco: [$inst getName] has no chip select for $pin_name"
        }
        lassign [driver_through_buffers [$select getNet]] driver
        set tied [expr {$driver ne "NULL" && [[$driver getInst] getMaster] eq [$db findMaster $tie_cell]}]
        if {$tied} {
            lappend unused_ports [list $inst $pin_name]
        } else {
            lappend used_ports [list $inst $pin_name]
        }
    }
}
puts "eco: [llength $macros] SRAM macros, [llength $used_ports] used and [llength $unused_ports] unused port clocks"
if {![llength $macros] || ![llength $used_ports]} {
    error "eco: no SRAM port to gate"
}

# Read the cones of the patched synthesis
set synth_gates [dict create]
set synth_registers [dict create]
set synth_cells [dict create]
set synth_leaves [dict create]
set source [open $cone_table]
foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        gate {
            lassign $fields kind name master macro pin pins
            dict set synth_gates [list [escaped $macro] $pin] [list $name $master $pins]
        }
        register {
            lassign $fields kind name master pins
            dict set synth_registers $name [list $master $pins]
        }
        cell {
            lassign $fields kind name master pins
            dict set synth_cells $name [list $master $pins]
        }
        leaf {
            dict set synth_leaves [lindex $fields 1] [lrange $fields 2 end]
        }
        default {
            error "eco: unparsed line in $cone_table: $line"
        }
    }
}
close $source
puts "eco: cones of [dict size $synth_gates] gates, [dict size $synth_registers] new registers and\
    [dict size $synth_cells] cells from the patched synthesis"

# The used ports of the database must be the gated ports of the synthesis
set port_names [lsort [lmap port $used_ports {list [[lindex $port 0] getName] [lindex $port 1]}]]
if {$port_names ne [lsort [dict keys $synth_gates]]} {
    error "eco: the database's used ports {$port_names} are not the synthesis's gated ports {[lsort [dict keys $synth_gates]]}"
}

proc pin_map {pins} {
    set map [dict create]
    foreach pair $pins {
        lassign [split $pair =] pin net
        dict set map $pin $net
    }
    return $map
}

# Record each port clock's net and source before the edit
set port_nets [dict create]
foreach port [concat $used_ports $unused_ports] {
    lassign $port macro pin_name
    set net [[$macro findITerm $pin_name] getNet]
    dict set port_nets [list [$macro getName] $pin_name] $net
}

# Ungated leaves of a clock port that clock flops, with their drivers' places
proc ungated_leaves {port_name} {
    global buffer_masters
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        lassign [net_driver $net] kind driver
        if {$kind ne "pin" || ![matches_any [[[$driver getInst] getMaster] getName] $buffer_masters]} {
            continue
        }
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__*df* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {!$flops} {
            continue
        }
        lassign [gates_above $net] root gates
        if {$root eq $port_name && ![llength $gates]} {
            lappend leaves [list $net [inst_um [$driver getInst]]]
        }
    }
    return $leaves
}

# Take the clock of a gate from the net that drove its pin
# Where that net is behind another gate (the payload write port on clk_upstream), the gate
# takes the nearest ungated leaf of the synthesized clock instead, so the port keeps the
# edge after its last write when the channel's upstream clock stops.
set leaf_cache [dict create]
proc gate_clock {macro pin_name synth_clock} {
    global port_nets leaf_cache
    set net [dict get $port_nets [list [$macro getName] $pin_name]]
    lassign [gates_above $net] root gates
    if {$root eq $synth_clock && ![llength $gates]} {
        return $net
    }
    if {![dict exists $leaf_cache $synth_clock]} {
        dict set leaf_cache $synth_clock [ungated_leaves $synth_clock]
    }
    set place [location_um [$macro findITerm $pin_name]]
    set best {}
    foreach leaf [dict get $leaf_cache $synth_clock] {
        lassign $leaf candidate at
        set distance [distance_um $place $at]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $candidate]
        }
    }
    if {![llength $best]} {
        error "eco: no ungated leaf of $synth_clock for [$macro getName]/$pin_name"
    }
    puts [format "eco: %s/%s was clocked from %s behind {%s}, takes %s at %.1f um" [$macro getName] $pin_name \
        $root $gates [[lindex $best 1] getName] [lindex $best 0]]
    return [lindex $best 1]
}

# Place just outside the macro's halo, across from a pin
proc beside_pin {macro pin_name {step 0}} {
    global macro_halo
    set box [$macro getBBox]
    lassign [location_um [$macro findITerm $pin_name]] x y
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set gap [expr {$macro_halo + 2.0 + 3.0 * $step}]
    set edges [list [expr {$x - $left}] left [expr {$right - $x}] right [expr {$y - $bottom}] bottom [expr {$top - $y}] top]
    set edge [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    switch $edge {
        left {set x [expr {$left - $gap}]}
        right {set x [expr {$right + $gap}]}
        bottom {set y [expr {$bottom - $gap}]}
        top {set y [expr {$top + $gap}]}
    }
    return [list [dbu $x] [dbu $y]]
}

proc new_inst {master_name name location} {
    global db block
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is in the base database already"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Scan enable net at the flop nearest a place
proc nearest_scan_enable {location} {
    lassign $location x y
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm SCE]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance [$iterm getNet]]
        }
    }
    return [lindex $best 1]
}

# Insert a clock gate beside each used port's clock pin
# GCLK drives that pin alone. Each gate keeps its synthesized name.
set gate_insts [dict create]
set gate_of_net [dict create]
foreach port $used_ports {
    lassign $port macro pin_name
    set key [list [$macro getName] $pin_name]
    lassign [dict get $synth_gates $key] synth_name master pins
    set pins [pin_map $pins]
    set clock [gate_clock $macro $pin_name [dict get $pins CLK]]
    set gate [new_inst $master [escaped $synth_name] [beside_pin $macro $pin_name]]
    set pin [$macro findITerm $pin_name]
    $pin disconnect
    [$gate findITerm CLK] connect $clock
    set gated [odb::dbNet_create $block "[escaped $synth_name]_gclk"]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    $pin connect $gated
    [$gate findITerm SCE] connect [nearest_scan_enable [$gate getLocation]]
    dict set gate_insts $key $gate
    dict set gate_of_net [dict get $pins GATE] $gate
}

# Tie each unused port clock high
# With its clock high the port holds its word line off and its bit lines precharged.
set tie_count 0
set tie_insts {}
foreach port $unused_ports {
    lassign $port macro pin_name
    set tie [new_inst $tie_cell "eco_clock_tie_[incr tie_count]" [beside_pin $macro $pin_name]]
    set pin [$macro findITerm $pin_name]
    $pin disconnect
    set net [odb::dbNet_create $block "eco_clock_tie_net_$tie_count"]
    [$tie findITerm HI] connect $net
    $pin connect $net
    lappend tie_insts $tie
    puts "eco: [$macro getName]/$pin_name tied high"
}

# Remove the leaf buffers left with no load
set released_names [lmap inst $released_insts {$inst getName}]
set removed_buffers {}
dict for {key net} $port_nets {
    lassign [net_driver $net] kind driver
    set driver_name [expr {$kind eq "pin" ? [[$driver getInst] getName] : ""}]
    remove_dangling $net
    if {$driver_name ne "" && [$block findInst $driver_name] eq "NULL"} {
        lappend removed_buffers $driver_name
    }
}
puts "eco: [llength $removed_buffers] leaf buffers removed: $removed_buffers"
set released_insts {}
foreach name $released_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend released_insts $inst
    }
}

# Make the late flags as scan flops beside the gate whose enable they feed
# A flag's clock is its gate's clock.
proc cone_registers {net} {
    global synth_cells synth_leaves
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        if {[dict exists $synth_leaves $current]} {
            set leaf [dict get $synth_leaves $current]
            if {[lindex $leaf 0] eq "register" && [lindex $leaf 3] eq "new"} {
                lappend found [lindex $leaf 1]
            }
            continue
        }
        dict for {name cell} $synth_cells {
            lassign $cell master pins
            set map [pin_map $pins]
            set output [lindex [dict values [dict filter $map script {pin value} {expr {$pin in {X Y}}}]] 0]
            if {$output eq $current} {
                lappend pending {*}[dict values [dict filter $map script {pin value} {expr {$pin ni {X Y}}}]]
            }
        }
    }
    return [lsort -unique $found]
}

set flag_insts [dict create]
set step 0
dict for {net gate} $gate_of_net {
    foreach name [cone_registers $net] {
        if {[dict exists $flag_insts $name]} {
            error "eco: the late flag $name feeds more than one gate"
        }
        lassign [dict get $synth_registers $name] master pins
        set twin [scan_twin $master]
        if {$twin eq ""} {
            error "eco: late flag $name is of $master, which has no scan twin"
        }
        lassign [$gate getLocation] x y
        set flag [new_inst $twin [escaped $name] [list $x [expr {$y + [dbu 2.72]}]]]
        [$flag findITerm CLK] connect [[$gate findITerm CLK] getNet]
        [$flag findITerm SCE] connect [[$gate findITerm SCE] getNet]
        dict set flag_insts $name $flag
    }
}
puts "eco: [dict size $flag_insts] late flags"
if {[dict size $flag_insts] != [dict size $synth_registers]} {
    error "eco: [dict size $synth_registers] new registers in the synthesis and [dict size $flag_insts] late flags feed gates"
}

# Map the nets of the cones to nets of the database
set net_map [dict create]
set cell_count 0
proc database_net {synth_net} {
    global net_map synth_leaves flag_insts block
    if {[dict exists $net_map $synth_net]} {
        return [dict get $net_map $synth_net]
    }
    if {[dict exists $synth_leaves $synth_net]} {
        set leaf [dict get $synth_leaves $synth_net]
        switch [lindex $leaf 0] {
            register {
                lassign $leaf kind name pin origin
                if {$origin eq "new"} {
                    set inst [dict get $flag_insts $name]
                } else {
                    set inst [$block findInst [escaped $name]]
                }
                if {$inst eq "NULL"} {
                    error "eco: register $name is not in the database"
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "eco: [$inst getName] has no pin $pin"
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
                    $iterm connect $net
                }
            }
            port {
                set bterm [$block findBTerm [lindex $leaf 1]]
                if {$bterm eq "NULL"} {
                    error "eco: no port [lindex $leaf 1]"
                }
                set net [$bterm getNet]
            }
            default {
                error "eco: leaf $synth_net of kind [lindex $leaf 0] is not handled"
            }
        }
    } else {
        set net [odb::dbNet_create $block "eco_sram_net_[dict size $net_map]"]
    }
    dict set net_map $synth_net $net
    return $net
}

# Copy the cone cells with the synthesized masters
set cone_insts {}
dict for {name cell} $synth_cells {
    lassign $cell master pins
    set inst [new_inst $master "eco_sram_[incr cell_count]" [list 0 0]]
    $inst setPlacementStatus NONE
    dict for {pin net} [pin_map $pins] {
        [$inst findITerm $pin] connect [database_net $net]
    }
    lappend cone_insts $inst
}

# Connect the gate enables and the late flags' data
dict for {net gate} $gate_of_net {
    [$gate findITerm GATE] connect [database_net $net]
}
dict for {name flag} $flag_insts {
    lassign [dict get $synth_registers $name] master pins
    dict for {pin net} [pin_map $pins] {
        if {$pin eq "D"} {
            [$flag findITerm D] connect [database_net $net]
        } elseif {$pin eq "Q"} {
            if {[[$flag findITerm Q] getNet] eq "NULL"} {
                [$flag findITerm Q] connect [database_net $net]
            }
        } elseif {$pin ne "CLK"} {
            error "eco: late flag $name has pin $pin, which the stage does not copy"
        }
    }
}
puts "eco: $cell_count cone cells copied, [dict size $net_map] cone nets"

# Place the cone cells among the cells they connect
proc centre_of {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cone_insts {
        set centre [centre_of $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $cone_insts {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

# Stitch each late flag into the line chain that passes nearest
# It goes in after the nearest chain flop, in a chain with room, so the chain stays within its limit.
set chains [dict create]
set source [open $base_dir/scan_chains.txt]
foreach line [split [string trim [read $source]] "\n"] {
    dict lappend chains [lindex $line 0] [lindex $line 1]
}
close $source
proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the database"
    }
    return $inst
}
dict for {name flag} $flag_insts {
    lassign [$flag getLocation] flag_x flag_y
    set best {}
    dict for {chain names} $chains {
        if {$chain == $register_chain || [llength $names] + 1 > $scan_chain_limit} {
            continue
        }
        for {set at 0} {$at < [llength $names] - 1} {incr at} {
            lassign [[register [lindex $names $at]] getLocation] x y
            set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $chain $at]
            }
        }
    }
    if {![llength $best]} {
        error "eco: no line chain has room for $name"
    }
    lassign $best distance chain at
    set names [dict get $chains $chain]
    set next [register [lindex $names [expr {$at + 1}]]]
    set scan_data [$next findITerm SCD]
    set previous [$scan_data getNet]
    $scan_data disconnect
    [$flag findITerm SCD] connect $previous
    $scan_data connect [[$flag findITerm Q] getNet]
    dict set chains $chain [linsert $names [expr {$at + 1}] [$flag getName]]
    puts [format "eco: %s stitched into chain %d after %s, %.1f um away, %d flops" [$flag getName] $chain \
        [lindex $names $at] [microns $distance] [llength [dict get $chains $chain]]]
}
set report [open $build_dir/scan_chains.txt w]
dict for {chain names} [lsort -stride 2 -integer -index 0 $chains] {
    foreach name $names {
        puts $report "$chain $name"
    }
}
close $report

# Evaluate nets by their Liberty functions over patterns of the registers and ports
# Each pattern is a bit of a wide integer. A flop output, a port or a macro output is a
# variable, and a tie cell gives a constant.
set function_cache [dict create]
proc cell_expression {inst iterm} {
    global function_cache
    set master [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    set key $master/$pin_name
    if {![dict exists $function_cache $key]} {
        set lib_pin [lindex [get_lib_pins -quiet */$master/$pin_name] 0]
        set function [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
        set inputs [lmap term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            [$term getMTerm] getName
        }]
        set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
        set combinational [expr {$function ne "" && [llength $names] == [llength [lmap name $names {
            if {$name ni $inputs} continue
            set name
        }]]}]
        if {$function in {0 1}} {
            set expression $function
        } elseif {$combinational} {
            if {[regexp {[^A-Za-z0-9_!*+() ]} $function]} {
                error "eco: function $function of $key is not handled"
            }
            set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$value(\1)}]
            set expression [string map {! ~ * & + |} $expression]
        } else {
            set expression ""
        }
        dict set function_cache $key $expression
    }
    return [dict get $function_cache $key]
}

proc net_function {net} {
    global net_values pattern_mask
    if {[dict exists $net_values $net]} {
        return [dict get $net_values $net]
    }
    lassign [net_driver $net] kind driver
    set expression ""
    if {$kind eq "pin"} {
        set inst [$driver getInst]
        set expression [cell_expression $inst $driver]
    }
    if {$expression eq ""} {
        if {![dict exists $net_values $net]} {
            error "eco: [$net getName] has no pattern"
        }
        return [dict get $net_values $net]
    }
    array set value {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            set value([[$term getMTerm] getName]) [net_function [$term getNet]]
        }
    }
    set result [expr "($expression) & \$pattern_mask"]
    dict set net_values $net $result
    return $result
}

# Support of a net: the variables that its cone reaches
proc net_support {net {seen {}}} {
    lassign [net_driver $net] kind driver
    if {$kind eq "pin"} {
        set inst [$driver getInst]
        if {[cell_expression $inst $driver] ne ""} {
            set support {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend support {*}[net_support [$term getNet]]
                }
            }
            return [lsort -unique $support]
        }
    }
    return [list $net]
}

# Give each support variable a pattern: every combination up to 20 variables, else random
proc assign_patterns {variables} {
    global net_values pattern_mask pattern_kind
    set count [llength $variables]
    set net_values [dict create]
    if {$count <= 20} {
        set width [expr {1 << $count}]
        set pattern_kind "all $width combinations"
        for {set index 0} {$index < $count} {incr index} {
            set run [expr {1 << $index}]
            set unit [expr {((1 << $run) - 1) << $run}]
            set pattern 0
            for {set at 0} {$at < $width} {incr at [expr {2 * $run}]} {
                set pattern [expr {$pattern | ($unit << $at)}]
            }
            dict set net_values [lindex $variables $index] $pattern
        }
    } else {
        set width 65536
        set pattern_kind "$width random patterns"
        expr {srand(1)}
        foreach variable $variables {
            set pattern 0
            for {set chunk 0} {$chunk < $width / 30} {incr chunk} {
                set pattern [expr {($pattern << 30) | int(rand() * (1 << 30))}]
            }
            dict set net_values $variable $pattern
        }
    }
    set pattern_mask [expr {(1 << $width) - 1}]
}

# Check every gate: beside its pin, a single load, its clock, and its enable by function
# The enable must equal NOT csb OR the port's late flag, a flop in the enable's support
# whose data equal NOT csb and that the gate's clock clocks.
# The clock pins of the payload write ports stand in the 40 um channels between macros,
# which hold no rows, so those gates stand at the nearest free rows beyond a channel's end.
set beside_limit_um 120.0
proc check_gates {step} {
    global gate_insts port_nets beside_limit_um synth_gates net_values pattern_mask pattern_kind
    set failures 0
    dict for {key gate} $gate_insts {
        lassign $key macro_name pin_name
        set macro [[ord::get_db_block] findInst $macro_name]
        set pin [$macro findITerm $pin_name]
        set label "$macro_name/$pin_name"

        # Single load and place
        lassign [net_driver [$pin getNet]] kind driver
        if {$kind ne "pin" || [$driver getInst] ne $gate || [[$pin getNet] getITermCount] != 2} {
            puts "FAIL gate: $label is not driven by [$gate getName] alone"
            incr failures
            continue
        }
        set distance [distance_um [location_um $pin] [inst_um $gate]]
        if {$distance > $beside_limit_um} {
            puts [format "FAIL gate: %s stands %.1f um from %s" [$gate getName] $distance $label]
            incr failures
        }

        # Clock from the net that drove the pin, or an ungated leaf of the synthesized clock
        set clock [[$gate findITerm CLK] getNet]
        set synth_clock [dict get [pin_map [lindex [dict get $synth_gates $key] 2]] CLK]
        lassign [gates_above $clock] root gates
        if {$root ne $synth_clock || [llength $gates]} {
            puts "FAIL gate: [$gate getName] is clocked from $root through {$gates}, not from $synth_clock ungated"
            incr failures
        }
        set drove [dict get $port_nets $key]
        set same [expr {$clock eq $drove ? "the net that drove the pin" : "[$clock getName], an ungated leaf"}]

        # Enable by function
        set select [[$macro findITerm csb[string index $pin_name end]] getNet]
        set enable [[$gate findITerm GATE] getNet]
        set flops {}
        foreach variable [lsort -unique [concat [net_support $enable] [net_support $select]]] {
            lassign [net_driver $variable] kind driver
            if {$kind eq "pin" && [[$driver getMTerm] getName] eq "Q" \
                && [gates_above [[[$driver getInst] findITerm CLK] getNet]] eq [list $synth_clock {}]} {
                lappend flops [$driver getInst]
            }
        }
        set variables [net_support $enable]
        lappend variables {*}[net_support $select]
        foreach flop $flops {
            lappend variables {*}[net_support [[$flop findITerm D] getNet]]
        }
        set variables [lsort -unique $variables]
        assign_patterns $variables
        set selected [expr {~[net_function $select] & $pattern_mask}]
        set enabled [net_function $enable]
        set late ""
        foreach flop $flops {
            if {[net_function [[$flop findITerm D] getNet]] == $selected \
                && $enabled == ($selected | [net_function [[$flop findITerm Q] getNet]])} {
                set late $flop
                break
            }
        }
        if {$late eq ""} {
            puts "FAIL gate: the enable of [$gate getName] is not NOT csb OR a late flag of $label ($pattern_kind)"
            incr failures
            continue
        }
        puts [format "eco: %s at %.1f um from %s, clock from %s, enable NOT csb OR %s over %d variables (%s)" \
            [$gate getName] $distance $label $same [$late getName] [llength $variables] $pattern_kind]
    }
    if {$failures} {
        error "eco: $failures gate checks failed $step"
    }
    puts "eco: gate checks passed $step"
}
check_gates "after the edit"

# Legalize the new cells with every released cell locked
# Given a list, only those cells move, with the other new cells held out of placement.
proc place_new_cells {{moving {}}} {
    global released_insts tie_insts
    set locked {}
    foreach inst $released_insts {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set held {}
    if {[llength $moving]} {
        set released [dict create]
        foreach inst $released_insts {
            dict set released $inst 1
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {![dict exists $released $inst] && $inst ni $moving && [$inst getPlacementStatus] eq "PLACED"} {
                lappend held [list $inst [$inst getLocation]]
                $inst setPlacementStatus NONE
            }
        }
    }
    set_placement_padding -instances $tie_insts -left 1 -right 1
    adopt_into_fences
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach entry $held {
        lassign $entry inst location
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
}

# Place the gates and ties first, nearest their pins, then the flags and cone cells
place_new_cells [concat [dict values $gate_insts] $tie_insts]
place_new_cells
check_placement
check_gates "after placement"

# Time the macro pins and the gate enables
# Hold into the macro inputs at the fast corner, the half-cycle reads from the macro outputs
# at the slow corner, and setup and hold of each gate's enable.
proc path_slack {kind corner args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $kind -scenes $corner] 0]
    if {$path eq ""} {
        return "none"
    }
    return [format %.3f [get_property $path slack]]
}

proc report_macro_timing {label} {
    global macros gate_insts
    set report [open $::build_dir/reports/eco_macro_timing_[string map {" " _} $label].rpt w]
    foreach macro $macros {
        set name [$macro getName]
        set inputs {}
        set outputs {}
        foreach iterm [$macro getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL}} {
                continue
            }
            set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
            if {[$iterm isInputSignal]} {
                lappend inputs $pin
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs $pin
            }
        }
        set hold [path_slack min fast -to $inputs]
        set setup [path_slack max slow -to $inputs]
        set reads [path_slack max slow -through $outputs]
        set line "eco: $label $name: hold into pins $hold ns (ff), setup into pins $setup ns (ss), read from dout $reads ns (ss)"
        puts $line
        puts $report $line
    }
    dict for {key gate} $gate_insts {
        set pin [sta::find_pin [$gate getName]/GATE]
        set line "eco: $label [$gate getName]/GATE: setup [path_slack max slow -to $pin] ns (ss), hold [path_slack min fast -to $pin] ns (ff)"
        puts $line
        puts $report $line
    }
    close $report
}

# Hold every released cell and net for repair
# The new nets and the nets that gained or lost a pin stay free, so that repair may buffer them.
set released_names [dict create]
foreach inst $released_insts {
    dict set released_names [$inst getName] 1
}
set changed_nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $released_names [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}
set kept_insts $released_insts
foreach inst $kept_insts {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Repair slew, capacitance, setup and hold of the new and changed nets on their global routes
set congestion [route_global -allow_congestion -congestion_report_file $build_dir/reports/congestion_eco.rpt]
puts "eco global route: [lindex $congestion end]"
estimate_parasitics -global_routing
report_stage "eco edited"
report_macro_timing "before repair"

# Lock the released cells through repair
# A trial saw repair's own legalization move two released tie cells by a site.
set repair_locked {}
foreach inst $kept_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend repair_locked $inst
    }
}

# Free the macro input nets whose hold fell below the margin
# The gate delays each macro's clock, so hold into its inputs at the fast corner can need
# buffers. These nets get a margin of their own, because a trial lost 0.07 ns of hold into a
# payload write port from the global route estimate to the extracted wires, and the final
# report and sign-off were seen up to 0.05 ns apart on hold.
set macro_hold_margin 0.2
set freed 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set slack [path_slack min fast -to [sta::find_pin [$macro getName]/[[$iterm getMTerm] getName]]]
        if {$slack ne "none" && $slack < $macro_hold_margin && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr freed
        }
    }
}
puts "eco: $freed macro input nets freed for hold repair"
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
repair_timing -hold -hold_margin $macro_hold_margin

# Repair the slew of the hold buffers' nets
# A trial left a delay cell driving a payload data pin at 1.6 ns, over the 1.5 ns limit.
repair_design -slew_margin 10
place_new_cells
global_route -end_incremental
estimate_parasitics -global_routing
foreach inst $repair_locked {
    $inst setPlacementStatus PLACED
}
report_stage "eco repaired"
report_macro_timing "after repair"
check_placement
global_connect
check_supplies
check_gates "after repair"

# Release the hold on the released cells and nets
foreach inst $kept_insts {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Free every net whose pins changed, so that the router routes it again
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

# Count the changes and list the new and removed cells for the ECO report
set added 0
set listing [open $build_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released_names [$inst getName]]} {
        puts $listing "[$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
close $listing
set listing [open $build_dir/eco_removed.txt w]
foreach name $removed_buffers {
    puts $listing $name
}
close $listing
puts "eco: $added cells added and [llength $removed_buffers] removed, [dict size $released_names] cells of the base kept without fill"

write_verilog $build_dir/eco_edit.v
write_guides $build_dir/eco_edit.guide
save_stage eco_edit
