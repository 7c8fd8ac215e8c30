# Constraints shared by every mode

# Clock margins
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The sky130 SRAM macros come with a typical Liberty only, so their own delays take a 10% derate.
set typical_only_macros [get_lib_cells -quiet */sky130_sram_*]
if {[llength $typical_only_macros]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only_macros
    set_timing_derate -late 1.10 -cell_delay $typical_only_macros
}

# Port drivers and loads
if {[llength [get_lib_cells -quiet */sg13g2_buf_4]]} {
    set port_driver sg13g2_buf_4
} else {
    set port_driver sky130_fd_sc_hd__buf_4
}
set_driving_cell -lib_cell $port_driver [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
set_max_transition 1.5 [current_design]

# Clock of each scan port
# A port takes the clock of the flop that it feeds or that drives it, looking through buffers
# and inverters. Before stitching no scan port reaches a flop, so every one takes the clock
# named for that case. Once any chain is stitched, a port that reaches no flop, or flops of
# another clock than those listed, stops the read, so that no chain is left without a budget.
proc scan_port_clocks {clocks unstitched_clock} {
    set ports [get_ports -quiet {scan_in* scan_out*}]
    if {![llength $ports]} {
        error "no scan_in or scan_out port in the design"
    }

    # Map each register to its clocks
    set register_clocks [dict create]
    foreach clock [all_clocks] {
        foreach register [all_registers -clock $clock -cells] {
            dict lappend register_clocks [get_full_name $register] [get_name $clock]
        }
    }

    # Follow each port to its flops
    set reached {}
    foreach port $ports {
        set direction [get_property $port direction]
        set across [expr {$direction eq "input" ? "output" : "input"}]
        set port_clocks {}
        set seen [dict create]

        # OpenSTA hangs the net of a top-level pin on its term
        set port_pin [sta::get_port_pin $port]
        set nets [list [$port_pin net]]
        if {[lindex $nets 0] eq "NULL"} {
            set nets [list [[$port_pin term] net]]
        }
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net in {NULL ""} || [dict exists $seen [get_full_name $net]]} {
                continue
            }
            dict set seen [get_full_name $net] 1
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[$pin is_top_level_port] || [get_property $pin direction] ne $direction} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $register_clocks $name]} {
                    lappend port_clocks {*}[dict get $register_clocks $name]
                } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    lappend nets {*}[get_nets -quiet -of_objects \
                        [get_pins -of_objects $cell -filter "direction == $across"]]
                }
            }
        }
        lappend reached $port [lsort -unique $port_clocks]
    }

    # Give every port one clock
    set stitched 0
    foreach {port port_clocks} $reached {
        if {[llength $port_clocks]} {
            set stitched 1
        }
    }
    set result {}
    foreach {port port_clocks} $reached {
        set name [get_full_name $port]
        if {!$stitched} {
            set port_clocks [list $unstitched_clock]
        } elseif {![llength $port_clocks]} {
            error "scan port $name reaches no flop, while other chains are stitched"
        } elseif {[llength $port_clocks] > 1} {
            error "scan port $name reaches flops of [join $port_clocks { and }]"
        }
        set clock [lindex $port_clocks 0]
        if {$clock ni $clocks} {
            error "scan port $name is on $clock, which has no scan budget"
        }
        lappend result $port $clock
    }
    return $result
}
