# one signal wire takes another met2 track
/^    - _0001_ (/,/;/s/+ ROUTED met2 ( 717830 488410 ) ( \* 490110 )/+ ROUTED met2 ( 718290 488410 ) ( * 490110 )/
