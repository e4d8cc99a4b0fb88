// Label choice and label allocator of one strip. A run takes the first labeled
// neighbor above its first pixel, else a new label, else it stays unlabeled.
// A run that has no anchor yet takes the first upper label it meets: a new
// label within its first eight columns is given back and replaced, later it is
// kept with that label as parent, and an unlabeled run takes it at any column.
// Every other upper label met raises a merge with the anchor.

module ccl_label_choice (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       frame_start,
  input  logic       cycle_valid,
  input  logic       foreground,
  input  logic       next_foreground,

  input  logic       above_left_set,
  input  logic       above_set,
  input  logic       above_right_set,
  input  logic [7:0] above_left,
  input  logic [7:0] above,
  input  logic [7:0] above_right,

  output logic       run_first,
  output logic       run_continues,
  output logic       run_last,
  output logic [7:0] pixel_label,
  output logic       adopt,

  output logic       merge_valid,
  output logic [7:0] merge_anchor,
  output logic [7:0] merge_other,

  output logic [7:0] run_label,
  output logic       run_new,
  output logic       run_unlabeled,
  output logic       run_anchored,
  output logic [7:0] run_anchor,
  output logic [8:0] labels_used
);

  logic       run_open;
  logic       adopt_window;
  logic [2:0] run_offset;
  logic [8:0] next_label;
  logic       pixel;
  logic       any_above;
  logic [7:0] first_above;
  logic [7:0] new_label;
  logic       labels_free;
  logic       allocate;
  logic       give_back;
  logic       meets;
  logic       takes_met;
  logic       second_at_start;
  logic       second_later;

  // Neighbor decode
  assign pixel = cycle_valid & foreground;
  assign run_first = pixel & ~run_open;
  assign run_continues = pixel & run_open;
  assign run_last = pixel & ~next_foreground;

  assign any_above = above_left_set | above_set | above_right_set;
  assign first_above = above_left_set ? above_left : (above_set ? above : above_right);

  // Next label is 256 once all 255 are out.
  assign labels_free = ~next_label[8];
  assign new_label = labels_free ? next_label[7:0] : 8'd0;
  assign allocate = run_first & ~any_above & labels_free;

  // A new upper label can only show up at up-right, where an upper run starts.
  assign meets = run_continues & above_right_set & ~above_set;
  assign takes_met = meets & ~run_anchored;
  assign adopt = takes_met & ((run_new & adopt_window) | run_unlabeled);
  assign give_back = adopt & run_new;

  // Label of this pixel
  always_comb begin
    if (run_first) begin
      pixel_label = any_above ? first_above : new_label;
    end else if (adopt) begin
      pixel_label = above_right;
    end else begin
      pixel_label = run_label;
    end
  end

  // Merge requests
  assign second_at_start = run_first & above_left_set & ~above_set & above_right_set & (above_right != above_left);
  assign second_later = meets & run_anchored & (above_right != run_anchor);
  assign merge_valid = second_at_start | second_later;
  assign merge_anchor = run_first ? above_left : run_anchor;
  assign merge_other = above_right;

  // Run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      run_new <= 1'b0;
      run_unlabeled <= 1'b0;
      run_anchored <= 1'b0;
    end else if (cycle_valid) begin
      run_open <= pixel & next_foreground;
      if (run_first) begin
        run_new <= allocate;
        run_unlabeled <= ~any_above & ~labels_free;
        run_anchored <= any_above;
      end else if (takes_met) begin
        run_anchored <= 1'b1;
        if (adopt) begin
          run_new <= 1'b0;
          run_unlabeled <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel) begin
      run_label <= pixel_label;
    end
    if (run_first) begin
      run_anchor <= first_above;
    end else if (takes_met) begin
      run_anchor <= above_right;
    end
  end

  // Adoption window, pixels 0 to 7 of the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adopt_window <= 1'b0;
      run_offset <= '0;
    end else if (run_first) begin
      adopt_window <= 1'b1;
      run_offset <= 3'd1;
    end else if (run_continues) begin
      adopt_window <= adopt_window & (run_offset != 3'd7);
      run_offset <= run_offset + 3'd1;
    end
  end

  // Allocator
  // Only the newest label is ever given back, so a counter is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_label <= 9'd1;
      labels_used <= '0;
    end else if (frame_start) begin
      next_label <= 9'd1;
      labels_used <= '0;
    end else if (allocate) begin
      next_label <= next_label + 9'd1;
      labels_used <= labels_used + 9'd1;
    end else if (give_back) begin
      next_label <= next_label - 9'd1;
      labels_used <= labels_used - 9'd1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && !frame_start) begin
      assert (!allocate || (next_label >= 9'd1 && next_label <= 9'd255))
        else $error("ccl_label_choice: allocated label %0d outside 1..255", next_label);
      assert (!give_back || ({1'b0, run_label} == next_label - 9'd1))
        else $error("ccl_label_choice: label %0d given back is not the newest", run_label);
      assert (!pixel || !run_open || run_unlabeled || run_label != 8'd0)
        else $error("ccl_label_choice: labeled run lost its label");
    end
  end

endmodule
