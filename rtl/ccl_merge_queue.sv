// Merge request queue of one PE and the stream stall it raises. Entries
// pushed while the previous line's records may still be in the table's update
// pipeline are held back from the merge unit until those writes are done.

module ccl_merge_queue #(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       storage_clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [7:0] push_anchor,
  input  logic [7:0] push_other,
  input  logic       push_neighbor,
  input  logic       settling,
  input  logic       holding,
  output logic       full,

  input  logic       pop,
  output logic       head_valid,
  output logic [7:0] head_anchor,
  output logic [7:0] head_other,
  output logic       head_neighbor,

  output logic       stall_request,
  output logic [5:0] high_water
);

  // The sequencer may issue PE cycles for up to two cycles after the stall
  // rises, and the PE holds three more in its input, decision and push
  // stages. Of those six consecutive PE cycles no two neighbors both raise a
  // merge, so at most three in-line merges and one boundary merge can still
  // arrive once the stall is raised. The storage keeps room for them beyond
  // DEPTH, so that DEPTH merges a line never stall the stream.
  localparam int IN_FLIGHT = 4;
  localparam int ENTRIES = DEPTH + IN_FLIGHT;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [16:0]              storage [ENTRIES];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [COUNT_WIDTH-1:0]   young;
  logic [COUNT_WIDTH-1:0]   young_next;
  logic [COUNT_WIDTH:0]     pending;

  // Storage
  // An entry keeps labels within their strips. The anchor is always in the
  // PE's own strip and the other label in its own or the next one, so the
  // strip bits are not stored.
  always_ff @(posedge storage_clk) begin
    if (push) begin
      storage[write_pointer] <= {push_anchor, push_neighbor, push_other};
    end
  end

  assign head_anchor = storage[read_pointer][16:9];
  assign head_neighbor = storage[read_pointer][8];
  assign head_other = storage[read_pointer][7:0];

  // Pointers and fill
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
  assign full = count == COUNT_WIDTH'(ENTRIES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // Held entries
  // Young counts the entries at the tail that were pushed while the records
  // were settling. They become visible together once settling ends.
  assign young_next = settling ? young + COUNT_WIDTH'(push) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      young <= '0;
      head_valid <= 1'b0;
    end else begin
      young <= young_next;
      head_valid <= count_next != young_next;
    end
  end

  // Stall
  // A boundary merge in the holding register counts as queued.
  assign pending = (COUNT_WIDTH + 1)'(count) + (COUNT_WIDTH + 1)'(holding);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_request <= 1'b0;
    end else begin
      stall_request <= pending > (COUNT_WIDTH + 1)'(DEPTH);
    end
  end

  // High-water mark since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_water <= '0;
    end else if (6'(count) > high_water) begin
      high_water <= 6'(count);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !full)
        else $error("ccl_merge_queue: push into a full queue");
      assert (!pop || head_valid)
        else $error("ccl_merge_queue: pop of an empty or held queue");
    end
  end

endmodule
