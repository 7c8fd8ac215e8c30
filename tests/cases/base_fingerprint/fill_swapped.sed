# the first fill_8 becomes a decap of the same width
0,/^\(    - [^ ]* \)sky130_fd_sc_hd__fill_8 /s/^\(    - [^ ]* \)sky130_fd_sc_hd__fill_8 /\1sky130_fd_sc_hd__decap_8 /
