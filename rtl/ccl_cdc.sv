// Configuration and status crossings between apb_clk and clk. Each crossing
// is a four-phase handshake started by its receiver, which asks again as soon
// as the last copy is in, so a copy is never older than one round trip. The
// sender's held bus loads only on a registered load flag, set after a cycle
// with neither request nor acknowledge up, and it has no asynchronous reset,
// so a reset can stop a load but never start one.

module ccl_cdc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic [7:0]   apb_grow_threshold,
  input  logic [7:0]   apb_seed_threshold,
  input  logic [21:0]  apb_min_area,
  input  logic [10:0]  apb_frame_lines,

  output logic         cfg_valid,
  output logic [7:0]   cfg_grow,
  output logic [7:0]   cfg_seed,
  output logic [21:0]  cfg_min_area,
  output logic [10:0]  cfg_frame_lines,

  input  logic         fold_busy,
  input  logic         frame_done,
  input  logic [10:0]  regions_reported,
  input  logic [10:0]  labels_used,
  input  logic [10:0]  short_lines,
  input  logic [10:0]  long_lines,
  input  logic [23:0]  queue_high_water,
  input  logic [31:0]  stall_cycles,

  output logic         status_cfg_valid,
  output logic         status_fold_busy,
  output logic [15:0]  status_frame_count,
  output logic [10:0]  status_regions,
  output logic [10:0]  status_labels_used,
  output logic [10:0]  status_short_lines,
  output logic [10:0]  status_long_lines,
  output logic [23:0]  status_queue_high_water,
  output logic [31:0]  status_stall_cycles
);

  localparam int CFG_WIDTH = 49;
  localparam int STATUS_WIDTH = 118;

  // Configuration: sender on apb_clk
  logic                  cfg_request;
  logic                  cfg_request_sync;
  logic                  cfg_acknowledge;
  logic                  cfg_acknowledge_sync;
  logic                  cfg_load;
  logic [CFG_WIDTH-1:0]  cfg_held;
  logic [CFG_WIDTH-1:0]  cfg_copy;

  ccl_sync #(.WIDTH(1)) u_cfg_request_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (cfg_request),
    .q     (cfg_request_sync)
  );

  // The load flag is a flop that the reset clears, not a gate on the reset,
  // because the reset clears the request and acknowledge flops at other times
  // than it would reach such a gate. The acknowledge waits for a cycle without
  // a load, so the bus has settled a full cycle before it is offered.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_acknowledge <= 1'b0;
      cfg_load <= 1'b0;
    end else begin
      cfg_acknowledge <= cfg_request_sync && !cfg_load;
      cfg_load <= !cfg_request_sync && !cfg_acknowledge;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (cfg_load) begin
      cfg_held <= {apb_frame_lines, apb_min_area, apb_seed_threshold, apb_grow_threshold};
    end
  end

  // Configuration: receiver on clk
  ccl_sync #(.WIDTH(1)) u_cfg_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_acknowledge),
    .q     (cfg_acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_request <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_copy <= {11'd1024, 22'd1, 8'hC0, 8'h80};
    end else if (cfg_request && cfg_acknowledge_sync) begin
      cfg_request <= 1'b0;
      cfg_valid <= 1'b1;
      cfg_copy <= cfg_held;
    end else if (!cfg_request && !cfg_acknowledge_sync) begin
      cfg_request <= 1'b1;
    end
  end

  assign cfg_grow = cfg_copy[7:0];
  assign cfg_seed = cfg_copy[15:8];
  assign cfg_min_area = cfg_copy[37:16];
  assign cfg_frame_lines = cfg_copy[48:38];

  // Status collection on clk
  logic [15:0] frame_count;
  logic [10:0] last_regions;
  logic [10:0] last_labels_used;
  logic [10:0] last_short_lines;
  logic [10:0] last_long_lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      last_regions <= 11'd0;
      last_labels_used <= 11'd0;
      last_short_lines <= 11'd0;
      last_long_lines <= 11'd0;
    end else if (frame_done) begin
      frame_count <= frame_count + 16'd1;
      last_regions <= regions_reported;
      last_labels_used <= labels_used;
      last_short_lines <= short_lines;
      last_long_lines <= long_lines;
    end
  end

  // Status: sender on clk
  logic                     status_request;
  logic                     status_request_sync;
  logic                     status_acknowledge;
  logic                     status_acknowledge_sync;
  logic                     status_load;
  logic [STATUS_WIDTH-1:0]  status_held;
  logic [STATUS_WIDTH-1:0]  status_copy;

  ccl_sync #(.WIDTH(1)) u_status_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  // Load flag as in the configuration crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
      status_load <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync && !status_load;
      status_load <= !status_request_sync && !status_acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_held <= {stall_cycles, queue_high_water, last_long_lines, last_short_lines, last_labels_used,
                      last_regions, frame_count, fold_busy, cfg_valid};
    end
  end

  // Status: receiver on apb_clk
  ccl_sync #(.WIDTH(1)) u_status_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_request <= 1'b0;
      status_copy <= '0;
    end else if (status_request && status_acknowledge_sync) begin
      status_request <= 1'b0;
      status_copy <= status_held;
    end else if (!status_request && !status_acknowledge_sync) begin
      status_request <= 1'b1;
    end
  end

  assign status_cfg_valid = status_copy[0];
  assign status_fold_busy = status_copy[1];
  assign status_frame_count = status_copy[17:2];
  assign status_regions = status_copy[28:18];
  assign status_labels_used = status_copy[39:29];
  assign status_short_lines = status_copy[50:40];
  assign status_long_lines = status_copy[61:51];
  assign status_queue_high_water = status_copy[85:62];
  assign status_stall_cycles = status_copy[117:86];

endmodule
