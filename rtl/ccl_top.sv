// Baikal-CCL connected-component labelling engine
module ccl_top
  import ccl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam int QUEUE_DEPTH = MERGE_QUEUE_DEPTH;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic apb_core_rst_n;

  ccl_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ccl_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_core_rst_n)
  );

  // Registers and crossings
  logic [7:0]  apb_grow_threshold;
  logic [7:0]  apb_seed_threshold;
  logic [21:0] apb_min_area;
  logic [10:0] apb_frame_lines;
  logic        status_cfg_valid;
  logic        status_fold_busy;
  logic [15:0] status_frame_count;
  logic [10:0] status_regions;
  logic [10:0] status_labels_used;
  logic [10:0] status_short_lines;
  logic [10:0] status_long_lines;
  logic [23:0] status_queue_high_water;
  logic [31:0] status_stall_cycles;
  logic        cfg_valid;
  logic [7:0]  cfg_grow;
  logic [7:0]  cfg_seed;
  logic [21:0] cfg_min_area;
  logic [10:0] cfg_frame_lines;

  ccl_regs u_regs (
    .apb_clk                 (apb_clk),
    .apb_rst_n               (apb_core_rst_n),
    .scan_en                 (scan_en),
    .apb_psel                (apb_psel),
    .apb_penable             (apb_penable),
    .apb_pwrite              (apb_pwrite),
    .apb_paddr               (apb_paddr),
    .apb_pwdata              (apb_pwdata),
    .apb_prdata              (apb_prdata),
    .apb_pready              (apb_pready),
    .apb_pslverr             (apb_pslverr),
    .grow_threshold          (apb_grow_threshold),
    .seed_threshold          (apb_seed_threshold),
    .min_area                (apb_min_area),
    .frame_lines             (apb_frame_lines),
    .status_cfg_valid        (status_cfg_valid),
    .status_fold_busy        (status_fold_busy),
    .status_frame_count      (status_frame_count),
    .status_regions          (status_regions),
    .status_labels_used      (status_labels_used),
    .status_short_lines      (status_short_lines),
    .status_long_lines       (status_long_lines),
    .status_queue_high_water (status_queue_high_water),
    .status_stall_cycles     (status_stall_cycles)
  );

  // Sequencer and taps
  logic        tap_valid;
  logic [31:0] tap_data;
  logic        tap_last;
  logic        tap_user;
  logic [7:0]  tap_grow;
  logic [7:0]  tap_seed;
  logic        tap_pop;
  logic [3:0]  head_valid;
  logic [3:0][3:0] head;
  logic [3:0]  second_valid;
  logic [3:0][3:0] second;
  logic [3:0][3:0] fill;
  logic [3:0]  head_fg;
  logic [3:0]  head_seed;
  logic [3:0]  second_fg;
  logic        pe_stall;
  logic        pe_valid;
  logic [8:0]  pe_col;
  logic [9:0]  pe_line;
  logic        pe_first_line;
  logic [3:0]  pe_fg;
  logic [3:0]  pe_seed;
  logic [3:0]  pe_next_fg;
  logic        pe_line_end;
  logic        pe_frame_start;
  logic        pe_last_line;
  logic        frame_done;
  logic        frame_end;
  logic        fold_busy;
  logic [21:0] frame_min_area;
  logic [10:0] frame_lines;
  logic [15:0] frame_number;
  logic [10:0] line_count;
  logic [10:0] short_lines;
  logic [10:0] long_lines;
  logic        early_end;
  logic [15:0] discarded_beats;
  logic [31:0] stall_cycles;

  for (genvar k = 0; k < 4; k++) begin : u_tap
    ccl_tap u_tap (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .in_valid     (tap_valid),
      .in_pixel     (tap_data[8*k +: 8]),
      .in_last      (tap_last),
      .in_user      (tap_user),
      .cfg_grow     (tap_grow),
      .cfg_seed     (tap_seed),
      .pop          (tap_pop),
      .head_valid   (head_valid[k]),
      .head         (head[k]),
      .second_valid (second_valid[k]),
      .second       (second[k]),
      .fill         (fill[k])
    );

    assign head_fg[k] = head[k][0];
    assign head_seed[k] = head[k][1];
    assign second_fg[k] = second[k][0];
  end

  ccl_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (s_axis_tready),
    .cfg_valid       (cfg_valid),
    .cfg_grow        (cfg_grow),
    .cfg_seed        (cfg_seed),
    .cfg_min_area    (cfg_min_area),
    .cfg_frame_lines (cfg_frame_lines),
    .tap_valid       (tap_valid),
    .tap_data        (tap_data),
    .tap_last        (tap_last),
    .tap_user        (tap_user),
    .tap_grow        (tap_grow),
    .tap_seed        (tap_seed),
    .tap_pop         (tap_pop),
    .head_valid      (head_valid[0]),
    .head_user       (head[0][3]),
    .head_last       (head[0][2]),
    .head_fg         (head_fg),
    .head_seed       (head_seed),
    .second_valid    (second_valid[0]),
    .second_user     (second[0][3]),
    .second_fg       (second_fg),
    .fill            (fill[0]),
    .pe_stall        (pe_stall),
    .pe_valid        (pe_valid),
    .pe_col          (pe_col),
    .pe_line         (pe_line),
    .pe_first_line   (pe_first_line),
    .pe_fg           (pe_fg),
    .pe_seed         (pe_seed),
    .pe_next_fg      (pe_next_fg),
    .pe_line_end     (pe_line_end),
    .pe_frame_start  (pe_frame_start),
    .pe_last_line    (pe_last_line),
    .frame_done      (frame_done),
    .frame_end       (frame_end),
    .fold_busy       (fold_busy),
    .frame_min_area  (frame_min_area),
    .frame_lines     (frame_lines),
    .frame_number    (frame_number),
    .line_count      (line_count),
    .short_lines     (short_lines),
    .long_lines      (long_lines),
    .early_end       (early_end),
    .discarded_beats (discarded_beats),
    .stall_cycles    (stall_cycles)
  );

  // Labelling PEs with their tables
  logic [3:0]                   rb_wr_en;
  logic [3:0][8:0]              rb_wr_addr;
  logic [3:0][7:0]              rb_wr_data;
  logic [3:0]                   rb_rd_en;
  logic [3:0][8:0]              rb_rd_addr;
  logic [31:0]                  rb_rd_data;
  logic [3:0][7:0]              first_cur;
  logic [3:0][7:0]              first_prev;
  logic [4:0][7:0]              nbr_first_cur;
  logic [4:0][7:0]              nbr_first_prev;
  logic [3:0]                   mq_valid;
  logic [3:0][9:0]              mq_anchor;
  logic [3:0][9:0]              mq_other;
  logic [3:0]                   mq_pop;
  logic [3:0]                   stall_request;
  logic [3:0][8:0]              labels_used;
  logic [3:0][15:0]             unlabeled_runs;
  logic [3:0]                   line_done;
  logic [3:0][5:0]              queue_high_water;
  logic [3:0]                   xb_req_valid;
  logic [3:0][XB_REQ_WIDTH-1:0] xb_req_payload;
  logic [3:0]                   xb_req_ready;
  logic [3:0]                   xb_rsp_valid;
  logic [3:0][XB_RSP_WIDTH-1:0] xb_rsp_payload;
  logic [3:0]                   table_idle;

  // Strip 3 has no right-hand neighbour
  assign nbr_first_cur[4] = 8'd0;
  assign nbr_first_prev[4] = 8'd0;

  for (genvar k = 0; k < 4; k++) begin : u_pe
    assign nbr_first_cur[k] = first_cur[k];
    assign nbr_first_prev[k] = first_prev[k];

    ccl_pe #(
      .STRIP       (k),
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_pe (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .pe_valid         (pe_valid),
      .pe_col           (pe_col),
      .pe_line          (pe_line),
      .pe_first_line    (pe_first_line),
      .pe_fg            (pe_fg),
      .pe_seed          (pe_seed),
      .pe_next_fg       (pe_next_fg),
      .pe_line_end      (pe_line_end),
      .pe_frame_start   (pe_frame_start),
      .pe_last_line     (pe_last_line),
      .rb_wr_en         (rb_wr_en[k]),
      .rb_wr_addr       (rb_wr_addr[k]),
      .rb_wr_data       (rb_wr_data[k]),
      .rb_rd_en         (rb_rd_en[k]),
      .rb_rd_addr       (rb_rd_addr[k]),
      .rb_rd_data       (rb_rd_data[8*k +: 8]),
      .first_cur        (first_cur[k]),
      .first_prev       (first_prev[k]),
      .nbr_first_cur    (nbr_first_cur[k+1]),
      .nbr_first_prev   (nbr_first_prev[k+1]),
      .upd_valid        (),
      .upd_new          (),
      .upd_label        (),
      .upd_parent       (),
      .upd_line         (),
      .upd_area         (),
      .upd_sumx         (),
      .upd_sumy         (),
      .upd_xmin         (),
      .upd_xmax         (),
      .upd_seed         (),
      .mq_valid         (mq_valid[k]),
      .mq_anchor        (mq_anchor[k]),
      .mq_other         (mq_other[k]),
      .mq_pop           (mq_pop[k]),
      .stall_request    (stall_request[k]),
      .labels_used      (labels_used[k]),
      .unlabeled_runs   (unlabeled_runs[k]),
      .line_done        (line_done[k]),
      .queue_high_water (queue_high_water[k]),
      .xb_req_valid     (xb_req_valid[k]),
      .xb_req_payload   (xb_req_payload[k]),
      .xb_req_ready     (xb_req_ready[k]),
      .xb_rsp_valid     (xb_rsp_valid[k]),
      .xb_rsp_payload   (xb_rsp_payload[k]),
      .table_idle       (table_idle[k])
    );
  end

  assign pe_stall = |stall_request;

  // Row buffer, addressed by strip 0 for all four strips in lockstep
  ccl_sram_2p512x32 u_row_buffer (
    .clk           (clk),
    .write_enable  (rb_wr_en[0]),
    .write_address (rb_wr_addr[0]),
    .write_data    (rb_wr_data),
    .byte_enable   (4'hF),
    .read_enable   (rb_rd_en[0]),
    .read_address  (rb_rd_addr[0]),
    .read_data     (rb_rd_data)
  );

  // Merge unit and fold
  logic        rec_valid;
  logic        rec_ready;
  logic [21:0] rec_area;
  logic [10:0] rec_xmin;
  logic [10:0] rec_xmax;
  logic [9:0]  rec_ymin;
  logic [9:0]  rec_ymax;
  logic [30:0] rec_sumx;
  logic [29:0] rec_sumy;
  logic        rec_seed;
  logic        records_done;
  logic [10:0] regions_reported;
  logic [10:0] regions_dropped;
  logic        merge_fold_busy;

  ccl_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .mq_valid         (mq_valid),
    .mq_anchor        (mq_anchor),
    .mq_other         (mq_other),
    .mq_pop           (mq_pop),
    .frame_end        (frame_end),
    .line_done        (line_done),
    .table_idle       (table_idle),
    .labels_used      (labels_used),
    .frame_min_area   (frame_min_area),
    .xb_req_valid     (xb_req_valid),
    .xb_req_payload   (xb_req_payload),
    .xb_req_ready     (xb_req_ready),
    .xb_rsp_valid     (xb_rsp_valid),
    .xb_rsp_payload   (xb_rsp_payload),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_area         (rec_area),
    .rec_xmin         (rec_xmin),
    .rec_xmax         (rec_xmax),
    .rec_ymin         (rec_ymin),
    .rec_ymax         (rec_ymax),
    .rec_sumx         (rec_sumx),
    .rec_sumy         (rec_sumy),
    .rec_seed         (rec_seed),
    .records_done     (records_done),
    .regions_reported (regions_reported),
    .regions_dropped  (regions_dropped),
    .fold_busy        (merge_fold_busy)
  );

  // Frame summary totals
  logic [10:0] labels_used_total;
  logic [17:0] unlabeled_sum;
  logic [15:0] unlabeled_total;

  assign labels_used_total = 11'(labels_used[0]) + 11'(labels_used[1]) + 11'(labels_used[2]) + 11'(labels_used[3]);
  assign unlabeled_sum = 18'(unlabeled_runs[0]) + 18'(unlabeled_runs[1]) + 18'(unlabeled_runs[2]) + 18'(unlabeled_runs[3]);
  assign unlabeled_total = unlabeled_sum[17:16] != 2'd0 ? 16'hFFFF : unlabeled_sum[15:0];

  ccl_format u_format (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_area         (rec_area),
    .rec_xmin         (rec_xmin),
    .rec_xmax         (rec_xmax),
    .rec_ymin         (rec_ymin),
    .rec_ymax         (rec_ymax),
    .rec_sumx         (rec_sumx),
    .rec_sumy         (rec_sumy),
    .rec_seed         (rec_seed),
    .records_done     (records_done),
    .frame_number     (frame_number),
    .line_count       (line_count),
    .regions_reported (regions_reported),
    .regions_dropped  (regions_dropped),
    .labels_used      (labels_used_total),
    .early_end        (early_end),
    .unlabeled_runs   (unlabeled_total),
    .short_lines      (short_lines),
    .long_lines       (long_lines),
    .discarded_beats  (discarded_beats),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (m_axis_tready),
    .frame_done       (frame_done)
  );

  ccl_cdc u_cdc (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .apb_clk                 (apb_clk),
    .apb_rst_n               (apb_core_rst_n),
    .apb_grow_threshold      (apb_grow_threshold),
    .apb_seed_threshold      (apb_seed_threshold),
    .apb_min_area            (apb_min_area),
    .apb_frame_lines         (apb_frame_lines),
    .cfg_valid               (cfg_valid),
    .cfg_grow                (cfg_grow),
    .cfg_seed                (cfg_seed),
    .cfg_min_area            (cfg_min_area),
    .cfg_frame_lines         (cfg_frame_lines),
    .fold_busy               (fold_busy),
    .frame_done              (frame_done),
    .regions_reported        (regions_reported),
    .labels_used             (labels_used_total),
    .short_lines             (short_lines),
    .long_lines              (long_lines),
    .queue_high_water        (queue_high_water),
    .stall_cycles            (stall_cycles),
    .status_cfg_valid        (status_cfg_valid),
    .status_fold_busy        (status_fold_busy),
    .status_frame_count      (status_frame_count),
    .status_regions          (status_regions),
    .status_labels_used      (status_labels_used),
    .status_short_lines      (status_short_lines),
    .status_long_lines       (status_long_lines),
    .status_queue_high_water (status_queue_high_water),
    .status_stall_cycles     (status_stall_cycles)
  );

endmodule
