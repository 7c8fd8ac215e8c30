# Outline and macro stacking at a channel count

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach name {SIZE_NETLIST SIZE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "size: $name is not set"
    }
}

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $::env(SIZE_NETLIST)
link_design $design_name
set block [ord::get_db_block]
set db [ord::get_db]

# Measure the scan-inserted cell area and the macros
# Each flop counts with its scan twin's width, as at the floorplan stage.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
        lappend macros [list [$master getName] $width $height]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set width [microns [[$db findMaster $twin] getWidth]]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}
if {[llength $macros] == 0} {
    error "size: no macro in the netlist"
}
puts [format "size: %d macros, cell area %.0f um2 with scan, macros with halo %.0f um2" \
    [llength $macros] $cell_area $macro_area]

# Solve the outline for the start utilization
# Same solution as the floorplan stage: a die w wide and r w tall with a keep-out of side k w.
set site [lindex [[lindex [$db getLibs] 0] getSites] 0]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set placeable_target [expr {$cell_area / $start_utilization}]
set ratio [expr {$aspect_height / $aspect_width}]
set side_share [expr {sqrt($keepout_share * $ratio)}]
set quadratic_a [expr {$ratio - $side_share ** 2}]
set quadratic_b [expr {$side_share * ($core_margin_x + $core_margin_y) - 2 * $core_margin_y - 2 * $ratio * $core_margin_x}]
set quadratic_c [expr {3 * $core_margin_x * $core_margin_y - $placeable_target - $macro_area}]
set raw_width [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 4 * $quadratic_a * $quadratic_c)) / (2 * $quadratic_a)}]
set site_count [expr {round(($raw_width - 2 * $core_margin_x) / $site_width)}]
set row_count [expr {round(($raw_width * $ratio - 2 * $core_margin_y) / $row_height)}]
set die_width [expr {$site_count * $site_width + 2 * $core_margin_x}]
set die_height [expr {$row_count * $row_height + 2 * $core_margin_y}]
set keepout [expr {ceil(sqrt($die_width * $die_height * $keepout_share) * 100.0) / 100.0}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
puts [format "size: die %.2f x %.2f um, keep-out %.2f um square" $die_width $die_height $keepout]

# Count the macros that stack in one column
# Neighbours keep a routing channel between them, and the lowest macro stands on the band
# east of the keep-out or on the keep-out itself.
set band_height [expr {$::env(SIZE_BAND_HEIGHT) + 0.0}]
set lowest [lindex [lsort -real -index 2 $macros] 0 2]
proc stack_count {space height channel} {
    return [expr {max(0, int(floor(($space + $channel) / ($height + $channel))))}]
}
set east_space [expr {$core_height - $band_height}]
set keepout_space [expr {$die_height - $core_margin_y - $keepout}]
set east_count [stack_count $east_space $lowest $routing_channel]
set keepout_count [stack_count $keepout_space $lowest $routing_channel]
puts [format "size: %.0f um above the band east of the keep-out holds %d macros, %.0f um over the keep-out holds %d" \
    $east_space $east_count $keepout_space $keepout_count]

# Compare the stacking width needed and available
# Macros stand in rows. The rows over the keep-out span the core, the rows above them only
# east of the keep-out, and a row's end macros stand flush with the core edges, so a row of
# n macros needs their widths and n - 1 channels. The lowest row east of the keep-out also
# leaves the corridor that joins the band to the logic over the keep-out.
set rows [expr {max($east_count, $keepout_count)}]
set full_row [expr {$die_width - 2 * $core_margin_x}]
set east_row [expr {$die_width - $core_margin_x - $keepout}]
set available [expr {$keepout_count * $full_row + ($rows - $keepout_count) * $east_row}]
set corridor [expr {$::env(SIZE_CORRIDOR_WIDTH) + 0.0}]
set widths 0.0
foreach macro $macros {
    set widths [expr {$widths + [lindex $macro 1]}]
}
set needed [expr {$widths + $routing_channel * ([llength $macros] - $rows)}]
set spare [expr {$available - $corridor - $needed}]
puts [format "size: %d rows of %.0f um in all, %.0f um corridor, macros need %.0f um, %.0f um spare" \
    $rows $available $corridor $needed $spare]

# Write the report
set report [open $::env(SIZE_REPORT) w]
puts $report [format "netlist %s" $::env(SIZE_NETLIST)]
puts $report [format "macros %d" [llength $macros]]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_halo_area_um2 %.0f" $macro_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "keepout_um %.2f" $keepout]
puts $report [format "band_height_um %.2f" $band_height]
puts $report [format "stack_east %d of %.0f um" $east_count $east_space]
puts $report [format "stack_keepout %d of %.0f um" $keepout_count $keepout_space]
puts $report [format "rows %d" $rows]
puts $report [format "row_length_um %.0f" $available]
puts $report [format "corridor_um %.2f" $corridor]
puts $report [format "stacking_needed_um %.0f" $needed]
puts $report [format "stacking_spare_um %.0f" $spare]
close $report
