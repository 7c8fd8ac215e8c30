# one spare flop is left PLACED, so a later legalization could move it
/^ *- spare_10_flop_0 /s/+ FIXED/+ PLACED/
