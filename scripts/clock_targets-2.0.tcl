# Clock targets of speed grade 2.0 (specification, section Speed grade 2.0 at 1.2 GHz), in ps
set port_window 41.7
set top_skew_max 50.0
