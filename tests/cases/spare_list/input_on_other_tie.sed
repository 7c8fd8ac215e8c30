# spare_1_inv_0 drives a flop's D from the tie net of cluster 0 (the net count of the 2.0 or the 2.1 final DEF)
s/ ( spare_1_inv_0 A )//
/^    - spare_0_low (/s/$/ ( spare_1_inv_0 A )/
/^    - net3977 (/s/ ( g_channel\\\[1\\\]\.u_channel\.u_aligner\.sample_stage\\\[0\\\]\\\[67\\\]\$_DFF_P_ D )//
s/^NETS 30383 ;$/NETS 30384 ;\n    - case_inv ( spare_1_inv_0 Y ) ( g_channel\\[1\\].u_channel.u_aligner.sample_stage\\[0\\]\\[67\\]$_DFF_P_ D ) + USE SIGNAL ;/
s/^NETS 30395 ;$/NETS 30396 ;\n    - case_inv ( spare_1_inv_0 Y ) ( g_channel\\[1\\].u_channel.u_aligner.sample_stage\\[0\\]\\[67\\]$_DFF_P_ D ) + USE SIGNAL ;/
