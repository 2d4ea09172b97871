# Top settings of speed grade 2.0

# Top chain outputs
# In the study at placement the ends of the top's chains missed the 470 ps of the scan outputs by up to
# 21 ps, seven to nine buffers of wire from their ports, so each chain ends in a retiming flop beside its port.
set retime_scan_outputs 1

# Output port registers
# Sign-off holds a port register within 41.7 ps of the mean at 833 ps. Aimed 20 ps after it, as in 1.2.1,
# they lay up to 48 ps after it on the routed wires, so they are aimed 10 ps after it.
set port_late_offset 10.0

# Top chain inputs
# Sign-off counts the first flop of each chain as a register of its scan_in port, and one lay 63 ps after the
# mean, so each chain starts with a retiming flop halfway between its port and its first flop. Beside the
# port, on the west edge, they gave a tree whose tiles lay 86 ps apart and 5,893 hold cells against 2,573.
set retime_scan_inputs 1
