// End-of-frame fold control: start condition, pass sequence and region counts

module ccl_fold (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_end,
  input  logic [3:0]  line_done,
  input  logic [3:0]  table_idle,
  input  logic [3:0]  queue_valid,
  input  logic [3:0]  engine_idle,
  input  logic [3:0]  engine_done,
  input  logic [3:0]  region_reported,
  input  logic [3:0]  region_dropped,

  output logic        frame_pending,
  output logic        fold_active,
  output logic        fold_start,
  output logic [1:0]  fold_pass,
  output logic        records_done,
  output logic [10:0] regions_reported,
  output logic [10:0] regions_dropped
);

  logic       ready_to_fold;
  logic [3:0] done_mask;
  logic       pass_complete;

  // The last boundary merge of the frame can still be waiting in a PE or
  // linking in an engine when frame_end arrives, so every PE, queue and
  // engine must be quiet before the first pass.
  assign ready_to_fold = frame_pending
                       & ~fold_active
                       & (&line_done)
                       & (&table_idle)
                       & ~(|queue_valid)
                       & (&engine_idle);

  assign pass_complete = fold_active & ~fold_start & ((done_mask | engine_done) == 4'b1111);

  function automatic logic [10:0] count_ones(input logic [3:0] bits);
    return 11'(bits[0]) + 11'(bits[1]) + 11'(bits[2]) + 11'(bits[3]);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      fold_active <= 1'b0;
      fold_start <= 1'b0;
      fold_pass <= 2'd1;
      done_mask <= 4'd0;
      records_done <= 1'b0;
      regions_reported <= 11'd0;
      regions_dropped <= 11'd0;
    end else begin
      fold_start <= 1'b0;
      records_done <= 1'b0;

      if (frame_end) begin
        frame_pending <= 1'b1;
      end

      // Pass sequence
      if (ready_to_fold) begin
        frame_pending <= 1'b0;
        fold_active <= 1'b1;
        fold_start <= 1'b1;
        fold_pass <= 2'd1;
        done_mask <= 4'd0;
      end else if (pass_complete) begin
        done_mask <= 4'd0;
        if (fold_pass == 2'd3) begin
          fold_active <= 1'b0;
          records_done <= 1'b1;
        end else begin
          fold_start <= 1'b1;
          fold_pass <= fold_pass + 2'd1;
        end
      end else begin
        done_mask <= done_mask | engine_done;
      end

      // Region counts
      if (ready_to_fold) begin
        regions_reported <= 11'd0;
        regions_dropped <= 11'd0;
      end else begin
        regions_reported <= regions_reported + count_ones(region_reported);
        regions_dropped <= regions_dropped + count_ones(region_dropped);
      end
    end
  end

endmodule
