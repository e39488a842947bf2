# Released loads moved onto a new net (Nihal-TCE Specification, Section 20).
# load	new net
output20245/A	fr_read_data
