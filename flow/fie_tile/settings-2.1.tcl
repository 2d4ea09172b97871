# Tile settings of release 2.1, which start from those of speed grade 2.0

source flow/fie_tile/settings-2.0.tcl

# Clock gates
# The tree's sizing took the store's gates from x3 to x5 to the dual-drive x6.67 and x8 once eleven more gates
# stood in the tree, and their test enables need 87 to 94 ps of setup against about 60: scan_en, which reaches
# the gates' SE pins through the flops' enable tree, then missed them by 11 ps at global route.
set_dont_use {ICGx*DC_ASAP7_75t_*}
