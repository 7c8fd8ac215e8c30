# one VDD met4 strap ends one grid pitch short
/^    - VDD (/,/;/s/( 1303180 726000 ) ( 1303180 1145360 )/( 1303180 726000 ) ( 1303180 1118160 )/
