# spare_0_nand2_0 drives a flop's D while both its inputs stay tied (the net count of the 2.0 or the 2.1 final DEF)
/^    - net3977 (/s/ ( g_channel\\\[1\\\]\.u_channel\.u_aligner\.sample_stage\\\[0\\\]\\\[67\\\]\$_DFF_P_ D )//
s/^NETS 30383 ;$/NETS 30384 ;\n    - case_nand ( spare_0_nand2_0 Y ) ( g_channel\\[1\\].u_channel.u_aligner.sample_stage\\[0\\]\\[67\\]$_DFF_P_ D ) + USE SIGNAL ;/
s/^NETS 30395 ;$/NETS 30396 ;\n    - case_nand ( spare_0_nand2_0 Y ) ( g_channel\\[1\\].u_channel.u_aligner.sample_stage\\[0\\]\\[67\\]$_DFF_P_ D ) + USE SIGNAL ;/
