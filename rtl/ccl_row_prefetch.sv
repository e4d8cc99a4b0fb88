// Previous-row labels read ahead from the row buffer. We read one address per
// cycle in column order, wrapping at 511, while the skid buffer has room for
// every read in flight, so a PE stall only lets the buffer fill and each entry
// is taken exactly once. Read data is captured at the macro pin edge the cycle
// after the macro samples the address and enters the buffer one cycle later.

module ccl_row_prefetch #(
  parameter int DEPTH = 6
) (
  input  logic       clk,
  input  logic       rst_n,

  output logic       rb_rd_en,
  output logic [8:0] rb_rd_addr,
  input  logic [7:0] rb_rd_data,

  input  logic       pop,
  output logic       head_valid,
  output logic [7:0] head_label,
  output logic       head_nonzero
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                     macro_read;
  logic                     captured_valid;
  logic [7:0]               captured_label;
  logic [8:0]               entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH+1:0]   committed;
  logic                     issue;

  // Read issue
  // A freed entry is refilled five cycles later, so six entries keep the
  // window up with one PE cycle per clock.
  assign committed = (COUNT_WIDTH + 2)'(count)
                   + (COUNT_WIDTH + 2)'(rb_rd_en)
                   + (COUNT_WIDTH + 2)'(macro_read)
                   + (COUNT_WIDTH + 2)'(captured_valid);
  assign issue = committed < (COUNT_WIDTH + 2)'(DEPTH);

  // The window starts out as if it held columns 0 and 1 already, so the first
  // read is column 2. From then on every PE cycle takes exactly one entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rd_en <= 1'b0;
      rb_rd_addr <= 9'd1;
    end else begin
      rb_rd_en <= issue;
      if (issue) begin
        rb_rd_addr <= rb_rd_addr + 9'd1;
      end
    end
  end

  // Pin-edge capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      macro_read <= rb_rd_en;
      captured_valid <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_read) begin
      captured_label <= rb_rd_data;
    end
  end

  // Skid buffer
  always_ff @(posedge clk) begin
    if (captured_valid) begin
      entry[write_pointer] <= {captured_label != 8'd0, captured_label};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (captured_valid) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(captured_valid) - COUNT_WIDTH'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_nonzero = entry[read_pointer][8];
  assign head_label = entry[read_pointer][7:0];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || head_valid)
        else $error("ccl_row_prefetch: window took an entry from an empty buffer");
    end
  end

endmodule
