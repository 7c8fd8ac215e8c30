# Spare cell clusters

# A cluster holds the logic that the three ECOs of releases 1.1 to 1.3 needed: two-input
# gates and inverters for the trigger mask and the channel enable, a multiplexer and an XOR
# for a changed select or a parity, one scan flop with reset for a late flag or a mask bit,
# one clock gate for a macro port or a register bank, and a strong buffer for a wire across
# the reach. Each kind takes drive strength 1, or 2 where that costs no area (or2, inv, mux2).
# Every input is tied low, so the flop is held in reset, its Q and every other output are
# known constants from power-up, and nothing toggles. An ECO reconnects the reset with the rest.

source [file join [file dirname [info script]] common.tcl]
open_stage 3_scan_swap
set block [ord::get_db_block]
set db [ord::get_db]
fconfigure stdout -buffering line

# Collect the row spans at each row level, less every blockage and halo-grown macro
# Channels between macros that hold no rows need no cover, since no cell can stand there.
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
            [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
}

# Spans less one interval, each span a pair of microns
proc cut_spans {spans x1 x2} {
    set kept {}
    foreach span $spans {
        lassign $span a b
        if {$x2 <= $a || $x1 >= $b} {
            lappend kept $span
            continue
        }
        if {$x1 > $a} {
            lappend kept [list $a $x1]
        }
        if {$x2 < $b} {
            lappend kept [list $x2 $b]
        }
    }
    return $kept
}

set row_spans [dict create]
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [microns [$box yCenter]]
    set spans [list [list [microns [$box xMin]] [microns [$box xMax]]]]
    foreach area $blocked {
        lassign $area x1 y1 x2 y2
        if {$y > $y1 && $y < $y2} {
            set spans [cut_spans $spans $x1 $x2]
        }
    }
    dict lappend row_spans $y {*}$spans
    dict lappend row_segments $y $row
}
set level_y [lsort -real [dict keys $row_spans]]
set level_count [llength $level_y]
set row_length 0.0
foreach y $level_y {
    dict set row_spans $y [lsort -real -index 0 [dict get $row_spans $y]]
    foreach span [dict get $row_spans $y] {
        set row_length [expr {$row_length + [lindex $span 1] - [lindex $span 0]}]
    }
}
puts [format "spares: %d row levels, %.0f um of rows to cover" $level_count $row_length]

# Row length that a point reaches and that is still open
# A cell's centre lies on its row's centre line, so covering those lines covers every cell.
proc open_length {x index reach} {
    global level_y level_count open_spans
    set y [lindex $level_y $index]
    set length 0.0
    foreach direction {-1 1} {
        set level [expr {$direction < 0 ? $index : $index + 1}]
        while {$level >= 0 && $level < $level_count} {
            set half [expr {$reach - abs([lindex $level_y $level] - $y)}]
            if {$half < 0} {
                break
            }
            set x1 [expr {$x - $half}]
            set x2 [expr {$x + $half}]
            foreach span [dict get $open_spans $level] {
                lassign $span a b
                if {$b > $x1 && $a < $x2} {
                    set length [expr {$length + min($b, $x2) - max($a, $x1)}]
                }
            }
            incr level $direction
        }
    }
    return $length
}

proc close_reach {x index reach} {
    global level_y level_count open_spans
    set y [lindex $level_y $index]
    foreach direction {-1 1} {
        set level [expr {$direction < 0 ? $index : $index + 1}]
        while {$level >= 0 && $level < $level_count} {
            set half [expr {$reach - abs([lindex $level_y $level] - $y)}]
            if {$half < 0} {
                break
            }
            dict set open_spans $level [cut_spans [dict get $open_spans $level] [expr {$x - $half}] [expr {$x + $half}]]
            incr level $direction
        }
    }
}

proc reset_open_spans {} {
    global level_y row_spans open_spans
    set open_spans [dict create]
    set level 0
    foreach y $level_y {
        dict set open_spans $level [dict get $row_spans $y]
        incr level
    }
}

proc total_open {} {
    global open_spans
    set length 0.0
    foreach spans [dict values $open_spans] {
        foreach span $spans {
            set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
        }
    }
    return $length
}

# Level nearest to a height
proc nearest_level {y} {
    global level_y
    set best 0
    set level 0
    foreach row_y $level_y {
        if {abs($row_y - $y) < abs([lindex $level_y $best] - $y)} {
            set best $level
        }
        incr level
    }
    return $best
}

# Offer cluster points along every few row levels
reset_open_spans
set planned_reach [expr {$spare_reach - $spare_spread}]
set queue {}
for {set level 0} {$level < $level_count} {incr level $spare_point_levels} {
    foreach span [dict get $open_spans $level] {
        lassign $span a b
        for {set x [expr {$a + $spare_point_pitch / 2}]} {$x < $b} {set x [expr {$x + $spare_point_pitch}]} {
            lappend queue [list [open_length $x $level $planned_reach] $x $level]
        }
    }
}
set offered [lmap entry $queue {lrange $entry 1 2}]
set queue [lsort -real -decreasing -index 0 $queue]
puts [format "spares: %d cluster points offered, planned reach %.1f um" [llength $queue] $planned_reach]

# Pick points greedily until every row is covered
# A point's open length only falls as others are taken, so a point whose fresh figure still
# heads the queue is the best one.
set epsilon 0.001
set points {}
set remaining [total_open]
while {$remaining > $epsilon} {
    if {![llength $queue]} {
        error [format "spares: %.1f um of rows left uncovered" $remaining]
    }
    lassign [lindex $queue 0] - x level
    set fresh [open_length $x $level $planned_reach]
    set queue [lrange $queue 1 end]
    if {$fresh <= $epsilon} {
        continue
    }
    if {![llength $queue] || $fresh >= [lindex $queue 0 0] - $epsilon} {
        lappend points [list $x [lindex $level_y $level]]
        close_reach $x $level $planned_reach
        set remaining [total_open]
        continue
    }
    set at [lsearch -bisect -real -decreasing -index 0 $queue $fresh]
    set queue [linsert $queue [expr {$at + 1}] [list $fresh $x $level]]
}
set picked [llength $points]

# Open row length with all points but some
proc open_without {points skipped} {
    global planned_reach
    reset_open_spans
    set index 0
    foreach point $points {
        if {$index ni $skipped} {
            lassign $point x y
            close_reach $x [nearest_level $y] $planned_reach
        }
        incr index
    }
    return [total_open]
}

# Drop each point that the others cover without it, the last taken first
# Greedy cover takes early points that later ones make redundant.
for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
    if {[open_without $points [list $index]] <= $epsilon} {
        set points [lreplace $points $index $index]
    }
}

# Replace two near points by one offered point that covers what both alone covered
# The channels between macro rows are long and low, and greedy cover leaves pairs there.
set merged 0
for {set first 0} {$first < [llength $points]} {incr first} {
    lassign [lindex $points $first] x1 y1
    for {set second [expr {$first + 1}]} {$second < [llength $points]} {incr second} {
        lassign [lindex $points $second] x2 y2
        if {abs($x1 - $x2) + abs($y1 - $y2) > $planned_reach} {
            continue
        }
        set needed [open_without $points [list $first $second]]
        set middle_x [expr {($x1 + $x2) / 2}]
        set middle_y [expr {($y1 + $y2) / 2}]
        foreach candidate $offered {
            lassign $candidate x level
            set y [lindex $level_y $level]
            if {abs($x - $middle_x) + abs($y - $middle_y) > $planned_reach} {
                continue
            }
            if {[open_length $x $level $planned_reach] >= $needed - $epsilon} {
                set points [lreplace [lreplace $points $second $second] $first $first [list $x $y]]
                incr merged
                lassign [lindex $points $first] x1 y1
                set second $first
                break
            }
        }
    }
}
if {[open_without $points {}] > $epsilon} {
    error "spares: merging near points left rows uncovered"
}
puts "spares: [llength $points] clusters cover every row, [expr {$picked - [llength $points]}] of the greedy cover dropped and $merged pairs merged"

# Number the clusters from the south-west, row of points by row of points
set points [lsort -real -index 0 $points]
set points [lsort -real -index 1 $points]

# Taken sites of each row, as dbu pairs, from the cells that stand already
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [microns [$box yCenter]] [list [$box xMin] [$box xMax]]
}

# Keep spares from straddling a fence edge
# A spare in a fence joins its group, and one across an edge would fit neither side.
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        foreach y $level_y {
            set row_box [[lindex [dict get $row_segments $y] 0] getBBox]
            if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
                continue
            }
            if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
                dict lappend taken $y [list [$box xMin] [$box xMin]] [list [$box xMax] [$box xMax]]
            } else {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Free place nearest a point for a cell with padding in sites, as {cost row x}
proc free_place {cx cy width pad_sites} {
    global level_y row_segments taken
    set best {}
    set center_level [nearest_level $cy]
    foreach level [lsort -integer [list $center_level [expr {$center_level - 1}] [expr {$center_level + 1}] \
            [expr {$center_level - 2}] [expr {$center_level + 2}] [expr {$center_level - 3}] [expr {$center_level + 3}]]] {
        if {$level < 0 || $level >= [llength $level_y]} {
            continue
        }
        set y [lindex $level_y $level]
        set busy [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
        foreach row [dict get $row_segments $y] {
            set box [$row getBBox]
            set step [[$row getSite] getWidth]
            set needed [expr {$width + 2 * $pad_sites * $step}]
            set start [$box xMin]
            foreach busy_span [concat $busy [list [list [$box xMax] [$box xMax]]]] {
                lassign $busy_span busy_left busy_right
                set end [expr {min($busy_left, [$box xMax])}]
                if {$end - $start >= $needed} {
                    set wanted [expr {[dbu $cx] - $needed / 2}]
                    set left [expr {[$box xMin] + round(double($wanted - [$box xMin]) / $step) * $step}]
                    set least [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $step)) * $step}]
                    set most [expr {[$box xMin] + int(floor(double($end - $needed - [$box xMin]) / $step)) * $step}]
                    set left [expr {min(max($left, $least), $most)}]
                    if {$left >= $least} {
                        set cost [expr {abs([microns [expr {$left + $needed / 2}]] - $cx) + abs($y - $cy)}]
                        if {![llength $best] || $cost < [lindex $best 0]} {
                            set best [list $cost $row [expr {$left + $pad_sites * $step}]]
                        }
                    }
                }
                set start [expr {max($start, $busy_right)}]
            }
        }
    }
    return $best
}

# Place the clusters, each tie cell first at its point
# The tie cell keeps a free site on each side, against npc.2 beside some cells, and the
# cluster's own cells then stand around it.
set spare_cells {}
set spare_nets {}
set spare_area 0.0
set cluster_centers {}
set cluster 0
foreach point $points {
    lassign $point cx cy
    set low [odb::dbNet_create $block spare_${cluster}_low]
    lappend spare_nets $low
    set members [concat [list tie $tie_cell 1] $spare_mix]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {kind master_name number} $members {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set index 0} {$index < $number} {incr index} {
            set pad [expr {$kind eq "tie" ? 1 : 0}]
            set place [free_place $cx $cy [$master getWidth] $pad]
            if {![llength $place]} {
                error [format "spares: no room for %s near %.1f %.1f" $master_name $cx $cy]
            }
            lassign $place cost row x
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus LOCKED
            set step [[$row getSite] getWidth]
            set box [$inst getBBox]
            dict lappend taken [microns [$box yCenter]] [list [expr {[$box xMin] - $pad * $step}] [expr {[$box xMax] + $pad * $step}]]

            # Tie every signal input low, leave every output open
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$kind eq "tie"} {
                    if {[[$iterm getMTerm] getName] eq "LO"} {
                        $iterm connect $low
                    }
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend spare_cells $inst
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            set sum_x [expr {$sum_x + [microns [$box xCenter]]}]
            set sum_y [expr {$sum_y + [microns [$box yCenter]]}]
            incr count
        }
    }
    lappend cluster_centers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    incr cluster
}

# Put each spare in a fence into its group, so that legalization sees it where it stands
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        foreach inst $spare_cells {
            set cell [$inst getBBox]
            if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] \
                    && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                $group addInst $inst
            }
        }
    }
}

# Check the cover with the placed cluster centres at the full reach
reset_open_spans
set worst_spread 0.0
foreach center $cluster_centers point $points {
    lassign $center x y
    set worst_spread [expr {max($worst_spread, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    close_reach $x [nearest_level $y] [expr {$spare_reach - abs($y - [lindex $level_y [nearest_level $y]])}]
}
set remaining [total_open]
if {$remaining > $epsilon} {
    error [format "spares: %.1f um of rows lie over %.0f um from every placed cluster" $remaining $spare_reach]
}
puts [format "spares: placed cluster centres lie at most %.2f um from their points, every row within %.0f um" \
    $worst_spread $spare_reach]

# Keep the spares through repair and the tree
# The flop is left free, because the tree builder stops on a flop under dont_touch.
set kept {}
foreach inst $spare_cells {
    if {![string match spare_*_flop_* [$inst getName]]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets [lmap net $spare_nets {$net getName}]]

# Connect the supplies
global_connect
check_supplies

# Measure the start utilization with the spares
set core [$block getCoreArea]
set placeable [expr {[microns [$core dx]] * [microns [$core dy]]}]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
foreach area $blocked {
    lassign $area x1 y1 x2 y2
    set width [expr {min($x2, [lindex $core_box 2]) - max($x1, [lindex $core_box 0])}]
    set height [expr {min($y2, [lindex $core_box 3]) - max($y1, [lindex $core_box 1])}]
    set placeable [expr {$placeable - max(0.0, $width) * max(0.0, $height)}]
}
set cells [cell_area]
set start [expr {$cells / $placeable}]
puts [format "spares: %d clusters of %d cells, %.0f um2, %.2f%% of %.0f um2 cell area" [llength $points] \
    [expr {[llength $spare_cells] / [llength $points]}] $spare_area [expr {100 * $spare_area / $cells}] $cells]
puts [format "start utilization %.2f%% with the spares, %.2f%% without" [expr {100 * $start}] \
    [expr {100 * ($cells - $spare_area) / $placeable}]]
if {abs($start - $start_utilization) > $start_utilization_tolerance} {
    error [format "start utilization %.2f%% misses %.0f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
}

save_stage 3_spares 1
