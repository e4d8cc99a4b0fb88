// One merge engine. During a frame its slots take merges from the PE's queue,
// find both roots with path halving and link the root with the larger global
// id under the other by a conditional write at the table, starting the find
// again when the target has stopped being a root. At the end of a frame the
// slots flatten labels (pass 1), and a scan streams reads of both words of
// every label for the additions, which are gathered per root (pass 2), and for
// the report (pass 3), where the gather registers hold one reportable root
// until the formatter takes it. Reads and links go out on the read lane and
// are answered, writes go out on the write lane and are posted.

module ccl_merge_engine
  import ccl_pkg::*;
#(
  parameter int ENGINE = 0,
  parameter int FOLD_SLOTS = 4,
  parameter int MERGE_SLOTS = 1
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            mq_valid,
  input  logic [9:0]      mq_anchor,
  input  logic [9:0]      mq_other,
  output logic            mq_pop,

  input  logic            fold_active,
  input  logic            fold_start,
  input  logic [1:0]      fold_pass,
  input  logic [3:0][8:0] labels_used,
  input  logic [21:0]     min_area,
  output logic            fold_done,
  output logic            engine_idle,

  output logic            read_valid,
  output logic [2:0]      read_op,
  output logic [9:0]      read_label,
  output logic [1:0]      read_tag,
  output logic [9:0]      read_data,
  input  logic            read_ready,

  output logic            write_valid,
  output logic [2:0]      write_op,
  output logic [9:0]      write_label,
  output logic [63:0]     write_data,
  input  logic            write_ready,

  input  logic            own_valid,
  input  xb_response_t    own_response,
  input  logic            other_valid,
  input  xb_response_t    other_response,

  output logic            record_ready,
  input  logic            record_take,
  output folded_a_t       record_a,
  output folded_b_t       record_b,
  output logic            region_reported,
  output logic            region_dropped
);

  localparam int SLOTS = 4;
  localparam logic [1:0] OWN = 2'(ENGINE);

  typedef enum logic [1:0] {
    JOB_MERGE,
    JOB_FLATTEN,
    JOB_ADD,
    JOB_REPORT
  } job_t;

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_READ,
    SLOT_WAIT,
    SLOT_WRITE,
    SLOT_LINK,
    SLOT_LINK_WAIT
  } slot_state_t;

  job_t        job;

  // Slots
  slot_state_t slot_state  [SLOTS];
  logic [9:0]  slot_node   [SLOTS];
  logic [9:0]  slot_cur    [SLOTS];
  logic [13:0] slot_upper  [SLOTS];
  logic [9:0]  slot_first  [SLOTS];
  logic [9:0]  slot_other  [SLOTS];
  logic        slot_second [SLOTS];
  logic        slot_step   [SLOTS];

  // Scan
  logic [1:0]  scan_strip;
  logic [8:0]  scan_label;
  logic        scan_word;
  logic        scan_done;
  logic        scan_end;
  logic [9:0]  scan_id;
  logic        scan_ready;

  assign scan_end = (scan_label > labels_used[scan_strip]);
  assign scan_id = {scan_strip, scan_label[7:0]};
  assign scan_ready = ~scan_done & ~scan_end;

  // Stream of scan reads in passes 2 and 3
  logic [2:0]  stream_count;
  logic [1:0]  stream_table;
  logic [2:0]  discard_count;
  logic [9:0]  response_id;

  // Reads waiting on tables other than the own one
  logic [2:0]  other_count;
  logic [1:0]  other_table;

  // Pass 2 gathering, and the word B addition held behind the write lane
  logic        gather_valid;
  logic [9:0]  gather_root;
  folded_a_t   gather_a;
  folded_b_t   gather_b;
  logic        hold_valid;
  logic [63:0] hold_data;

  // Report
  logic        report_parked;

  logic read_free;
  logic write_free;

  assign read_free = ~read_valid | read_ready;
  assign write_free = ~write_valid | write_ready;

  // Stream responses
  // Scan reads move to another table only when none is outstanding, so at
  // most one channel answers the stream in a cycle.
  logic         stream_active;
  logic         stream_valid;
  xb_response_t stream_response;
  logic         stream_discard;
  logic         stream_take;

  assign stream_active = (job == JOB_ADD) | (job == JOB_REPORT);
  assign stream_valid = stream_active & (own_valid | other_valid);
  assign stream_response = own_valid ? own_response : other_response;
  assign stream_discard = stream_valid & (discard_count != 3'd0);
  assign stream_take = stream_valid & (discard_count == 3'd0);

  // Pass 2: the non-root records of consecutive labels with the same root
  // are gathered, and the root gets one addition per word when a label with
  // another root comes or the scan ends. Word A of the sum goes to the write
  // lane and word B to the hold register, so a new root's word A that finds
  // either busy is dropped and the scan goes back to its label. Each word is
  // registered before it is added, to keep the adders off the crossbar wires.
  // Pass 3 takes the roots instead, each into a gather of its own.
  logic        add_arrive;
  logic        add_wanted;
  logic        add_valid;
  logic        add_word_b;
  logic [9:0]  add_root;
  logic [63:0] add_data;
  folded_a_t   add_a;
  folded_b_t   add_b;
  logic        add_same;
  logic        add_new_root;
  logic        flush_due;
  logic        flush_room;
  logic        add_rewind;
  logic        last_flush;
  logic        add_flush;
  logic        gather_load;
  logic        hold_to_write;
  folded_a_t   gathered_a;
  folded_b_t   gathered_b;
  logic [10:0] gather_xmax;
  logic [10:0] add_xmax;
  logic [10:0] gathered_xmax;
  logic        report_new;
  logic        report_rewind;
  logic        report_close;
  logic        report_found;

  // The word registers load with every stream answer and are used only when
  // add_valid follows, which keeps the root flag off their 75 enables.
  assign add_wanted = ((job == JOB_ADD) & ~stream_response.root) | ((job == JOB_REPORT) & stream_response.root);
  assign add_arrive = stream_take & add_wanted & ~add_rewind & ~report_rewind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= add_arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_take) begin
      add_word_b <= stream_response.tag[0];
      add_root <= stream_response.parent;
      add_data <= stream_response.data;
    end
  end

  assign add_a = folded_a_t'(add_data);
  assign add_b = folded_b_t'(add_data);
  assign add_same = gather_valid & (add_root == gather_root);
  assign add_new_root = add_valid & ~add_word_b & ~add_same & (job == JOB_ADD);
  assign flush_due = add_new_root & gather_valid;
  assign flush_room = write_free & ~hold_valid;
  assign add_rewind = flush_due & ~flush_room;
  assign last_flush = (job == JOB_ADD) & scan_done & (stream_count == 3'd0) & ~add_valid & gather_valid & flush_room;
  assign add_flush = (flush_due & flush_room) | last_flush;
  assign gather_load = (add_new_root & ~add_rewind) | (report_new & ~report_rewind);
  assign hold_to_write = hold_valid & write_free;

  // Pass 3: a root's word A is dropped when the gather still holds a record
  // that the formatter does not take in this cycle. The scan then goes back
  // to that label and stops until the record is taken. Word B closes the
  // record, which is either offered to the formatter or dropped.
  assign report_new = (job == JOB_REPORT) & add_valid & ~add_word_b;
  assign report_rewind = report_new & record_ready & ~record_take;
  assign report_close = (job == JOB_REPORT) & add_valid & add_word_b;
  assign report_found = add_b.seed & (gather_a.area >= min_area);

  assign gather_xmax = {gather_b.xmax_high, gather_b.xmax_low};
  assign add_xmax = {add_b.xmax_high, add_b.xmax_low};
  assign gathered_xmax = (add_xmax > gather_xmax) ? add_xmax : gather_xmax;

  always_comb begin
    gathered_a.xmin = (add_a.xmin < gather_a.xmin) ? add_a.xmin : gather_a.xmin;
    gathered_a.sumx = gather_a.sumx + add_a.sumx;
    gathered_a.area = gather_a.area + add_a.area;
    gathered_b.ymax = (add_b.ymax > gather_b.ymax) ? add_b.ymax : gather_b.ymax;
    gathered_b.sumy = gather_b.sumy + add_b.sumy;
    gathered_b.spare = 1'b0;
    gathered_b.seed = gather_b.seed | add_b.seed;
    gathered_b.xmax_high = gathered_xmax[10];
    gathered_b.folded = 1'b1;
    gathered_b.ymin = (add_b.ymin < gather_b.ymin) ? add_b.ymin : gather_b.ymin;
    gathered_b.xmax_low = gathered_xmax[9:0];
  end

  // Word B starts from the values that leave any record unchanged.
  always_ff @(posedge clk) begin
    if (gather_load) begin
      gather_root <= add_root;
      gather_a <= add_a;
      gather_b <= '{ymax: '0, sumy: '0, spare: 1'b0, seed: 1'b0, xmax_high: 1'b0, folded: 1'b1,
                    ymin: '1, xmax_low: '0};
    end else if (add_valid & add_same & ~add_word_b & (job == JOB_ADD)) begin
      gather_a <= gathered_a;
    end else if (add_valid & add_same & add_word_b) begin
      gather_b <= gathered_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else if (gather_load) begin
      gather_valid <= 1'b1;
    end else if (last_flush | report_close) begin
      gather_valid <= 1'b0;
    end
  end

  assign record_a = gather_a;
  assign record_b = gather_b;

  // Slot responses
  logic [SLOTS-1:0] slot_answered;
  xb_response_t     slot_response [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_response
    logic own_hit;
    logic other_hit;

    assign own_hit = own_valid & (own_response.tag == 2'(s));
    assign other_hit = other_valid & (other_response.tag == 2'(s));
    assign slot_answered[s] = ~stream_active & (own_hit | other_hit)
                            & ((slot_state[s] == SLOT_WAIT) | (slot_state[s] == SLOT_LINK_WAIT));
    assign slot_response[s] = own_hit ? own_response : other_response;
  end

  // Read lane choice
  // A read to a table other than the own one waits while reads are
  // outstanding at a third table, so that the shared channel never gets two
  // answers in one cycle.
  logic [SLOTS-1:0] slot_wants_read;
  logic [SLOTS-1:0] slot_read_load;
  logic [1:0]       slot_turn;
  logic [1:0]       read_slot;
  logic             read_slot_found;
  logic             stream_read_load;
  logic             stream_allowed;
  logic             next_read_valid;
  logic [2:0]       next_read_op;
  logic [9:0]       next_read_label;
  logic [1:0]       next_read_tag;
  logic [9:0]       next_read_data;

  function automatic logic table_allowed(input logic [1:0] target, input logic [2:0] count, input logic [1:0] table_id);
    return (target == OWN) | (count == 3'd0) | (table_id == target);
  endfunction

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_read
    logic [9:0] target;

    assign target = slot_cur[s];
    assign slot_wants_read[s] = (s < FOLD_SLOTS)
                              & ((slot_state[s] == SLOT_READ) | (slot_state[s] == SLOT_LINK))
                              & table_allowed(target[9:8], other_count, other_table);
  end

  always_comb begin
    read_slot = slot_turn;
    read_slot_found = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!read_slot_found && slot_wants_read[2'(slot_turn + 2'(i))]) begin
        read_slot = 2'(slot_turn + 2'(i));
        read_slot_found = 1'b1;
      end
    end
  end

  assign stream_allowed = (stream_count < 3'd6) & ~report_parked;

  always_comb begin
    next_read_valid = 1'b0;
    next_read_op = XB_READ_PARENT;
    next_read_label = slot_cur[read_slot];
    next_read_tag = read_slot;
    next_read_data = slot_first[read_slot];
    stream_read_load = 1'b0;
    slot_read_load = '0;

    if (read_slot_found) begin
      next_read_valid = 1'b1;
      slot_read_load[read_slot] = 1'b1;
      if (slot_state[read_slot] == SLOT_LINK) begin
        next_read_op = XB_LINK;
      end
    end else if (stream_active & scan_ready & stream_allowed & ~report_rewind & ~add_rewind
                 & ((stream_count == 3'd0) | (stream_table == scan_strip))) begin
      next_read_valid = 1'b1;
      stream_read_load = 1'b1;
      next_read_label = scan_id;
      next_read_tag = {1'b0, scan_word};
      if (scan_word) begin
        next_read_op = XB_READ_FOLDED_B;
      end else begin
        next_read_op = XB_READ_FOLDED_A;
      end
    end

    if (!read_free) begin
      next_read_valid = 1'b0;
      stream_read_load = 1'b0;
      slot_read_load = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      slot_turn <= 2'd0;
    end else begin
      if (read_free) begin
        read_valid <= next_read_valid;
      end
      if (|slot_read_load) begin
        slot_turn <= read_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_free) begin
      read_op <= next_read_op;
      read_label <= next_read_label;
      read_tag <= next_read_tag;
      read_data <= next_read_data;
    end
  end

  // Write lane choice
  logic [SLOTS-1:0] slot_write_load;
  logic [1:0]       write_slot;
  logic             write_slot_found;

  always_comb begin
    write_slot = 2'd0;
    write_slot_found = 1'b0;
    for (int i = FOLD_SLOTS - 1; i >= 0; i--) begin
      if (slot_state[i] == SLOT_WRITE) begin
        write_slot = 2'(i);
        write_slot_found = 1'b1;
      end
    end
    slot_write_load = '0;
    if (write_free & ~hold_valid & ~add_flush & write_slot_found) begin
      slot_write_load[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (write_free) begin
        write_valid <= hold_valid | add_flush | write_slot_found;
      end
      hold_valid <= add_flush | (hold_valid & ~hold_to_write);
    end
  end

  // The held word B follows word A of the same root on the write lane, so
  // the label stays as it is.
  always_ff @(posedge clk) begin
    if (hold_to_write) begin
      write_op <= XB_ADD_B;
      write_data <= hold_data;
    end else if (add_flush) begin
      write_op <= XB_ADD_A;
      write_label <= gather_root;
      write_data <= gather_a;
    end else if (|slot_write_load) begin
      write_op <= ((job == JOB_FLATTEN) & ~slot_step[write_slot]) ? XB_FOLD_ROOT : XB_WRITE_PARENT;
      write_label <= slot_node[write_slot];
      write_data <= {40'd0, slot_upper[write_slot], slot_cur[write_slot]};
    end
    if (add_flush) begin
      hold_data <= gather_b;
    end
  end

  // Slot start
  // Merges use the first MERGE_SLOTS slots, pass 1 uses all of them.
  logic [SLOTS-1:0] slot_start;
  logic             merge_slot_free;
  logic [1:0]       free_slot;
  logic             flatten_take;

  always_comb begin
    free_slot = 2'd0;
    merge_slot_free = 1'b0;
    for (int i = FOLD_SLOTS - 1; i >= 0; i--) begin
      if (slot_state[i] == SLOT_IDLE) begin
        free_slot = 2'(i);
        merge_slot_free = (i < MERGE_SLOTS);
      end
    end
  end

  assign mq_pop = (job == JOB_MERGE) & mq_valid & merge_slot_free & ~fold_active & ~fold_start;
  assign flatten_take = (job == JOB_FLATTEN) & scan_ready & (slot_state[free_slot] == SLOT_IDLE);

  always_comb begin
    slot_start = '0;
    if (mq_pop | flatten_take) begin
      slot_start[free_slot] = 1'b1;
    end
  end

  // Slot state
  for (genvar s = 0; s < FOLD_SLOTS; s++) begin : g_slot
    xb_response_t response;
    logic         found;
    logic [9:0]   found_root;
    logic [9:0]   low_root;
    logic [9:0]   high_root;
    logic [13:0]  response_upper;

    assign response = slot_response[s];
    assign response_upper = response.data[23:10];
    assign found = response.root;
    assign found_root = slot_step[s] ? slot_cur[s] : slot_node[s];
    assign low_root = (found_root < slot_first[s]) ? found_root : slot_first[s];
    assign high_root = (found_root < slot_first[s]) ? slot_first[s] : found_root;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_IDLE;
      end else begin
        case (slot_state[s])
          SLOT_IDLE: begin
            if (slot_start[s]) begin
              slot_state[s] <= SLOT_READ;
            end
          end

          SLOT_READ: begin
            if (slot_read_load[s]) begin
              slot_state[s] <= SLOT_WAIT;
            end
          end

          SLOT_LINK: begin
            if (slot_read_load[s]) begin
              slot_state[s] <= SLOT_LINK_WAIT;
            end
          end

          SLOT_WRITE: begin
            if (slot_write_load[s]) begin
              slot_state[s] <= (job == JOB_FLATTEN) ? SLOT_IDLE : SLOT_READ;
            end
          end

          SLOT_WAIT: begin
            if (slot_answered[s]) begin
              if (job == JOB_FLATTEN) begin
                if (!found) begin
                  slot_state[s] <= SLOT_READ;
                end else if (!slot_step[s]) begin
                  slot_state[s] <= SLOT_WRITE;
                end else if (slot_cur[s] == slot_first[s]) begin
                  slot_state[s] <= SLOT_IDLE;
                end else begin
                  slot_state[s] <= SLOT_WRITE;
                end
              end else if (!found) begin
                slot_state[s] <= slot_step[s] ? SLOT_WRITE : SLOT_READ;
              end else if (!slot_second[s]) begin
                slot_state[s] <= SLOT_READ;
              end else if (found_root == slot_first[s]) begin
                slot_state[s] <= SLOT_IDLE;
              end else begin
                slot_state[s] <= SLOT_LINK;
              end
            end
          end

          SLOT_LINK_WAIT: begin
            if (slot_answered[s]) begin
              slot_state[s] <= response.ok ? SLOT_IDLE : SLOT_READ;
            end
          end

          default: begin
            slot_state[s] <= SLOT_IDLE;
          end
        endcase
      end
    end

    // Slot registers
    // A merge find reads a node, then its parent. When the parent is not a
    // root either, the node is pointed at its grandparent (path halving) and
    // the find goes on from there. Pass 1 follows parents without writing
    // and then points the label at its root once.
    always_ff @(posedge clk) begin
      if (slot_start[s]) begin
        slot_step[s] <= 1'b0;
        slot_second[s] <= 1'b0;
        if (job == JOB_FLATTEN) begin
          slot_node[s] <= scan_id;
          slot_cur[s] <= scan_id;
        end else begin
          slot_node[s] <= mq_anchor;
          slot_cur[s] <= mq_anchor;
        end
      end else if (slot_write_load[s]) begin
        slot_node[s] <= slot_cur[s];
        slot_step[s] <= 1'b0;
      end else if (slot_answered[s]) begin
        if (slot_state[s] == SLOT_LINK_WAIT) begin
          slot_second[s] <= 1'b0;
          slot_step[s] <= 1'b0;
          slot_node[s] <= slot_first[s];
          slot_cur[s] <= slot_first[s];
        end else if (job == JOB_FLATTEN) begin
          if (!slot_step[s]) begin
            slot_upper[s] <= response_upper;
            slot_first[s] <= response.parent;
          end
          if (!found) begin
            slot_step[s] <= 1'b1;
            slot_cur[s] <= response.parent;
          end
        end else if (!found) begin
          slot_step[s] <= ~slot_step[s];
          slot_cur[s] <= response.parent;
          if (!slot_step[s]) begin
            slot_upper[s] <= response_upper;
          end
        end else if (!slot_second[s]) begin
          slot_first[s] <= found_root;
          slot_second[s] <= 1'b1;
          slot_step[s] <= 1'b0;
          slot_node[s] <= slot_other[s];
          slot_cur[s] <= slot_other[s];
        end else begin
          slot_first[s] <= low_root;
          slot_cur[s] <= high_root;
        end
      end
    end

    // The other label of a merge, and after a failed link the higher root
    if (s < MERGE_SLOTS) begin : g_other
      always_ff @(posedge clk) begin
        if (slot_start[s] & (job == JOB_MERGE)) begin
          slot_other[s] <= mq_other;
        end else if (slot_answered[s] & found & slot_second[s] & (slot_state[s] == SLOT_WAIT)) begin
          slot_other[s] <= high_root;
        end
      end
    end else begin : g_no_other
      assign slot_other[s] = 10'd0;
    end
  end

  // Unused slots read as zero, because the read lane loads the turn's slot
  // even when it issues nothing.
  for (genvar s = FOLD_SLOTS; s < SLOTS; s++) begin : g_no_slot
    assign slot_state[s] = SLOT_IDLE;
    assign slot_cur[s] = 10'd0;
    assign slot_first[s] = 10'd0;
  end

  // Job, scan and stream control
  logic all_slots_idle;
  logic job_finished;

  always_comb begin
    all_slots_idle = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_state[i] != SLOT_IDLE) begin
        all_slots_idle = 1'b0;
      end
    end
  end


  always_comb begin
    case (job)
      JOB_FLATTEN: job_finished = scan_done & all_slots_idle & ~write_valid & ~read_valid;
      JOB_ADD: job_finished = scan_done & (stream_count == 3'd0) & ~add_valid & ~gather_valid & ~hold_valid
                            & ~write_valid;
      JOB_REPORT: job_finished = scan_done & (stream_count == 3'd0) & ~add_valid & ~record_ready;
      default: job_finished = 1'b0;
    endcase
  end

  assign engine_idle = (job == JOB_MERGE) & all_slots_idle & ~read_valid & ~write_valid & (other_count == 3'd0);

  logic [2:0] stream_count_next;

  assign stream_count_next = stream_count + {2'd0, stream_read_load} - {2'd0, stream_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= JOB_MERGE;
      fold_done <= 1'b0;
      scan_done <= 1'b1;
      stream_count <= 3'd0;
      discard_count <= 3'd0;
      other_count <= 3'd0;
      other_table <= 2'd0;
      report_parked <= 1'b0;
      record_ready <= 1'b0;
      region_reported <= 1'b0;
      region_dropped <= 1'b0;
    end else begin
      fold_done <= 1'b0;
      region_reported <= 1'b0;
      region_dropped <= 1'b0;

      // Jobs
      if ((job == JOB_MERGE) & fold_start) begin
        job <= job_t'(fold_pass);
        scan_done <= 1'b0;
      end else if (job_finished) begin
        job <= JOB_MERGE;
        fold_done <= 1'b1;
      end

      // Outstanding counts
      stream_count <= stream_active ? stream_count_next : 3'd0;
      other_count <= other_count
                   + {2'd0, next_read_valid & read_free & (next_read_label[9:8] != OWN)}
                   - {2'd0, other_valid};
      if (next_read_valid & read_free & (next_read_label[9:8] != OWN)) begin
        other_table <= next_read_label[9:8];
      end

      if (stream_discard) begin
        discard_count <= discard_count - 3'd1;
      end else if (report_rewind | add_rewind) begin
        discard_count <= stream_count - {2'd0, stream_valid};
      end

      // Scan end
      if (report_rewind | add_rewind) begin
        scan_done <= 1'b0;
      end else if (~scan_done & scan_end & (scan_strip == OWN)) begin
        scan_done <= 1'b1;
      end

      // Report
      if (report_rewind) begin
        report_parked <= 1'b1;
      end else if (record_take) begin
        report_parked <= 1'b0;
      end
      if (report_close & report_found) begin
        record_ready <= 1'b1;
        region_reported <= 1'b1;
      end else if (record_take) begin
        record_ready <= 1'b0;
      end
      if (report_close & ~report_found) begin
        region_dropped <= 1'b1;
      end
    end
  end

  // Scan position
  always_ff @(posedge clk) begin
    if ((job == JOB_MERGE) & fold_start) begin
      scan_strip <= OWN;
      scan_label <= 9'd1;
      scan_word <= 1'b0;
    end else if (report_rewind | add_rewind) begin
      scan_strip <= response_id[9:8];
      scan_label <= {1'b0, response_id[7:0]};
      scan_word <= 1'b0;
    end else if (flatten_take | (stream_read_load & scan_word)) begin
      scan_label <= scan_label + 9'd1;
      scan_word <= 1'b0;
    end else if (stream_read_load) begin
      scan_word <= 1'b1;
    end else if (~scan_done & scan_end & (scan_strip != OWN)) begin
      scan_strip <= scan_strip + 2'd1;
      scan_label <= 9'd1;
    end

    if (stream_read_load) begin
      stream_table <= scan_strip;
    end

    // The label of the oldest outstanding scan read
    if (report_rewind | add_rewind) begin
      response_id <= response_id;
    end else if (stream_read_load & (stream_count == 3'd0)) begin
      response_id <= scan_id;
    end else if (stream_take & stream_response.tag[0]) begin
      response_id <= response_id + 10'd1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(add_valid && add_word_b && !add_same))
        else $error("ccl_merge_engine %0d: word B of a label without its word A", ENGINE);
      assert (!(add_flush && !flush_room))
        else $error("ccl_merge_engine %0d: addition lost", ENGINE);
      assert (!(own_valid && other_valid && stream_active))
        else $error("ccl_merge_engine %0d: two stream answers in one cycle", ENGINE);
      assert (!(report_close && record_ready))
        else $error("ccl_merge_engine %0d: record closed over one not yet taken", ENGINE);
    end
  end

endmodule
