// Row buffer, IHP 512x32 two-port macro (write on A, read on B)

module ccl_sram_2p512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  byte_enable,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] bit_mask;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bit_mask[8*i +: 8] = {8{byte_enable[i]}};
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
