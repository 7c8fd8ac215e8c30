# deliberate bad input: the first net of the handed-off slow SPEF gets a name that the netlist lacks
0,/^\*D_NET /s/^\*D_NET [^ ]* /*D_NET no_such_net /
