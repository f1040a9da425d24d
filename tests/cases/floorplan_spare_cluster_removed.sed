# spare cluster 3 taken out of the placed partition: its cells and its tie net
/^    - spare_c03_tielo /,/ ;$/d
/^    - spare_c03_/d
