// Labeling PE of one 512-column strip. Each PE cycle brings one pixel, which
// takes its label in one cycle from a window of the previous row's labels read
// ahead from the row buffer. Labels go back to the row buffer eight columns
// late, each run sends one update to the record table when it ends, and
// equivalences go into the merge queue with the one merge per line at the
// right strip boundary.

module ccl_pe
  import ccl_pkg::*;
#(
  parameter int STRIP = 0,
  parameter int QUEUE_DEPTH = ccl_pkg::MERGE_QUEUE_DEPTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // PE stream
  input  logic                    pe_valid,
  input  logic [8:0]              pe_col,
  input  logic [9:0]              pe_line,
  input  logic                    pe_first_line,
  input  logic [3:0]              pe_fg,
  input  logic [3:0]              pe_seed,
  input  logic [3:0]              pe_next_fg,
  input  logic                    pe_line_end,
  input  logic                    pe_frame_start,
  input  logic                    pe_last_line,

  // Row buffer
  output logic                    rb_wr_en,
  output logic [8:0]              rb_wr_addr,
  output logic [7:0]              rb_wr_data,
  output logic                    rb_rd_en,
  output logic [8:0]              rb_rd_addr,
  input  logic [7:0]              rb_rd_data,

  // Strip boundary
  output logic [7:0]              first_cur,
  output logic [7:0]              first_prev,
  input  logic [7:0]              nbr_first_cur,
  input  logic [7:0]              nbr_first_prev,

  // Run update
  output logic                    upd_valid,
  output logic                    upd_new,
  output logic [7:0]              upd_label,
  output logic [9:0]              upd_parent,
  output logic [9:0]              upd_line,
  output logic [9:0]              upd_area,
  output logic [17:0]             upd_sumx,
  output logic [18:0]             upd_sumy,
  output logic [8:0]              upd_xmin,
  output logic [8:0]              upd_xmax,
  output logic                    upd_seed,

  // Merge queue
  output logic                    mq_valid,
  output logic [9:0]              mq_anchor,
  output logic [9:0]              mq_other,
  input  logic                    mq_pop,

  // Status
  output logic                    stall_request,
  output logic [8:0]              labels_used,
  output logic [15:0]             unlabeled_runs,
  output logic                    line_done,
  output logic [5:0]              queue_high_water,

  // Crossbar port of the table
  input  logic                    xb_req_valid,
  input  logic [XB_REQ_WIDTH-1:0] xb_req_payload,
  output logic                    xb_req_ready,
  output logic                    xb_rsp_valid,
  output logic [XB_RSP_WIDTH-1:0] xb_rsp_payload,
  output logic                    table_idle
);

  localparam logic [1:0] STRIP_ID = 2'(STRIP);
  localparam logic [1:0] NEIGHBOR_ID = 2'(STRIP + 1);

  logic       pipe_clk;
  logic       pipe_enable;

  // Input stage
  logic       cycle_valid;
  logic [8:0] column;
  logic [9:0] line;
  logic       first_line;
  logic       foreground;
  logic       seed;
  logic       next_foreground;
  logic       line_end;
  logic       left_open;
  logic       above_open;
  logic       right_open;
  logic       frame_start;

  // Window
  logic       head_valid;
  logic [7:0] head_label;
  logic       head_nonzero;
  logic [7:0] above_left;
  logic [7:0] above;
  logic [7:0] above_right;
  logic       above_left_nonzero;
  logic       above_nonzero;
  logic       above_right_nonzero;

  // Label choice
  logic       run_first;
  logic       run_continues;
  logic       run_last;
  logic [7:0] pixel_label;
  logic       adopt;
  logic       merge_valid;
  logic [7:0] merge_anchor;
  logic [7:0] merge_other;
  logic [7:0] run_label;
  logic       run_new;
  logic       run_unlabeled;
  logic       run_anchored;
  logic [7:0] run_anchor;
  logic       run_end;

  // Merges
  logic       inline_valid;
  logic [7:0] inline_anchor;
  logic [7:0] inline_other;
  logic [3:0] settle_count;
  logic       settling;
  logic [7:0] last_cur;
  logic [7:0] last_prev;
  logic       boundary_link;
  logic [7:0] boundary_left;
  logic [7:0] boundary_right;
  logic       hold_valid;
  logic [7:0] hold_anchor;
  logic [7:0] hold_other;
  logic       hold_push;
  logic       queue_push;
  logic [7:0] queue_anchor;
  logic [7:0] queue_other;
  logic [7:0] head_anchor;
  logic [7:0] head_other;
  logic       head_neighbor;
  logic       queue_full;
  logic       after_line_end;

  // Pipeline clock gate
  // Every flop on pipe_clk changes only on a PE cycle in the input or decision
  // stage, or while one of the single-cycle strobes below falls back to zero.
  assign pipe_enable = pe_valid
                     | cycle_valid
                     | rb_wr_en
                     | run_end
                     | inline_valid
                     | hold_valid
                     | ~rst_n;

  ccl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Input stage
  // The neighbor masks are decoded here so the label choice sees them as flops.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_valid <= 1'b0;
    end else begin
      cycle_valid <= pe_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    column <= pe_col;
    line <= pe_line;
    first_line <= pe_first_line;
    foreground <= pe_fg[STRIP];
    seed <= pe_seed[STRIP] & pe_fg[STRIP];
    next_foreground <= pe_next_fg[STRIP];
    line_end <= pe_line_end;
    left_open <= (pe_col != 9'd0) & ~pe_first_line;
    above_open <= ~pe_first_line;
    right_open <= ~pe_line_end & ~pe_first_line;
  end

  assign frame_start = pe_valid & pe_frame_start;

  // Previous-row window
  ccl_row_prefetch u_row_prefetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .rb_rd_en     (rb_rd_en),
    .rb_rd_addr   (rb_rd_addr),
    .rb_rd_data   (rb_rd_data),
    .pop          (cycle_valid),
    .head_valid   (head_valid),
    .head_label   (head_label),
    .head_nonzero (head_nonzero)
  );

  always_ff @(posedge pipe_clk) begin
    if (cycle_valid) begin
      above_left <= above;
      above <= above_right;
      above_right <= head_label;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_left_nonzero <= 1'b0;
      above_nonzero <= 1'b0;
      above_right_nonzero <= 1'b0;
    end else if (cycle_valid) begin
      above_left_nonzero <= above_nonzero;
      above_nonzero <= above_right_nonzero;
      above_right_nonzero <= head_nonzero;
    end
  end

  // Label choice
  ccl_label_choice u_label_choice (
    .clk             (pipe_clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .cycle_valid     (cycle_valid),
    .foreground      (foreground),
    .next_foreground (next_foreground),
    .above_left_set  (above_left_nonzero & left_open),
    .above_set       (above_nonzero & above_open),
    .above_right_set (above_right_nonzero & right_open),
    .above_left      (above_left),
    .above           (above),
    .above_right     (above_right),
    .run_first       (run_first),
    .run_continues   (run_continues),
    .run_last        (run_last),
    .pixel_label     (pixel_label),
    .adopt           (adopt),
    .merge_valid     (merge_valid),
    .merge_anchor    (merge_anchor),
    .merge_other     (merge_other),
    .run_label       (run_label),
    .run_new         (run_new),
    .run_unlabeled   (run_unlabeled),
    .run_anchored    (run_anchored),
    .run_anchor      (run_anchor),
    .labels_used     (labels_used)
  );

  // Row-buffer write
  ccl_row_writer u_row_writer (
    .clk           (pipe_clk),
    .rst_n         (rst_n),
    .cycle_valid   (cycle_valid),
    .column        (column),
    .first_line    (first_line),
    .line_end      (line_end),
    .foreground    (foreground),
    .run_continues (run_continues),
    .pixel_label   (pixel_label),
    .adopt         (adopt),
    .adopt_label   (above_right),
    .rb_wr_en      (rb_wr_en),
    .rb_wr_addr    (rb_wr_addr),
    .rb_wr_data    (rb_wr_data),
    .first_cur     (first_cur),
    .first_prev    (first_prev),
    .last_cur      (last_cur),
    .last_prev     (last_prev)
  );

  // Run update
  // The run state and sums hold still in the cycle after the last pixel,
  // because the next run can start two PE cycles later at the earliest.
  ccl_run_accumulator u_run_accumulator (
    .clk           (pipe_clk),
    .rst_n         (rst_n),
    .run_first     (run_first),
    .run_continues (run_continues),
    .column        (column),
    .line          (line),
    .seed          (seed),
    .area          (upd_area),
    .sum_x         (upd_sumx),
    .sum_y         (upd_sumy),
    .x_min         (upd_xmin),
    .x_max         (upd_xmax),
    .seed_any      (upd_seed),
    .run_line      (upd_line)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_end <= 1'b0;
    end else begin
      run_end <= run_last;
    end
  end

  assign upd_valid = run_end & ~run_unlabeled;
  assign upd_new = run_new;
  assign upd_label = run_label;
  assign upd_parent = (run_new & run_anchored) ? {STRIP_ID, run_anchor} : 10'd0;

  // Unlabeled runs in this frame
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      unlabeled_runs <= '0;
    end else if (frame_start) begin
      unlabeled_runs <= '0;
    end else if (run_end && run_unlabeled && unlabeled_runs != 16'hFFFF) begin
      unlabeled_runs <= unlabeled_runs + 16'd1;
    end
  end

  // In-line merge requests
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      inline_valid <= 1'b0;
    end else begin
      inline_valid <= merge_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (merge_valid) begin
      inline_anchor <= merge_anchor;
      inline_other <= merge_other;
    end
  end

  // Record settling after a line end
  // The last runs of a line are written by the table within five cycles of
  // the line end. Merges that name those records wait until the count expires.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (cycle_valid && line_end) begin
      settle_count <= 4'd8;
    end else if (settling) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign settling = settle_count != 4'd0;

  // Boundary merge with the strip on the right
  assign boundary_link = ((last_cur != 8'd0) && (nbr_first_cur != 8'd0))
                       || ((last_cur != 8'd0) && (nbr_first_prev != 8'd0))
                       || ((last_prev != 8'd0) && (nbr_first_cur != 8'd0));
  assign boundary_left = (last_cur != 8'd0) ? last_cur : last_prev;
  assign boundary_right = (nbr_first_cur != 8'd0) ? nbr_first_cur : nbr_first_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (settle_count == 4'd1 && boundary_link) begin
      hold_valid <= 1'b1;
    end else if (hold_push) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (settle_count == 4'd1) begin
      hold_anchor <= boundary_left;
      hold_other <= boundary_right;
    end
  end

  // Queue write port
  // An in-line merge always has the port. It never comes two cycles in a row,
  // so a waiting boundary merge gets in within two cycles.
  assign hold_push = hold_valid & ~inline_valid & ~queue_full;
  assign queue_push = inline_valid | hold_push;
  assign queue_anchor = inline_valid ? inline_anchor : hold_anchor;
  assign queue_other = inline_valid ? inline_other : hold_other;

  ccl_merge_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_merge_queue (
    .clk           (clk),
    .storage_clk   (pipe_clk),
    .rst_n         (rst_n),
    .push          (queue_push),
    .push_anchor   (queue_anchor),
    .push_other    (queue_other),
    .push_neighbor (~inline_valid),
    .settling      (settling),
    .holding       (hold_valid),
    .full          (queue_full),
    .pop           (mq_pop),
    .head_valid    (mq_valid),
    .head_anchor   (head_anchor),
    .head_other    (head_other),
    .head_neighbor (head_neighbor),
    .stall_request (stall_request),
    .high_water    (queue_high_water)
  );

  assign mq_anchor = {STRIP_ID, head_anchor};
  assign mq_other = {head_neighbor ? NEIGHBOR_ID : STRIP_ID, head_other};

  // Line done
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      after_line_end <= 1'b1;
    end else if (cycle_valid) begin
      after_line_end <= line_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done <= 1'b1;
    end else begin
      line_done <= after_line_end & ~pe_valid & ~cycle_valid & ~settling & ~hold_valid;
    end
  end

  // Record table
  ccl_table #(
    .STRIP (STRIP)
  ) u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .upd_valid      (upd_valid),
    .upd_new        (upd_new),
    .upd_label      (upd_label),
    .upd_parent     (upd_parent),
    .upd_line       (upd_line),
    .upd_area       (upd_area),
    .upd_sumx       (upd_sumx),
    .upd_sumy       (upd_sumy),
    .upd_xmin       (upd_xmin),
    .upd_xmax       (upd_xmax),
    .upd_seed       (upd_seed),
    .xb_req_valid   (xb_req_valid),
    .xb_req_payload (xb_req_payload),
    .xb_req_ready   (xb_req_ready),
    .xb_rsp_valid   (xb_rsp_valid),
    .xb_rsp_payload (xb_rsp_payload),
    .table_idle     (table_idle)
  );

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cycle_valid && line_end && pe_valid))
        else $error("ccl_pe %0d: PE cycle right after a line end", STRIP);
      assert (!cycle_valid || head_valid)
        else $error("ccl_pe %0d: previous-row window ran dry", STRIP);
      assert (!(settle_count == 4'd1 && boundary_link && hold_valid))
        else $error("ccl_pe %0d: boundary merge overwritten before it was queued", STRIP);
      assert (!upd_valid || upd_label != 8'd0)
        else $error("ccl_pe %0d: update for label 0", STRIP);
      assert (!inline_valid || (inline_anchor != 8'd0 && inline_other != 8'd0))
        else $error("ccl_pe %0d: merge names label 0", STRIP);
    end
  end

endmodule
