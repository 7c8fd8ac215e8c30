# spare_0_nand2_0 joins two input nets and drives a flop's D, as a metal-only ECO connects a spare (the net count of the 2.0 or the 2.1 final DEF)
s/ ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B )//
/^    - net3973 (/s/ + USE SIGNAL/ ( spare_0_nand2_0 A ) + USE SIGNAL/
/^    - net3974 (/s/ + USE SIGNAL/ ( spare_0_nand2_0 B ) + USE SIGNAL/
/^    - net3977 (/s/ ( g_channel\\\[1\\\]\.u_channel\.u_aligner\.sample_stage\\\[0\\\]\\\[67\\\]\$_DFF_P_ D )//
s/^NETS 30383 ;$/NETS 30384 ;\n    - eco_case_nand ( spare_0_nand2_0 Y ) ( g_channel\\[1\\].u_channel.u_aligner.sample_stage\\[0\\]\\[67\\]$_DFF_P_ D ) + USE SIGNAL ;/
s/^NETS 30395 ;$/NETS 30396 ;\n    - eco_case_nand ( spare_0_nand2_0 Y ) ( g_channel\\[1\\].u_channel.u_aligner.sample_stage\\[0\\]\\[67\\]$_DFF_P_ D ) + USE SIGNAL ;/
