# Functional constraints with a port that the block lacks
create_clock -name clk_line -period 12.475 [get_ports clk_line]
set_input_delay -max 4.4 -clock clk_line [get_ports phy_rx_sample]
