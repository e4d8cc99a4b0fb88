// Merge unit: four merge engines, the fold control and the table crossbar

module ccl_merge
  import ccl_pkg::*;
#(
  parameter int FOLD_SLOTS = 2,
  parameter int MERGE_SLOTS = 1
) (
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
  logic [3:0]                   read_valid;
  logic [3:0][2:0]              read_op;
  logic [3:0][9:0]              read_label;
  logic [3:0][1:0]              read_tag;
  logic [3:0][9:0]              read_data;
  logic [3:0]                   read_ready;
  logic [3:0]                   write_valid;
  logic [3:0][2:0]              write_op;
  logic [3:0][9:0]              write_label;
  logic [3:0][63:0]             write_data;
  logic [3:0]                   write_ready;
  logic [3:0]                   own_valid;
  logic [3:0][XB_RSP_WIDTH-1:0] own_payload;
  logic [3:0]                   other_valid;
  logic [3:0][XB_RSP_WIDTH-1:0] other_payload;
  logic [3:0]                   record_ready;
  logic [3:0]                   record_first;
  logic [3:0]                   record_take;
  folded_a_t                    record_a [4];
  folded_b_t                    record_b [4];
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
    .region_reported  (engine_reported),
    .region_dropped   (engine_dropped),
    .frame_pending    (frame_pending),
    .fold_active      (fold_active),
    .fold_start       (fold_start),
    .fold_pass        (fold_pass),
    .records_done     (records_done),
    .regions_reported (regions_reported),
    .regions_dropped  (regions_dropped)
  );

  // Engines
  for (genvar e = 0; e < 4; e++) begin : g_engine
    ccl_merge_engine #(
      .ENGINE      (e),
      .FOLD_SLOTS  (FOLD_SLOTS),
      .MERGE_SLOTS (MERGE_SLOTS)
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
      .read_valid      (read_valid[e]),
      .read_op         (read_op[e]),
      .read_label      (read_label[e]),
      .read_tag        (read_tag[e]),
      .read_data       (read_data[e]),
      .read_ready      (read_ready[e]),
      .write_valid     (write_valid[e]),
      .write_op        (write_op[e]),
      .write_label     (write_label[e]),
      .write_data      (write_data[e]),
      .write_ready     (write_ready[e]),
      .own_valid       (own_valid[e]),
      .own_response    (xb_response_t'(own_payload[e])),
      .other_valid     (other_valid[e]),
      .other_response  (xb_response_t'(other_payload[e])),
      .record_ready    (record_ready[e]),
      .record_take     (record_take[e]),
      .record_a        (record_a[e]),
      .record_b        (record_b[e]),
      .region_reported (engine_reported[e]),
      .region_dropped  (engine_dropped[e])
    );
  end

  // Records to the formatter
  // The lowest engine with a record offers it and learns in the same cycle
  // whether the formatter takes it.
  folded_a_t offer_a;
  folded_b_t offer_b;

  always_comb begin
    record_first = '0;
    for (int e = 3; e >= 0; e--) begin
      if (record_ready[e]) begin
        record_first = 4'b0001 << e;
      end
    end
  end

  assign record_take = record_first & {4{rec_ready}};
  assign rec_valid = |record_ready;

  always_comb begin
    offer_a = '0;
    offer_b = '0;
    for (int e = 0; e < 4; e++) begin
      if (record_first[e]) begin
        offer_a = offer_a | record_a[e];
        offer_b = offer_b | record_b[e];
      end
    end
  end

  assign rec_area = offer_a.area;
  assign rec_xmin = offer_a.xmin;
  assign rec_sumx = offer_a.sumx;
  assign rec_ymin = offer_b.ymin;
  assign rec_ymax = offer_b.ymax;
  assign rec_xmax = {offer_b.xmax_high, offer_b.xmax_low};
  assign rec_sumy = offer_b.sumy;
  assign rec_seed = offer_b.seed;

  // Crossbar
  ccl_xbar u_xbar (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .read_valid        (read_valid),
    .read_op           (read_op),
    .read_label        (read_label),
    .read_tag          (read_tag),
    .read_data         (read_data),
    .read_ready        (read_ready),
    .write_valid       (write_valid),
    .write_op          (write_op),
    .write_label       (write_label),
    .write_data        (write_data),
    .write_ready       (write_ready),
    .own_valid         (own_valid),
    .own_payload       (own_payload),
    .other_valid       (other_valid),
    .other_payload     (other_payload),
    .table_req_valid   (xb_req_valid),
    .table_req_payload (xb_req_payload),
    .table_req_ready   (xb_req_ready),
    .table_rsp_valid   (xb_rsp_valid),
    .table_rsp_payload (xb_rsp_payload)
  );

endmodule
