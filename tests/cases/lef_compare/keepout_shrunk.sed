# the met3 obstruction reaches 1 um into the keep-out
/^    LAYER met3 ;$/,/^    LAYER met4 ;$/s/RECT  579.630 0.000 2048.380 579.630 ;/RECT  578.630 0.000 2048.380 579.630 ;/
