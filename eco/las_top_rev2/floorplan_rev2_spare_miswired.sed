# revision 2's final top with a spare of the ECO map not wired as the map says: input B2 of
# cluster 8's AO22 taken off _10537_ and put back on the cluster's tie net
/^    - _10537_ (/s/ ( spare_c08_ao22x1_0 B2 )//
/^    - spare_c08_tielo (/s/( spare_c08_tielox1_0 L )/& ( spare_c08_ao22x1_0 B2 )/
