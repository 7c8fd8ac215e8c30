# Held metal over the pins of one spare

source [file join [file dirname [file normalize [info script]]] .. .. .. .. flow settings.tcl]
fconfigure stdout -buffering line
foreach name {DRAW_DEF DRAW_OUTPUT DRAW_SPARE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "draw: $name is not set"
    }
}
set pins [expr {[info exists ::env(DRAW_PINS)] ? $::env(DRAW_PINS) : ""}]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
puts "draw: reading $::env(DRAW_DEF)"
read_def $::env(DRAW_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Check that the spare is free
set spare [$block findInst $::env(DRAW_SPARE)]
if {$spare eq "NULL" || ![regexp {^spare_([0-9]+)_} $::env(DRAW_SPARE) -> cluster]} {
    error "draw: no spare $::env(DRAW_SPARE) in the layout"
}
set low [[[$block findInst spare_${cluster}_tie_0] findITerm LO] getNet]
foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {([$iterm isInputSignal] && [$iterm getNet] ne $low)
            || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1)} {
        error "draw: $::env(DRAW_SPARE) is not free"
    }
    if {$pins eq "" || [[$iterm getMTerm] getName] in $pins} {
        lappend covered $iterm
    }
}
if {![info exists covered] || ($pins ne "" && [llength $covered] != [llength $pins])} {
    error "draw: $::env(DRAW_SPARE) has no pin of '$pins'"
}

# Cover each pin with met1 a spacing beyond its li1, kept a spacing off the supply rails
set layer [$tech findLayer met1]
set margin [$layer getSpacing]
set rails {}
foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry pin_layer rect
            if {$pin_layer eq $layer} {
                lappend rails [list [$rect yMin] [$rect yMax]]
            }
        }
    }
}
set drawn {}
foreach iterm $covered {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        if {[$pin_layer getName] eq "li1"} {
            set x0 [expr {min($x0, [$rect xMin] - $margin)}]
            set y0 [expr {min($y0, [$rect yMin] - $margin)}]
            set x1 [expr {max($x1, [$rect xMax] + $margin)}]
            set y1 [expr {max($y1, [$rect yMax] + $margin)}]
        }
    }
    foreach rail $rails {
        lassign $rail bottom top
        if {$top <= ($y0 + $y1) / 2} {
            set y0 [expr {max($y0, $top + $margin)}]
        } else {
            set y1 [expr {min($y1, $bottom - $margin)}]
        }
    }
    lappend drawn [list $iterm $x0 $y0 $x1 $y1]
}

# Distance from a box to the nearest drawn rectangle
proc drawn_distance {x0 y0 x1 y1} {
    global drawn
    set nearest Inf
    foreach entry $drawn {
        lassign $entry iterm dx0 dy0 dx1 dy1
        set gap_x [expr {max(0, $dx0 - $x1, $x0 - $dx1)}]
        set gap_y [expr {max(0, $dy0 - $y1, $y0 - $dy1)}]
        set nearest [expr {min($nearest, hypot($gap_x, $gap_y))}]
    }
    return $nearest
}

# Met1 boxes of a wire shape, a via's boxes placed where the shape lies
proc met1_boxes {shape} {
    global layer
    if {![$shape isVia]} {
        if {[$shape getTechLayer] ne $layer} {
            return {}
        }
        return [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    set outline [$via getBBox]
    set dx [expr {[$shape xMin] - [$outline xMin]}]
    set dy [expr {[$shape yMin] - [$outline yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
    }
    return $boxes
}

# Find each routed net's met1 distance to the drawn rectangles
# The tie net's own via sits on each covered input, so the tie net is left out here and rebuilt below.
set avoid {}
if {[info exists ::env(DRAW_AVOID)] && $::env(DRAW_AVOID) ne ""} {
    set source [open $::env(DRAW_AVOID)]
    foreach line [split [string trim [read $source]] "\n"] {
        lappend avoid [lindex [split $line "\t"] 0]
    }
    close $source
}
set distances [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {$net eq $low || [$net getWire] eq "NULL"} {
        continue
    }
    set nearest Inf
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        foreach box [met1_boxes $shape] {
            set nearest [expr {min($nearest, [drawn_distance {*}$box])}]
        }
    }
    dict set distances $net $nearest
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer
                        && [drawn_distance [$box xMin] [$box yMin] [$box xMax] [$box yMax]] < $margin} {
                    error "draw: the metal would come within spacing of the supply net [$net getName]"
                }
            }
        }
    }
}

# Take the signal net whose metal lies nearest, apart from the nets to avoid
# The nets that a metal-only change frees lose their wiring, so metal drawn on them would not hold.
set best ""
dict for {net nearest} $distances {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] in $avoid} {
        continue
    }
    if {$best eq "" || $nearest < $best_distance} {
        set best $net
        set best_distance $nearest
    }
}
if {$best eq ""} {
    error "draw: no routed signal net to carry the metal"
}
dict for {net nearest} $distances {
    if {$net ne $best && $nearest < $margin} {
        error "draw: the metal would come within spacing of net [$net getName] as well as [$best getName]"
    }
}

# Draw the met1 on that net
set encoder [odb::dbWireEncoder]
$encoder append [$best getWire]
foreach entry $drawn {
    lassign $entry iterm x0 y0 x1 y1
    $encoder newPath $layer ROUTED
    $encoder addPoint $x0 $y0
    $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
    puts [format "draw: met1 of %s over %s/%s, %.3f by %.3f um" [$best getName] $::env(DRAW_SPARE) \
        [[$iterm getMTerm] getName] [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
}
$encoder end

# Rebuild the tie net without its wiring near the drawn metal, when an input is covered
# Every other shape is written again as it was, a segment as a patch of its own size. The tie
# net keeps its wiring, so the route stage holds it while the cluster gives no spare.
set inputs 0
foreach entry $drawn {
    incr inputs [[lindex $entry 0] isInputSignal]
}
if {$inputs} {
    set kept {}
    set dropped 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$low getWire]
    while {[$shapes next $shape]} {
        set near 0
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "draw: [$low getName] holds a via that is not the technology's"
            }
            set outline [$via getBBox]
            set dx [expr {[$shape xMin] - [$outline xMin]}]
            set dy [expr {[$shape yMin] - [$outline yMin]}]
            foreach box [$via getBoxes] {
                if {[drawn_distance [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] \
                        [expr {[$box yMax] + $dy}]] < $margin} {
                    set near 1
                }
            }
            set entry [list via $via [$via getBottomLayer] $dx $dy]
        } else {
            set near [expr {[drawn_distance [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] < $margin}]
            set entry [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {$near} {
            incr dropped
        } else {
            lappend kept $entry
        }
    }
    odb::dbWire_destroy [$low getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $low]
    foreach entry $kept {
        if {[lindex $entry 0] eq "via"} {
            lassign $entry kind via bottom x y
            $encoder newPath $bottom ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $via
        } else {
            lassign $entry kind box_layer x0 y0 x1 y1
            $encoder newPath $box_layer ROUTED
            $encoder addPoint $x0 $y0
            $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
        }
    }
    $encoder end
    puts "draw: [$low getName] rebuilt without its $dropped shapes near the drawn metal"
}

# Write the drawn layout
write_def $::env(DRAW_OUTPUT).part
file rename -force $::env(DRAW_OUTPUT).part $::env(DRAW_OUTPUT)
puts "draw: wrote $::env(DRAW_OUTPUT)"
