// APB register file on apb_clk
module ccl_regs (
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [7:0]   grow_threshold,
  output logic [7:0]   seed_threshold,
  output logic [21:0]  min_area,
  output logic [10:0]  frame_lines,

  input  logic         status_cfg_valid,
  input  logic         status_fold_busy,
  input  logic [15:0]  status_frame_count,
  input  logic [10:0]  status_regions,
  input  logic [10:0]  status_labels_used,
  input  logic [10:0]  status_short_lines,
  input  logic [10:0]  status_long_lines,
  input  logic [23:0]  status_queue_high_water,
  input  logic [31:0]  status_stall_cycles
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_GROW = 10'h001;
  localparam logic [9:0] ADDR_SEED = 10'h002;
  localparam logic [9:0] ADDR_MIN_AREA = 10'h003;
  localparam logic [9:0] ADDR_FRAME_LINES = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h009;
  localparam logic [9:0] ADDR_LAST_REGIONS = 10'h00A;
  localparam logic [9:0] ADDR_LAST_ERRORS = 10'h00B;
  localparam logic [9:0] ADDR_QUEUE_HIGH_WATER = 10'h00C;
  localparam logic [9:0] ADDR_STALL_CYCLES = 10'h00D;
  localparam logic [31:0] ID_VALUE = 32'h0CC1_0001;

  logic        access;
  logic [9:0]  word;
  logic        aligned;
  logic        writable;
  logic        readable;
  logic        value_legal;
  logic        error;
  logic        write;
  logic [31:0] read_value;
  logic        gated_clk;

  // Access decode
  assign access = apb_psel & apb_penable & ~apb_pready;
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign writable = word inside {ADDR_GROW, ADDR_SEED, ADDR_MIN_AREA, ADDR_FRAME_LINES};
  assign readable = writable | (word inside {ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_LAST_REGIONS,
                                             ADDR_LAST_ERRORS, ADDR_QUEUE_HIGH_WATER, ADDR_STALL_CYCLES});
  assign value_legal = (word != ADDR_FRAME_LINES) | ((apb_pwdata[10:0] != 11'd0) & (apb_pwdata[10:0] <= 11'd1024));
  assign error = ~aligned | (apb_pwrite ? ~(writable & value_legal) : ~readable);
  assign write = access & apb_pwrite & ~error;

  // Read multiplexer
  always_comb begin
    read_value = 32'd0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_GROW: read_value = {24'd0, grow_threshold};
      ADDR_SEED: read_value = {24'd0, seed_threshold};
      ADDR_MIN_AREA: read_value = {10'd0, min_area};
      ADDR_FRAME_LINES: read_value = {21'd0, frame_lines};
      ADDR_STATUS: read_value = {30'd0, status_fold_busy, status_cfg_valid};
      ADDR_FRAME_COUNT: read_value = {16'd0, status_frame_count};
      ADDR_LAST_REGIONS: read_value = {5'd0, status_labels_used, 5'd0, status_regions};
      ADDR_LAST_ERRORS: read_value = {5'd0, status_long_lines, 5'd0, status_short_lines};
      ADDR_QUEUE_HIGH_WATER: read_value = {2'd0, status_queue_high_water[23:18], 2'd0, status_queue_high_water[17:12],
                                           2'd0, status_queue_high_water[11:6], 2'd0, status_queue_high_water[5:0]};
      ADDR_STALL_CYCLES: read_value = status_stall_cycles;
      default: read_value = 32'd0;
    endcase
  end

  // Response
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access & error;
      if (access) begin
        apb_prdata <= (apb_pwrite | error) ? 32'd0 : read_value;
      end
    end
  end

  // Write path
  ccl_clock_gate u_clock_gate (
    .clk         (apb_clk),
    .enable      (write | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      grow_threshold <= 8'h80;
      seed_threshold <= 8'hC0;
      min_area <= 22'd1;
      frame_lines <= 11'd1024;
    end else begin
      if (word == ADDR_GROW) begin
        grow_threshold <= apb_pwdata[7:0];
      end
      if (word == ADDR_SEED) begin
        seed_threshold <= apb_pwdata[7:0];
      end
      if (word == ADDR_MIN_AREA) begin
        min_area <= apb_pwdata[21:0];
      end
      if (word == ADDR_FRAME_LINES) begin
        frame_lines <= apb_pwdata[10:0];
      end
    end
  end

endmodule
