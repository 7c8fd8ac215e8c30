# Line reset into the node state RAM

fconfigure stdout -buffering line
set project_dir [file dirname [file dirname [file normalize [info script]]]]

set node_macros g_channel*.u_channel.u_ranging.u_node_ram.u_macro
set node_gates g_channel*.u_channel.u_ranging.u_node_ram.u_port_gate.u_cell
set payload_macros g_channel*.u_channel.u_payload.u_buffer.u_macro
# Both kits' integrated clock gates name their enable input GATE
set gate_enable GATE

proc cannot_run {message} {
    puts "reset_ram: cannot run: $message"
    puts "check: FAIL"
    exit 2
}

proc instance_name {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Worst arrival of the reset's assertion at a pin, and the last register whose clear it passes
proc reset_arrival {start pin registers} {
    set ends [find_timing_paths -from $start -through $pin -unconstrained \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set target [get_full_name $pin]
    set via "none"
    foreach point [[lindex $ends 0] points] {
        set point_pin [$point pin]
        if {[get_full_name $point_pin] eq $target} {
            return [list [format %.3f [sta::time_sta_ui [$point arrival]]] $via]
        }
        if {[get_property $point_pin direction] eq "output" && [dict exists $registers [instance_name $point_pin]]} {
            set via [instance_name $point_pin]
        }
    }
    return {}
}

foreach name {RESET_RAM_NETLIST RESET_RAM_LIBERTY RESET_RAM_TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
}

# Catch every error, so that a check that cannot run exits with 2 and a reached pin with 1
if {[catch {
    # Read the netlist with its kit's cells and macros, and the functional constraints
    # The constraints hold test_mode and scan_en at 0, so the synchronizer bypass is off.
    foreach liberty $::env(RESET_RAM_LIBERTY) {
        read_liberty $liberty
    }
    puts "reset_ram: reading $::env(RESET_RAM_NETLIST)"
    read_verilog $::env(RESET_RAM_NETLIST)
    link_design $::env(RESET_RAM_TOP)
    read_sdc $project_dir/constraints/func.sdc

    # Time the reset through asynchronous clears and presets
    # A path from the port then runs on through every flop that the reset clears. No such path
    # holds a clock-to-output arc, so each one is launched by the reset's assertion alone.
    set ::sta_preset_clear_arcs_enabled 1

    # Find the reset port, the macros and their clock gates
    set reset_port [get_ports -quiet rst_line_n]
    if {![llength $reset_port]} {
        cannot_run "no port rst_line_n"
    }
    set macros [get_cells -quiet $node_macros]
    if {![llength $macros]} {
        cannot_run "no node state macro matches $node_macros"
    }
    set examined {}
    set enables {}
    foreach macro $macros {
        set name [get_full_name $macro]
        set inputs [get_pins -quiet -of_objects $macro -filter "direction == input"]
        if {[get_property $macro liberty_cell] in {"" NULL} || ![llength $inputs]} {
            cannot_run "node state macro $name has no Liberty view or no inputs"
        }
        lappend examined {*}$inputs
        set gate [get_cells -quiet [string range $name 0 [expr {[string last . $name] - 1}]].u_port_gate.u_cell]
        set enable [get_pins -quiet -of_objects $gate -filter "name == $gate_enable"]
        if {![llength $gate] || [get_property $gate liberty_cell] in {"" NULL} || ![llength $enable]} {
            cannot_run "no clock gate with a Liberty view and a $gate_enable pin beside $name"
        }
        lappend enables {*}$enable
    }
    if {[llength $enables] != [llength [get_cells -quiet $node_gates]]} {
        cannot_run "[llength [get_cells -quiet $node_gates]] node state clock gates for [llength $macros] macros"
    }
    puts "reset_ram: [llength $examined] input pins of [llength $macros] node state macros and [llength $enables] clock gate enables examined"

    # Map the registers by instance name
    set registers [dict create]
    foreach register [all_registers -cells] {
        dict set registers [get_full_name $register] 1
    }

    # Make sure the reset is timed past the clears
    # Without the clear arcs every path from the port ends at a flop's reset pin, and the check would see nothing.
    set cleared [find_timing_paths -from $reset_port -through [all_registers -output_pins] -unconstrained \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $cleared]} {
        cannot_run "no path from rst_line_n passes a register's clear arc"
    }

    # List the node state pins that the reset's assertion reaches
    set reached 0
    foreach pin [concat $examined $enables] {
        set found [reset_arrival $reset_port $pin $registers]
        if {[llength $found]} {
            lassign $found arrival via
            puts "FAIL [get_full_name $pin] arrival $arrival ns, after the clear of $via"
            incr reached
        }
    }

    # Note the payload buffer pins that the reset reaches
    # A line reset loses the buffers' contents (the Interface, under Resets), so these pins are outside the check.
    foreach macro [get_cells -quiet $payload_macros] {
        set buses [dict create]
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[llength [reset_arrival $reset_port $pin $registers]]} {
                regsub {\[[0-9]+\]$} [get_property $pin name] {} bus
                dict incr buses $bus
            }
        }
        if {[dict size $buses]} {
            set listed [lmap {bus count} $buses {format "%s (%d)" $bus $count}]
            puts "note: the reset reaches payload buffer [get_full_name $macro] at [join $listed {, }]"
        }
    }
} message]} {
    cannot_run $message
}

if {$reached} {
    puts "reset_ram: $reached node state pins are reached by the line reset's assertion without a clock edge"
    puts "check: FAIL"
    exit 1
}
puts "reset_ram: no node state pin is reached by the line reset's assertion without a clock edge"
puts "check: PASS"
