# the first core row loses one site
s/^\(ROW ROW_0 unithd 582820 10880 N DO \)3162 /\13161 /
