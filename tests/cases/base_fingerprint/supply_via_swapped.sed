# one VSS via4 takes a via of narrower enclosure
/^    - VSS (/,/;/s/( 2014870 1574880 ) via5_6_1740_1600_1_1_1600_1600/( 2014870 1574880 ) via5_6_1740_1560_1_1_1600_1600/
