# spare_0_flop_0 samples the first net<N> on the first leaf clock, resets from the first _<N>_ net and drives the flop of the first buffer-to-flop net, with SCD and SCE left tied
s/ ( spare_0_flop_0 D )//
s/ ( spare_0_flop_0 RESET_B )//
s/ ( spare_0_flop_0 CLK )//
0,/^\(    - net[0-9]* ( [^)]* )\)/s/^\(    - net[0-9]* ( [^)]* )\)/\1 ( spare_0_flop_0 D )/
0,/^\(    - _[0-9]*_ ( [^)]* )\)/s/^\(    - _[0-9]*_ ( [^)]* )\)/\1 ( spare_0_flop_0 RESET_B )/
0,/^\(    - clknet_leaf_[^ ]* ( [^)]* )\)/s/^\(    - clknet_leaf_[^ ]* ( [^)]* )\)/\1 ( spare_0_flop_0 CLK )/
0,/^\(    - [^ ]* \)( [^ ]* X )\( ( [^ ]*\$_DFF_P_ D ) + USE SIGNAL\)$/s/^\(    - [^ ]* \)( [^ ]* X )\( ( [^ ]*\$_DFF_P_ D ) + USE SIGNAL\)$/\1( spare_0_flop_0 Q )\2/
