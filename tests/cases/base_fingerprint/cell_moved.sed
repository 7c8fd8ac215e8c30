# one logic cell moved east by one site
s/^\(    - u_regs\._2054_ sky130_fd_sc_hd__nand2_4 + PLACED ( \)687240 519520 )/\1687700 519520 )/
