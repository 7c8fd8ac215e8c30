# Metal-only ECO edit in spare cells

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
fconfigure stdout -buffering line
set base_dir [file normalize $::env(ECO_BASE)]
source $::env(ECO_FIX)
file mkdir $build_dir/reports

# Read the released base from its final DEF
# The DEF is what the base check compared, so the edit starts from exactly that layout.
read_libraries {slow fast}
read_lef $tech_lef
read_lef $cell_lef
foreach lef [macro_lef_copies] {
    read_lef $lef
}
read_def $base_dir/final.def
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Time the base on the same estimate, for comparison
estimate_parasitics -placement
set base_setup [worst_slack -max]
set base_hold [worst_slack -min]

# Find a register's instance by its RTL name
# Synthesis appends the flop's kind after a dollar sign.
proc register_inst {name} {
    global block
    foreach inst [$block getInsts] {
        set plain [plain_name $inst]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            return $inst
        }
    }
    error "eco: no register $name in the base"
}

# Net and place of one reference, read before any edit
set new_nets [dict create]
proc reference_net {reference} {
    global block new_nets
    if {[regexp {^new:(\S+)$} $reference -> name]} {
        if {![dict exists $new_nets $name]} {
            if {[$block findNet $name] ne "NULL"} {
                error "eco: new net $name already exists"
            }
            dict set new_nets $name [odb::dbNet_create $block $name]
        }
        return [dict get $new_nets $name]
    }
    if {![regexp {^reg:(\S+)/(\w+)$} $reference -> register pin]} {
        error "eco: reference $reference does not read as reg:REGISTER/PIN or new:NAME"
    }
    set iterm [[register_inst $register] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $register has no connected pin $pin"
    }
    return [$iterm getNet]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Resolve every reference of the fix ahead of the edits
set gate_nets [dict create]
set gate_anchors [dict create]
foreach {gate kind pins} $eco_gates {
    set nets [dict create]
    set anchors {}
    dict for {pin reference} $pins {
        dict set nets $pin [reference_net $reference]
        if {[regexp {^reg:(\S+)/} $reference -> register]} {
            lappend anchors [inst_center [register_inst $register]]
        }
    }
    dict set gate_nets $gate $nets
    dict set gate_anchors $gate $anchors
}
set moves {}
foreach {reference target} $eco_moves {
    regexp {^reg:(\S+)/(\w+)$} $reference -> register pin
    lappend moves [[register_inst $register] findITerm $pin] [reference_net $target]
}

# Collect the free spares of each kind
# A spare is free while every input sits on its cluster's tie net and its output drives
# nothing, the spare report's test of use. A spare that a trial route found shut in by its
# neighbours' wiring is passed over.
set blocked [dict create]
if {[file exists $build_dir/eco_blocked.txt]} {
    set source [open $build_dir/eco_blocked.txt]
    foreach line [split [string trim [read $source]] "\n"] {
        lassign [split $line "\t"] name pin
        dict lappend blocked $name $pin
    }
    close $source
}
set free [dict create]
set tie_nets [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_tie_} [$inst getName] -> cluster]} {
        continue
    }
    dict set tie_nets $cluster [[$inst findITerm LO] getNet]
}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] || $kind eq "tie"} {
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne [dict get $tie_nets $cluster]} {
            set open 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
            set open 0
        }
    }
    if {$open && [dict exists $blocked [$inst getName]]} {
        puts "eco: [$inst getName] passed over, shut in at [join [dict get $blocked [$inst getName]] {, }] by the held metal"
    } elseif {$open} {
        dict lappend free $kind [list $inst $cluster {*}[inst_center $inst]]
    }
}
dict for {kind spares} $free {
    puts "eco: [llength $spares] free spares of kind $kind"
}

# Take the nearest free spare of each gate's kind
# A gate's place is the mean of the logic it joins: the registers it names and the spares
# already taken for the gates it connects to. A gate listed as beside another is placed
# by that gate's spare alone.
set taken [dict create]
set changed [dict create]
set spare_rows {}
if {![info exists eco_beside]} {
    set eco_beside {}
}
foreach {gate kind pins} $eco_gates {
    set points [dict get $gate_anchors $gate]
    dict for {other entry} $taken {
        if {[dict exists $eco_beside $gate]} {
            if {$other eq [dict get $eco_beside $gate]} {
                set points [list [inst_center [lindex $entry 0]]]
            }
            continue
        }
        lassign $entry inst
        set shared 0
        foreach net [dict values [dict get $gate_nets $gate]] {
            if {$net in [dict values [dict get $gate_nets $other]]} {
                set shared 1
            }
        }
        if {$shared} {
            lappend points [inst_center $inst]
        }
    }
    if {![llength $points]} {
        error "eco: gate $gate joins no logic placed so far; list it after a gate it connects to"
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    if {![dict exists $free $kind]} {
        error "eco: no free spare of kind $kind for $gate"
    }
    set ranked {}
    foreach spare [dict get $free $kind] {
        lassign $spare inst cluster sx sy
        lappend ranked [list [expr {abs($sx - $x) + abs($sy - $y)}] $spare]
    }
    if {![llength $ranked]} {
        error "eco: no free spare of kind $kind left for $gate"
    }
    set ranked [lsort -real -index 0 $ranked]
    lassign [lindex $ranked 0] best_distance best
    set next "none left"
    if {[llength $ranked] > 1} {
        lassign [lindex $ranked 1] next_distance next_spare
        set next [format "%s at %.1f um" [[lindex $next_spare 0] getName] $next_distance]
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    lassign $best inst cluster sx sy
    dict set taken $gate [list $inst $kind $cluster]

    # Connect the spare, its inputs off the cluster's tie net
    dict set changed [[dict get $tie_nets $cluster] getName] "tie net of cluster $cluster"
    dict for {pin net} [dict get $gate_nets $gate] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [[$inst getMaster] getName] has no pin $pin"
        }
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        dict set changed [$net getName] "$gate $pin"
    }

    # Distance to the nearest register that the gate joins
    set joined Inf
    foreach point [dict get $gate_anchors $gate] {
        set joined [expr {min($joined, abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy))}]
    }
    lappend spare_rows [format "%-16s %-6s %-24s %7d %9.2f %9.2f %9.1f %9s" $gate $kind [$inst getName] $cluster \
        $sx $sy $best_distance [expr {$joined == Inf ? "-" : [format %.1f $joined]}]]
    puts [format "eco: %s takes %s of cluster %d, %.1f um from the logic it joins, next nearest %s" $gate [$inst getName] \
        $cluster $best_distance $next]
}

# Move the register pins onto the new nets
foreach {iterm net} $moves {
    dict set changed [[$iterm getNet] getName] "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $net
    dict set changed [$net getName] "moved pin"
}

# Check the edit: no cell added, spares only, every touched pin driven once
set cells_changed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED PLACED FIRM LOCKED COVER}} {
        incr cells_changed
        puts "eco: FAIL [$inst getName] is not placed"
    }
}
dict for {name reason} $changed {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "eco: net $name has $drivers drivers"
    }
}
if {$cells_changed} {
    error "eco: $cells_changed cells changed"
}

# Free the changed nets of their wires
# Every other net keeps its wiring, and the route stage holds it.
set names [lsort [dict keys $changed]]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set listing [open $build_dir/eco_nets.txt w]
foreach name $names {
    puts $listing "$name\t[dict get $changed $name]"
}
close $listing
puts "eco: [llength $names] nets changed, [dict size $new_nets] of them new"

set listing [open $build_dir/reports/eco_spares.rpt w]
puts $listing [format "%-16s %-6s %-24s %7s %9s %9s %9s %9s" gate kind spare cluster x_um y_um mean_um register_um]
puts $listing [join $spare_rows \n]
close $listing

# Time the fix before routing
# Wires are estimated from placement. The moved register pins are timed alone, and the nets
# that gained a load reach other endpoints as well, so the whole design is timed too.
estimate_parasitics -placement
set report [open $build_dir/reports/eco_timing.rpt w]
set worst_setup Inf
set worst_hold Inf
foreach {reference target} $eco_moves {
    regexp {^reg:(\S+)/(\w+)$} $reference -> register pin
    set inst [register_inst $register]
    set sta_pin [sta::find_pin "[$inst getName]/$pin"]
    set setup [get_property $sta_pin slack_max]
    set hold [get_property $sta_pin slack_min]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts $report [format "%-40s setup %8.3f hold %8.3f" [$inst getName]/$pin $setup $hold]
}
set design_setup [worst_slack -max]
set design_hold [worst_slack -min]
puts $report [format "fix: setup %.3f ns, hold %.3f ns at the moved register pins" $worst_setup $worst_hold]
puts $report [format "design: setup %.3f ns, hold %.3f ns (base on the same estimate: %.3f ns, %.3f ns)" \
    $design_setup $design_hold $base_setup $base_hold]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [utl::teeStringEnd]
puts $report $electrical
close $report
puts [format "eco: fix setup %.3f ns, hold %.3f ns at the moved register pins (placement estimate)" $worst_setup $worst_hold]
puts [format "eco: design setup %.3f ns, hold %.3f ns, base %.3f ns, %.3f ns (placement estimate)" \
    $design_setup $design_hold $base_setup $base_hold]

# Stop on a limit broken at a pin of a changed net, or on a slack that the fix made negative
set fix_pins {}
foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
        lappend fix_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set broken 0
foreach line [split $electrical "\n"] {
    if {[string match *VIOLATED* $line] && [lindex $line 0] in $fix_pins} {
        puts "eco: FAIL limit at [lindex $line 0]: $line"
        incr broken
    }
}
if {$broken} {
    error "eco: $broken pins of changed nets break a slew or capacitance limit"
}
if {$worst_setup < 0 || $worst_hold < 0} {
    error "eco: the fix misses timing before routing"
}
if {$design_setup < min(0, $base_setup) || $design_hold < min(0, $base_hold)} {
    error "eco: the fix worsens a negative slack of the base estimate"
}

# Write the edited netlist and layout
write_verilog -remove_cells $fill_cells $build_dir/eco_edit.v
save_stage eco_edit 1
