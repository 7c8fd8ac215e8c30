# Scan shift mode

# Clocks
set shift_period 50.0
create_clock -name clk_line -period $shift_period [get_ports clk_line]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]

# Select the scan path and hand reset to the tester
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts, so no chain is cleared mid-shift.
set_case_analysis 1 [get_ports rst_line_n]
set_case_analysis 1 [get_ports rst_reg_n]

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl
set line_clock [at_mean_arrival clk_line]
set register_clock [at_mean_arrival clk_reg]

# Tester timing on the line clock
set line_inputs [get_ports {phy_rx_samples* trig_cmd* ro_ready* scan_en test_mode}]
set line_outputs [get_ports {phy_tx_word* ro_data* ro_tag* ro_last* ro_half* ro_valid*}]
set_input_delay {*}$line_clock -min 0.0 $line_inputs
set_input_delay {*}$line_clock -max 20.0 $line_inputs
set_output_delay {*}$line_clock -min 0.0 $line_outputs
set_output_delay {*}$line_clock -max 20.0 $line_outputs

# Tester timing on the register clock
set register_clock_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_clock_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -min 0.0 $register_clock_inputs
set_input_delay {*}$register_clock -max 20.0 $register_clock_inputs
set_output_delay {*}$register_clock -min 0.0 $register_clock_outputs
set_output_delay {*}$register_clock -max 20.0 $register_clock_outputs

# The scan enable and test mode reach both domains.
set_input_delay {*}$register_clock -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$register_clock -max 20.0 -add_delay [get_ports {scan_en test_mode}]

# Scan chains
# Each chain shifts on the clock of its flops, which the netlist shows.
set chain_clocks [dict create clk_line $line_clock clk_reg $register_clock]
foreach {port clock} [scan_port_clocks [dict keys $chain_clocks] clk_line] {
    set outside [dict get $chain_clocks $clock]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -min 0.0 $port
        set_input_delay {*}$outside -max 20.0 $port
    } else {
        set_output_delay {*}$outside -min 0.0 $port
        set_output_delay {*}$outside -max 20.0 $port
    }
}

# Domain crossings
# In shift every flop loads its scan input and no chain joins the two domains, so the
# functional paths between the clocks carry nothing that is captured. A shift period
# bounds them, and hold is not checked between the domains.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_line]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_line]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_reg]
