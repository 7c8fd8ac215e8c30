# spare_1_inv_0 drives the flop of the first buffer-to-flop net from the tie net of cluster 0
s/ ( spare_1_inv_0 A )//
/^    - spare_0_low (/s/$/ ( spare_1_inv_0 A )/
0,/^\(    - [^ ]* \)( [^ ]* X )\( ( [^ ]*\$_DFF_P_ D ) + USE SIGNAL\)$/s/^\(    - [^ ]* \)( [^ ]* X )\( ( [^ ]*\$_DFF_P_ D ) + USE SIGNAL\)$/\1( spare_1_inv_0 Y )\2/
