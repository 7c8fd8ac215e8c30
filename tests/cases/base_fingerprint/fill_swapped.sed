# one fill cell becomes a decap of the same width
s/^\(    - FILLER_0_1243 \)sky130_fd_sc_hd__fill_8 /\1sky130_fd_sc_hd__decap_8 /
