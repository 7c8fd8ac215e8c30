# cluster 3's tie cell is renamed out of the spare names, so the cluster has none
s/^\( *- \)spare_3_tie_0 /\1case_tie_0 /
