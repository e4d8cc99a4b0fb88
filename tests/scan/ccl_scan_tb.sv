`timescale 1ns / 1ps

// Scan shift through all eight chains of a ccl_top netlist
module ccl_scan_tb;

  reg clk = 1'b0;
  reg apb_clk = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire [63:0] m_axis_tdata;
  wire [31:0] apb_prdata;
  wire s_axis_tready;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire apb_pready;
  wire apb_pslverr;

  // Shift mode, resets released
  ccl_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .apb_clk(apb_clk),
    .apb_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(32'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // One 40 ns shift period
  // Both clocks run at 25 MHz, apb_clk a quarter period after clk. The chains
  // are driven and read 5 ns before the next clk edge, when neither clock moves.
  task shift(input string phase, input integer cycle, input [7:0] bits, input clk_on, input apb_clk_on);
    begin
      scan_in = bits;
      #5;
      clk = clk_on;
      #10;
      apb_clk = apb_clk_on;
      #10;
      clk = 1'b0;
      #10;
      apb_clk = 1'b0;
      #5;
      $display("S %s %0d %02h %02h", phase, cycle, bits, scan_out);
    end
  endtask

  integer cycles;
  integer cycle;
  integer seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: no +cycles");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #100;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      shift("flush", cycle, {8{cycle % 4 >= 2}}, 1'b1, 1'b1);
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      shift("random", cycle, 8'($urandom), 1'b1, 1'b1);
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      shift("clk_alone", cycle, 8'($urandom), 1'b1, 1'b0);
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      shift("apb_clk_alone", cycle, 8'($urandom), 1'b0, 1'b1);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
