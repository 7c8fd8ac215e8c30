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
# The access file names the layout by its hash, so it is never written for a changed one.
if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
    if {[info exists ::env(SPARE_ACCESS)] && $::env(SPARE_ACCESS) ne ""} {
        cannot_run "SPARE_ACCESS is set for a layout that SPARE_CASE changes"
    }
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
set free_spares {}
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
            lappend free_spares [list $inst $cluster $kind $center]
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

# Judge the pin access of each free spare
# A pin is reachable when some place of a default li1-to-met1 via has its li1 wholly on the pin,
# and its cut and met1 pad keep the spacing from every held shape, and the pad can be left by a
# via to met2 or by met1 for one track pitch. Held are the wires, patches and vias of the other
# nets, the supply wiring, cell obstructions and other pins' metal, but not the cluster's tie
# net, which a metal-only change routes again when it takes a spare. A spare with a pin that is
# not reachable is shut in. The layout tool's own pin access query found access where the router
# found none, so it is not used.
set tech [[ord::get_db] getTech]
set pin_layer [$tech findLayer li1]
set wire_layer [$tech findLayer met1]
set upper_layer [$tech findLayer met2]
if {$pin_layer eq "NULL" || $wire_layer eq "NULL" || $upper_layer eq "NULL"} {
    cannot_run "the technology has no li1, met1 or met2"
}

# Default vias onto met1 and up to met2, as boxes by layer around the via's origin
proc default_vias {bottom top} {
    global tech
    set vias {}
    foreach via [$tech getVias] {
        if {![$via isDefault] || [$via getBottomLayer] ne $bottom || [$via getTopLayer] ne $top} {
            continue
        }
        set boxes [dict create]
        foreach box [$via getBoxes] {
            dict set boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend vias $boxes
    }
    if {![llength $vias]} {
        cannot_run "the technology has no default via from [$bottom getName] to [$top getName]"
    }
    return $vias
}
set access_vias [default_vias $pin_layer $wire_layer]
set exit_vias [default_vias $wire_layer $upper_layer]
set access_cut [[$pin_layer getUpperLayer] getName]
set exit_cut [[$wire_layer getUpperLayer] getName]
set wire_width [$wire_layer getWidth]
set wire_pitch [$wire_layer getPitch]
set judged_layers [list [$wire_layer getName] [$upper_layer getName] $access_cut $exit_cut]

# Signal pins of the free spares, as li1 rectangles
set access_pins {}
foreach spare $free_spares {
    lassign $spare inst cluster
    set low [dict get $tie_nets $cluster]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set rects {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer eq $pin_layer} {
                lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        if {![llength $rects]} {
            cannot_run "pin [$inst getName]/[[$iterm getMTerm] getName] has no shape on li1"
        }
        lappend access_pins [list [$inst getName] [[$iterm getMTerm] getName] [$low getName] $rects]
    }
}
puts "spares: judging the access of [llength $access_pins] pins of [llength $free_spares] free spares"

# Mark the grid squares around the pins, so that only metal near them is kept
set square 4000
set reach 700
set near_pins [dict create]
proc squares {x0 y0 x1 y1} {
    global square
    set keys {}
    for {set i [expr {$x0 / $square}]} {$i <= $x1 / $square} {incr i} {
        for {set j [expr {$y0 / $square}]} {$j <= $y1 / $square} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}
foreach pin $access_pins {
    foreach rect [lindex $pin 3] {
        lassign $rect x0 y0 x1 y1
        foreach key [squares [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
            dict set near_pins $key 1
        }
    }
}

# Collect the metal near the pins, each shape with its owner
set held [dict create]
set held_count 0
proc hold {layer owner x0 y0 x1 y1} {
    global held held_count near_pins judged_layers
    if {$layer ni $judged_layers} {
        return
    }
    set kept 0
    foreach key [squares $x0 $y0 $x1 $y1] {
        if {[dict exists $near_pins $key]} {
            dict lappend held $key [list $layer $owner $x0 $y0 $x1 $y1]
            set kept 1
        }
    }
    incr held_count $kept
}
proc hold_via {via owner x y} {
    set outline [$via getBBox]
    set dx [expr {$x - [$outline xMin]}]
    set dy [expr {$y - [$outline yMin]}]
    foreach box [$via getBoxes] {
        hold [[$box getTechLayer] getName] $owner [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
    }
}
# The shape iterator gives the small patches of a wire too, which the ECO route holds as well.
set start [clock milliseconds]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                hold_via $via [$net getName] [$shape xMin] [$shape yMin]
            } else {
                hold [[$shape getTechLayer] getName] [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                hold_via $via [$net getName] [$box xMin] [$box yMin]
            } else {
                hold [[$box getTechLayer] getName] [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Place a box of a cell's master in the layout
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch [$inst getOrient] {
        R0 { set placed [list $x0 $y0 $x1 $y1] }
        MX { set placed [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
        MY { set placed [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
        R180 { set placed [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
        R90 { set placed [list [expr {$height - $y1}] $x0 [expr {$height - $y0}] $x1] }
        R270 { set placed [list $y0 [expr {$width - $x1}] $y1 [expr {$width - $x0}]] }
        MXR90 { set placed [list $y0 $x0 $y1 $x1] }
        MYR90 { set placed [list [expr {$height - $y1}] [expr {$width - $x1}] [expr {$height - $y0}] [expr {$width - $x0}]] }
    }
    set origin [$inst getBBox]
    lassign $placed x0 y0 x1 y1
    return [list [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]]
}

# Collect the obstructions and pin metal of the cells near the pins
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach key [squares [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {[dict exists $near_pins $key]} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[$obstruction getTechLayer] ne "NULL"} {
            hold [[$obstruction getTechLayer] getName] "obstruction of [$inst getName]" {*}[placed_box $inst $obstruction]
        }
    }
    foreach iterm [$inst getITerms] {
        set owner "pin [$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            set owner [[$iterm getNet] getName]
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            hold [$layer getName] $owner [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
}
puts "spares: [format %d $held_count] metal shapes near the pins, collected in [expr {([clock milliseconds] - $start) / 1000}] s"

# Spacing of a layer between two shapes, by the width of the wider one
set spacings [dict create]
proc spacing {layer width} {
    global spacings
    set key "[$layer getName] $width"
    if {![dict exists $spacings $key]} {
        dict set spacings $key [expr {max([$layer getSpacing], [$layer findV55Spacing $width 0])}]
    }
    return [dict get $spacings $key]
}

# Tell whether a box keeps a layer's spacing from every held box of a list
proc clear_of {x0 y0 x1 y1 layer boxes} {
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        set spacing [spacing $layer [expr {max($width, min($ox1 - $ox0, $oy1 - $oy0))}]]
        set gap_x [expr {max(0, $ox0 - $x1, $x0 - $ox1)}]
        set gap_y [expr {max(0, $oy0 - $y1, $y0 - $oy1)}]
        if {$gap_x * $gap_x + $gap_y * $gap_y < $spacing * $spacing} {
            return 0
        }
    }
    return 1
}

# Tell whether some rectangles cover a box wholly
proc covered {x0 y0 x1 y1 rects} {
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        foreach x [list $rx0 $rx1] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
        foreach y [list $ry0 $ry1] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach rect $rects {
                lassign $rect rx0 ry0 rx1 ry1
                if {$x > $rx0 && $x < $rx1 && $y > $ry0 && $y < $ry1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

# Shift a box by a point
proc moved {box x y} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

# Tell whether the pad of an access via at a point can be left by met1 or by a via to met2
proc pad_exit {x y pad held_boxes} {
    global exit_vias exit_cut wire_layer upper_layer wire_width wire_pitch tech
    set met1 [dict get $held_boxes [$wire_layer getName]]
    set met2 [dict get $held_boxes [$upper_layer getName]]
    set cuts [dict get $held_boxes $exit_cut]
    foreach via $exit_vias {
        if {[clear_of {*}[moved [dict get $via [$wire_layer getName]] $x $y] $wire_layer $met1]
                && [clear_of {*}[moved [dict get $via [$upper_layer getName]] $x $y] $upper_layer $met2]
                && [clear_of {*}[moved [dict get $via $exit_cut] $x $y] [$tech findLayer $exit_cut] $cuts]} {
            return 1
        }
    }
    lassign $pad x0 y0 x1 y1
    set half [expr {$wire_width / 2}]
    foreach stub [list \
            [list [expr {$x0 - $wire_pitch}] [expr {$y - $half}] $x [expr {$y + $half}]] \
            [list $x [expr {$y - $half}] [expr {$x1 + $wire_pitch}] [expr {$y + $half}]] \
            [list [expr {$x - $half}] [expr {$y0 - $wire_pitch}] [expr {$x + $half}] $y] \
            [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y1 + $wire_pitch}]]] {
        if {[clear_of {*}$stub $wire_layer $met1]} {
            return 1
        }
    }
    return 0
}

# Find one access point of a pin, or none
# A free place, if there is one, has each coordinate at a pin edge or at the edge of the region
# that a held box forbids, so only those coordinates are tried. The forbidden region is taken
# square at its corners, which can only miss a place, never invent one.
proc access_point {rects held_boxes} {
    global access_vias access_cut wire_layer pin_layer tech
    set cut_layer [$tech findLayer $access_cut]
    set met1 [dict get $held_boxes [$wire_layer getName]]
    set cuts [dict get $held_boxes $access_cut]
    foreach via $access_vias {
        lassign [dict get $via [$pin_layer getName]] bx0 by0 bx1 by1
        lassign [dict get $via [$wire_layer getName]] px0 py0 px1 py1
        lassign [dict get $via $access_cut] cx0 cy0 cx1 cy1
        set xs {}
        set ys {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            lappend xs [expr {$x0 - $bx0}] [expr {$x1 - $bx1}]
            lappend ys [expr {$y0 - $by0}] [expr {$y1 - $by1}]
        }
        foreach box $met1 {
            lassign $box x0 y0 x1 y1
            set spacing [spacing $wire_layer [expr {min($x1 - $x0, $y1 - $y0)}]]
            lappend xs [expr {$x0 - $spacing - $px1}] [expr {$x1 + $spacing - $px0}]
            lappend ys [expr {$y0 - $spacing - $py1}] [expr {$y1 + $spacing - $py0}]
        }
        set spacing [$cut_layer getSpacing]
        foreach box $cuts {
            lassign $box x0 y0 x1 y1
            lappend xs [expr {$x0 - $spacing - $cx1}] [expr {$x1 + $spacing - $cx0}]
            lappend ys [expr {$y0 - $spacing - $cy1}] [expr {$y1 + $spacing - $cy0}]
        }
        foreach x [lsort -integer -unique $xs] {
            foreach y [lsort -integer -unique $ys] {
                if {![covered {*}[moved [dict get $via [$pin_layer getName]] $x $y] $rects]} {
                    continue
                }
                if {![clear_of {*}[moved [dict get $via $access_cut] $x $y] $cut_layer $cuts]} {
                    continue
                }
                set pad [moved [dict get $via [$wire_layer getName]] $x $y]
                if {![clear_of {*}$pad $wire_layer $met1]} {
                    continue
                }
                if {[pad_exit $x $y $pad $held_boxes]} {
                    return [list $x $y]
                }
            }
        }
    }
    return {}
}

# Judge each pin against the metal near it
set start [clock milliseconds]
set shut_pins [dict create]
foreach pin $access_pins {
    lassign $pin name terminal low rects
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach rect $rects {
        set x0 [expr {min($x0, [lindex $rect 0])}]
        set y0 [expr {min($y0, [lindex $rect 1])}]
        set x1 [expr {max($x1, [lindex $rect 2])}]
        set y1 [expr {max($y1, [lindex $rect 3])}]
    }
    set held_boxes [dict create]
    foreach layer $judged_layers {
        dict set held_boxes $layer {}
    }
    set candidates {}
    foreach key [squares [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
        if {[dict exists $held $key]} {
            lappend candidates {*}[dict get $held $key]
        }
    }
    foreach shape [lsort -unique $candidates] {
        lassign $shape layer owner bx0 by0 bx1 by1
        if {$owner eq $low || $owner eq "pin $name/$terminal"} {
            continue
        }
        if {$bx1 < $x0 - $reach || $bx0 > $x1 + $reach || $by1 < $y0 - $reach || $by0 > $y1 + $reach} {
            continue
        }
        dict lappend held_boxes $layer [list $bx0 $by0 $bx1 $by1]
    }
    if {![llength [access_point $rects $held_boxes]]} {
        dict lappend shut_pins $name $terminal
    }
}
puts "spares: [dict size $shut_pins] free spares shut in, judged in [expr {([clock milliseconds] - $start) / 1000}] s"

# Count the reachable free spares of each kind
set kinds [dict create]
set shut_rows {}
foreach spare $free_spares {
    lassign $spare inst cluster kind center
    set name [$inst getName]
    if {[dict exists $shut_pins $name]} {
        lappend shut_rows [format "%-20s %7d %-6s  %s" $name $cluster $kind [join [lsort [dict get $shut_pins $name]]]]
        continue
    }
    dict lappend kinds $kind [list {*}$center $name]
}
set shut [llength $shut_rows]

# Write the shut-in spares for the spare list, with the hash of the layout they belong to
if {[info exists ::env(SPARE_ACCESS)] && $::env(SPARE_ACCESS) ne ""} {
    if {[catch {
        set digest [lindex [exec sha256sum $::env(SPARE_DEF)] 0]
        set listing [open $::env(SPARE_ACCESS).part w]
        puts $listing "# Pin access of the free spares of $::env(SPARE_DEF), from the spare report"
        puts $listing "def_sha256 $digest"
        puts $listing "judged [llength $free_spares] free spares [llength $access_pins] pins"
        dict for {name pins} $shut_pins {
            puts $listing "shut_in $name [join [lsort $pins] ,]"
        }
        close $listing
        file rename -force $::env(SPARE_ACCESS).part $::env(SPARE_ACCESS)
    } message]} {
        cannot_run "the access file $::env(SPARE_ACCESS) could not be written: $message"
    }
    puts "spares: wrote the pin access of the free spares to $::env(SPARE_ACCESS)"
}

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

puts "\nMix\nkind    master                        per cluster    free    shut   area_um2"
dict for {kind entry} $wanted {
    lassign $entry master number
    set unused [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
    set closed [llength [lsearch -all -index 2 $shut_rows $kind]]
    set master_area [expr {[um [[[ord::get_db] findMaster $master] getWidth]] * [um [[[ord::get_db] findMaster $master] getHeight]]}]
    puts [format "%-7s %-31s %9d %7d %7d %10.2f" $kind $master $number $unused $closed [expr {$number * $master_area}]]
}
puts [format "\nspares: %d cells, %.0f um2, %.2f%% of %.0f um2 cell area, %d used, %d shut in" \
    [expr {[llength [concat {*}[dict values $clusters]]]}] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area $used $shut]

puts "\nUsed spares, with the nearest logic cell that each joins\nname                 cluster kind   joins_um  cell  pins"
if {$used} {
    puts [join $used_rows \n]
} else {
    puts none
}

puts "\nShut-in spares, free but with a pin that the held metal of other nets covers\nname                 cluster kind    pins"
if {$shut} {
    puts [join $shut_rows \n]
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
