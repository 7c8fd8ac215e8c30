# the pin clk_line is left out of the abstract
/^  PIN clk_line$/,/^  END clk_line$/d
