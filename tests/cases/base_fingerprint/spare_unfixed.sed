# one spare flop left PLACED, so that a later legalization could move it
/^    - spare_10_flop_0 /s/+ FIXED/+ PLACED/
