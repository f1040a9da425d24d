# input B of one spare NAND2 of cluster 1 taken off the cluster's tie net, so it floats
s/ ( spare_c01_nand2x1_0 B )//
