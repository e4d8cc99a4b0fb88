// Area, first moments and box of the current run

module ccl_run_accumulator (
  input  logic        clk,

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

  always_ff @(posedge clk) begin
    if (run_first) begin
      area <= 10'd1;
      sum_x <= 18'(column);
      sum_y <= 19'(line);
      x_min <= column;
      x_max <= column;
      seed_any <= seed;
      run_line <= line;
    end else if (run_continues) begin
      area <= area + 10'd1;
      sum_x <= sum_x + 18'(column);
      sum_y <= sum_y + 19'(line);
      x_max <= column;
      seed_any <= seed_any | seed;
    end
  end

endmodule
