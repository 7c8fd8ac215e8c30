# the first signal wire that starts on met2 moves 5 nm east, so that the ECO's copy of that held net differs
0,/^\(      + ROUTED met2 ( [0-9]*\)0 /s/^\(      + ROUTED met2 ( [0-9]*\)0 /\15 /
