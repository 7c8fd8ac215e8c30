# spare_0_nand2_0 drives the flop of the first buffer-to-flop net while both its inputs stay tied
0,/^\(    - [^ ]* \)( [^ ]* X )\( ( [^ ]*\$_DFF_P_ D ) + USE SIGNAL\)$/s/^\(    - [^ ]* \)( [^ ]* X )\( ( [^ ]*\$_DFF_P_ D ) + USE SIGNAL\)$/\1( spare_0_nand2_0 Y )\2/
