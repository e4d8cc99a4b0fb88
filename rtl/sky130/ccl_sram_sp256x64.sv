// Label record word, two sky130 32x256 macros side by side on port 0

module ccl_sram_sp256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  byte_enable,
  output logic [63:0] read_data
);

  // The OpenRAM model drives dout after the falling edge and turns it to X
  // after the next rising edge, so the reader must capture it on that edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (byte_enable[3:0]),
    .addr0  (address),
    .din0   (write_data[31:0]),
    .dout0  (read_data[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (byte_enable[7:4]),
    .addr0  (address),
    .din0   (write_data[63:32]),
    .dout0  (read_data[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

endmodule
