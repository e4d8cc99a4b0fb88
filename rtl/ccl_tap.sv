// Tap front end: pixel compare and input FIFO

module ccl_tap (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_pixel,
  input  logic       in_last,
  input  logic       in_user,
  input  logic [7:0] cfg_grow,
  input  logic [7:0] cfg_seed,
  input  logic       pop,
  output logic       head_valid,
  output logic [3:0] head,
  output logic       second_valid,
  output logic [3:0] second,
  output logic [3:0] fill
);

  logic [7:0] grow_threshold;
  logic [7:0] seed_threshold;
  logic [7:0] grow_used;
  logic [7:0] seed_used;
  logic       foreground;
  logic       seed;

  // Threshold compare
  // A frame's first beat is compared with the thresholds it loads.
  assign grow_used = in_user ? cfg_grow : grow_threshold;
  assign seed_used = in_user ? cfg_seed : seed_threshold;
  assign foreground = in_pixel >= grow_used;
  assign seed = foreground & (in_pixel >= seed_used);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grow_threshold <= '0;
      seed_threshold <= '0;
    end else if (in_valid && in_user) begin
      grow_threshold <= cfg_grow;
      seed_threshold <= cfg_seed;
    end
  end

  // FIFO storage
  logic [3:0] entry [8];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] second_pointer;
  logic       push;
  logic       do_pop;

  assign push = in_valid;
  assign do_pop = pop & head_valid;
  assign second_pointer = read_pointer + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry[i] <= '0;
      end
    end else if (push) begin
      entry[write_pointer] <= {in_user, in_last, seed, foreground};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (do_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill + {3'd0, push} - {3'd0, do_pop};
    end
  end

  // Head and second entry
  assign head_valid = fill != 4'd0;
  assign head = entry[read_pointer];
  assign second_valid = fill > 4'd1;
  assign second = entry[second_pointer];

endmodule
