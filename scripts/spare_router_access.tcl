# Router pin access of the free spares

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
fconfigure stdout -buffering line

proc cannot_run {text} {
    puts "router: cannot run: $text"
    exit 2
}

foreach name {ROUTER_DEF ROUTER_OUTPUT ROUTER_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
}

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
puts "router: reading $::env(ROUTER_DEF)"
read_def $::env(ROUTER_DEF)
set block [ord::get_db_block]

# Join each free spare's outputs to its cluster's tie net
# The router then has to reach every pin of every free spare, inputs and outputs alike, when it
# routes the tie nets again, as a metal-only change routes a cluster's tie net when it takes a spare.
set tie_nets [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_tie_} [$inst getName] -> cluster]} {
        dict set tie_nets $cluster [[$inst findITerm LO] getNet]
    }
}
set free 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] || $kind eq "tie"} {
        continue
    }
    if {![dict exists $tie_nets $cluster] || [dict get $tie_nets $cluster] eq "NULL"} {
        cannot_run "cluster $cluster has no tie net"
    }
    set low [dict get $tie_nets $cluster]
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {([$iterm isInputSignal] && [$iterm getNet] ne $low)
                || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1)} {
            set open 0
        }
    }
    if {!$open} {
        continue
    }
    incr free
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $low
        }
    }
}
puts "router: $free free spares joined to their tie nets"

# Free the tie nets, and hold every other routed net as special wiring of its own shapes
set tie_names [lmap net [dict values $tie_nets] {$net getName}]
foreach net [dict values $tie_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $tie_names || [$net getWire] eq "NULL"} {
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
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    incr held
}
puts "router: $held nets held, [llength $tie_names] tie nets to route"

# Route the tie nets and collect the pins that the router finds no access point for
# The router names every such pin before it stops, so one run finds them all.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
lassign [split $signal_layers -] bottom top
file mkdir $::env(ROUTER_WORK)
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(ROUTER_WORK)/router_drc.rpt -bottom_routing_layer $bottom \
    -top_routing_layer $top -verbose 0} message]
set text [utl::teeStringEnd]
set shut [dict create]
foreach {line name pin} [regexp -all -inline {No access point for (spare_[0-9]+_[a-z0-9]+_[0-9]+)/(\S+) } $text] {
    dict set shut $name [lsort -unique [concat [expr {[dict exists $shut $name] ? [dict get $shut $name] : {}}] $pin]]
}
if {$failed && ![dict size $shut]} {
    cannot_run "the router stopped for another cause: $message"
}

# Write the shut-in spares as the spare report's access file names them
set listing [open $::env(ROUTER_OUTPUT).part w]
dict for {name pins} $shut {
    puts $listing "$name [join $pins ,]"
    puts "router: no access point for $name/[join $pins ,]"
}
close $listing
file rename -force $::env(ROUTER_OUTPUT).part $::env(ROUTER_OUTPUT)
puts "router: [dict size $shut] free spares without an access point, written to $::env(ROUTER_OUTPUT)"
