# spare_0_nand2_0 takes the first net named net<N> and the first named _<N>_, and drives nothing
s/ ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B )//
0,/^\(    - net[0-9]* ( [^)]* )\)/s/^\(    - net[0-9]* ( [^)]* )\)/\1 ( spare_0_nand2_0 A )/
0,/^\(    - _[0-9]*_ ( [^)]* )\)/s/^\(    - _[0-9]*_ ( [^)]* )\)/\1 ( spare_0_nand2_0 B )/
