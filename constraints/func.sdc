# Functional mode

# Clocks
set line_period 12.475
set register_period 40.0
create_clock -name clk_line -period $line_period [get_ports clk_line]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]

# Hold the scan enable and the reset bypass off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# PHY output load
set_load 0.010 [get_ports phy_tx_word*]

source /opt/signoff/sdc.tcl
set line_clock [at_mean_arrival clk_line]
set register_clock [at_mean_arrival clk_reg]

# PHY interface
set_input_delay {*}$line_clock -min 0.0 [get_ports phy_rx_samples*]
set_input_delay {*}$line_clock -max 4.4 [get_ports phy_rx_samples*]
set_output_delay {*}$line_clock -min 0.0 [get_ports phy_tx_word*]
set_output_delay {*}$line_clock -max 4.4 [get_ports phy_tx_word*]

# Trigger input
set_input_delay {*}$line_clock -min 0.0 [get_ports trig_cmd*]
set_input_delay {*}$line_clock -max 6.2 [get_ports trig_cmd*]

# Readout links
set_input_delay {*}$line_clock -min 0.0 [get_ports ro_ready*]
set_input_delay {*}$line_clock -max 5.6 [get_ports ro_ready*]
set readout_outputs [get_ports {ro_data* ro_tag* ro_last* ro_half* ro_valid*}]
set_output_delay {*}$line_clock -min 0.0 $readout_outputs
set_output_delay {*}$line_clock -max 5.6 $readout_outputs

# Register port handshake
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_input_delay {*}$register_clock -max 16.0 $register_inputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs
set_output_delay {*}$register_clock -max 16.0 $register_outputs

# Test controls
set_input_delay {*}$line_clock -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$line_clock -max 6.2 [get_ports {scan_en test_mode}]

# Scan chains
# Each scan port takes the budgets of its chain's clock, which the netlist shows.
set chain_clocks [dict create clk_line $line_clock clk_reg $register_clock]
foreach {port clock} [scan_port_clocks [dict keys $chain_clocks] clk_line] {
    set outside [dict get $chain_clocks $clock]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -min 0.0 $port
        set_input_delay {*}$outside -max 6.2 $port
    } else {
        set_output_delay {*}$outside -min 0.0 $port
        set_output_delay {*}$outside -max 5.6 $port
    }
}

# Resets
# Each reset asserts asynchronously and, with the bypass off, reaches only its own
# synchronizer. A line period bounds that path in place of a port budget, and the
# release is timed inside the clock domain after the synchronizer.
set_max_delay $line_period -ignore_clock_latency -from [get_ports {rst_line_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_line_n rst_reg_n}]

# Register port crossings
# The request and the acknowledge cross through two-stage synchronizers. Direction,
# address and write data cross from their clk_reg holding flops, and the read data from
# the line side, each while held stable. A line period bounds each crossing, and hold is
# not checked across the asynchronous boundary.
set_max_delay $line_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_line]
set_max_delay $line_period -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_line]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_reg]
