# clk_reg's pin shape moves 0.46 um up the west edge
/^  PIN clk_reg$/,/^  END clk_reg$/s/RECT  0 715.55 0.8 715.85 ;/RECT  0 716.01 0.8 716.31 ;/
