# the first signal wire that starts on met2 moves 5 nm east, off its track
0,/^\(      + ROUTED met2 ( [0-9]*\)0 /s/^\(      + ROUTED met2 ( [0-9]*\)0 /\15 /
