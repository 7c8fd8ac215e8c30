# one spare inverter mirrored in place
s/^\(    - spare_0_inv_0 sky130_fd_sc_hd__inv_2 + FIXED ( 1153680 13600 ) \)FS ;/\1S ;/
