// Line and frame sequencer. It registers the pixel stream at the pins, drives
// s_axis_tready from the tap FIFO fill level, and turns the FIFO heads into one
// PE cycle per column, counting beats and lines itself instead of trusting the
// markers. Short lines are completed with background, extra beats are dropped,
// and a frame ends at FRAME_LINES or at an early TUSER, after which the
// sequencer holds the stream until the formatter has sent the frame summary.

module ccl_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // pixel stream pins
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  // configuration from the clock crossing
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_grow,
  input  logic [7:0]  cfg_seed,
  input  logic [21:0] cfg_min_area,
  input  logic [10:0] cfg_frame_lines,

  // taps
  output logic        tap_valid,
  output logic [31:0] tap_data,
  output logic        tap_last,
  output logic        tap_user,
  output logic [7:0]  tap_grow,
  output logic [7:0]  tap_seed,
  output logic        tap_pop,
  input  logic        head_valid,
  input  logic        head_user,
  input  logic        head_last,
  input  logic [3:0]  head_fg,
  input  logic [3:0]  head_seed,
  input  logic        second_valid,
  input  logic        second_user,
  input  logic [3:0]  second_fg,
  input  logic [3:0]  fill,

  // PE stream
  input  logic        pe_stall,
  output logic        pe_valid,
  output logic [8:0]  pe_col,
  output logic [9:0]  pe_line,
  output logic        pe_first_line,
  output logic [3:0]  pe_fg,
  output logic [3:0]  pe_seed,
  output logic [3:0]  pe_next_fg,
  output logic        pe_line_end,
  output logic        pe_frame_start,
  output logic        pe_last_line,

  // frame control and summary counts
  input  logic        frame_done,
  output logic        frame_end,
  output logic        fold_busy,
  output logic [21:0] frame_min_area,
  output logic [10:0] frame_lines,
  output logic [15:0] frame_number,
  output logic [10:0] line_count,
  output logic [10:0] short_lines,
  output logic [10:0] long_lines,
  output logic        early_end,
  output logic [15:0] discarded_beats,
  output logic [31:0] stall_cycles
);

  typedef enum logic [2:0] {
    DISCARD,
    NORMAL,
    COMPLETE,
    DROP,
    FOLD
  } state_t;

  // The state keeps this binary code in synthesis, so that the netlist has
  // a partner for each of its bits.
  (* fsm_encoding = "none" *) state_t state;
  state_t state_next;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
      tap_user <= 1'b0;
    end else begin
      tap_valid <= s_axis_tvalid & s_axis_tready;
      tap_last <= s_axis_tlast;
      tap_user <= s_axis_tuser;
    end
  end

  always_ff @(posedge clk) begin
    tap_data <= s_axis_tdata;
  end

  // Ready from the FIFO fill level
  // A beat accepted now is pushed two cycles later, so the beat in the pin
  // register and the one that may be accepted now both count against the
  // space, plus one more for the cycle this flop adds.
  logic [4:0] committed;

  assign committed = {1'b0, fill} + {4'd0, tap_valid} + {4'd0, s_axis_tready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= cfg_valid && (state_next != FOLD) && (committed <= 5'd7);
    end
  end

  // Settings for the next frame
  // A TUSER beat pushed behind a frame that has not yet sent its summary is
  // waiting. The copy stays frozen from that push until the summary has gone,
  // so every TUSER beat pushed meanwhile gets the same copy. No beat is pushed
  // in the cycle the fold ends, because s_axis_tready is low through the fold.
  logic [3:0]  waiting_beats;
  logic        user_push;
  logic        fold_over;
  logic        head_started;
  logic        hand_over;
  logic        settings_frozen;
  logic [21:0] next_min_area;
  logic [10:0] next_frame_lines;

  assign user_push = tap_valid & tap_user;
  assign fold_over = (state == FOLD) && frame_done;
  assign hand_over = (fold_over && waiting_beats != 4'd0)
                     || (state == DISCARD && !head_started && user_push);
  assign settings_frozen = user_push || (waiting_beats != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_beats <= '0;
    end else begin
      waiting_beats <= waiting_beats + {3'd0, user_push} - {3'd0, hand_over};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_grow <= '0;
      tap_seed <= '0;
      next_min_area <= '0;
      next_frame_lines <= '0;
    end else if (!settings_frozen) begin
      tap_grow <= cfg_grow;
      tap_seed <= cfg_seed;
      next_min_area <= cfg_min_area;
      next_frame_lines <= cfg_frame_lines;
    end
  end

  // Line position
  logic [8:0] col;
  logic [9:0] line;
  logic       gap;
  logic       last_line;
  logic       next_known;
  logic [3:0] next_fg;

  // The current line is the count of lines finished in this frame, which
  // the summary reports.
  assign line = line_count[9:0];
  assign last_line = ({1'b0, line} + 11'd1) == frame_lines;

  // The PE needs the next column's foreground with each pixel. It is known
  // when the head ends the line, or once the following beat is in the FIFO.
  assign next_known = (col == 9'd511) || head_last || second_valid;
  assign next_fg = (col == 9'd511 || head_last || second_user) ? 4'd0 : second_fg;

  // Cycle decision
  logic issue;
  logic issue_pixel;
  logic start_frame;
  logic line_end;
  logic end_frame;
  logic discard_beat;
  logic early_user;
  logic can_issue;

  assign can_issue = !pe_stall && !gap;

  always_comb begin
    state_next = state;
    issue = 1'b0;
    issue_pixel = 1'b0;
    start_frame = 1'b0;
    end_frame = 1'b0;
    discard_beat = 1'b0;
    early_user = 1'b0;
    tap_pop = 1'b0;

    case (state)
      DISCARD: begin
        if (head_valid && !head_user) begin
          tap_pop = 1'b1;
          discard_beat = 1'b1;
        end else if (head_valid && can_issue && (head_last || second_valid)) begin
          tap_pop = 1'b1;
          issue = 1'b1;
          issue_pixel = 1'b1;
          start_frame = 1'b1;
          state_next = head_last ? COMPLETE : NORMAL;
        end
      end

      NORMAL: begin
        if (head_valid && head_user) begin
          early_user = 1'b1;
          if (col == 9'd0) begin
            end_frame = 1'b1;
            state_next = FOLD;
          end else begin
            state_next = COMPLETE;
          end
        end else if (head_valid && can_issue && next_known) begin
          tap_pop = 1'b1;
          issue = 1'b1;
          issue_pixel = 1'b1;
          if (col == 9'd511) begin
            if (last_line) begin
              end_frame = 1'b1;
              state_next = FOLD;
            end else if (!head_last) begin
              state_next = DROP;
            end
          end else if (head_last) begin
            state_next = COMPLETE;
          end
        end
      end

      COMPLETE: begin
        if (can_issue) begin
          issue = 1'b1;
          if (col == 9'd511) begin
            if (last_line) begin
              end_frame = 1'b1;
              state_next = FOLD;
            end else begin
              state_next = NORMAL;
            end
          end
        end
      end

      DROP: begin
        if (head_valid && head_user) begin
          early_user = 1'b1;
          end_frame = 1'b1;
          state_next = FOLD;
        end else if (head_valid) begin
          tap_pop = 1'b1;
          if (head_last) begin
            state_next = NORMAL;
          end
        end
      end

      FOLD: begin
        if (frame_done) begin
          state_next = DISCARD;
        end
      end

      default: begin
        state_next = DISCARD;
      end
    endcase
  end

  assign line_end = issue && !start_frame && (col == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
    end else begin
      state <= state_next;
    end
  end

  // Column and the idle cycle after each line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col <= '0;
      gap <= 1'b0;
    end else begin
      gap <= line_end;
      if (start_frame) begin
        col <= 9'd1;
      end else if (line_end) begin
        col <= '0;
      end else if (issue) begin
        col <= col + 9'd1;
      end
    end
  end

  // PE stream registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_valid <= 1'b0;
      pe_col <= '0;
      pe_line <= '0;
      pe_first_line <= 1'b0;
      pe_fg <= '0;
      pe_seed <= '0;
      pe_next_fg <= '0;
      pe_line_end <= 1'b0;
      pe_frame_start <= 1'b0;
      pe_last_line <= 1'b0;
    end else begin
      pe_valid <= issue;
      if (issue) begin
        pe_col <= start_frame ? 9'd0 : col;
        pe_line <= start_frame ? 10'd0 : line;
        pe_first_line <= start_frame || (line == 10'd0);
        pe_fg <= issue_pixel ? head_fg : 4'd0;
        pe_seed <= issue_pixel ? head_seed : 4'd0;
        pe_next_fg <= issue_pixel ? next_fg : 4'd0;
        pe_line_end <= !start_frame && (col == 9'd511);
        pe_frame_start <= start_frame;
        pe_last_line <= start_frame ? (frame_lines == 11'd1) : last_line;
      end
    end
  end

  // Frame end and fold
  logic end_frame_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_frame_delayed <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      end_frame_delayed <= end_frame;
      frame_end <= end_frame_delayed;
    end
  end

  assign fold_busy = state == FOLD;

  // Frame settings
  // The frame registers take the copy at the push of a TUSER beat with no
  // frame ahead of it, or else when the summary ahead has been sent, and not
  // when the beat leaves the FIFO. A lone TUSER beat in DISCARD stays in the
  // FIFO until the next beat arrives, and by then the next copy can belong to
  // a later frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_started <= 1'b0;
    end else if (start_frame) begin
      head_started <= 1'b0;
    end else if (hand_over) begin
      head_started <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_min_area <= '0;
      frame_lines <= '0;
    end else if (hand_over) begin
      frame_min_area <= next_min_area;
      frame_lines <= next_frame_lines;
    end
  end

  // Summary counts
  logic [15:0] discard_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      line_count <= '0;
      short_lines <= '0;
      long_lines <= '0;
      early_end <= 1'b0;
      discarded_beats <= '0;
      discard_count <= '0;
    end else begin
      if (frame_done && state == FOLD) begin
        frame_number <= frame_number + 16'd1;
      end

      if (start_frame) begin
        discarded_beats <= discard_count;
        discard_count <= '0;
      end else if (discard_beat && discard_count != 16'hFFFF) begin
        discard_count <= discard_count + 16'd1;
      end

      if (start_frame) begin
        line_count <= '0;
        short_lines <= head_last ? 11'd1 : 11'd0;
        long_lines <= '0;
        early_end <= 1'b0;
      end else begin
        if (line_end) begin
          line_count <= {1'b0, line} + 11'd1;
        end
        if (early_user) begin
          early_end <= 1'b1;
        end
        if (state == NORMAL && early_user && col != 9'd0) begin
          short_lines <= short_lines + 11'd1;
        end
        if (state == NORMAL && issue && head_last && col != 9'd511) begin
          short_lines <= short_lines + 11'd1;
        end
        if (state == NORMAL && issue && !head_last && col == 9'd511 && !last_line) begin
          long_lines <= long_lines + 11'd1;
        end
      end
    end
  end

  // Stalled cycles since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles <= '0;
    end else if (pe_stall && stall_cycles != 32'hFFFF_FFFF) begin
      stall_cycles <= stall_cycles + 32'd1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fold_over && user_push))
        else $error("ccl_sequencer: TUSER beat pushed in the cycle the fold ended");
      assert (!start_frame || head_started)
        else $error("ccl_sequencer: frame started before its settings copy was taken");
    end
  end

endmodule
