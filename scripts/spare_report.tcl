# Spare cell report

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]
fconfigure stdout -buffering line
set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

proc cannot_run {text} {
    puts "spares: cannot run: $text"
    puts "check: FAIL"
    exit 2
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {![info exists ::env(SPARE_DEF)] || $::env(SPARE_DEF) eq ""} {
    cannot_run "SPARE_DEF is not set"
}
if {![file readable $::env(SPARE_DEF)]} {
    cannot_run "no layout $::env(SPARE_DEF)"
}

# Read the layout
if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    puts "spares: reading $::env(SPARE_DEF)"
    read_def $::env(SPARE_DEF)
} message]} {
    cannot_run $message
}
set block [ord::get_db_block]

# Apply the bad input under test, if any
if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
    puts "spares: applying $::env(SPARE_CASE)"
    source $::env(SPARE_CASE)
}

# Wanted cells of each kind in a cluster
set wanted [dict create tie [list $tie_cell 1]]
foreach {kind master number} $spare_mix {
    dict set wanted $kind [list $master $number]
}

# Sort the spares into clusters, and collect the placed logic cells
# Taps, fill, decap, antenna diodes and macros are no logic.
set clusters [dict create]
set logic {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set box [$inst getBBox]
    set center [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE}} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
            cannot_run "spare $name does not read as spare_<cluster>_<kind>_<n>"
        }
        if {![dict exists $wanted $kind]} {
            cannot_run "spare $name is of no kind of the mix"
        }
        if {![$inst isPlaced]} {
            fail "spare $name is not placed"
            continue
        }
        dict lappend clusters $cluster [list $kind $inst $center $area]
        continue
    }
    if {[$inst isPlaced]} {
        lappend logic [list $inst {*}$center]
    }
}
if {![dict size $clusters]} {
    cannot_run "no spare cell in the layout"
}
if {![llength $logic]} {
    cannot_run "no placed logic cell in the layout"
}
puts "spares: [dict size $clusters] clusters, [llength $logic] placed logic cells"

# Find each cluster's tie net
proc tie_net {members} {
    foreach member $members {
        lassign $member kind inst
        if {$kind eq "tie"} {
            set iterm [$inst findITerm LO]
            return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
    }
    return NULL
}

set tie_nets [dict create]
set tie_clusters [dict create]
foreach cluster [dict keys $clusters] {
    set low [tie_net [dict get $clusters $cluster]]
    dict set tie_nets $cluster $low
    if {$low eq "NULL"} {
        fail "cluster $cluster has no tie cell with a net on LO"
    } else {
        dict set tie_clusters [$low getName] $cluster
    }
}

# Inputs that a used spare keeps on its tie net by intent
# A used spare flop keeps SCD and SCE tied, so that the released chains stay as they are.
# SPARE_TIED_INPUTS adds pins by instance, such as spare_3_mux2_0/A0 for a multiplexer used as an AND.
set tied_by_kind {flop {SCD SCE}}
set tied_by_name {}
if {[info exists ::env(SPARE_TIED_INPUTS)]} {
    set tied_by_name $::env(SPARE_TIED_INPUTS)
}
foreach pin $tied_by_name {
    if {![regexp {^(spare_[0-9]+_[a-z0-9]+_[0-9]+)/(\S+)$} $pin -> name terminal]} {
        cannot_run "SPARE_TIED_INPUTS entry $pin does not read as spare_<cluster>_<kind>_<n>/PIN"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} {
        cannot_run "SPARE_TIED_INPUTS names $pin, which the layout does not hold"
    }
}

# Nearest logic cell on some nets, as {distance name}
proc nearest_joined {nets x y} {
    set best {Inf -}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match spare_* [$inst getName]]} {
                continue
            }
            set box [$inst getBBox]
            set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2.0}]] - $x) \
                + abs([um [expr {([$box yMin] + [$box yMax]) / 2.0}]] - $y)}]
            if {$distance < [lindex $best 0]} {
                set best [list $distance [$inst getName]]
            }
        }
    }
    return $best
}

# Hold each spare to its kind and its cluster's tie, and sort it as free or used
# A free spare has every input on its own cluster's tie net and every output open. Any other
# spare is used, and must have every input on a net of the logic, apart from the pins tied by
# intent, and drive a load.
set kinds [dict create]
set centers {}
set used_rows {}
set spare_area 0.0
set rows {}
foreach cluster [lsort -integer [dict keys $clusters]] {
    set members [dict get $clusters $cluster]
    set low [dict get $tie_nets $cluster]
    set sum_x 0.0
    set sum_y 0.0
    set counts [dict create]
    foreach member $members {
        lassign $member kind inst center area
        set name [$inst getName]
        set sum_x [expr {$sum_x + [lindex $center 0]}]
        set sum_y [expr {$sum_y + [lindex $center 1]}]
        set spare_area [expr {$spare_area + $area}]
        dict incr counts $kind
        lassign [dict get $wanted $kind] master
        if {[[$inst getMaster] getName] ne $master} {
            fail "spare $name is a [[$inst getMaster] getName], not a $master"
        }
        if {![$inst isFixed]} {
            fail "spare $name is not fixed"
        }
        if {$kind eq "tie"} {
            continue
        }

        # Read the spare's pins
        set free 1
        set drives 0
        set pins {}
        set nets {}
        set faults {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            lappend pins "$pin=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
            if {$net ne "NULL" && ![dict exists $tie_clusters [$net getName]]} {
                lappend nets $net
            }
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    set free 0
                    lappend faults "input $pin is open"
                } elseif {$low eq "NULL" || $net ne $low} {
                    set free 0
                    if {[dict exists $tie_clusters [$net getName]]} {
                        lappend faults "input $pin is on the tie net of cluster [dict get $tie_clusters [$net getName]]"
                    }
                } elseif {$pin ni [expr {[dict exists $tied_by_kind $kind] ? [dict get $tied_by_kind $kind] : {}}] \
                        && "$name/$pin" ni $tied_by_name} {
                    lappend faults "input $pin stays on its tie net"
                }
            }
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
                set free 0
                set drives 1
            }
        }
        if {$free} {
            dict lappend kinds $kind [list {*}$center $name]
            continue
        }

        # List a used spare, and fail one that is connected only in part
        # A cluster without its tie has failed already, and its spares' use can't be judged.
        if {!$drives} {
            lappend faults "its output drives no load"
        }
        if {$low ne "NULL"} {
            foreach fault $faults {
                fail "spare $name is used, but $fault"
            }
        }
        lassign [nearest_joined $nets {*}$center] distance joined
        set distance [expr {$distance == Inf ? "-" : [format %.1f $distance]}]
        lappend used_rows [format "%-20s %7d %-6s %8s  %s  %s" $name $cluster $kind $distance $joined [join $pins]]
    }
    dict for {kind entry} $wanted {
        lassign $entry master number
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found != $number} {
            fail "cluster $cluster holds $found of kind $kind, not $number"
        }
    }
    set count [llength $members]
    set center [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend centers [list {*}$center "cluster $cluster"]
    lappend rows [format "%7d %9.2f %9.2f %5d" $cluster {*}$center $count]
}
set used [llength $used_rows]

# Nearest of some points, searched outward from the cell's place in the list sorted by x
proc nearest {points x y} {
    set start [lsearch -bisect -real -index 0 $points $x]
    set best ""
    set best_distance Inf
    foreach direction {-1 1} {
        set at [expr {$direction < 0 ? $start : $start + 1}]
        while {$at >= 0 && $at < [llength $points]} {
            lassign [lindex $points $at] px py name
            if {abs($px - $x) >= $best_distance} {
                break
            }
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $name
            }
            incr at $direction
        }
    }
    return [list $best_distance $best]
}

# Largest distance from any logic cell to the nearest cluster and to the nearest spare of each kind
proc farthest {points} {
    global logic
    set points [lsort -real -index 0 $points]
    set worst {-1 "" ""}
    set beyond 0
    foreach cell $logic {
        lassign $cell inst x y
        lassign [nearest $points $x $y] distance name
        if {$distance > [lindex $worst 0]} {
            set worst [list $distance [$inst getName] $name]
        }
        if {$distance > $::spare_reach} {
            incr beyond
        }
    }
    return [list {*}$worst $beyond]
}

puts "\nClusters\ncluster         x         y cells"
puts [join $rows \n]

puts "\nMix\nkind    master                        per cluster  unused   area_um2"
dict for {kind entry} $wanted {
    lassign $entry master number
    set unused [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
    set master_area [expr {[um [[[ord::get_db] findMaster $master] getWidth]] * [um [[[ord::get_db] findMaster $master] getHeight]]}]
    puts [format "%-7s %-31s %9d %7d %10.2f" $kind $master $number $unused [expr {$number * $master_area}]]
}
puts [format "\nspares: %d cells, %.0f um2, %.2f%% of %.0f um2 cell area, %d used" \
    [expr {[llength [concat {*}[dict values $clusters]]]}] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area $used]

puts "\nUsed spares, with the nearest logic cell that each joins\nname                 cluster kind   joins_um  cell  pins"
if {$used} {
    puts [join $used_rows \n]
} else {
    puts none
}

puts "\nLargest distance from a logic cell\nto              um  beyond  cell, nearest"
lassign [farthest $centers] distance cell nearest_cluster beyond
puts [format "%-11s %7.1f %7d  %s, %s" cluster $distance $beyond $cell $nearest_cluster]
if {$beyond} {
    fail [format "%d logic cells lie over %.0f um from every cluster, such as %s at %.1f um" \
        $beyond $spare_reach $cell $distance]
}
dict for {kind entry} $wanted {
    if {$kind eq "tie"} {
        continue
    }
    if {![dict exists $kinds $kind]} {
        puts [format "%-11s %7s" $kind none]
        continue
    }
    lassign [farthest [dict get $kinds $kind]] distance cell nearest_spare beyond
    puts [format "%-11s %7.1f %7d  %s, %s" $kind $distance $beyond $cell $nearest_spare]
}

# Verdict
if {$failures} {
    puts "check: FAIL, $failures faults"
    exit 1
}
puts "check: PASS"
