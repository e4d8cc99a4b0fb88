// Merge unit: four merge engines, the fold control and the table crossbar

module ccl_merge
  import ccl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // merge queues of the PEs
  input  logic [3:0]                   mq_valid,
  input  logic [3:0][9:0]              mq_anchor,
  input  logic [3:0][9:0]              mq_other,
  output logic [3:0]                   mq_pop,

  // fold start
  input  logic                         frame_end,
  input  logic [3:0]                   line_done,
  input  logic [3:0]                   table_idle,
  input  logic [3:0][8:0]              labels_used,
  input  logic [21:0]                  frame_min_area,

  // table ports
  output logic [3:0]                   xb_req_valid,
  output logic [3:0][XB_REQ_WIDTH-1:0] xb_req_payload,
  input  logic [3:0]                   xb_req_ready,
  input  logic [3:0]                   xb_rsp_valid,
  input  logic [3:0][XB_RSP_WIDTH-1:0] xb_rsp_payload,

  // region records
  output logic                         rec_valid,
  input  logic                         rec_ready,
  output logic [21:0]                  rec_area,
  output logic [10:0]                  rec_xmin,
  output logic [10:0]                  rec_xmax,
  output logic [9:0]                   rec_ymin,
  output logic [9:0]                   rec_ymax,
  output logic [30:0]                  rec_sumx,
  output logic [29:0]                  rec_sumy,
  output logic                         rec_seed,
  output logic                         records_done,
  output logic [10:0]                  regions_reported,
  output logic [10:0]                  regions_dropped,
  output logic                         fold_busy
);

  logic gated_clk;
  logic clock_enable;

  logic [3:0]                   engine_idle;
  logic [3:0]                   engine_done;
  logic [3:0]                   engine_req_valid;
  logic [3:0][2:0]              engine_req_op;
  logic [3:0][9:0]              engine_req_label;
  logic [3:0][63:0]             engine_req_data;
  logic [3:0]                   engine_req_ready;
  logic [3:0]                   engine_rsp_valid;
  logic [3:0][XB_RSP_WIDTH-1:0] engine_rsp_payload;
  logic [3:0]                   engine_rec_valid;
  logic [3:0]                   engine_reported;
  logic [3:0]                   engine_dropped;

  logic                         frame_pending;
  logic                         fold_active;
  logic                         fold_start;
  logic [1:0]                   fold_pass;

  // Clock gate
  // Every state change starts from a queue entry or a frame end, and lasts
  // while an engine or the fold is busy.
  assign clock_enable = (|mq_valid)
                      | frame_end
                      | frame_pending
                      | fold_active
                      | records_done
                      | ~(&engine_idle)
                      | ~rst_n;

  ccl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign fold_busy = frame_pending | fold_active;

  // Fold control
  ccl_fold u_fold (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .frame_end        (frame_end),
    .line_done        (line_done),
    .table_idle       (table_idle),
    .queue_valid      (mq_valid),
    .engine_idle      (engine_idle),
    .engine_done      (engine_done),
    .region_reported  (engine_reported[0]),
    .region_dropped   (engine_dropped[0]),
    .frame_pending    (frame_pending),
    .fold_active      (fold_active),
    .fold_start       (fold_start),
    .fold_pass        (fold_pass),
    .records_done     (records_done),
    .regions_reported (regions_reported),
    .regions_dropped  (regions_dropped)
  );

  // Engines
  // Only engine 0 runs the report pass, so the record port is its own.
  for (genvar e = 0; e < 4; e++) begin : g_engine
    xb_response_t response;
    logic [21:0]  area;
    logic [10:0]  xmin;
    logic [10:0]  xmax;
    logic [9:0]   ymin;
    logic [9:0]   ymax;
    logic [30:0]  sumx;
    logic [29:0]  sumy;
    logic         seed;

    assign response = xb_response_t'(engine_rsp_payload[e]);

    ccl_merge_engine #(
      .ENGINE (e)
    ) u_engine (
      .clk             (gated_clk),
      .rst_n           (rst_n),
      .mq_valid        (mq_valid[e]),
      .mq_anchor       (mq_anchor[e]),
      .mq_other        (mq_other[e]),
      .mq_pop          (mq_pop[e]),
      .fold_active     (fold_active),
      .fold_start      (fold_start),
      .fold_pass       (fold_pass),
      .labels_used     (labels_used),
      .min_area        (frame_min_area),
      .fold_done       (engine_done[e]),
      .engine_idle     (engine_idle[e]),
      .req_valid       (engine_req_valid[e]),
      .req_op          (engine_req_op[e]),
      .req_label       (engine_req_label[e]),
      .req_data        (engine_req_data[e]),
      .req_ready       (engine_req_ready[e]),
      .rsp_valid       (engine_rsp_valid[e]),
      .rsp_ok          (response.ok),
      .rsp_root        (response.root),
      .rsp_parent      (response.parent),
      .rsp_data        (response.data),
      .rec_valid       (engine_rec_valid[e]),
      .rec_ready       (rec_ready & (e == 0)),
      .rec_area        (area),
      .rec_xmin        (xmin),
      .rec_xmax        (xmax),
      .rec_ymin        (ymin),
      .rec_ymax        (ymax),
      .rec_sumx        (sumx),
      .rec_sumy        (sumy),
      .rec_seed        (seed),
      .region_reported (engine_reported[e]),
      .region_dropped  (engine_dropped[e])
    );
  end

  assign rec_valid = engine_rec_valid[0];
  assign rec_area = g_engine[0].area;
  assign rec_xmin = g_engine[0].xmin;
  assign rec_xmax = g_engine[0].xmax;
  assign rec_ymin = g_engine[0].ymin;
  assign rec_ymax = g_engine[0].ymax;
  assign rec_sumx = g_engine[0].sumx;
  assign rec_sumy = g_engine[0].sumy;
  assign rec_seed = g_engine[0].seed;

  // Crossbar
  ccl_xbar u_xbar (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .engine_req_valid   (engine_req_valid),
    .engine_req_op      (engine_req_op),
    .engine_req_label   (engine_req_label),
    .engine_req_data    (engine_req_data),
    .engine_req_ready   (engine_req_ready),
    .engine_rsp_valid   (engine_rsp_valid),
    .engine_rsp_payload (engine_rsp_payload),
    .table_req_valid    (xb_req_valid),
    .table_req_payload  (xb_req_payload),
    .table_req_ready    (xb_req_ready),
    .table_rsp_valid    (xb_rsp_valid),
    .table_rsp_payload  (xb_rsp_payload)
  );

endmodule
