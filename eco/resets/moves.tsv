# Released loads moved onto another net (Nihal-TCE Specification, Section 21).
# load	new net
remap23118/B	rs_clear_n
remap34521/A	rs_clear
spare_g008_aoi21/B	rs_clear
spare_g001_nor2/A	net16220
spare_g001_nor2/B	net16220
spare_g001_flop/D	rs_busy_seen_next
