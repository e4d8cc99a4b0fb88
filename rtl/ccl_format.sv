// Output formatter. Region records from the fold are held one at a time in a
// record buffer and sent as two beats through the output register slice; the
// frame summary follows once the fold has sent its last record. The port's
// tready drives only the slice's load enable and the buffer's pop, so each
// beat leaves exactly once whatever tready does.

module ccl_format (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [21:0] rec_area,
  input  logic [10:0] rec_xmin,
  input  logic [10:0] rec_xmax,
  input  logic [9:0]  rec_ymin,
  input  logic [9:0]  rec_ymax,
  input  logic [30:0] rec_sumx,
  input  logic [29:0] rec_sumy,
  input  logic        rec_seed,
  input  logic        records_done,

  input  logic [15:0] frame_number,
  input  logic [10:0] line_count,
  input  logic [10:0] regions_reported,
  input  logic [10:0] regions_dropped,
  input  logic [10:0] labels_used,
  input  logic        early_end,
  input  logic [15:0] unlabeled_runs,
  input  logic [10:0] short_lines,
  input  logic [10:0] long_lines,
  input  logic [15:0] discarded_beats,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  output logic        frame_done
);

  logic        gated_clk;
  logic        clock_enable;
  logic        buffer_valid;
  logic        buffer_summary;
  logic        buffer_beat;
  logic [63:0] buffer_word0;
  logic [63:0] buffer_word1;
  logic        summary_pending;
  logic        slice_load;
  logic        slice_free;
  logic        summary_sent;

  // Gated clock
  // The clock also runs in reset, because a simulator applies an asynchronous
  // reset only on its edge and a reset that is low from power-up has none.
  assign clock_enable = rec_valid | records_done | summary_pending | buffer_valid | m_axis_tvalid | ~rst_n;

  ccl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Slice control
  assign slice_free = ~m_axis_tvalid | m_axis_tready;
  assign slice_load = slice_free & buffer_valid;
  assign rec_ready = ~buffer_valid & ~summary_pending;
  assign summary_sent = m_axis_tvalid & m_axis_tready & m_axis_tuser & m_axis_tlast;

  // Record buffer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_summary <= 1'b0;
      buffer_beat <= 1'b0;
      summary_pending <= 1'b0;
    end else begin
      if (records_done) begin
        summary_pending <= 1'b1;
      end

      if (slice_load) begin
        buffer_beat <= ~buffer_beat;
        if (buffer_beat) begin
          buffer_valid <= 1'b0;
        end
      end else if (!buffer_valid && rec_valid && !summary_pending) begin
        buffer_valid <= 1'b1;
        buffer_summary <= 1'b0;
      end else if (!buffer_valid && summary_pending && !records_done) begin
        buffer_valid <= 1'b1;
        buffer_summary <= 1'b1;
        summary_pending <= 1'b0;
      end
    end
  end

  // Buffer words
  always_ff @(posedge gated_clk) begin
    if (!buffer_valid && rec_valid && !summary_pending) begin
      buffer_word0 <= {rec_ymax, rec_ymin, rec_xmax, rec_xmin, rec_area};
      buffer_word1 <= {2'b00, rec_seed, rec_sumy, rec_sumx};
    end else if (!buffer_valid && summary_pending && !records_done) begin
      buffer_word0 <= {3'b000, early_end, labels_used, regions_dropped, regions_reported, line_count, frame_number};
      buffer_word1 <= {10'd0, discarded_beats, long_lines, short_lines, unlabeled_runs};
    end
  end

  // Output slice
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (slice_free) begin
      m_axis_tvalid <= buffer_valid;
      m_axis_tlast <= buffer_beat;
      m_axis_tuser <= buffer_summary;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slice_load) begin
      m_axis_tdata <= buffer_beat ? buffer_word1 : buffer_word0;
    end
  end

  // Frame end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= summary_sent;
    end
  end

endmodule
