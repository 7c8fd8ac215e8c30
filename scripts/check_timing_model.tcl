# Timing model against the block

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow common.tcl]
fconfigure stdout -buffering line

foreach name {MODEL_STEP MODEL_CORNER MODEL_SDC MODEL_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "model: cannot run: $name is not set"
        puts "check: FAIL"
        exit 2
    }
}
set step $::env(MODEL_STEP)
set corner $::env(MODEL_CORNER)
set figures_file $::env(MODEL_FIGURES)

# Differences allowed between the model and the block
# The model holds each arc as a table over transition and load, which the timer interpolates
# linearly, while the block is timed at the exact load on the port nets' own parasitics. 20 ps or
# 1% covers that interpolation and lies far below what a lost wire, a wrong corner or a shifted
# clock moves.
set tolerance_ns 0.020
set tolerance_share 0.01

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

proc finish {} {
    global failures
    if {$failures} {
        puts "check: FAIL, $failures faults"
        exit 1
    }
    puts "check: PASS"
    exit 0
}

# Figure of a kind of arc from the slacks at a port
# Every port is timed with zero delay against its clock, so the slack gives the setup or hold
# time that the port needs, or the clock-to-output delay, counted from the clock port.
proc figure {kind clock slack_max slack_min} {
    global uncertainty
    set period [get_property [get_clocks $clock] period]
    set setup_margin [dict get $uncertainty $clock setup]
    set hold_margin [dict get $uncertainty $clock hold]
    switch $kind {
        setup {
            return [expr {$period - $setup_margin - $slack_max}]
        }
        hold {
            return [expr {-$hold_margin - $slack_min}]
        }
        late {
            return [expr {$period - $setup_margin - $slack_max}]
        }
        early {
            return [expr {$slack_min + $hold_margin}]
        }
    }
    error "no kind $kind"
}

proc is_timed {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# Read the functional constraints as both sides share them
# Port delays are dropped, since every port is timed with zero delay below. Maximum delays that
# start at ports and ignore clock latency (the resets' bound) are dropped too, because a Liberty
# check cannot hold them. The model gives each reset a recovery check against its clock, with the
# clock's insertion delay, and both sides time it as one.
proc read_shared_constraints {} {
    global uncertainty port_clocks step
    set source [open $::env(MODEL_SDC)]
    set text [read $source]
    close $source
    set commands [split [string map {"\\\n" " "} $text] "\n"]

    set kept {}
    set dropped_bounds 0
    set uncertainty [dict create]
    set port_clocks [dict create]
    foreach command $commands {
        if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $command -> type value clock]} {
            dict set uncertainty $clock $type $value
        }
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} \
                $command -> direction clock port]} {
            dict set port_clocks $port $clock 1
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay)} $command]} {
            error "unparsed port delay in $::env(MODEL_SDC): $command"
        }
        if {[regexp {^current_design } $command]} {
            continue
        }
        if {[regexp {^set_max_delay .*-ignore_clock_latency} $command] &&
                [regexp {\s-from\s+(\[list\s+)?\[get_ports } $command]} {
            incr dropped_bounds
            continue
        }
        lappend kept $command
    }
    set constraints $::env(LAYOUT_BUILD)/shared.sdc
    set target [open $constraints w]
    puts $target [join $kept "\n"]
    close $target

    utl::teeStringBegin
    set status [catch {read_sdc $constraints} message]
    set messages [utl::teeStringEnd]
    if {$status || [regexp {\[(WARNING|ERROR) } $messages]} {
        puts $messages
        error "the shared constraints did not read cleanly: $message"
    }
    puts "model: $step side, [llength [all_clocks]] clocks, latency-free bounds from ports left out: $dropped_bounds"
}

# Read the cells of the corner and the SRAMs' typical view, which serves every corner
proc read_corner_libraries {} {
    global corner kit_dir macro_lib_names
    define_corners $corner
    read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach name $macro_lib_names {
        read_liberty $kit_dir/sky130_sram_macros/lib/$name
    }
}

# Time every listed port with zero delay against its clock
# Without drivers every input switches at zero transition, the first index of the model's
# tables, and every output drives the load that the constraints give it.
proc set_zero_port_delays {rows} {
    foreach row $rows {
        lassign $row port kind clock
        if {$kind in {setup hold}} {
            set_input_delay 0.0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0.0 -clock $clock [get_ports $port]
        }
    }
}

switch $step {
    model {
        # Read the model at its corner, with the SRAM views for the constraints' derates
        read_corner_libraries
        read_liberty $::env(MODEL_LIBERTY)
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
        read_lef $::env(MODEL_LEF)
        set library [sta::find_liberty ${design_name}_$corner]
        if {$library eq "NULL" || [set cell [$library find_liberty_cell $design_name]] eq "NULL"} {
            error "$::env(MODEL_LIBERTY) holds no cell $design_name in library ${design_name}_$corner"
        }
        puts "model: $::env(MODEL_LIBERTY)"

        # List the ports that carry checks or clock-to-output arcs, with their clock ports
        set rows {}
        foreach arcs [$cell timing_arc_sets] {
            set kinds {setup setup hold hold "Reg Clk to Q" output}
            if {![dict exists $kinds [$arcs role]]} {
                continue
            }
            set kind [dict get $kinds [$arcs role]]
            set port [[$arcs to] bus_name]
            set clock_port [[$arcs from] bus_name]
            if {$kind eq "output"} {
                lappend rows [list $port late $clock_port] [list $port early $clock_port]
            } else {
                lappend rows [list $port $kind $clock_port]
            }
        }
        set rows [lsort -unique $rows]

        # Wrap the model in a top level with the same ports
        set declarations {}
        set connections {}
        set names {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            set direction [get_property $port direction]
            if {$direction ni {input output}} {
                continue
            }
            set name [regsub {\[.*\]$} [$port bus_name] ""]
            set range ""
            if {[$port is_bus]} {
                set indices {}
                set bits [$port member_iterator]
                while {[$bits has_next]} {
                    regexp {\[([0-9]+)\]$} [[$bits next] bus_name] -> index
                    lappend indices $index
                }
                $bits finish
                set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
            }
            lappend names $name
            lappend declarations "  $direction $range$name;"
            lappend connections "    .${name}(${name})"
        }
        $iterator finish
        set wrapper $::env(LAYOUT_BUILD)/${design_name}_model.v
        set target [open $wrapper w]
        puts $target "module ${design_name}_model ([join $names {, }]);"
        puts $target [join $declarations "\n"]
        puts $target "  $design_name u_block (\n[join $connections ",\n"]\n  );"
        puts $target "endmodule"
        close $target
        read_verilog $wrapper
        link_design ${design_name}_model

        # Name each clock port's clock
        read_shared_constraints
        set clock_of [dict create]
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                dict set clock_of [get_full_name $source] [get_name $clock]
            }
        }
        set timed {}
        foreach row $rows {
            lassign $row port kind clock_port
            if {![dict exists $clock_of $clock_port]} {
                fail "model arc to $port refers to $clock_port, which carries no clock"
                continue
            }
            lappend timed [list $port $kind [dict get $clock_of $clock_port]]
        }

        # Time the model and write its figures
        set_zero_port_delays $timed
        set target [open $figures_file.part w]
        foreach row $timed {
            lassign $row port kind clock
            set object [get_ports $port]
            set slack_max [get_property $object slack_max]
            set slack_min [get_property $object slack_min]
            set slack [expr {$kind in {setup late} ? $slack_max : $slack_min}]
            if {![is_timed $slack]} {
                fail "the model gives $port no $kind path"
                continue
            }
            puts $target [format "%s %s %s %.6f" $port $kind $clock [figure $kind $clock $slack_max $slack_min]]
        }
        close $target
        file rename -force $figures_file.part $figures_file
        puts "model: [llength $timed] figures of $corner written"
        finish
    }

    block {
        # Read the handed-off netlist and the corner's parasitics
        read_corner_libraries
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
        read_verilog $::env(MODEL_NETLIST)
        link_design $design_name
        read_spef $::env(MODEL_SPEF)
        puts "model: block $::env(MODEL_NETLIST) with $::env(MODEL_SPEF)"

        # Read the model's figures
        set source [open $figures_file]
        set rows {}
        foreach line [split [string trim [read $source]] "\n"] {
            if {[llength $line] != 4} {
                error "unparsed line in $figures_file: $line"
            }
            lappend rows $line
        }
        close $source
        if {![llength $rows]} {
            error "$figures_file holds no figures"
        }

        # Time the block as the model was timed
        set ::clock_tree_built 1
        read_shared_constraints
        set_zero_port_delays $rows

        # Compare port by port
        set worst [dict create]
        set counts [dict create]
        foreach row $rows {
            lassign $row port kind clock model_figure
            if {[dict exists $port_clocks $port] && ![dict exists $port_clocks $port $clock]} {
                fail "the model times $port against $clock, the constraints against [dict keys [dict get $port_clocks $port]]"
            }
            set object [get_ports $port]
            set slack_max [get_property $object slack_max]
            set slack_min [get_property $object slack_min]
            set slack [expr {$kind in {setup late} ? $slack_max : $slack_min}]
            if {![is_timed $slack]} {
                fail "the block has no $kind path at $port, which the model times"
                continue
            }
            set block_figure [figure $kind $clock $slack_max $slack_min]
            set difference [expr {$model_figure - $block_figure}]
            set allowed [expr {max($tolerance_ns, $tolerance_share * abs($block_figure))}]
            dict incr counts $kind
            if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
                dict set worst $kind [list $difference $port $block_figure $model_figure $allowed]
            }
            if {abs($difference) > $allowed} {
                fail [format "%s %s at %s: model %.3f ns, block %.3f ns, %+.3f ns against %.3f ns allowed" \
                    $corner $kind $port $model_figure $block_figure $difference $allowed]
            }
        }

        # Report the worst difference of each kind
        # Optimistic means the model asks less of the chip than the block needs.
        set names {setup "setup" hold "hold" late "clock-to-output, late" early "clock-to-output, early"}
        foreach kind {setup hold late early} {
            if {![dict exists $worst $kind]} {
                fail "$corner: no $kind figure compared"
                continue
            }
            lassign [dict get $worst $kind] difference port block_figure model_figure allowed
            set optimistic [expr {$kind eq "early" ? $difference > 0 : $difference < 0}]
            set sense [expr {abs($difference) < 0.0005 ? "equal" : ($optimistic ? "optimistic" : "pessimistic")}]
            puts [format "model: %s %s, %d ports, worst %+.3f ns (%s) at %s, model %.3f ns, block %.3f ns, allowed %.3f ns" \
                $corner [dict get $names $kind] [dict get $counts $kind] $difference $sense \
                $port $model_figure $block_figure $allowed]
        }
        finish
    }

    default {
        error "no model check step $step"
    }
}
