# spare_0_nand2_0 joins two input nets and drives nothing
s/ ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B )//
/^    - net3973 (/s/ + USE SIGNAL/ ( spare_0_nand2_0 A ) + USE SIGNAL/
/^    - net3974 (/s/ + USE SIGNAL/ ( spare_0_nand2_0 B ) + USE SIGNAL/
