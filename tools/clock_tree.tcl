# Clock tree with the router's own bounds on skew and slew, sourced by the tree stage of a flow
# The stage's settings give the buffers, the skew bound and the slew aim.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
