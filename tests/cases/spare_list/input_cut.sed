# spare_0_inv_0 drives the flop of the first buffer-to-flop net while its input is cut from its tie net and left open
s/ ( spare_0_inv_0 A )//
0,/^\(    - [^ ]* \)( [^ ]* X )\( ( [^ ]*\$_DFF_P_ D ) + USE SIGNAL\)$/s/^\(    - [^ ]* \)( [^ ]* X )\( ( [^ ]*\$_DFF_P_ D ) + USE SIGNAL\)$/\1( spare_0_inv_0 Y )\2/
