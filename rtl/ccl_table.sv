// Label record store of one strip. Each run update reads its record in the
// cycle it arrives, captures the read at the pin-edge flops, adds in the next
// cycle and is written three cycles after it arrived, or four when the next
// update takes that slot for its own read. Crossbar operations queue in two
// entries and go down their own three-stage pipeline in the slots that
// updates leave free, one per cycle. A fold read-modify-write computes the
// whole record in its last stage, and an operation that follows one on the
// same label takes that result from the pending write instead of the macro.
// A conditional link holds back every other crossbar operation from its
// read to its write.

module ccl_table
  import ccl_pkg::*;
#(
  parameter int STRIP = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    upd_valid,
  input  logic                    upd_new,
  input  logic [7:0]              upd_label,
  input  logic [9:0]              upd_parent,
  input  logic [9:0]              upd_line,
  input  logic [9:0]              upd_area,
  input  logic [17:0]             upd_sumx,
  input  logic [18:0]             upd_sumy,
  input  logic [8:0]              upd_xmin,
  input  logic [8:0]              upd_xmax,
  input  logic                    upd_seed,

  input  logic                    xb_req_valid,
  input  logic [XB_REQ_WIDTH-1:0] xb_req_payload,
  output logic                    xb_req_ready,
  output logic                    xb_rsp_valid,
  output logic [XB_RSP_WIDTH-1:0] xb_rsp_payload,

  output logic                    table_idle
);

  localparam logic [1:0] STRIP_BITS = 2'(STRIP);

  logic gated_clk;
  logic clock_enable;

  // Update pipeline state
  logic           update_stage1_valid;
  logic           update_stage2_valid;
  logic           update_stage1_forward;
  logic           use_buffer;
  logic           update_new;
  logic [7:0]     update_label;
  logic [9:0]     update_parent;
  logic [9:0]     update_line;
  logic [9:0]     update_area;
  logic [17:0]    update_sumx;
  logic [18:0]    update_sumy;
  logic [8:0]     update_xmin;
  logic [8:0]     update_xmax;
  logic           update_seed;
  logic           buffer_valid;
  logic           buffer_late;
  logic           buffer_new;
  logic [7:0]     buffer_label;
  provisional_a_t buffer_a;
  provisional_b_t buffer_b;

  // Crossbar state
  xb_request_t    queue_head;
  xb_request_t    queue_tail;
  logic [1:0]     queue_count;
  logic           stage1_valid;
  logic           stage1_forward;
  logic [2:0]     stage1_op;
  logic [7:0]     stage1_label;
  logic [1:0]     stage1_engine;
  logic [1:0]     stage1_tag;
  logic [63:0]    stage1_data;
  logic           stage2_valid;
  logic           stage2_forward_a;
  logic           stage2_forward_b;
  logic [2:0]     stage2_op;
  logic [7:0]     stage2_label;
  logic [1:0]     stage2_engine;
  logic [1:0]     stage2_tag;
  logic [63:0]    stage2_data;
  logic           pending_valid;
  logic           pending_link;
  logic [7:0]     pending_label;
  logic [63:0]    pending_a;
  logic [63:0]    pending_b;
  logic           pending_carry_sumx;
  logic           pending_carry_area;
  logic           pending_carry_sumy;
  logic [63:0]    pending_settled_a;
  logic [63:0]    pending_settled_b;
  xb_response_t   response;
  xb_response_t   response_next;
  logic           response_valid;

  // Macro port
  logic           memory_enable_a;
  logic           memory_enable_b;
  logic           memory_write;
  logic [7:0]     memory_address;
  logic [63:0]    memory_write_a;
  logic [63:0]    memory_write_b;
  logic [7:0]     memory_byte_enable_a;
  logic [7:0]     memory_byte_enable_b;
  logic [63:0]    memory_read_a;
  logic [63:0]    memory_read_b;
  logic [63:0]    read_a;
  logic [63:0]    read_b;

  // Clock gate
  assign clock_enable = upd_valid
                      | update_stage1_valid
                      | update_stage2_valid
                      | buffer_valid
                      | xb_req_valid
                      | ~xb_req_ready
                      | (queue_count != 2'd0)
                      | stage1_valid
                      | stage2_valid
                      | pending_valid
                      | response_valid
                      | ~rst_n;

  ccl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Operation classes
  // A fold operation always writes the whole record back, even unchanged,
  // so that the pending write holds the newest copy of its label.
  function automatic logic is_fold_write(input logic [2:0] op);
    return (op == XB_FOLD_ROOT) | (op == XB_ADD_A) | (op == XB_ADD_B);
  endfunction

  function automatic logic answers(input logic [2:0] op);
    return (op == XB_READ_PARENT) | (op == XB_LINK) | (op == XB_READ_FOLDED_A) | (op == XB_READ_FOLDED_B);
  endfunction

  function automatic logic needs_word_a(input logic [2:0] op);
    return (op != XB_READ_PARENT) & (op != XB_LINK) & (op != XB_WRITE_PARENT);
  endfunction

  // Split sums
  // A folded record held with its carries is complete once each carry is
  // added into the upper half of its sum.
  localparam int SUMX_LOW = 16;
  localparam int AREA_LOW = 11;
  localparam int SUMY_LOW = 15;

  function automatic folded_a_t settle_a(input logic [63:0] word, input logic carry_sumx, input logic carry_area);
    folded_a_t record;
    record = folded_a_t'(word);
    record.sumx[30:SUMX_LOW] = record.sumx[30:SUMX_LOW] + (31 - SUMX_LOW)'(carry_sumx);
    record.area[21:AREA_LOW] = record.area[21:AREA_LOW] + (22 - AREA_LOW)'(carry_area);
    return record;
  endfunction

  function automatic folded_b_t settle_b(input logic [63:0] word, input logic carry_sumy);
    folded_b_t record;
    record = folded_b_t'(word);
    record.sumy[29:SUMY_LOW] = record.sumy[29:SUMY_LOW] + (30 - SUMY_LOW)'(carry_sumy);
    return record;
  endfunction

  // Hazards against older crossbar writes
  // An operation on a label that an older fold write still holds takes the
  // newest result from the pending write. That is only safe when no other
  // label was written behind it, so in that case the operation waits.
  logic stage1_writes;
  logic stage2_writes;
  logic link_busy;
  logic newest_valid;
  logic [7:0] newest_label;
  logic older_match;
  logic head_forward;
  logic head_hazard;
  logic head_plain;

  assign stage1_writes = stage1_valid & is_fold_write(stage1_op);
  assign stage2_writes = stage2_valid & is_fold_write(stage2_op);
  assign link_busy = (stage1_valid & (stage1_op == XB_LINK))
                   | (stage2_valid & (stage2_op == XB_LINK))
                   | (pending_valid & pending_link);

  always_comb begin
    newest_valid = 1'b1;
    newest_label = pending_label;
    if (stage1_writes) begin
      newest_label = stage1_label;
    end else if (stage2_writes) begin
      newest_label = stage2_label;
    end else if (!pending_valid) begin
      newest_valid = 1'b0;
    end
  end

  assign older_match = (stage1_writes & (stage1_label == queue_head.label))
                     | (stage2_writes & (stage2_label == queue_head.label))
                     | (pending_valid & (pending_label == queue_head.label));
  assign head_plain = (queue_head.op == XB_WRITE_PARENT) | (queue_head.op == XB_LINK);
  assign head_forward = newest_valid & (newest_label == queue_head.label) & ~head_plain;
  assign head_hazard = older_match & ~head_forward;

  // Port schedule
  // Updates come first. The pending crossbar write then waits for a cycle
  // that no crossbar read wants, so a run of additions into one root is
  // gathered in the register and written once. It must go out when a result
  // for another label is about to replace it, and a link goes out at once.
  logic update_read;
  logic update_write;
  logic head_ready;
  logic pending_flush;
  logic access_write;
  logic access_issue;
  logic access_port;

  assign update_read = upd_valid & ~upd_new;
  assign update_write = buffer_valid & ~update_read;
  assign head_ready = (queue_count != 2'd0) & ~link_busy & ~head_hazard;
  assign pending_flush = pending_link | (stage2_writes & (stage2_label != pending_label));
  assign access_write = pending_valid & ~update_read & ~update_write & (pending_flush | ~head_ready | head_forward);
  assign access_issue = head_ready & (head_forward | (~update_read & ~update_write & ~access_write));
  assign access_port = access_issue & ~head_forward;

  assign pending_settled_a = settle_a(pending_a, pending_carry_sumx, pending_carry_area);
  assign pending_settled_b = settle_b(pending_b, pending_carry_sumy);

  always_comb begin
    memory_enable_a = 1'b0;
    memory_enable_b = 1'b0;
    memory_write = 1'b0;
    memory_address = queue_head.label;
    memory_write_a = pending_settled_a;
    memory_write_b = pending_settled_b;
    memory_byte_enable_a = pending_link ? 8'h00 : 8'hff;
    memory_byte_enable_b = pending_link ? 8'h07 : 8'hff;

    if (update_read) begin
      memory_enable_a = 1'b1;
      memory_enable_b = 1'b1;
      memory_address = upd_label;
    end else if (update_write) begin
      memory_enable_a = 1'b1;
      memory_enable_b = 1'b1;
      memory_write = 1'b1;
      memory_address = buffer_label;
      memory_write_a = buffer_a;
      memory_write_b = buffer_b;
      memory_byte_enable_a = 8'hff;
      memory_byte_enable_b = buffer_new ? 8'hff : 8'hf8;
    end else if (access_write) begin
      memory_enable_a = ~pending_link;
      memory_enable_b = 1'b1;
      memory_write = 1'b1;
      memory_address = pending_label;
    end else if (access_port) begin
      memory_enable_a = needs_word_a(queue_head.op);
      memory_enable_b = 1'b1;
      memory_write = (queue_head.op == XB_WRITE_PARENT);
      memory_write_b = {40'd0, queue_head.data[23:0]};
      memory_byte_enable_b = 8'h07;
    end
  end

  ccl_sram_sp256x64 u_word_a (
    .clk         (clk),
    .enable      (memory_enable_a),
    .write       (memory_write),
    .address     (memory_address),
    .write_data  (memory_write_a),
    .byte_enable (memory_byte_enable_a),
    .read_data   (memory_read_a)
  );

  ccl_sram_sp256x64 u_word_b (
    .clk         (clk),
    .enable      (memory_enable_b),
    .write       (memory_write),
    .address     (memory_address),
    .write_data  (memory_write_b),
    .byte_enable (memory_byte_enable_b),
    .read_data   (memory_read_b)
  );

  // Pin-edge capture
  // The flops load only in the cycle after a read, because the sky130 macro
  // does not keep its output valid past the next clock edge. Every user
  // takes them two cycles after its read.
  logic memory_read;
  logic read_previous;

  assign memory_read = (memory_enable_a | memory_enable_b) & ~memory_write;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_previous <= 1'b0;
    end else begin
      read_previous <= memory_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_previous) begin
      read_a <= memory_read_a;
      read_b <= memory_read_b;
    end
  end

  // Update fields
  // They are held in one register, because the next update can arrive no
  // earlier than the cycle in which this one is added.
  always_ff @(posedge gated_clk) begin
    if (upd_valid) begin
      update_new <= upd_new;
      update_label <= upd_label;
      update_parent <= upd_parent;
      update_line <= upd_line;
      update_area <= upd_area;
      update_sumx <= upd_sumx;
      update_sumy <= upd_sumy;
      update_xmin <= upd_xmin;
      update_xmax <= upd_xmax;
      update_seed <= upd_seed;
    end
  end

  // Update stages
  // The previous update is unwritten at this read only when it is in the add
  // stage or waits in the buffer. Its result is still in the buffer when this
  // update adds. The buffer cannot change between this update's capture and
  // add cycles, so the label match is registered a cycle early to keep it off
  // the adder path.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_stage1_valid <= 1'b0;
      update_stage2_valid <= 1'b0;
      update_stage1_forward <= 1'b0;
      use_buffer <= 1'b0;
    end else begin
      update_stage1_valid <= upd_valid;
      update_stage2_valid <= update_stage1_valid;
      update_stage1_forward <= update_stage2_valid | buffer_valid;
      use_buffer <= update_stage1_forward & (buffer_label == update_label);
    end
  end

  // Add stage
  provisional_a_t old_a;
  provisional_b_t old_b;
  provisional_a_t sum_a;
  provisional_b_t sum_b;

  assign old_a = use_buffer ? buffer_a : provisional_a_t'(read_a);
  assign old_b = use_buffer ? buffer_b : provisional_b_t'(read_b);

  always_comb begin
    if (update_new) begin
      sum_a.sumy = 28'(update_sumy);
      sum_a.sumx = 27'(update_sumx);
      sum_a.xmin = update_xmin;
      sum_b.seed = update_seed;
      sum_b.ymax = update_line;
      sum_b.xmax = update_xmax;
      sum_b.area = 20'(update_area);
      sum_b.spare = 3'd0;
      sum_b.folded = 1'b0;
      sum_b.ymin = update_line;
      sum_b.parent = update_parent;
    end else begin
      sum_a.sumy = old_a.sumy + 28'(update_sumy);
      sum_a.sumx = old_a.sumx + 27'(update_sumx);
      sum_a.xmin = (update_xmin < old_a.xmin) ? update_xmin : old_a.xmin;
      sum_b = old_b;
      sum_b.seed = old_b.seed | update_seed;
      sum_b.ymax = update_line;
      sum_b.xmax = (update_xmax > old_b.xmax) ? update_xmax : old_b.xmax;
      sum_b.area = old_b.area + 20'(update_area);
    end
  end

  // Write buffer
  always_ff @(posedge gated_clk) begin
    if (update_stage2_valid) begin
      buffer_new <= update_new;
      buffer_label <= update_label;
      buffer_a <= sum_a;
      buffer_b <= sum_b;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_late <= 1'b0;
    end else begin
      buffer_valid <= update_stage2_valid | (buffer_valid & ~update_write);
      buffer_late <= buffer_valid & ~update_write;
    end
  end

  assign table_idle = ~(upd_valid | update_stage1_valid | update_stage2_valid | buffer_valid);

  // Crossbar request queue
  // The ready is a flop, so the second entry takes the request that
  // arrives in the cycle the first one cannot issue. The tail loads on
  // every accepted request to keep the issue decision off its 79 enables.
  // That is safe because it is read only while two entries are held.
  logic       request_accept;
  logic [1:0] queue_count_next;

  assign request_accept = xb_req_valid & xb_req_ready;
  assign queue_count_next = queue_count + {1'b0, request_accept} - {1'b0, access_issue};

  always_ff @(posedge gated_clk) begin
    if (access_issue) begin
      if (queue_count == 2'd2) begin
        queue_head <= queue_tail;
      end else begin
        queue_head <= xb_request_t'(xb_req_payload);
      end
    end else if (queue_count == 2'd0) begin
      queue_head <= xb_request_t'(xb_req_payload);
    end
    if (request_accept) begin
      queue_tail <= xb_request_t'(xb_req_payload);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      xb_req_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      xb_req_ready <= (queue_count_next != 2'd2);
    end
  end

  // Crossbar stages
  // A plain parent write is done at issue and does not enter them.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= access_issue & (queue_head.op != XB_WRITE_PARENT);
      stage2_valid <= stage1_valid;
    end
  end

  // The word B select is reset, unlike its word A twin, only so that
  // synthesis does not merge the two flops.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_forward_b <= 1'b0;
    end else if (stage1_valid) begin
      stage2_forward_b <= stage1_forward;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access_issue) begin
      stage1_forward <= head_forward;
      stage1_op <= queue_head.op;
      stage1_label <= queue_head.label;
      stage1_engine <= queue_head.engine;
      stage1_tag <= queue_head.tag;
      stage1_data <= queue_head.data;
    end
    if (stage1_valid) begin
      stage2_forward_a <= stage1_forward;
      stage2_op <= stage1_op;
      stage2_label <= stage1_label;
      stage2_engine <= stage1_engine;
      stage2_tag <= stage1_tag;
      stage2_data <= stage1_data;
    end
  end

  // Record seen by the last stage
  // Each word has its own select flop, so that neither drives more than 64
  // mux inputs. Carries are held only with a folded record, so the format
  // conversion can read the stored words as they are.
  logic [63:0] stored_a;
  logic [63:0] stored_b;
  logic        stored_carry_sumx;
  logic        stored_carry_area;
  logic        stored_carry_sumy;
  logic [63:0] settled_a;
  logic [63:0] settled_b;

  assign stored_a = stage2_forward_a ? pending_a : read_a;
  assign stored_b = stage2_forward_b ? pending_b : read_b;
  assign stored_carry_sumx = stage2_forward_a & pending_carry_sumx;
  assign stored_carry_area = stage2_forward_a & pending_carry_area;
  assign stored_carry_sumy = stage2_forward_b & pending_carry_sumy;
  assign settled_a = settle_a(stored_a, stored_carry_sumx, stored_carry_area);
  assign settled_b = settle_b(stored_b, stored_carry_sumy);

  // Conversion to the folded format
  // A folded record passes unchanged. The sum of x moves to frame
  // coordinates by adding 512 times the strip number for every pixel.
  provisional_a_t read_provisional_a;
  provisional_b_t read_provisional_b;
  folded_a_t      read_folded_a;
  folded_b_t      read_folded_b;
  logic           read_root;
  logic           read_provisional_root;
  folded_a_t      converted_a;
  folded_b_t      converted_b;
  logic [30:0]    strip_offset;

  assign read_provisional_a = provisional_a_t'(stored_a);
  assign read_provisional_b = provisional_b_t'(stored_b);
  assign read_provisional_root = ~read_provisional_b.folded & (read_provisional_b.parent == 10'd0);
  assign read_root = read_provisional_b.folded | (read_provisional_b.parent == 10'd0);
  assign strip_offset = (31'(read_provisional_b.area) * 31'(STRIP)) << 9;

  always_comb begin
    converted_a.xmin = {STRIP_BITS, read_provisional_a.xmin};
    converted_a.sumx = 31'(read_provisional_a.sumx) + strip_offset;
    converted_a.area = 22'(read_provisional_b.area);
    converted_b.ymax = read_provisional_b.ymax;
    converted_b.sumy = 30'(read_provisional_a.sumy);
    converted_b.spare = 1'b0;
    converted_b.seed = read_provisional_b.seed;
    converted_b.xmax_high = STRIP_BITS[1];
    converted_b.folded = 1'b1;
    converted_b.ymin = read_provisional_b.ymin;
    converted_b.xmax_low = {STRIP_BITS[0], read_provisional_b.xmax};

    if (read_provisional_b.folded) begin
      read_folded_a = folded_a_t'(settled_a);
      read_folded_b = folded_b_t'(settled_b);
    end else begin
      read_folded_a = converted_a;
      read_folded_b = converted_b;
    end
  end

  // Fold additions into a root
  // Pass 1 has rewritten every root in the folded format before the first
  // addition, so the root is read as folded directly and the format
  // conversion, with its adder, stays off this path. Each sum is added in
  // two halves that do not wait for each other. The carry out of the lower
  // half is held beside the result, and the carry held from the previous add
  // on this root enters the upper half.
  folded_a_t   root_a;
  folded_b_t   root_b;
  folded_a_t   addend_a;
  folded_b_t   addend_b;
  folded_a_t   total_a;
  folded_b_t   total_b;
  logic [10:0] root_xmax;
  logic [10:0] addend_xmax;
  logic [10:0] total_xmax;

  logic [SUMX_LOW:0] sumx_low;
  logic [AREA_LOW:0] area_low;
  logic [SUMY_LOW:0] sumy_low;
  logic [30:SUMX_LOW] sumx_high;
  logic [21:AREA_LOW] area_high;
  logic [29:SUMY_LOW] sumy_high;

  assign root_a = folded_a_t'(stored_a);
  assign root_b = folded_b_t'(stored_b);
  assign addend_a = folded_a_t'(stage2_data);
  assign addend_b = folded_b_t'(stage2_data);
  assign root_xmax = {root_b.xmax_high, root_b.xmax_low};
  assign addend_xmax = {addend_b.xmax_high, addend_b.xmax_low};
  assign total_xmax = (addend_xmax > root_xmax) ? addend_xmax : root_xmax;

  assign sumx_low = (SUMX_LOW + 1)'(root_a.sumx[SUMX_LOW-1:0]) + (SUMX_LOW + 1)'(addend_a.sumx[SUMX_LOW-1:0]);
  assign area_low = (AREA_LOW + 1)'(root_a.area[AREA_LOW-1:0]) + (AREA_LOW + 1)'(addend_a.area[AREA_LOW-1:0]);
  assign sumy_low = (SUMY_LOW + 1)'(root_b.sumy[SUMY_LOW-1:0]) + (SUMY_LOW + 1)'(addend_b.sumy[SUMY_LOW-1:0]);
  assign sumx_high = root_a.sumx[30:SUMX_LOW] + addend_a.sumx[30:SUMX_LOW] + (31 - SUMX_LOW)'(stored_carry_sumx);
  assign area_high = root_a.area[21:AREA_LOW] + addend_a.area[21:AREA_LOW] + (22 - AREA_LOW)'(stored_carry_area);
  assign sumy_high = root_b.sumy[29:SUMY_LOW] + addend_b.sumy[29:SUMY_LOW] + (30 - SUMY_LOW)'(stored_carry_sumy);

  always_comb begin
    total_a.xmin = (addend_a.xmin < root_a.xmin) ? addend_a.xmin : root_a.xmin;
    total_a.sumx = {sumx_high, sumx_low[SUMX_LOW-1:0]};
    total_a.area = {area_high, area_low[AREA_LOW-1:0]};
    total_b.ymax = (addend_b.ymax > root_b.ymax) ? addend_b.ymax : root_b.ymax;
    total_b.sumy = {sumy_high, sumy_low[SUMY_LOW-1:0]};
    total_b.spare = 1'b0;
    total_b.seed = root_b.seed | addend_b.seed;
    total_b.xmax_high = total_xmax[10];
    total_b.folded = 1'b1;
    total_b.ymin = (addend_b.ymin < root_b.ymin) ? addend_b.ymin : root_b.ymin;
    total_b.xmax_low = total_xmax[9:0];
  end

  // Access result
  logic link_ok;
  logic pending_load;

  assign link_ok = (stage2_op == XB_LINK) & read_provisional_root;
  assign pending_load = stage2_valid & (is_fold_write(stage2_op) | link_ok);

  always_comb begin
    response_next.engine = stage2_engine;
    response_next.tag = stage2_tag;
    response_next.ok = link_ok;
    response_next.root = read_root;
    response_next.parent = read_provisional_b.parent;
    response_next.data = settled_b;

    case (stage2_op)
      XB_READ_FOLDED_A: begin
        response_next.data = read_folded_a;
      end
      XB_READ_FOLDED_B: begin
        response_next.data = read_folded_b;
      end
      default: begin
      end
    endcase
  end

  // Pending write
  // A fold root write on a record that is not a provisional root puts back
  // what it read.
  always_ff @(posedge gated_clk) begin
    if (pending_load) begin
      pending_label <= stage2_label;
      pending_link <= (stage2_op == XB_LINK);
      pending_a <= read_folded_a;
      pending_b <= read_folded_b;
      pending_carry_sumx <= 1'b0;
      pending_carry_area <= 1'b0;
      pending_carry_sumy <= 1'b0;
      case (stage2_op)
        XB_LINK: begin
          pending_b <= {40'd0, stored_b[23:10], stage2_data[9:0]};
        end
        XB_FOLD_ROOT: begin
          if (!read_provisional_root) begin
            pending_a <= settled_a;
            pending_b <= settled_b;
          end
        end
        XB_ADD_A: begin
          pending_a <= total_a;
          pending_carry_sumx <= sumx_low[SUMX_LOW];
          pending_carry_area <= area_low[AREA_LOW];
        end
        XB_ADD_B: begin
          pending_b <= total_b;
          pending_carry_sumy <= sumy_low[SUMY_LOW];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      pending_valid <= pending_load | (pending_valid & ~access_write);
      response_valid <= stage2_valid & answers(stage2_op);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage2_valid) begin
      response <= response_next;
    end
  end

  assign xb_rsp_valid = response_valid;
  assign xb_rsp_payload = response;

  // Update deadline
  // An update is written three or four cycles after upd_valid, which is
  // within five cycles of the run's last pixel. Runs end at most every
  // second cycle.
  logic upd_valid_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid_previous <= 1'b0;
    end else begin
      upd_valid_previous <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(upd_valid && upd_valid_previous))
        else $error("ccl_table %0d: updates in consecutive cycles", STRIP);
      assert (!(buffer_late && !update_write))
        else $error("ccl_table %0d: update not written within four cycles of upd_valid", STRIP);
      assert (!(update_stage2_valid && buffer_valid && !update_write))
        else $error("ccl_table %0d: write buffer overrun", STRIP);
      assert (!((stage1_writes || stage2_writes || (pending_valid && !pending_link)) && upd_valid))
        else $error("ccl_table %0d: run update during a fold write", STRIP);
      assert (!(pending_load && pending_valid && !access_write && (pending_link || (pending_label != stage2_label))))
        else $error("ccl_table %0d: crossbar write overrun", STRIP);
      assert (!(access_issue && link_busy))
        else $error("ccl_table %0d: crossbar issue during a link", STRIP);
    end
  end

endmodule
