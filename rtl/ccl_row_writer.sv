// Row-buffer write pipeline and strip-edge labels. A pixel's label waits eight
// PE cycles before it is written, so a run that adopts an upper label early
// can still rewrite the entries it has already produced. The pipeline runs on
// PE cycles only and carries the last eight entries of a line into the next.

module ccl_row_writer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cycle_valid,
  input  logic [8:0] column,
  input  logic       first_line,
  input  logic       line_end,
  input  logic       foreground,
  input  logic       run_continues,
  input  logic [7:0] pixel_label,
  input  logic       adopt,
  input  logic [7:0] adopt_label,

  output logic       rb_wr_en,
  output logic [8:0] rb_wr_addr,
  output logic [7:0] rb_wr_data,

  output logic [7:0] first_cur,
  output logic [7:0] first_prev,
  output logic [7:0] last_cur,
  output logic [7:0] last_prev
);

  localparam int LATE = 8;

  logic [7:0] pending [LATE];
  logic       member [LATE];
  logic [7:0] column_zero_label;

  // Pending entries
  // Entry 0 is the newest. Member marks the entries of the current run, which
  // are the ones an adoption rewrites. The oldest entry leaves this cycle and
  // keeps its value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LATE; i++) begin
        pending[i] <= '0;
        member[i] <= 1'b0;
      end
    end else if (cycle_valid) begin
      pending[0] <= foreground ? pixel_label : 8'd0;
      member[0] <= foreground;
      for (int i = 1; i < LATE; i++) begin
        pending[i] <= (adopt && member[i-1]) ? adopt_label : pending[i-1];
        member[i] <= member[i-1] & run_continues;
      end
    end
  end

  // Row-buffer write, eight columns late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_wr_en <= 1'b0;
    end else begin
      rb_wr_en <= cycle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cycle_valid) begin
      rb_wr_addr <= column - 9'(LATE);
      rb_wr_data <= pending[LATE-1];
    end
  end

  // Strip-edge labels
  // Column 0 is final when it leaves the pipeline, column 511 at the line end.
  always_ff @(posedge clk) begin
    if (cycle_valid && column == 9'(LATE)) begin
      column_zero_label <= pending[LATE-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_cur <= '0;
      first_prev <= '0;
      last_cur <= '0;
      last_prev <= '0;
    end else if (cycle_valid && line_end) begin
      first_cur <= column_zero_label;
      first_prev <= first_line ? 8'd0 : first_cur;
      last_cur <= foreground ? pixel_label : 8'd0;
      last_prev <= first_line ? 8'd0 : last_cur;
    end
  end

endmodule
