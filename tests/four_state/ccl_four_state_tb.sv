`timescale 1ns / 1ps

// Four-state check of ccl_top: no control output may be X or Z once reset has been applied
module ccl_four_state_tb;

  reg clk = 1'b0;
  reg apb_clk = 1'b0;
  reg rst_n = 1'b0;
  reg apb_rst_n = 1'b0;

  reg [31:0] s_axis_tdata = 32'h0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tlast = 1'b0;
  reg s_axis_tuser = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  reg m_axis_tready = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'h0;
  reg [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  ccl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  always #4.3475 clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 apb_clk = ~apb_clk;
  end

  // Unknown outputs
  // scan_out is left out. In a netlist it shows the last flop of each chain,
  // which may be a data register that holds an unknown value until loaded.
  reg checking = 1'b0;
  integer failures = 0;

  always @(negedge clk) begin
    if (checking && ^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser} === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10) begin
        $display("[%0t] unknown core output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                 $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking && ^{apb_pready, apb_pslverr} === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10) $display("[%0t] unknown APB output: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
    end
  end

  // APB access
  task apb_access(input write, input [11:0] address, input [31:0] data);
    integer waits;
    begin
      @(posedge apb_clk);
      apb_psel <= 1'b1;
      apb_pwrite <= write;
      apb_paddr <= address;
      apb_pwdata <= data;
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      waits = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && waits < 20) begin
        waits = waits + 1;
        @(posedge apb_clk);
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (waits >= 20) begin
        failures = failures + 1;
        $display("[%0t] no apb_pready for address %h", $time, address);
      end
    end
  endtask

  // A two-line frame with a block in every strip and one across the strip 0 and 1 edge
  task send_frame;
    integer line;
    integer column;
    integer tap;
    integer x;
    reg [31:0] pixels;
    begin
      for (line = 0; line < 2; line = line + 1) begin
        for (column = 0; column < 512; column = column + 1) begin
          for (tap = 0; tap < 4; tap = tap + 1) begin
            x = 512 * tap + column;
            pixels[8 * tap +: 8] = ((x % 512) > 100 && (x % 512) < 140) || (x > 500 && x < 530) ? 8'hE0 : 8'h10;
          end
          s_axis_tdata <= pixels;
          s_axis_tvalid <= 1'b1;
          s_axis_tuser <= line == 0 && column == 0;
          s_axis_tlast <= column == 511;
          @(posedge clk);
          while (s_axis_tready !== 1'b1) @(posedge clk);
        end
      end
      s_axis_tvalid <= 1'b0;
      s_axis_tuser <= 1'b0;
      s_axis_tlast <= 1'b0;
    end
  endtask

  // Watchdog
  // A stream that never becomes ready would hold send_frame forever.
  initial begin
    #100000.0;
    $display("FOUR-STATE FAIL: no end within 100 us, %0d unknown or missing outputs so far", failures);
    $finish;
  end

  integer cycles;

  initial begin
    #200.0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;

    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h010, 32'd2);
    apb_access(1'b0, 12'h020, 32'h0);
    apb_access(1'b1, 12'h014, 32'h0);
    #2000.0;

    m_axis_tready <= 1'b1;
    @(posedge clk);
    send_frame;
    cycles = 0;
    while (!(m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1 && m_axis_tlast === 1'b1) && cycles < 20000) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (cycles >= 20000) begin
      failures = failures + 1;
      $display("no frame summary within 20000 cycles");
    end
    repeat (100) @(posedge clk);
    apb_access(1'b0, 12'h024, 32'h0);

    if (failures == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d unknown or missing outputs", failures);
    $finish;
  end

endmodule
