// Frame configuration shared by the top units
package fie_config_pkg;

  // Bases and strides count in units of 64 bytes
  typedef struct packed {
    logic [33:0] src_a_base;
    logic [33:0] src_b_base;
    logic [33:0] dst_base;
    logic [13:0] src_stride;
    logic [13:0] dst_stride;
    logic [7:0]  width_m1;
    logic [7:0]  height_m1;
    logic [7:0]  phase;
    logic [15:0] threshold;
  } fie_config_t;

endpackage
