# the base's first routed met2 wire of net _0033_ moved up one track, so that the ECO's copy of that held net differs
/^    - _0033_ /,/;$/ s/+ ROUTED met2 ( 588570 638350 ) ( \* 642430 )/+ ROUTED met2 ( 588570 638690 ) ( * 642770 )/
