// Output formatter. Region records from the fold wait in a ring of six record
// buffers and leave as two beats each through the output register slice; the
// frame summary follows once the fold has sent its last record. Six buffers
// hold enough beats to cover the crossbar round trip of an engine that
// restarts its scan after a held sink.
// The port's tready drives only the slice's load enable and the buffers' pop,
// so each beat leaves exactly once whatever tready does.

module ccl_format #(
  parameter int DEPTH = 6
) (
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
  localparam int POINTER_WIDTH = (DEPTH > 2) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0]         buffer_valid;
  logic [DEPTH-1:0]         buffer_summary;
  logic [63:0]              buffer_word0 [DEPTH];
  logic [63:0]              buffer_word1 [DEPTH];
  logic [POINTER_WIDTH-1:0] fill_side;
  logic [POINTER_WIDTH-1:0] send_side;
  logic        send_beat;
  logic        summary_pending;
  logic        record_load;
  logic        summary_load;
  logic        slice_load;
  logic        slice_free;
  logic        summary_sent;

  // Gated clock
  // The clock also runs in reset, because a simulator applies an asynchronous
  // reset only on its edge and a reset that is low from power-up has none.
  assign clock_enable = rec_valid | records_done | summary_pending | (|buffer_valid) | m_axis_tvalid | ~rst_n;

  ccl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Buffer control
  // The ready comes from flops alone, so that the fold sees no path from
  // m_axis_tready.
  assign rec_ready = ~buffer_valid[fill_side];
  assign record_load = rec_valid & rec_ready;
  assign summary_load = ~buffer_valid[fill_side] & summary_pending & ~records_done;
  assign slice_free = ~m_axis_tvalid | m_axis_tready;
  assign slice_load = slice_free & buffer_valid[send_side];
  assign summary_sent = m_axis_tvalid & m_axis_tready & m_axis_tuser & m_axis_tlast;

  function automatic logic [POINTER_WIDTH-1:0] next_side(input logic [POINTER_WIDTH-1:0] side);
    return (side == POINTER_WIDTH'(DEPTH - 1)) ? '0 : side + 1'b1;
  endfunction

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_summary <= '0;
      fill_side <= '0;
      send_side <= '0;
      send_beat <= 1'b0;
      summary_pending <= 1'b0;
    end else begin
      if (records_done) begin
        summary_pending <= 1'b1;
      end

      // Fill
      if (record_load | summary_load) begin
        buffer_valid[fill_side] <= 1'b1;
        buffer_summary[fill_side] <= summary_load;
        fill_side <= next_side(fill_side);
      end
      if (summary_load) begin
        summary_pending <= 1'b0;
      end

      // Send
      if (slice_load) begin
        send_beat <= ~send_beat;
        if (send_beat) begin
          buffer_valid[send_side] <= 1'b0;
          send_side <= next_side(send_side);
        end
      end
    end
  end

  // Buffer words
  always_ff @(posedge gated_clk) begin
    if (record_load) begin
      buffer_word0[fill_side] <= {rec_ymax, rec_ymin, rec_xmax, rec_xmin, rec_area};
      buffer_word1[fill_side] <= {2'b00, rec_seed, rec_sumy, rec_sumx};
    end else if (summary_load) begin
      buffer_word0[fill_side] <= {3'b000, early_end, labels_used, regions_dropped, regions_reported, line_count, frame_number};
      buffer_word1[fill_side] <= {10'd0, discarded_beats, long_lines, short_lines, unlabeled_runs};
    end
  end

  // Output slice
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (slice_free) begin
      m_axis_tvalid <= buffer_valid[send_side];
      m_axis_tlast <= send_beat;
      m_axis_tuser <= buffer_summary[send_side];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slice_load) begin
      m_axis_tdata <= send_beat ? buffer_word1[send_side] : buffer_word0[send_side];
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
