# Top settings of release 2.1, which start from those of speed grade 2.0

source flow/mocoa_fie/settings-2.0.tcl

# Spares
# In a layout trial of 2.1 the rows within 10 um of the REVISION ties' site, beside the REVISION read
# multiplexer, held no gap for a tie pair, so the pairs may lie up to 15 um away.
set spare_gap_reach 15
