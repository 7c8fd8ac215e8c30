# spare_0_inv_0 drives a flop's D while its input is cut from its tie net and left open (the net count of the 2.0 or the 2.1 final DEF)
s/ ( spare_0_inv_0 A )//
/^    - net3977 (/s/ ( g_channel\\\[1\\\]\.u_channel\.u_aligner\.sample_stage\\\[0\\\]\\\[67\\\]\$_DFF_P_ D )//
s/^NETS 30383 ;$/NETS 30384 ;\n    - case_inv ( spare_0_inv_0 Y ) ( g_channel\\[1\\].u_channel.u_aligner.sample_stage\\[0\\]\\[67\\]$_DFF_P_ D ) + USE SIGNAL ;/
s/^NETS 30395 ;$/NETS 30396 ;\n    - case_inv ( spare_0_inv_0 Y ) ( g_channel\\[1\\].u_channel.u_aligner.sample_stage\\[0\\]\\[67\\]$_DFF_P_ D ) + USE SIGNAL ;/
