# the VDD port shape at the east end of the first met5 strap moves by one grid unit
/^    - VDD + NET VDD/,/;/s/+ FIXED ( 2046380 582080 ) N ;/+ FIXED ( 2046380 582085 ) N ;/
