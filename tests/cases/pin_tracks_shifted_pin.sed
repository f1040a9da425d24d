# moves wr_data[0] (M4, west edge) from y = 136.380 um to 136.388 um, off its track
/- wr_data\[0\] + NET/,/FIXED/ s/FIXED ( 150 136380 ) N/FIXED ( 150 136388 ) N/
