# Hand-off views

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set layout_dir [file normalize $::env(HANDOFF_LAYOUT)]
set handoff_dir [file normalize $::env(HANDOFF_BUILD)]
set step $::env(HANDOFF_STEP)
set argument [expr {[info exists ::env(HANDOFF_ARGUMENT)] ? $::env(HANDOFF_ARGUMENT) : ""}]
puts [string trimright "handoff: $step $argument"]

# Hard blockage at the die's south-west corner, the PLL keep-out
proc find_keepout {block} {
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] && ![$blockage isSoft]} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "no keep-out blockage at the die's south-west corner"
}

# Parts of a rectangle that lie outside a box, as rectangles that do not overlap
proc outside_of {rectangle box} {
    lassign $rectangle x1 y1 x2 y2
    lassign $box bx1 by1 bx2 by2
    if {$x2 <= $bx1 || $x1 >= $bx2 || $y2 <= $by1 || $y1 >= $by2} {
        return [list $rectangle]
    }
    set parts {}
    if {$y1 < $by1} {
        lappend parts [list $x1 $y1 $x2 $by1]
    }
    if {$y2 > $by2} {
        lappend parts [list $x1 $by2 $x2 $y2]
    }
    set low [expr {max($y1, $by1)}]
    set high [expr {min($y2, $by2)}]
    if {$x1 < $bx1} {
        lappend parts [list $x1 $low $bx1 $high]
    }
    if {$x2 > $bx2} {
        lappend parts [list $bx2 $low $x2 $high]
    }
    return $parts
}

# View under test, or the bad input of the same kind that a test case names in its place
proc view_under_test {path} {
    if {[info exists ::env(HANDOFF_CASE)] && [file extension $::env(HANDOFF_CASE)] eq [file extension $path]} {
        puts "read_back: reading $::env(HANDOFF_CASE) in place of [file tail $path]"
        return $::env(HANDOFF_CASE)
    }
    return $path
}

# Run a command and return what it reported, failing on any error
proc captured {command} {
    utl::teeStringBegin
    set status [catch {uplevel 1 $command} message]
    set messages [utl::teeStringEnd]
    if {$status} {
        foreach line [lsearch -all -inline -regexp [split $messages "\n"] {\[(WARNING|ERROR) }] {
            puts "read_back: FAIL $line"
        }
        puts "read_back: FAIL [lindex $command 0] stopped: $message"
        exit 1
    }
    return $messages
}

# Link a netlist against the given views and fail on any cell without a timing view
# Only cells without signal pins, such as taps, may lack one.
proc link_netlist {lefs libraries netlist} {
    global design_name
    foreach lef $lefs {
        read_lef $lef
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $netlist
    set messages [captured [list link_design $design_name]]
    set physical {}
    set faults 0
    foreach line [split $messages "\n"] {
        if {[regexp {LEF master (\S+) has no liberty cell} $line -> name]} {
            set signals 0
            foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals} {
                puts "read_back: FAIL $name has signal pins but no timing view"
                incr faults
            } else {
                lappend physical $name
            }
        } elseif {[regexp {\[(WARNING|ERROR) } $line]} {
            puts "read_back: FAIL $line"
            incr faults
        }
    }
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr masters [[$inst getMaster] getName]
    }
    puts [format "read_back: %s links, %d instances of %d masters, without timing view only %s" \
        [file tail $netlist] [::tcl::mathop::+ {*}[dict values $masters]] [dict size $masters] \
        [expr {[llength $physical] ? $physical : "none"}]]
    if {$faults} {
        exit 1
    }
    return $masters
}

# Net with a load pin or an output port
proc has_loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Link the final netlist at one corner, with the SRAMs' typical view
proc link_final_netlist {corner} {
    global kit_dir macro_lib_names tech_lef cell_lef macro_lefs handoff_dir design_name
    define_corners $corner
    set libraries [list $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
    foreach name $macro_lib_names {
        lappend libraries $kit_dir/sky130_sram_macros/lib/$name
    }
    return [link_netlist [list $tech_lef $cell_lef {*}$macro_lefs] $libraries [view_under_test $handoff_dir/$design_name.v]]
}

switch $step {
    abstract {
        read_db $layout_dir/10_finish.odb
        set block [ord::get_db_block]

        # Write the abstract
        # Every layer that the block uses is closed over the whole outline but the keep-out,
        # so the chip reaches the block only at its pins.
        set lef $handoff_dir/$design_name.lef
        write_abstract_lef -bloat_occupied_layers $lef.part

        # Cut the PLL keep-out out of every obstruction
        # The layout holds the keep-out as a blockage on every layer, so the written
        # obstructions cover it. The chip places the PLL there, so the abstract must leave
        # it free. Only rectangles in the OBS section are cut, never pin shapes.
        set keepout [find_keepout $block]
        set source [open $lef.part]
        set lines [split [read $source] "\n"]
        close $source
        set text {}
        set in_obstructions 0
        set cut 0
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obstructions 1
            } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
                set in_obstructions 0
            } elseif {$in_obstructions && ![regexp {^\s*LAYER \S+ ;$} $line]} {
                if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x1 y1 x2 y2]} {
                    error "unexpected obstruction line in the abstract: $line"
                }
                set parts [outside_of [lmap value [list $x1 $y1 $x2 $y2] {dbu $value}] $keepout]
                if {[llength $parts] != 1} {
                    incr cut
                }
                foreach part $parts {
                    lappend text [format "%sRECT  %s ;" $indent [join [lmap value $part {format %.3f [microns $value]}]]]
                }
                continue
            }
            lappend text $line
        }
        set target [open $lef.part w]
        puts -nonewline $target [join $text "\n"]
        close $target
        file rename -force $lef.part $lef
        set die [$block getDieArea]
        puts [format "handoff: abstract %.2f x %.2f um, %d pins, %d obstructions cut round the %.2f um keep-out" \
            [microns [$die dx]] [microns [$die dy]] [llength [$block getBTerms]] $cut \
            [microns [expr {[lindex $keepout 2] - [lindex $keepout 0]}]]]
    }

    constraints {
        # Read the slow corner alone
        # With more than one corner loaded, the written driving cells would name the slow
        # library, and the constraints could not be read at another corner.
        read_libraries slow
        read_db $layout_dir/10_finish.odb
        read_spef $handoff_dir/${design_name}_ss_100C_1v60.spef

        # Write the mode's constraints flat, with the port registers that the budgets refer to
        read_sdc $project_dir/constraints/$argument.sdc
        set sdc $handoff_dir/${design_name}_$argument.sdc
        write_sdc $sdc.part
        file rename -force $sdc.part $sdc
        puts "handoff: constraints of $argument mode, [llength [all_clocks]] clocks"
    }

    model {
        # Read the corner's cells alone
        # With more than one corner loaded, every model would take the slow corner's
        # clock-to-output delays.
        set corner $argument
        dict set cell_libs $corner $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
        read_libraries $corner
        read_db $layout_dir/10_finish.odb
        read_spef $handoff_dir/${design_name}_$corner.spef

        # Read the functional constraints without port drivers
        # The model would count the clock port's driving cell into every arc.
        read_sdc $::env(HANDOFF_SDC)
        puts [format "handoff: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
            [sta::worst_slack -max] [sta::worst_slack -min]]

        # Write the model
        set model $handoff_dir/${design_name}_$corner.lib
        write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $model.part
        file rename -force $model.part $model
    }

    check {
        set failures 0
        proc fail {text} {
            global failures
            incr failures
            puts "FAIL $text"
        }

        # Read the final layout for the ports and the outline
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
        read_def $layout_dir/final.def
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set ports [dict create]
        foreach bterm [$block getBTerms] {
            dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
        }
        puts "check: final layout has [dict size $ports] ports"

        # Compare the abstract's outline and pins with the layout
        # A test case names a bad abstract to read in place of the written one.
        set abstract $handoff_dir/$design_name.lef
        if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
            set abstract $::env(HANDOFF_CASE)
            puts "check: reading $abstract in place of the abstract"
        }
        read_lef $abstract
        set master [[ord::get_db] findMaster $design_name]
        if {$master eq "NULL"} {
            fail "the abstract holds no macro $design_name"
        } else {
            if {[$master getType] ne "BLOCK"} {
                fail "the abstract's class is [$master getType]"
            }
            if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
                fail [format "abstract size %.3f x %.3f um against the die's %.3f x %.3f um" \
                    [microns [$master getWidth]] [microns [$master getHeight]] [microns [$die dx]] [microns [$die dy]]]
            }
            set pins [dict create]
            foreach mterm [$master getMTerms] {
                set shapes {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                dict set pins [$mterm getName] [list [string tolower [$mterm getIoType]] $shapes]
            }
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                if {![dict exists $pins $name]} {
                    fail "the abstract lacks pin $name"
                    continue
                }
                lassign [dict get $pins $name] direction shapes
                if {$direction ne [dict get $ports $name]} {
                    fail "abstract pin $name is $direction, the port [dict get $ports $name]"
                }
                set count 0
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        incr count
                        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        if {$shape ni $shapes} {
                            fail "abstract pin $name lacks the shape $shape"
                        }
                    }
                }
                if {$count != [llength $shapes]} {
                    fail "abstract pin $name has [llength $shapes] shapes, the port $count"
                }
            }
            foreach name [dict keys $pins] {
                if {![dict exists $ports $name]} {
                    fail "abstract pin $name is no port of the layout"
                }
            }
            puts [format "check: abstract %.2f x %.2f um, %d pins" \
                [microns [$master getWidth]] [microns [$master getHeight]] [dict size $pins]]

            # Check that the obstructions leave the keep-out free and close the rest of the outline
            lassign [find_keepout $block] x1 y1 x2 y2
            set keepout [list [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}] \
                [expr {$x2 - [$die xMin]}] [expr {$y2 - [$die yMin]}]]
            set free_area [expr {double([$die dx]) * [$die dy] - double($x2 - $x1) * ($y2 - $y1)}]
            set layers [dict create]
            foreach box [$master getObstructions] {
                set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
                set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[outside_of $rectangle $keepout] ne [list $rectangle]} {
                    fail "abstract obstruction on $layer at [lmap value $rectangle {microns $value}] um reaches into the keep-out"
                }
                dict lappend layers $layer $rectangle
            }
            if {![dict size $layers]} {
                fail "the abstract has no obstruction"
            }
            dict for {layer rectangles} $layers {
                set area 0.0
                set others $rectangles
                foreach rectangle $rectangles {
                    lassign $rectangle left bottom right top
                    set area [expr {$area + double($right - $left) * ($top - $bottom)}]
                    set others [lrange $others 1 end]
                    foreach other $others {
                        if {[outside_of $rectangle $other] ne [list $rectangle]} {
                            fail "abstract obstructions on $layer overlap, so their area does not show what they cover"
                        }
                    }
                }
                if {$area != $free_area} {
                    fail [format "abstract obstructions on %s cover %.1f um2, the outline less the keep-out %.1f um2" \
                        $layer [expr {$area / 1e6}] [expr {$free_area / 1e6}]]
                }
            }
            puts [format "check: keep-out %.2f um square, obstructions on %d layers" \
                [microns [expr {$x2 - $x1}]] [dict size $layers]]
        }

        # Find the inputs that the functional mode holds constant
        set held {}
        set sdc [open $handoff_dir/${design_name}_func.sdc]
        foreach line [split [read $sdc] "\n"] {
            if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $line -> port]} {
                lappend held $port
            }
        }
        close $sdc
        puts "check: held in functional mode: $held"

        # Compare each model's ports and arcs with the layout
        foreach corner $::env(HANDOFF_CORNERS) {
            set name ${design_name}_$corner
            read_liberty $handoff_dir/$name.lib
            set library [sta::find_liberty $name]
            set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $design_name]}]
            if {$cell eq "NULL"} {
                fail "$name.lib holds no cell $design_name"
                continue
            }
            set model_ports [dict create]
            set iterator [$cell liberty_port_iterator]
            while {[$iterator has_next]} {
                set port [$iterator next]
                set members [list $port]
                if {[$port is_bus]} {
                    set members {}
                    set bits [$port member_iterator]
                    while {[$bits has_next]} {
                        lappend members [$bits next]
                    }
                    $bits finish
                }
                foreach member $members {
                    dict set model_ports [$member bus_name] [get_property $member direction]
                }
            }
            $iterator finish

            set roles [dict create period {} setup {} hold {} "Reg Clk to Q" {}]
            foreach arcs [$cell timing_arc_sets] {
                dict lappend roles [$arcs role] [[$arcs to] bus_name]
            }
            set clocks [lsort -unique [dict get $roles period]]
            set launched [lsort -unique [dict get $roles "Reg Clk to Q"]]
            set checked [lsort -unique [concat [dict get $roles setup] [dict get $roles hold]]]

            dict for {port direction} $ports {
                if {![dict exists $model_ports $port]} {
                    fail "$name lacks port $port"
                    continue
                }
                set model_direction [dict get $model_ports $port]
                if {$port in [list $power_net $ground_net]} {
                    continue
                }
                if {$model_direction ne $direction} {
                    fail "$name has $port as $model_direction, the layout as $direction"
                } elseif {$direction eq "output" && $port ni $launched} {
                    fail "$name has no clock-to-output arc to $port"
                } elseif {$direction eq "input" && $port ni $clocks && $port ni $held && $port ni $checked} {
                    fail "$name has no check on input $port"
                }
            }
            foreach port [dict keys $model_ports] {
                if {![dict exists $ports $port]} {
                    fail "$name has $port, which is no port of the layout"
                }
            }
            puts [format "check: %s, %d ports, clocks %s, %d setup, %d hold and %d clock-to-output arcs" $name \
                [dict size $model_ports] $clocks [llength [dict get $roles setup]] [llength [dict get $roles hold]] \
                [llength [dict get $roles "Reg Clk to Q"]]]
        }

        if {$failures} {
            puts "check: FAIL, $failures faults"
            exit 1
        }
        puts "check: PASS"
    }

    read_netlist {
        # Link a hand-off netlist against its kit's views
        if {$argument eq "ihp"} {
            link_netlist $::env(HANDOFF_IHP_LEFS) $::env(HANDOFF_IHP_LIBERTY) \
                [view_under_test $handoff_dir/${design_name}_ihp.v]
        } else {
            set masters [link_final_netlist ss_100C_1v60]
            foreach name [list $payload_macro $node_macro] {
                if {![dict exists $masters $name]} {
                    puts "read_back: FAIL the final netlist holds no $name"
                    exit 1
                }
                puts "read_back: [dict get $masters $name] instances of $name"
            }
        }
        puts "read_back: PASS"
    }

    read_parasitics {
        # Read the corner's SPEF onto the final netlist
        set corner $argument
        link_final_netlist $corner
        set spef [view_under_test $handoff_dir/${design_name}_$corner.spef]
        set messages [captured [list read_spef $spef]]
        set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {\[(WARNING|ERROR) }]
        foreach line [lrange $unmatched 0 4] {
            puts "read_back: FAIL $line"
        }

        # Sort the drivers without parasitics into open outputs and loaded nets
        # Outputs that drive nothing (SRAM read ports left open, antenna loads) have no wire to extract.
        set messages [captured {report_parasitic_annotation -report_unannotated}]
        set block [ord::get_db_block]
        set open 0
        set loaded {}
        foreach line [split $messages "\n"] {
            if {![regexp {^\s+(\S+)$} $line -> driver]} {
                continue
            }
            if {[regexp {^(.+)/([^/]+)$} $driver -> instance pin]} {
                set inst [$block findInst $instance]
                set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
            } else {
                set term [$block findBTerm $driver]
            }
            if {$term eq "NULL"} {
                error "the annotation report names $driver, which the netlist lacks"
            }
            set net [$term getNet]
            if {[has_loads $net]} {
                lappend loaded [$net getName]
            } else {
                incr open
            }
        }
        if {![regexp {Found (\d+) unannotated drivers} $messages -> unannotated]} {
            error "the annotation report gives no count"
        }
        if {$unannotated != $open + [llength $loaded]} {
            error "the annotation report counts $unannotated drivers, [expr {$open + [llength $loaded]}] were sorted"
        }
        puts [format "read_back: %s, %d SPEF lines unmatched, %d loaded nets without parasitics, %d open outputs" \
            [file tail $spef] [llength $unmatched] [llength $loaded] $open]
        if {[llength $loaded]} {
            puts "read_back: FAIL nets without parasitics, such as [lrange $loaded 0 4]"
        }
        if {[llength $unmatched] || [llength $loaded]} {
            exit 1
        }
        puts "read_back: PASS"
    }

    read_constraints {
        # Read a mode's constraints onto the final netlist at the typical corner
        # They name no library, so any corner serves. Every warning fails, an object that
        # matches nothing among them.
        link_final_netlist tt_025C_1v80
        set ::clock_tree_built 1
        set sdc [view_under_test $handoff_dir/${design_name}_$argument.sdc]
        set messages [captured [list read_sdc $sdc]]
        set faults [lsearch -all -inline -regexp [split $messages "\n"] {\[(WARNING|ERROR) }]
        foreach line [lrange $faults 0 9] {
            puts "read_back: FAIL $line"
        }
        puts "read_back: [file tail $sdc], [llength [all_clocks]] clocks, [llength $faults] warnings"
        if {[llength $faults]} {
            exit 1
        }
        puts "read_back: PASS"
    }

    default {
        error "no hand-off step $step"
    }
}
