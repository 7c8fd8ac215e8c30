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
set line_inputs [get_ports {phy_rx_samples* trig_cmd* ro_ready* scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set line_outputs [get_ports {phy_tx_word* ro_data* ro_tag* ro_last* ro_half* ro_valid*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$line_clock -min 0.0 $line_inputs
set_input_delay {*}$line_clock -max 20.0 $line_inputs
set_output_delay {*}$line_clock -min 0.0 $line_outputs
set_output_delay {*}$line_clock -max 20.0 $line_outputs

# Tester timing on the register clock
set register_clock_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set register_clock_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$register_clock -min 0.0 $register_clock_inputs
set_input_delay {*}$register_clock -max 20.0 $register_clock_inputs
set_output_delay {*}$register_clock -min 0.0 $register_clock_outputs
set_output_delay {*}$register_clock -max 20.0 $register_clock_outputs

# The scan enable and test mode reach both domains.
set_input_delay {*}$register_clock -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$register_clock -max 20.0 -add_delay [get_ports {scan_en test_mode}]

# Domain crossings
# In shift every flop loads its scan input and no chain joins the two domains, so the
# functional paths between the clocks carry nothing that is captured. A shift period
# bounds them, and hold is not checked between the domains.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_line]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_line]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_reg]
