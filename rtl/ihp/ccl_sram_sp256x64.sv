// Label record word, IHP 256x64 single-port macro

module ccl_sram_sp256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  byte_enable,
  output logic [63:0] read_data
);

  logic [63:0] bit_mask;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[8*i +: 8] = {8{byte_enable[i]}};
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
