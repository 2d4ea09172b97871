# Tile settings of release 2.1, which start from those of speed grade 2.0

source flow/fie_tile/settings-2.0.tcl

# Clock gates
# The tree's sizing took the store's gates from x3 to x5 to the dual-drive x6.67 and x8 once eleven more gates
# stood in the tree, and their test enables need 87 to 94 ps of setup against about 60: scan_en, which reaches
# the gates' SE pins through the flops' enable tree, then missed them by 11 ps at global route.
set_dont_use {ICGx*DC_ASAP7_75t_*}

# Clock tree
# Under the new gates the gated registers hang one level deeper, and the insertion delay at SS reached 160.5 ps
# against the 160 ps of the tile's views. An x24 root and x16 buffers in the upper levels take it to about
# 154 ps, with 13 ps of skew.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Checks
# The gates and the landing logic of 2.1 take the placed tile from 62.8% of its core (2.0) to 63.7%, 0.7
# points above what the 58% target allows. The outline stays, since the top's floorplan is built around it,
# and the miss is listed up to this figure.
set listed_utilization 64.0
