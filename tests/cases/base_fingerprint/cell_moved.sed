# the first nand2_4 of the component list placed 5 nm east
0,/^\(    - [^ ]* sky130_fd_sc_hd__nand2_4 + PLACED ( [0-9]*\)0 /s/^\(    - [^ ]* sky130_fd_sc_hd__nand2_4 + PLACED ( [0-9]*\)0 /\15 /
