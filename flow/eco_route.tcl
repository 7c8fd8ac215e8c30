# Metal-only ECO route of the changed nets

source [file join [file dirname [info script]] common.tcl]
fconfigure stdout -buffering line

# Read the edited layout into a scratch session
# The router moves neighbours and clock trunks on a routed database whatever their wire
# type, so every net but the changed ones is held here as special wiring, which it only
# routes around. The changed nets' new wiring is then spliced into the edited DEF.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef [file join $build_dir lef [file tail $lef]]
}
read_def $build_dir/eco_edit.def
set block [ord::get_db_block]
set base_cells [llength [$block getInsts]]

# Read the changed nets
set changed {}
set source [open $build_dir/eco_nets.txt]
foreach line [split [string trim [read $source]] "\n"] {
    lappend changed [lindex [split $line "\t"] 0]
}
close $source
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco route: changed net $name still has wiring"
    }
}

# Hold every other routed net as special wiring of its own shapes
set held 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed || [$net getWire] eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set outline [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$outline xMin]}] \
                [expr {[$shape yMin] - [$outline yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    incr held
}
puts "eco route: $held nets held with $held_shapes shapes, [llength $changed] nets to route"

# Route the changed nets alone
# A spare's output was never routed in the base, so its neighbours' wires may cover it. When
# the router finds no access point for such pins, their names are written for the edit stage,
# which passes over those spares. The edit stage routes on trial in this way.
set_routing_layers -signal $signal_layers -clock $clock_layers
# Antennas are cured by metal bridges alone, since a diode would change the base layers.
global_route -verbose
lassign [split $signal_layers -] bottom top
utl::teeStringBegin
if {[catch {detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -bottom_routing_layer $bottom \
        -top_routing_layer $top -bridge_antennas -verbose 1} message]} {
    set shut [dict create]
    foreach {line inst_name pin_name} [regexp -all -inline {No access point for (\S+)/(\S+) } [utl::teeStringEnd]] {
        dict set shut $inst_name/$pin_name [list $inst_name $pin_name]
    }
    if {![dict size $shut]} {
        error "eco route: detailed route failed: $message"
    }
    set record [open $build_dir/eco_blocked.txt a]
    dict for {name pin} $shut {
        puts $record [join $pin "\t"]
        puts "eco route: no access point for $name in the held metal"
    }
    close $record
    exit 3
}
set messages [utl::teeStringEnd]
set violations ""
foreach line [split $messages "\n"] {
    regexp {Number of violations = ([0-9]+)} $line -> violations
    if {[regexp {^Total (wire length|wire length on LAYER met[0-9]|number of vias) } $line]} {
        puts "eco route: $line"
    }
}
if {$violations eq ""} {
    error "eco route: the router printed no violation count"
}
puts "eco route: $violations violations"
if {$violations > 0} {
    error "eco route: $violations violations after detailed route"
}
if {[info exists ::env(ECO_TRIAL)]} {
    puts "eco route: trial routed"
    exit 0
}

# Check that the route added no cell
set cells [llength [$block getInsts]]
if {$cells != $base_cells} {
    error "eco route: the router added [expr {$cells - $base_cells}] cells"
}

# Check that every changed net is routed and no held net moved
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        error "eco route: $name has no wiring"
    }
}
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed > [llength $changed]} {
    error "eco route: $routed nets have regular wiring, more than the [llength $changed] changed"
}

# Write the scratch layout for the splice
# Only the changed nets' wiring is taken from it. The held shapes are dropped first, since
# a DEF path cannot carry some of the small patches among them.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net destroySWires
        $net clearSpecial
    }
}
write_def $build_dir/eco_route_scratch.def.part
file rename -force $build_dir/eco_route_scratch.def.part $build_dir/eco_route_scratch.def
puts "eco route: wrote [file tail $build_dir/eco_route_scratch.def]"
