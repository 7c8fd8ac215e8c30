# Floorplan and scan target check

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

proc pass {text} {
    puts "ok   $text"
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu_of {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Read a layout and apply the bad input under test, if any
proc read_layout {def stage} {
    global check_stage block tech
    puts "check: reading $def"
    read_def $def
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set check_stage $stage
    if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
        puts "check: applying $::env(FLOORPLAN_CASE) to the $stage layout"
        uplevel #0 [list source $::env(FLOORPLAN_CASE)]
    }
}

# Hard blockage at the die's south-west corner, or empty
proc find_keepout {} {
    global block
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] && ![$blockage isSoft]} {
            return $box
        }
    }
    return ""
}

# Cell area over the placeable area
# Taps and fill do not count. The placeable area is the core less its part of the keep-out
# and less every macro grown by its halo, clipped to the core.
proc utilization {} {
    global block macro_halo
    set core [$block getCoreArea]
    set keepout [find_keepout]
    if {$keepout eq ""} {
        error "no keep-out to measure utilization against"
    }
    set cell_area 0.0
    set boxes [list [list [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]]]]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set free [expr {[um [$core dx]] * [um [$core dy]]}]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set width [expr {min($x2, [um [$core xMax]]) - max($x1, [um [$core xMin]])}]
        set height [expr {min($y2, [um [$core yMax]]) - max($y1, [um [$core yMin]])}]
        set free [expr {$free - max(0.0, $width) * max(0.0, $height)}]
    }
    set ::measured_cell_area $cell_area
    return [expr {$cell_area / $free}]
}

# Driver of a net as {port NAME}, {pin ITERM} or {none {}}
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none {}}
}

proc is_buffer {inst} {
    global buffer_masters
    foreach pattern $buffer_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Read the libraries
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# Measure the start utilization on the scan-inserted netlist before placement
read_layout $::env(FLOORPLAN_START_DEF) start
set start_measured [utilization]
odb::dbChip_destroy [[ord::get_db] getChip]

# Measure the released layout that an ECO starts from
set eco_check [expr {[info exists ::env(FLOORPLAN_RELEASED_DEF)] && $::env(FLOORPLAN_RELEASED_DEF) ne ""}]
if {$eco_check} {
    read_layout $::env(FLOORPLAN_RELEASED_DEF) released
    utilization
    set released_area $measured_cell_area
    odb::dbChip_destroy [[ord::get_db] getChip]
}

# Read the placed layout
read_layout $::env(FLOORPLAN_DEF) placed
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline and keep-out size
set aspect [expr {$die_width / $die_height}]
set wanted [expr {$aspect_width / $aspect_height}]
if {abs($aspect / $wanted - 1.0) > 0.005} {
    fail [format "outline %.2f x %.2f um is not %g:%g" $die_width $die_height $aspect_width $aspect_height]
} else {
    pass [format "outline %.2f x %.2f um" $die_width $die_height]
}
set keepout [find_keepout]
if {$keepout eq ""} {
    fail "no hard placement blockage at the south-west corner"
    puts "check: FAIL, the keep-out is needed for the other checks"
    exit 1
} else {
    set share [expr {[um [$keepout getDX]] * [um [$keepout getDY]] / ($die_width * $die_height)}]
    if {[$keepout getDX] != [$keepout getDY] || abs($share / $keepout_share - 1.0) > 0.01} {
        fail [format "keep-out %.2f x %.2f um is no square of %g of the outline" [um [$keepout getDX]] [um [$keepout getDY]] $keepout_share]
    } else {
        pass [format "keep-out %.2f um square, %.3f of the outline" [um [$keepout getDX]] $share]
    }
}
set kx1 [$keepout xMin]
set ky1 [$keepout yMin]
set kx2 [$keepout xMax]
set ky2 [$keepout yMax]

# Keep-out blocked on every layer and empty
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked} {
        lappend open_layers [$layer getName]
    }
}
if {[llength $open_layers]} {
    fail "keep-out not blocked on [join $open_layers {, }]"
} else {
    pass "keep-out blocked on every routing and cut layer"
}
set inside {}
set margin [dbu_of $keepout_margin]
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx1 $ky1 [expr {$kx2 + $margin}] [expr {$ky2 + $margin}]]} {
        lappend inside [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx1 $ky1 [expr {$kx2 + $margin}] [expr {$ky2 + $margin}]]} {
        lappend inside "row [$row getName]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $kx1 $ky1 $kx2 $ky2]} {
                lappend inside "[$net getName] grid"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box $kx1 $ky1 $kx2 $ky2]} {
                lappend inside "pin [$bterm getName]"
            }
        }
    }
}
if {[llength $inside]} {
    fail "keep-out and its margin hold [llength $inside] objects, such as [lindex $inside 0]"
} else {
    pass [format "keep-out empty, no cell or row within %g um of it" $keepout_margin]
}

# Macros: orientation, place and spacing
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_faults 0
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY R180 MX}} {
        fail "macro $name is turned [$inst getOrient]"
        incr macro_faults
    }
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name reaches out of the core"
        incr macro_faults
    }
    if {[overlaps $box $kx1 $ky1 [expr {$kx2 + [dbu_of $macro_halo]}] [expr {$ky2 + [dbu_of $macro_halo]}]]} {
        fail "macro $name or its halo lies in the keep-out"
        incr macro_faults
    }
    foreach {edge gap} [list \
            west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap < [dbu_of $macro_halo] - [dbu_of 0.01] && !($gap == 0 && $edge eq "east")} {
            fail [format "macro %s stands %.2f um from the %s core edge, neither flush with the pinless east edge nor a halo away" $name [um $gap] $edge]
            incr macro_faults
        }
    }
    set top [um [$box yMax]]
    set offset [expr {fmod($top - $macro_top_offset, $macro_top_pitch)}]
    if {min($offset, $macro_top_pitch - $offset) > 0.01} {
        fail [format "macro %s top %.2f um is off the %g um grid" $name $top $macro_top_pitch]
        incr macro_faults
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set near [expr {[dbu_of $routing_channel] - [dbu_of 0.01]}]
        if {[overlaps [$other getBBox] [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
                [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]} {
            fail "macros $name and [$other getName] stand under $routing_channel um apart"
            incr macro_faults
        }
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, not 8"
} elseif {!$macro_faults} {
    pass "8 macros upright or mirrored, fixed, in the core, clear of the keep-out and its halo, a halo from pin edges, on the grid and $routing_channel um apart"
}

# Pins: edge, side of the keep-out and channel order
proc edge_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] == [$die yMin]} {return south}
    if {[$box yMax] == [$die yMax]} {return north}
    if {[$box xMin] == [$die xMin]} {return west}
    if {[$box xMax] == [$die xMax]} {return east}
    return inside
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc channel_bits {name channel} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index $bterm]
        }
    }
    set width [expr {[llength $bits] / 4}]
    return [lmap bit [lsort -integer -index 0 $bits] {expr {[lindex $bit 0] / $width == $channel ? [lindex $bit 1] : [continue]}}]
}

set pin_faults 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        fail "pin $name has no shape"
        incr pin_faults
        continue
    }
    set edge [edge_of $bterm]
    if {[regexp {^(phy_|clk_line|rst_line_n)} $name]} {
        set wanted south
    } elseif {[regexp {^ro_} $name]} {
        set wanted north
    } else {
        set wanted west
    }
    if {$edge ne $wanted} {
        fail "pin $name is on the $edge edge, not $wanted"
        incr pin_faults
        continue
    }
    lassign [pin_center $bterm] x y
    if {($edge eq "south" && $x < $kx2) || ($edge eq "west" && $y < $ky2)} {
        fail "pin $name lies beside the keep-out"
        incr pin_faults
    }
}
foreach {edge fields} {south {phy_rx_samples phy_tx_word} north {ro_data ro_tag ro_last ro_half ro_valid ro_ready}} {
    set previous_east -1
    for {set channel 0} {$channel < 4} {incr channel} {
        set xs {}
        foreach field $fields {
            foreach bterm [channel_bits $field $channel] {
                lappend xs [lindex [pin_center $bterm] 0]
            }
        }
        if {![llength $xs]} {
            fail "channel $channel has no pins on the $edge edge"
            incr pin_faults
            continue
        }
        if {[tcl::mathfunc::min {*}$xs] <= $previous_east} {
            fail "pins of channel $channel on the $edge edge are not east of channel [expr {$channel - 1}]"
            incr pin_faults
        }
        set previous_east [tcl::mathfunc::max {*}$xs]
    }
}
set first_phy [tcl::mathfunc::min {*}[lmap bterm [channel_bits phy_rx_samples 0] {lindex [pin_center $bterm] 0}]]
foreach name {clk_line rst_line_n} {
    if {[lindex [pin_center [$block findBTerm $name]] 0] > $first_phy} {
        fail "pin $name is not between the keep-out and the PHY pins"
        incr pin_faults
    }
}
if {!$pin_faults} {
    pass "pins on their edges, clear of the keep-out, channels 0 to 3 from west"
}

# Utilization at the start and after placement
if {abs($start_measured - $start_utilization) > $start_utilization_tolerance} {
    fail [format "start utilization %.2f%% is not %.0f%% within %.1f points" [expr {100 * $start_measured}] \
        [expr {100 * $start_utilization}] [expr {100 * $start_utilization_tolerance}]]
} else {
    pass [format "start utilization %.2f%% of the placeable area" [expr {100 * $start_measured}]]
}
set placed_measured [utilization]
if {$placed_measured > $placed_utilization_limit} {
    fail [format "placed utilization %.1f%% over %.0f%%" [expr {100 * $placed_measured}] [expr {100 * $placed_utilization_limit}]]
} else {
    pass [format "placed utilization %.1f%% of the placeable area" [expr {100 * $placed_measured}]]
}
if {$eco_check} {
    pass [format "the ECO added %.1f um2 of cells to the released %.1f um2" \
        [expr {$measured_cell_area - $released_area}] $released_area]
}

# Routing layers
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
if {$top_signal ne "met4"} {
    fail "signal layers end at $top_signal, not met4"
} else {
    set high {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
            continue
        }
        set levels {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            lappend levels [[$path cget -layer] getRoutingLevel]
            while {[$paths getNextShape $piece]} {
                lappend levels [[$piece cget -layer] getRoutingLevel]
            }
        }
        if {[llength $levels] && [tcl::mathfunc::max {*}$levels] > $top_level} {
            lappend high [$net getName]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                        lappend high "pin [$bterm getName]"
                    }
                }
            }
        }
    }
    if {[llength $high]} {
        fail "signals above met4: [lrange $high 0 4]"
    } else {
        pass "signal layers met1 to met4, no signal wire or pin above"
    }
}

# Scan chains
proc clock_of {inst} {
    global clock_gate_masters
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind eq "none"} {
            break
        }
        set cell [$driver getInst]
        set gate 0
        foreach pattern $clock_gate_masters {
            if {[string match $pattern [[$cell getMaster] getName]]} {
                set gate 1
            }
        }
        if {$gate} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[is_buffer $cell]} {
            set net [[$cell getFirstInput] getNet]
        } else {
            break
        }
    }
    return unclocked
}

# Loads of a net behind buffers, and the ports that it reaches
proc reach {net} {
    set loads {}
    if {$net eq "NULL"} {
        return {{} {}}
    }
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lassign [reach [[$inst getFirstOutput] getNet]] more_loads more_ports
            lappend loads {*}$more_loads
            lappend ports {*}$more_ports
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $ports]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops $inst [clock_of $inst]
    }
}

proc first_stage {inst} {
    global scan_flops tie_cell
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind ne "pin"} {
            return 0
        }
        set source [$driver getInst]
        if {![is_buffer $source]} {
            break
        }
        set net [[$source getFirstInput] getNet]
    }
    if {$net eq "NULL"} {
        return 0
    }
    set foreign [expr {[dict exists $scan_flops $source] && [dict get $scan_flops $source] ne [dict get $scan_flops $inst]}]
    set constant [expr {[[$source getMaster] getName] eq $tie_cell}]
    lassign [reach [[$inst findITerm Q] getNet]] loads
    set single [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
    return [expr {($foreign || $constant) && $single}]
}

# Flop with an asynchronous reset or set that some cell drives
proc has_reset {inst} {
    global tie_cell
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [driver_of [$iterm getNet]] kind driver
        if {$kind eq "port" || ($kind eq "pin" && [[[$driver getInst] getMaster] getName] ne $tie_cell)} {
            return 1
        }
    }
    return 0
}

set seen [dict create]
set chain_faults 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or open"
        incr chain_faults
        continue
    }
    set net [$port getNet]
    set flops {}
    set ends {}
    while 1 {
        lassign [reach $net] loads ports
        set next {}
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            set ends $ports
            if {[llength $next] > 1} {
                fail "scan chain $chain forks after [llength $flops] flops"
                incr chain_faults
            }
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $seen $flop]} {
            fail "scan chain $chain meets flop [$flop getName] a second time"
            incr chain_faults
            break
        }
        dict set seen $flop $chain
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set clocks [lsort -unique [lmap flop $flops {dict get $scan_flops $flop}]]
    set expected [expr {$chain == $register_chain ? $register_clock_port : $line_clock_port}]
    if {"scan_out\[$chain\]" ni $ends} {
        fail "scan chain $chain does not end on scan_out\[$chain\]"
        incr chain_faults
    }
    if {[llength $flops] == 0 || [llength $flops] > $scan_chain_limit} {
        fail "scan chain $chain holds [llength $flops] flops"
        incr chain_faults
    }
    if {$clocks ne [list $expected]} {
        fail "scan chain $chain is clocked by [join $clocks { and }], not $expected alone"
        incr chain_faults
    }
    if {[llength $flops] && [first_stage [lindex $flops end]]} {
        fail "scan chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
        incr chain_faults
    }
    if {[llength $flops] && ![has_reset [lindex $flops end]]} {
        fail "scan chain $chain ends on [[lindex $flops end] getName], which has no reset"
        incr chain_faults
    }
    puts [format "     chain %d: %4d flops, %s" $chain [llength $flops] [join $clocks { }]]
}

# Spare flops stand outside the chains with their clock tied low until an ECO takes one,
# so they are let off by name. Any other flop off a chain still fails.
set missed 0
set spares 0
foreach inst [dict keys $scan_flops] {
    if {[dict exists $seen $inst]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } else {
        incr missed
    }
}
if {$missed} {
    fail "$missed scan flops are on no chain"
    incr chain_faults
}
if {!$chain_faults} {
    pass "$scan_chain_count chains of at most $scan_chain_limit flops, each in one domain and ending on a reset flop, covering [dict size $seen] flops, $spares spare flops off the chains"
}

# Verdict
if {$failures} {
    puts "check: FAIL, $failures faults"
    exit 1
}
puts "check: PASS"
