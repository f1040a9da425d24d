# revision 2's final top with one more spare taken into its logic, which the ECO map does not name:
# input A of cluster 4's second NOR2 moved from the cluster's tie net onto rev2_capture_idcode
/^    - spare_c04_tielo (/,/ ;$/s/ ( spare_c04_nor2x1_1 A )//
/^    - rev2_capture_idcode (/s/( spare_c04_nor2x1_0 Y )/& ( spare_c04_nor2x1_1 A )/
