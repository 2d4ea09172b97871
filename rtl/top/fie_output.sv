// Output SRAMs, four region slots of 16 words, drain writes before reads
module fie_output (
  input  logic              clk,
  input  logic              write_enable,
  input  logic [5:0]        write_address,
  input  logic [1:0][255:0] write_data,
  input  logic [1:0]        read_enable,
  input  logic [5:0]        read_address,
  output logic              read_grant,
  output logic [1:0][255:0] read_data
);

  logic [5:0] address;
  assign address = write_enable ? write_address : read_address;
  assign read_grant = !write_enable;

  fie_sram_64x256 u_sram_0 (
    .clk   (clk),
    .ce    (write_enable | read_enable[0]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data[0]),
    .rdata (read_data[0])
  );

  fie_sram_64x256 u_sram_1 (
    .clk   (clk),
    .ce    (write_enable | read_enable[1]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data[1]),
    .rdata (read_data[1])
  );

endmodule
