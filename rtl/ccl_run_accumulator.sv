// Area, first moments and box of the current run

module ccl_run_accumulator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run_first,
  input  logic        run_continues,
  input  logic [8:0]  column,
  input  logic [9:0]  line,
  input  logic        seed,

  output logic [9:0]  area,
  output logic [17:0] sum_x,
  output logic [18:0] sum_y,
  output logic [8:0]  x_min,
  output logic [8:0]  x_max,
  output logic        seed_any,
  output logic [9:0]  run_line
);

  // The area is reset although a run's first pixel loads it. Synthesis
  // folds the load of 1 and the increment into one gate on area[0] that also
  // reads area[0], so an area that was never loaded stays unknown in a
  // four-state netlist simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area <= 10'd0;
    end else if (run_first) begin
      area <= 10'd1;
    end else if (run_continues) begin
      area <= area + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (run_first) begin
      sum_x <= 18'(column);
      sum_y <= 19'(line);
      x_min <= column;
      x_max <= column;
      seed_any <= seed;
      run_line <= line;
    end else if (run_continues) begin
      sum_x <= sum_x + 18'(column);
      sum_y <= sum_y + 19'(line);
      x_max <= column;
      seed_any <= seed_any | seed;
    end
  end

endmodule
