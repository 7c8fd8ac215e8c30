# Late cell derate of 15% in place of 5%, a model written with the wrong variation
set_timing_derate -late 1.15 -cell_delay
