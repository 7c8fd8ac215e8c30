# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lef_copies] {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design_name
set block [ord::get_db_block]
set db [ord::get_db]

# Read the constraints and stop on any name that matches nothing
utl::teeStringBegin
read_constraints
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found} $messages unmatched]} {
    error "constraint matches nothing: $unmatched"
}
check_constraints

# Sort the macros by channel
set channels 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![regexp {g_channel\[([0-9]+)\]} [plain_name $inst] -> channel]} {
        error "macro [$inst getName] belongs to no channel"
    }
    switch [$master getName] \
        $payload_macro {set payload($channel) $inst} \
        $node_macro {set node($channel) $inst} \
        default {error "unexpected macro [$master getName]"}
    set channels [expr {max($channels, $channel + 1)}]
}
if {$channels != 4 || [array size payload] != 4 || [array size node] != 4} {
    error "the macro arrangement is drawn for four channels, each with one payload and one node SRAM"
}
set payload_master [$db findMaster $payload_macro]
set payload_width [microns [$payload_master getWidth]]
set payload_height [microns [$payload_master getHeight]]
set node_master [$db findMaster $node_macro]
set node_width [microns [$node_master getWidth]]
set node_height [microns [$node_master getHeight]]

# Measure the scan-inserted cell area and the halo-grown macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set width [microns [[$db findMaster $twin] getWidth]]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}
puts [format "cell area %.0f um2 with scan, macros with halo %.0f um2" $cell_area $macro_area]

# Find the row site
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Solve the outline for the start utilization
# The placeable area is the core less its part of the keep-out and less the halo-grown
# macros. With a die w wide and r w tall and a keep-out of side k w, where k is
# sqrt(share r), it is (w - 2 mx)(r w - 2 my) - (k w - mx)(k w - my).
set placeable_target [expr {$cell_area / $start_utilization}]
set ratio [expr {$aspect_height / $aspect_width}]
set side_share [expr {sqrt($keepout_share * $ratio)}]
set quadratic_a [expr {$ratio - $side_share ** 2}]
set quadratic_b [expr {$side_share * ($core_margin_x + $core_margin_y) - 2 * $core_margin_y - 2 * $ratio * $core_margin_x}]
set quadratic_c [expr {3 * $core_margin_x * $core_margin_y - $placeable_target - $macro_area}]
set raw_width [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 4 * $quadratic_a * $quadratic_c)) / (2 * $quadratic_a)}]
set site_count [expr {round(($raw_width - 2 * $core_margin_x) / $site_width)}]
set row_count [expr {round(($raw_width * $ratio - 2 * $core_margin_y) / $row_height)}]
puts [format "solved %d sites by %d rows, frozen outline %d by %d" $site_count $row_count $frozen_site_count $frozen_row_count]

# Keep the frozen outline
# The solution above is only reported, so that a change of cell area shows against the outline.
set site_count $frozen_site_count
set row_count $frozen_row_count

# Round a macro top down onto the routing grid
proc grid_top {limit} {
    global macro_top_pitch macro_top_offset
    return [expr {floor(($limit - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
}

proc site_floor {x} {
    global site_width
    return [expr {floor($x / $site_width) * $site_width}]
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-55s %-4s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

proc left_of {inst} {
    return [microns [[$inst getBBox] xMin]]
}

proc right_of {inst} {
    return [microns [[$inst getBBox] xMax]]
}

proc bottom_of {inst} {
    return [microns [[$inst getBBox] yMin]]
}

proc top_of {inst} {
    return [microns [[$inst getBBox] yMax]]
}

# Part of a box that lies in the core
proc core_overlap {x1 y1 x2 y2} {
    global core_left core_bottom core_right core_top
    return [expr {max(0.0, min($x2, $core_right) - max($x1, $core_left)) * max(0.0, min($y2, $core_top) - max($y1, $core_bottom))}]
}

# Core less its part of the keep-out and less the halo-grown macros
proc placeable_area {} {
    global core_left core_bottom core_right core_top keepout macro_halo
    set area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - [core_overlap 0 0 $keepout $keepout]}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set grown [core_overlap [expr {[left_of $inst] - $macro_halo}] [expr {[bottom_of $inst] - $macro_halo}] \
                [expr {[right_of $inst] + $macro_halo}] [expr {[top_of $inst] + $macro_halo}]]
            set area [expr {$area - $grown}]
        }
    }
    return $area
}

# Size the die, place the macros and measure
set die_width [expr {$site_count * $site_width + 2 * $core_margin_x}]
set die_height [expr {$row_count * $row_height + 2 * $core_margin_y}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/make_tracks.tcl
set keepout [expr {ceil(sqrt($die_width * $die_height * $keepout_share) * 100.0) / 100.0}]
puts [format "die %.2f x %.2f um, aspect %.4f, keep-out %.2f um square" \
    $die_width $die_height [expr {$die_width / $die_height}] $keepout]

# Rows of payload SRAMs from the north edge down
set row3_top [grid_top [expr {$core_top - $macro_halo}]]
set row2_top [grid_top [expr {$row3_top - $payload_height - $macro_channel}]]
set row1_top [grid_top [expr {$row2_top - $payload_height - $macro_channel}]]

# East column: payload SRAMs of channels 1 to 3
# A halo is left to the east edge, because their read address pins face it. The top one is
# mirrored, so that its read data pins face the channel below, where their capture register
# can stand. The gap along the north edge holds no rows, and the SRAM outputs cannot drive
# a wire round the macro.
set east_x [site_floor [expr {$core_right - $macro_halo - $payload_width}]]
put_macro $payload(1) $east_x [expr {$row1_top - $payload_height}] R0
put_macro $payload(2) $east_x [expr {$row2_top - $payload_height}] R0
put_macro $payload(3) $east_x [expr {$row3_top - $payload_height}] MX

# Row 1: node SRAM of channel 1 level with the top of payload 1, a routing channel apart
# The rows under it then join the corridor to the band slices east of it.
set node_x(1) [site_floor [expr {$east_x - $routing_channel - $node_width}]]
put_macro $node(1) $node_x(1) [expr {$row1_top - $node_height}] R0

# Row 2: node SRAM of channel 0 by the west edge, node SRAM of channel 2 a channel from payload 2
# Node SRAM 0 is turned upside down, so that its port faces the hub and the channel under
# payload 0 and leaves the strip over the keep-out to the register unit and scheduler. Node
# SRAM 2 stands a channel under node SRAM 3, higher than payload 2, which makes the channel
# over node SRAM 1 taller.
set node_x(0) [expr {$core_left + $macro_halo}]
set node_x(2) [site_floor [expr {$east_x - $macro_channel - $node_width}]]
set node0_top [grid_top [expr {$row3_top - $payload_height - $macro_channel}]]
set node2_top [grid_top [expr {$row3_top - $node_height - $macro_channel}]]
put_macro $node(0) $node_x(0) [expr {$node0_top - $node_height}] R180
put_macro $node(2) $node_x(2) [expr {$node2_top - $node_height}] R0

# Row 3: payload SRAM of channel 0 by the west edge, node SRAM of channel 3 halfway to payload 3
# Payload 0 is turned upside down for the same reason as payload 3.
set payload0_x [expr {$core_left + $macro_halo}]
set node_x(3) [site_floor [expr {($payload0_x + $payload_width + $east_x - $node_width) / 2.0}]]
put_macro $payload(0) $payload0_x [expr {$row3_top - $payload_height}] R180
put_macro $node(3) $node_x(3) [expr {$row3_top - $node_height}] R0

# Measure the start utilization without the spare cells
# The spare stage adds its clusters to the rows that this floorplan gives, and the floorplan
# check judges the start with them.
set placeable [placeable_area]
set start_measured [expr {$cell_area / $placeable}]
puts [format "start utilization %.2f%% of %.0f um2 placeable, before the spare cells" [expr {100 * $start_measured}] $placeable]

# Block the PLL keep-out on every layer
odb::dbBlockage_create $block 0 0 [dbu $keepout] [dbu $keepout]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer 0 0 [dbu $keepout] [dbu $keepout]
    }
}

# Cut the rows a margin clear of the keep-out
# Cells that abut the keep-out's obstructions break cut spacing and leave pins walled in.
set row_edge [dbu [expr {$keepout + $keepout_margin}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_edge || [$box xMin] >= $row_edge} {
        continue
    }
    set step [[$row getSite] getWidth]
    set skipped [expr {int(ceil(double($row_edge - [$box xMin]) / $step))}]
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set count [expr {[$row getSiteCount] - $skipped}]
    set origin_x [expr {[$box xMin] + $skipped * $step}]
    set origin_y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient $direction $count $step
}

# Name the logic areas between the macros
set band_top [expr {[bottom_of $payload(1)] - $macro_halo}]
set corridor_right [expr {[left_of $node(1)] - $macro_halo}]
set strip_top [expr {[bottom_of $node(0)] - $macro_halo}]
set hub_left [expr {[right_of $node(0)] + $macro_halo}]
set hub_right [expr {[left_of $node(2)] - $macro_halo}]
puts [format "south band %.2f um tall, corridor %.2f um wide, strip %.2f um tall, hub %.2f um wide" \
    [expr {$band_top - $core_bottom}] [expr {$corridor_right - $keepout}] \
    [expr {$strip_top - $keepout}] [expr {$hub_right - $hub_left}]]

# Check the arrangement
foreach {name size least} [list \
    "south band" [expr {$band_top - $core_bottom}] 150.0 \
    corridor [expr {$corridor_right - $keepout - $keepout_margin}] 150.0 \
    strip [expr {$strip_top - $keepout - $keepout_margin}] 100.0 \
    hub [expr {$hub_right - $hub_left}] 150.0 \
    "channel under payload 0" [expr {[bottom_of $payload(0)] - $node0_top}] $macro_channel \
    "channel under node SRAM 3" [expr {[bottom_of $node(3)] - $node2_top}] $macro_channel \
    "channel west of node SRAM 3" [expr {[left_of $node(3)] - [right_of $payload(0)]}] $routing_channel \
    "channel east of node SRAM 3" [expr {$east_x - [right_of $node(3)]}] $routing_channel] {
    if {$size < $least - 0.01} {
        error [format "%s is %.2f um, under %.2f um" $name $size $least]
    }
}
for {set channel 0} {$channel < 4} {incr channel} {
    foreach inst [list $payload($channel) $node($channel)] {
        if {[left_of $inst] < $keepout + $macro_halo && [bottom_of $inst] < $keepout + $macro_halo} {
            error "macro [$inst getName] reaches into the keep-out halo"
        }
    }
}

# Cut rows around the macros and place taps
tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Bits of a port, lowest index first
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bit [$bterm getName]
        if {$bit eq $name} {
            lappend bits [list 0 $bit]
        } elseif {[string first "$name\[" $bit] == 0 && [regexp {\[([0-9]+)\]$} $bit -> index]} {
            lappend bits [list $index $bit]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread pins evenly along one stretch of an edge
proc place_along {pins edge from to} {
    global pin_layer_horizontal pin_layer_vertical die_width die_height
    set step [expr {($to - $from) / [llength $pins]}]
    set position [expr {$from + $step / 2.0}]
    foreach pin $pins {
        switch $edge {
            south {set layer $pin_layer_vertical; set location [list $position 0]}
            north {set layer $pin_layer_vertical; set location [list $position $die_height]}
            west {set layer $pin_layer_horizontal; set location [list 0 $position]}
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# South edge: line clock and reset by the PLL, then each channel's PHY pins in its slice
set slice_width [expr {($core_right - $keepout) / 4.0}]
set clearance $pin_edge_clearance
place_along {clk_line rst_line_n} south [expr {$keepout + $clearance}] [expr {$keepout + 2 * $clearance}]
set samples [port_bits phy_rx_samples]
set words [port_bits phy_tx_word]
set sample_count [expr {[llength $samples] / 4}]
set word_count [expr {[llength $words] / 4}]
for {set channel 0} {$channel < 4} {incr channel} {
    set from [expr {$keepout + $channel * $slice_width + $clearance}]
    if {$channel == 0} {
        set from [expr {$from + 2 * $clearance}]
    }
    set to [expr {$keepout + ($channel + 1) * $slice_width - $clearance}]
    set pins [concat \
        [lrange $samples [expr {$channel * $sample_count}] [expr {($channel + 1) * $sample_count - 1}]] \
        [lrange $words [expr {$channel * $word_count}] [expr {($channel + 1) * $word_count - 1}]]]
    place_along $pins south $from $to
}

# North edge: channel 0 over its payload SRAM, channels 1 and 2 over node SRAM 3, since their
# read data come up the channel west of payload 3, channel 3 over its payload SRAM
proc readout_pins {channels} {
    global readout_fields
    set pins {}
    foreach channel $channels {
        foreach field $readout_fields {
            set bits [port_bits $field]
            set width [expr {[llength $bits] / 4}]
            lappend pins {*}[lrange $bits [expr {$channel * $width}] [expr {($channel + 1) * $width - 1}]]
        }
    }
    return $pins
}
place_along [readout_pins 0] north [expr {$core_left + $clearance}] [expr {$node_x(3) - $macro_halo}]
place_along [readout_pins {1 2}] north [expr {$node_x(3) - $macro_halo}] [expr {$east_x + $macro_halo}]
place_along [readout_pins 3] north [expr {$east_x + $macro_halo}] [expr {$core_right - $clearance}]

# West edge: trigger and register port along the strip, test pins in the gap under payload 0
set pins {}
foreach name $register_port_pins {
    lappend pins {*}[port_bits $name]
}
place_along $pins west [expr {$keepout + $clearance / 2}] [expr {[bottom_of $node(0)] - $clearance / 2}]
set pins {}
foreach name $test_pins {
    lappend pins {*}[port_bits $name]
}
place_along $pins west [expr {$node0_top + $clearance / 2}] [expr {[bottom_of $payload(0)] - $clearance / 2}]

# Check that every pin is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] has no place"
    }
}

# Add the cells of some units to a group
proc add_members {group prefix units} {
    set block [ord::get_db_block]
    foreach unit $units {
        set members 0
        foreach inst [$block getInsts] {
            if {[string first $prefix$unit [plain_name $inst]] == 0} {
                $group addInst $inst
                incr members
            }
        }
        if {$members == 0} {
            error "no instance of $prefix$unit"
        }
        puts "[$group getName]: $members cells of $prefix$unit"
    }
}

# Fence each channel's band units into its slice of the south band
# The fences stop a shelf short of the band's top. Under payload 1 the shelf holds that
# channel's write side next to its data pins, elsewhere it takes the overflow of the corridor.
set shelf_bottom [expr {$band_top - $shelf_height}]
for {set channel 0} {$channel < 4} {incr channel} {
    set left [expr {$keepout + $channel * $slice_width}]
    set region [odb::dbRegion_create $block band_$channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $core_bottom] [dbu [expr {$left + $slice_width}]] [dbu $shelf_bottom]
    add_members [odb::dbGroup_create $region band_$channel] [format $channel_prefix $channel] $band_units
}

# Fence payload 1 into the shelf under its SRAM and the channel over it
set pocket_left [expr {$east_x - $macro_halo}]
set region [odb::dbRegion_create $block payload_1]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $pocket_left] [dbu $shelf_bottom] [dbu $core_right] [dbu $band_top]
odb::dbBox_create $region [dbu $pocket_left] [dbu [expr {[top_of $payload(1)] + $macro_halo}]] \
    [dbu $core_right] [dbu [expr {[bottom_of $payload(2)] - $macro_halo}]]
add_members [odb::dbGroup_create $region payload_1] [format $channel_prefix 1] {u_payload.}

# Record the logic areas for the placement report
proc record_area {name x1 y1 x2 y2} {
    odb::dbStringProperty_create [ord::get_db_block] "area $name" [format "%.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
}
record_area south_band $keepout $core_bottom $core_right $band_top
record_area shelf $keepout $shelf_bottom $pocket_left $band_top
record_area corridor $keepout $band_top $corridor_right $keepout
record_area over_keepout $core_left $keepout $hub_right $node0_top
record_area node_1_channel $hub_right [expr {[top_of $node(1)] + $macro_halo}] $pocket_left \
    [expr {[bottom_of $node(2)] - $macro_halo}]
record_area row_3_channel $core_left $node0_top $core_right [expr {$row3_top - $node_height}]
record_area whole_core $core_left $core_bottom $core_right $core_top

save_stage 1_floorplan
