# Tile settings of speed grade 2.0

# Power grid
# At 833 ps the tile draws about 13% more current, which would take its drop from 0.46% to about 0.52%
# against 0.5%. An M5 strap on every second column shortens the M1 and M2 rails between straps by a third.
set strap_columns 2

# Placement
# The repair at 833 ps takes away the port buffers of bc_valid and bc_last, which sign-off asks for, so
# every port buffer is kept, and since it is then never sized, it starts at the size of a tree's root.
set port_buffer_cell BUFx6f_ASAP7_75t_L
set keep_port_buffers 1
