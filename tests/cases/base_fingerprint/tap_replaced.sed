# the first tap cell becomes a fill cell of its width, so that its row loses a tap
0,/^\(    - [^ ]* \)sky130_fd_sc_hd__tapvpwrvgnd_1 /s/^\(    - [^ ]* \)sky130_fd_sc_hd__tapvpwrvgnd_1 /\1sky130_fd_sc_hd__fill_1 /
