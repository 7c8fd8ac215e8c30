# Outline and macro stacking at a channel count

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
fconfigure stdout -buffering line

foreach name {SIZE_NETLIST SIZE_REPORT SIZE_BAND_HEIGHT SIZE_CORRIDOR_WIDTH SIZE_STRIP_HEIGHT SIZE_LEAST_BAND SIZE_LEAST_CORRIDOR} {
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
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
    incr cell_count
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
        lappend macros [list [$master getName] $width $height $inst]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set width [microns [[$db findMaster $twin] getWidth]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $width * $height}]
}
if {[llength $macros] == 0} {
    error "size: no macro in the netlist"
}
puts [format "size: %d macros, cell area %.0f um2 with scan, macros with halo %.0f um2" \
    [llength $macros] $cell_area $macro_area]
puts [format "size: %d cells with the macros, %d flops" $cell_count $flop_count]

# Sort the macros by kind
set payloads {}
set nodes {}
foreach macro $macros {
    switch [lindex $macro 0] \
        $payload_macro {lappend payloads $macro} \
        $node_macro {lappend nodes $macro} \
        default {error "size: unexpected macro [lindex $macro 0]"}
}
if {[llength $payloads] != [llength $nodes]} {
    error "size: [llength $payloads] payload and [llength $nodes] node-state macros, not one of each a channel"
}
set channels [llength $payloads]
lassign [lrange [lindex $payloads 0] 1 2] payload_width payload_height
lassign [lrange [lindex $nodes 0] 1 2] node_width node_height

# Find the row site
set site [lindex [[lindex [$db getLibs] 0] getSites] 0]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set ratio [expr {$aspect_height / $aspect_width}]

# Die width for a placeable target, as the floorplan stage solves it
# A die w wide and r w tall with a keep-out of side k w.
proc solved_width {cells} {
    global start_utilization ratio keepout_share core_margin_x core_margin_y macro_area
    set side_share [expr {sqrt($keepout_share * $ratio)}]
    set quadratic_a [expr {$ratio - $side_share ** 2}]
    set quadratic_b [expr {$side_share * ($core_margin_x + $core_margin_y) - 2 * $core_margin_y - 2 * $ratio * $core_margin_x}]
    set quadratic_c [expr {3 * $core_margin_x * $core_margin_y - $cells / $start_utilization - $macro_area}]
    return [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 4 * $quadratic_a * $quadratic_c)) / (2 * $quadratic_a)}]
}

# Die and keep-out of a width, rounded to whole sites and rows
proc outline {raw_width} {
    global core_margin_x core_margin_y site_width row_height ratio keepout_share
    set site_count [expr {round(($raw_width - 2 * $core_margin_x) / $site_width)}]
    set row_count [expr {round(($raw_width * $ratio - 2 * $core_margin_y) / $row_height)}]
    set die_width [expr {$site_count * $site_width + 2 * $core_margin_x}]
    set die_height [expr {$row_count * $row_height + 2 * $core_margin_y}]
    set keepout [expr {ceil(sqrt($die_width * $die_height * $keepout_share) * 100.0) / 100.0}]
    return [list $site_count $die_width $die_height $keepout]
}

# Placeable area of an outline, the macros counted whole with their halo
proc placeable {die_width die_height keepout} {
    global core_margin_x core_margin_y macro_area
    return [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y) \
        - ($keepout - $core_margin_x) * ($keepout - $core_margin_y) - $macro_area}]
}

# Solve the outline for the start utilization
lassign [outline [solved_width $cell_area]] site_count die_width die_height keepout
set core_height [expr {$die_height - 2 * $core_margin_y}]
puts [format "size: die %.2f x %.2f um, keep-out %.2f um square" $die_width $die_height $keepout]

# Count the macros that stack in one column
# Neighbours keep a routing channel between them, and the lowest macro stands on the band
# east of the keep-out or on the keep-out itself.
set band_height [expr {$::env(SIZE_BAND_HEIGHT) + 0.0}]
set corridor [expr {$::env(SIZE_CORRIDOR_WIDTH) + 0.0}]
set lowest [lindex [lsort -real -index 2 $macros] 0 2]
set widths 0.0
foreach macro $macros {
    set widths [expr {$widths + [lindex $macro 1]}]
}
proc stack_count {space height channel} {
    return [expr {max(0, int(floor(($space + $channel) / ($height + $channel))))}]
}

# Compare the stacking width needed and available
# Macros stand in rows. The rows over the keep-out span the core, the rows above them only
# east of the keep-out, and a row's end macros stand flush with the core edges, so a row of
# n macros needs their widths and n - 1 channels. The lowest row east of the keep-out also
# leaves the corridor that joins the band to the logic over the keep-out.
proc stacking_bound {die_width die_height keepout} {
    global core_margin_x core_margin_y band_height lowest routing_channel corridor widths macros
    set east_space [expr {$die_height - 2 * $core_margin_y - $band_height}]
    set keepout_space [expr {$die_height - $core_margin_y - $keepout}]
    set east_count [stack_count $east_space $lowest $routing_channel]
    set keepout_count [stack_count $keepout_space $lowest $routing_channel]
    set rows [expr {max($east_count, $keepout_count)}]
    set full_row [expr {$die_width - 2 * $core_margin_x}]
    set east_row [expr {$die_width - $core_margin_x - $keepout}]
    set available [expr {$keepout_count * $full_row + ($rows - $keepout_count) * $east_row}]
    set needed [expr {$widths + $routing_channel * ([llength $macros] - $rows)}]
    return [dict create east_space $east_space keepout_space $keepout_space east_count $east_count \
        keepout_count $keepout_count rows $rows available $available needed $needed \
        spare [expr {$available - $corridor - $needed}]]
}

# Apply the bound to the outline
# The spare stage's steps below set global names of their own, so the figures stay in a dict.
set bound [stacking_bound $die_width $die_height $keepout]
dict with bound {}
puts [format "size: %.0f um above the band east of the keep-out holds %d macros, %.0f um over the keep-out holds %d" \
    $east_space $east_count $keepout_space $keepout_count]
puts [format "size: %d rows of %.0f um in all, %.0f um corridor, macros need %.0f um, %.0f um spare" \
    $rows $available $corridor $needed $spare]

# Try the rows without the corridor and with one more row
# One more row east of the keep-out needs a lower band. The band holds the same logic in
# each channel, so it keeps its area per channel when its slices are as wide as those of the
# frozen four-channel outline, and a band under that area is not a floorplan's choice.
puts [format "size: without the corridor the rows have %.0f um spare" [expr {$spare + $corridor}]]
set frozen_width [expr {$frozen_site_count * $site_width + 2 * $core_margin_x}]
set frozen_height [expr {$frozen_row_count * $row_height + 2 * $core_margin_y}]
set frozen_keepout [expr {ceil(sqrt($frozen_width * $frozen_height * $keepout_share) * 100.0) / 100.0}]
set frozen_slice [expr {($frozen_width - $core_margin_x - $frozen_keepout) / 4.0}]
set slice [expr {($die_width - $core_margin_x - $keepout) / $channels}]
set band_needed [expr {$band_height * $frozen_slice / $slice}]
set more_rows [expr {$east_count + 1}]
set more_space [expr {$more_rows * $lowest + $east_count * $routing_channel}]
puts [format "size: %d rows east of the keep-out need %.0f um above the band, which leaves a band of %.0f um where %.0f um keep the band's area per channel" \
    $more_rows $more_space [expr {$core_height - $more_space}] $band_needed]
set more_rows [expr {$keepout_count + 1}]
set more_space [expr {$more_rows * $lowest + $keepout_count * $routing_channel}]
puts [format "size: %d rows over the keep-out need %.0f um over it, and %.0f um are there" \
    $more_rows $more_space $keepout_space]

# Round a macro top down onto the routing grid
proc grid_top {limit} {
    global macro_top_pitch macro_top_offset
    return [expr {floor(($limit - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
}

# Split the macros into rows by the floorplan's placement rules
# Rows stand from the north edge down, a halo from every core edge and a row channel apart,
# each with the tops of its macros on the routing grid. A row may reach over the keep-out
# only where it leaves the strip above the keep-out with its margin. Any other row stands
# east of the corridor and above the band. The best split is the one whose fullest row has
# the most room, and a negative room is the length by which that row is short.
proc split_rows {top payload_count node_count} {
    global payload_width payload_height node_width node_height routing_channel \
        row_channel row_floor_east row_floor_full row_start_east row_start_full row_end split_memo
    if {$payload_count == 0 && $node_count == 0} {
        return [list 1e9 {}]
    }
    set key [format "%.2f %d %d" $top $payload_count $node_count]
    if {[dict exists $split_memo $key]} {
        return [dict get $split_memo $key]
    }
    set best [list -1e9 {}]
    for {set payloads 0} {$payloads <= $payload_count} {incr payloads} {
        for {set nodes 0} {$nodes <= $node_count} {incr nodes} {
            if {$payloads + $nodes == 0} {
                continue
            }
            set height [expr {$payloads > 0 ? $payload_height : $node_height}]
            set bottom [expr {$top - $height}]
            if {$bottom < $row_floor_east} {
                continue
            }
            set full [expr {$bottom >= $row_floor_full}]
            set length [expr {$row_end - ($full ? $row_start_full : $row_start_east)}]
            set needed [expr {$payloads * $payload_width + $nodes * $node_width + ($payloads + $nodes - 1) * $routing_channel}]
            set room [expr {$length - $needed}]
            lassign [split_rows [grid_top [expr {$bottom - $row_channel}]] \
                [expr {$payload_count - $payloads}] [expr {$node_count - $nodes}]] rest rows
            set score [expr {min($room, $rest)}]
            if {$score > [lindex $best 0]} {
                set best [list $score [linsert $rows 0 [list $top $bottom $full $payloads $nodes $room $length]]]
            }
        }
    }
    dict set split_memo $key $best
    return $best
}

# Band, corridor, strip and row channel of a set of rules on an outline
# The floorplan rules take the four-channel floorplan's sizes. The least rules take the
# floorplan check's least sizes, 40 um row channels that only routing passes, and a band
# that keeps at least the four-channel plan's area per channel.
proc rule_sizes {rules die_width keepout} {
    global band_height corridor strip_height macro_channel routing_channel least_band least_corridor \
        keepout_margin frozen_slice core_margin_x channels
    if {$rules eq "floorplan"} {
        return [list $band_height $corridor $strip_height $macro_channel]
    }
    set slice [expr {($die_width - $core_margin_x - $keepout) / $channels}]
    return [list [expr {max($least_band, $band_height * $frozen_slice / $slice)}] \
        [expr {$least_corridor + $keepout_margin}] $strip_height $routing_channel]
}

proc pack_rows {rules die_width die_height keepout} {
    global core_margin_x core_margin_y macro_halo keepout_margin channels \
        row_channel row_floor_east row_floor_full row_start_east row_start_full row_end split_memo
    lassign [rule_sizes $rules $die_width $keepout] band corridor strip row_channel
    set split_memo [dict create]
    set row_floor_east [expr {$core_margin_y + $band + $macro_halo}]
    set row_floor_full [expr {$keepout + $keepout_margin + $strip + $macro_halo}]
    set row_start_full [expr {$core_margin_x + $macro_halo}]
    set row_start_east [expr {$keepout + $corridor + $macro_halo}]
    set row_end [expr {$die_width - $core_margin_x - $macro_halo}]
    return [split_rows [grid_top [expr {$die_height - $core_margin_y - $macro_halo}]] $channels $channels]
}

# Name the rows of a split, from the north edge down
proc row_names {rows} {
    set names {}
    foreach row $rows {
        lassign $row top bottom full payloads nodes room
        lappend names [format "%s row %d payload + %d node %.0f um" [expr {$full ? "full" : "east"}] $payloads $nodes $room]
    }
    return [join $names ", "]
}

# Split the macros on the outline by both sets of rules
set strip_height [expr {$::env(SIZE_STRIP_HEIGHT) + 0.0}]
set least_band [expr {$::env(SIZE_LEAST_BAND) + 0.0}]
set least_corridor [expr {$::env(SIZE_LEAST_CORRIDOR) + 0.0}]
set rule_names {floorplan "the four-channel floorplan's rules" least "the floorplan check's least sizes"}
foreach {rules label} $rule_names {
    lassign [rule_sizes $rules $die_width $keepout] band_size corridor_size strip_size channel_size
    lassign [pack_rows $rules $die_width $die_height $keepout] room split
    dict set outline_room $rules $room
    puts [format "size: by %s (band %.0f, corridor %.0f, strip %.0f, row channel %.0f um) the best split has %.0f um in its fullest row (%s)" \
        $label $band_size $corridor_size $strip_size $channel_size $room [row_names $split]]
}

# Find the smallest outlines on which the macros fit
# Each search steps one site at a time from the outline at the start utilization, up while
# the macros do not fit.
proc smallest_outline {test} {
    global site_count site_width core_margin_x
    set count $site_count
    while {![{*}$test {*}[lrange [outline [expr {$count * $site_width + 2 * $core_margin_x}]] 1 3]]} {
        if {[incr count] > 2 * $site_count} {
            error "size: the macros fit no outline up to twice the width at the start utilization"
        }
    }
    return [outline [expr {$count * $site_width + 2 * $core_margin_x}]]
}

proc bound_fits {die_width die_height keepout} {
    return [expr {[dict get [stacking_bound $die_width $die_height $keepout] spare] >= 0}]
}

proc rules_fit {rules die_width die_height keepout} {
    return [expr {[lindex [pack_rows $rules $die_width $die_height $keepout] 0] >= 0}]
}

# Place the macros of a split
# Each row's macros spread evenly between its ends, node-state macros to the west, with their
# tops on the row's top. A place is a macro's name, corner and size. The row ends are those
# of the last split solved, so a split is placed before the next is solved.
proc split_places {rows} {
    global payloads nodes payload_width payload_height node_width node_height routing_channel \
        row_end row_start_full row_start_east site_width
    set places {}
    set free_payloads [lmap macro $payloads {[lindex $macro 3] getName}]
    set free_nodes [lmap macro $nodes {[lindex $macro 3] getName}]
    foreach row $rows {
        lassign $row top bottom full payload_count node_count room
        set members [concat [lrepeat $node_count node] [lrepeat $payload_count payload]]
        set count [llength $members]
        set gap [expr {$count > 1 ? $room / ($count - 1) + $routing_channel : 0.0}]
        set x [expr {$full ? $row_start_full : $row_start_east}]
        if {$count == 1} {
            set x [expr {$row_end - ($payload_count ? $payload_width : $node_width)}]
        }
        foreach kind $members {
            if {$kind eq "payload"} {
                set name [lindex $free_payloads 0]
                set free_payloads [lrange $free_payloads 1 end]
                set size [list $payload_width $payload_height]
            } else {
                set name [lindex $free_nodes 0]
                set free_nodes [lrange $free_nodes 1 end]
                set size [list $node_width $node_height]
            }
            lappend places [list $name [expr {floor($x / $site_width) * $site_width}] [expr {$top - [lindex $size 1]}] {*}$size]
            set x [expr {$x + [lindex $size 0] + $gap}]
        }
    }
    return $places
}

# Placeable area with placed macros, each halo-grown macro counted where it overlaps the core
proc placed_area {die_width die_height keepout places} {
    global core_margin_x core_margin_y macro_halo
    set core_right [expr {$die_width - $core_margin_x}]
    set core_top [expr {$die_height - $core_margin_y}]
    set area [expr {($core_right - $core_margin_x) * ($core_top - $core_margin_y) \
        - ($keepout - $core_margin_x) * ($keepout - $core_margin_y)}]
    foreach place $places {
        lassign $place name x y width height
        set x1 [expr {max($x - $macro_halo, $core_margin_x)}]
        set y1 [expr {max($y - $macro_halo, $core_margin_y)}]
        set x2 [expr {min($x + $width + $macro_halo, $core_right)}]
        set y2 [expr {min($y + $height + $macro_halo, $core_top)}]
        set area [expr {$area - max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
    }
    return $area
}

# Split the macros on the frozen four-channel outline
lassign [pack_rows floorplan $frozen_width $frozen_height $frozen_keepout] frozen_room frozen_split
set frozen_places [split_places $frozen_split]

# Solve the smallest outlines and place their splits
lassign [smallest_outline bound_fits] - bound_width bound_height bound_keepout
set smallest_bound [stacking_bound $bound_width $bound_height $bound_keepout]
foreach {rules label} $rule_names {
    set smallest [smallest_outline [list rules_fit $rules]]
    lassign $smallest - rule_width rule_height rule_keepout
    lassign [pack_rows $rules $rule_width $rule_height $rule_keepout] room split
    dict set smallest_rules $rules [list $rule_width $rule_height $rule_keepout $room $split [split_places $split]]
}

# Take the floorplan of the four-channel rules' smallest outline for the spare cover
lassign [dict get $smallest_rules floorplan] cover_width cover_height - - - places
set cover_expected ""

# Take the floorplan of a case in place of the trial's
if {[info exists ::env(SIZE_COVER_CASE)] && $::env(SIZE_COVER_CASE) ne ""} {
    puts "size: applying $::env(SIZE_COVER_CASE)"
    source $::env(SIZE_COVER_CASE)
}

# Build the floorplan for the spare cover
# The keep-out is blocked and the rows are cut clear of it and round the macros as at the
# floorplan stage.
set cover_keepout [expr {ceil(sqrt($cover_width * $cover_height * $keepout_share) * 100.0) / 100.0}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $cover_width $cover_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$cover_width - $core_margin_x}] [expr {$cover_height - $core_margin_y}]]
foreach place $places {
    lassign $place name x y
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}
odb::dbBlockage_create $block 0 0 [dbu $cover_keepout] [dbu $cover_keepout]
set row_edge [dbu [expr {$cover_keepout + $keepout_margin}]]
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
tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Run the spare stage's own cover steps on this floorplan
# They are read from the stage script between two of its step comments, so that the count
# follows the stage. A missing comment stops the trial.
set stage [open $flow_dir/3_spares.tcl]
set text [read $stage]
close $stage
set first [string first "# Collect the row spans at each row level" $text]
set last [string first "# Number the clusters from the south-west" $text]
if {$first < 0 || $last < $first} {
    error "size: the cover steps are not found in the spare stage"
}
eval [string range $text $first [expr {$last - 1}]]
set clusters [llength $points]

# Measure a cluster
set cluster_area 0.0
set cluster_cells 0
foreach {kind master_name number} [concat [list tie $tie_cell 1] $spare_mix] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "size: no cell $master_name"
    }
    set cluster_area [expr {$cluster_area + $number * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cluster_cells $number
}
set spare_area [expr {$clusters * $cluster_area}]
set spared_area [expr {$cell_area + $spare_area}]
puts [format "size: the spare cover of %.2f x %.2f um needs %d clusters of %d cells and %.2f um2, %.0f um2, so the cell area with the spares is %.0f um2" \
    $cover_width $cover_height $clusters $cluster_cells $cluster_area $spare_area $spared_area]

# Compare with the case's own count
if {$cover_expected ne ""} {
    if {$clusters != $cover_expected} {
        puts "check: FAIL, the cover needs $clusters clusters where the spare stage placed $cover_expected"
        exit 1
    }
    puts "check: PASS, the cover needs the $cover_expected clusters that the spare stage placed"
    exit 0
}

# Report the outlines with the spares
# The bound's outlines count the halo-grown macros whole, as the solution does, and the
# splits count them where they overlap the core, as the floorplan stage measures.
set start [expr {$spared_area / [placeable $die_width $die_height $keepout]}]
puts [format "size: with the spares the start utilization of the outline is %.2f%%" [expr {100 * $start}]]
lassign [outline [solved_width $spared_area]] - spared_width spared_height spared_keepout
set spared_bound [stacking_bound $spared_width $spared_height $spared_keepout]
set spared_start [expr {$spared_area / [placeable $spared_width $spared_height $spared_keepout]}]
puts [format "size: with the spares the outline at %.0f%% is %.2f x %.2f um (%.3f mm2), keep-out %.2f um square, start %.2f%%, and the rows have %.0f um spare" \
    [expr {100 * $start_utilization}] $spared_width $spared_height [expr {$spared_width * $spared_height / 1e6}] \
    $spared_keepout [expr {100 * $spared_start}] [dict get $spared_bound spare]]
set bound_start [expr {$spared_area / [placeable $bound_width $bound_height $bound_keepout]}]
puts [format "size: smallest outline for the stacking bound %.2f x %.2f um (%.3f mm2), keep-out %.2f um square, %d rows, %.0f um spare, start %.2f%% with the spares" \
    $bound_width $bound_height [expr {$bound_width * $bound_height / 1e6}] $bound_keepout \
    [dict get $smallest_bound rows] [dict get $smallest_bound spare] [expr {100 * $bound_start}]]
foreach {rules label} $rule_names {
    lassign [dict get $smallest_rules $rules] rule_width rule_height rule_keepout room split places
    set rule_start [expr {$spared_area / [placed_area $rule_width $rule_height $rule_keepout $places]}]
    dict set smallest_rules $rules [list $rule_width $rule_height $rule_keepout $room $split $places $rule_start]
    puts [format "size: smallest outline for %s %.2f x %.2f um (%.3f mm2), keep-out %.2f um square, %.0f um in the fullest row (%s), start %.2f%% with the spares" \
        $label $rule_width $rule_height [expr {$rule_width * $rule_height / 1e6}] $rule_keepout $room [row_names $split] [expr {100 * $rule_start}]]
}
set frozen_label [format "size: on the frozen outline %.2f x %.2f um (%.3f mm2) the four-channel floorplan's rules leave %.0f um in the fullest row (%s)" \
    $frozen_width $frozen_height [expr {$frozen_width * $frozen_height / 1e6}] $frozen_room [row_names $frozen_split]]
set frozen_start ""
if {$frozen_room >= 0} {
    set frozen_start [expr {$spared_area / [placed_area $frozen_width $frozen_height $frozen_keepout $frozen_places]}]
    append frozen_label [format ", start %.2f%% with the spares" [expr {100 * $frozen_start}]]
}
puts $frozen_label

# Write the report
set report [open $::env(SIZE_REPORT) w]
puts $report [format "netlist %s" $::env(SIZE_NETLIST)]
puts $report [format "cells %d" $cell_count]
puts $report [format "flops %d" $flop_count]
puts $report [format "macros %d" [llength $macros]]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_halo_area_um2 %.0f" $macro_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "keepout_um %.2f" $keepout]
puts $report [format "band_height_um %.2f" $band_height]
dict with bound {
    puts $report [format "stack_east %d of %.0f um" $east_count $east_space]
    puts $report [format "stack_keepout %d of %.0f um" $keepout_count $keepout_space]
    puts $report [format "rows %d" $rows]
    puts $report [format "row_length_um %.0f" $available]
    puts $report [format "corridor_um %.2f" $corridor]
    puts $report [format "stacking_needed_um %.0f" $needed]
    puts $report [format "stacking_spare_um %.0f" $spare]
}
puts $report [format "spare_clusters %d" $clusters]
puts $report [format "spare_area_um2 %.0f" $spare_area]
puts $report [format "cell_area_with_spares_um2 %.0f" $spared_area]
puts $report [format "start_with_spares %.4f" $start]
puts $report [format "die_with_spares_um %.2f %.2f" $spared_width $spared_height]
puts $report [format "start_of_die_with_spares %.4f" $spared_start]
puts $report [format "frozen_room_um %.0f" $frozen_room]
if {$frozen_start ne ""} {
    puts $report [format "frozen_start %.4f" $frozen_start]
}
puts $report [format "bound_die_um %.2f %.2f" $bound_width $bound_height]
puts $report [format "bound_keepout_um %.2f" $bound_keepout]
puts $report [format "bound_start %.4f" $bound_start]
foreach {rules label} $rule_names {
    lassign [dict get $smallest_rules $rules] rule_width rule_height rule_keepout room split places rule_start
    puts $report [format "%s_room_um %.0f" $rules [dict get $outline_room $rules]]
    puts $report [format "%s_die_um %.2f %.2f" $rules $rule_width $rule_height]
    puts $report [format "%s_keepout_um %.2f" $rules $rule_keepout]
    puts $report [format "%s_rows %s" $rules [row_names $split]]
    puts $report [format "%s_start %.4f" $rules $rule_start]
}
close $report
