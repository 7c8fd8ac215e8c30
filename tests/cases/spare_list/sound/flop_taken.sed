# spare_0_flop_0 samples a bit on a channel 1 leaf clock and drives a flop's D, with SCD and SCE left tied (the net count of the 2.0 or the 2.1 final DEF)
s/ ( spare_0_flop_0 D )//
s/ ( spare_0_flop_0 RESET_B )//
s/ ( spare_0_flop_0 CLK )//
/^    - net3973 (/s/ + USE SIGNAL/ ( spare_0_flop_0 D ) + USE SIGNAL/
/^    - net3974 (/s/ + USE SIGNAL/ ( spare_0_flop_0 RESET_B ) + USE SIGNAL/
/^    - clknet_leaf_27_g_channel_1__u_channel__109_ (/s/$/ ( spare_0_flop_0 CLK )/
/^    - net3977 (/s/ ( g_channel\\\[1\\\]\.u_channel\.u_aligner\.sample_stage\\\[0\\\]\\\[67\\\]\$_DFF_P_ D )//
s/^NETS 30383 ;$/NETS 30384 ;\n    - case_flop_q ( spare_0_flop_0 Q ) ( g_channel\\[1\\].u_channel.u_aligner.sample_stage\\[0\\]\\[67\\]$_DFF_P_ D ) + USE SIGNAL ;/
s/^NETS 30395 ;$/NETS 30396 ;\n    - case_flop_q ( spare_0_flop_0 Q ) ( g_channel\\[1\\].u_channel.u_aligner.sample_stage\\[0\\]\\[67\\]$_DFF_P_ D ) + USE SIGNAL ;/
