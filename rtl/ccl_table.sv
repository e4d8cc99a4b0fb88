// Label record store of one strip. Each run update reads its record in the
// cycle it arrives, captures the read at the pin-edge flops, adds in the next
// cycle and is written three cycles after it arrived, or four when the next
// update takes that slot for its own read. An update whose read came before
// the previous update's write takes that result from the write buffer instead.
// Crossbar operations get the slots the updates leave free. A
// read-modify-write operation keeps its request in the one-entry crossbar
// register until its write is done, which holds back every other crossbar
// operation meanwhile.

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
  xb_request_t    request;
  logic           request_valid;
  logic           request_issued;
  logic           access_stage1_valid;
  logic           access_stage2_valid;
  logic [2:0]     access_stage1_op;
  logic [2:0]     access_stage2_op;
  logic [1:0]     access_stage1_engine;
  logic [1:0]     access_stage2_engine;
  logic           pending_valid;
  logic           pending_next;
  logic [13:0]    link_upper;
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
                      | request_valid
                      | access_stage1_valid
                      | access_stage2_valid
                      | pending_valid
                      | response_valid
                      | ~rst_n;

  ccl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Operation class
  function automatic logic is_rmw(input logic [2:0] op);
    return (op == XB_LINK) | (op == XB_FOLD_ROOT) | (op == XB_ADD_A) | (op == XB_ADD_B);
  endfunction

  // Writes are posted, so only reads and links answer.
  function automatic logic is_write(input logic [2:0] op);
    return (op == XB_WRITE_PARENT) | (op == XB_FOLD_ROOT) | (op == XB_ADD_A) | (op == XB_ADD_B);
  endfunction

  // Port schedule
  logic update_read;
  logic update_write;
  logic crossbar_slot;
  logic access_write;
  logic access_issue;
  logic request_is_write;
  logic [63:0] pending_a;
  logic [63:0] pending_b;
  logic [7:0]  pending_enable_a;
  logic [7:0]  pending_enable_b;

  assign request_is_write = (request.op == XB_WRITE_PARENT);

  assign update_read = upd_valid & ~upd_new;
  assign update_write = buffer_valid & ~update_read;
  assign crossbar_slot = ~update_read & ~buffer_valid;
  assign access_write = crossbar_slot & pending_valid;
  assign access_issue = crossbar_slot & request_valid & ~request_issued;

  always_comb begin
    memory_enable_a = 1'b0;
    memory_enable_b = 1'b0;
    memory_write = 1'b0;
    memory_address = request.label;
    memory_write_a = pending_a;
    memory_write_b = pending_b;
    memory_byte_enable_a = pending_enable_a;
    memory_byte_enable_b = pending_enable_b;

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
      memory_enable_a = (pending_enable_a != 8'h00);
      memory_enable_b = (pending_enable_b != 8'h00);
      memory_write = 1'b1;
    end else if (access_issue) begin
      memory_enable_a = ~request_is_write;
      memory_enable_b = 1'b1;
      memory_write = request_is_write;
      memory_write_b = {40'd0, request.data[23:0]};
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
  // The flops load only in the cycle after a read and then hold, because a
  // fold write is computed from them several cycles later and the sky130
  // macro does not keep its output valid past the next clock edge.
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

  // Crossbar request register
  // A read or plain write leaves it when issued. A read-modify-write stays
  // until its write, or until the access stage finds that no write is due.
  logic access_done;

  assign xb_req_ready = ~request_valid;
  assign access_done = (access_stage2_valid & is_rmw(access_stage2_op) & ~pending_next) | access_write;

  always_ff @(posedge gated_clk) begin
    if (xb_req_valid & ~request_valid) begin
      request <= xb_request_t'(xb_req_payload);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_issued <= 1'b0;
    end else begin
      if (xb_req_valid & ~request_valid) begin
        request_valid <= 1'b1;
      end else if ((access_issue & ~is_rmw(request.op)) | access_done) begin
        request_valid <= 1'b0;
      end
      if (access_issue & is_rmw(request.op)) begin
        request_issued <= 1'b1;
      end else if (access_done) begin
        request_issued <= 1'b0;
      end
    end
  end

  // Crossbar access stages
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage1_valid <= 1'b0;
      access_stage2_valid <= 1'b0;
    end else begin
      access_stage1_valid <= access_issue;
      access_stage2_valid <= access_stage1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access_issue) begin
      access_stage1_op <= request.op;
      access_stage1_engine <= request.engine;
    end
    access_stage2_op <= access_stage1_op;
    access_stage2_engine <= access_stage1_engine;
  end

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

  assign read_provisional_a = provisional_a_t'(read_a);
  assign read_provisional_b = provisional_b_t'(read_b);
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
      read_folded_a = folded_a_t'(read_a);
      read_folded_b = folded_b_t'(read_b);
    end else begin
      read_folded_a = converted_a;
      read_folded_b = converted_b;
    end
  end

  // Fold additions into a root
  folded_a_t   addend_a;
  folded_b_t   addend_b;
  folded_a_t   total_a;
  folded_b_t   total_b;
  logic [10:0] root_xmax;
  logic [10:0] addend_xmax;
  logic [10:0] total_xmax;

  assign addend_a = folded_a_t'(request.data);
  assign addend_b = folded_b_t'(request.data);
  assign root_xmax = {read_folded_b.xmax_high, read_folded_b.xmax_low};
  assign addend_xmax = {addend_b.xmax_high, addend_b.xmax_low};
  assign total_xmax = (addend_xmax > root_xmax) ? addend_xmax : root_xmax;

  always_comb begin
    total_a.xmin = (addend_a.xmin < read_folded_a.xmin) ? addend_a.xmin : read_folded_a.xmin;
    total_a.sumx = read_folded_a.sumx + addend_a.sumx;
    total_a.area = read_folded_a.area + addend_a.area;
    total_b.ymax = (addend_b.ymax > read_folded_b.ymax) ? addend_b.ymax : read_folded_b.ymax;
    total_b.sumy = read_folded_b.sumy + addend_b.sumy;
    total_b.spare = 1'b0;
    total_b.seed = read_folded_b.seed | addend_b.seed;
    total_b.xmax_high = total_xmax[10];
    total_b.folded = 1'b1;
    total_b.ymin = (addend_b.ymin < read_folded_b.ymin) ? addend_b.ymin : read_folded_b.ymin;
    total_b.xmax_low = total_xmax[9:0];
  end

  // Access result
  // A fold write is computed from the pin-edge flops when it goes out. No
  // other read reaches the port between its read and its write, because
  // the crossbar is held and the PEs send no updates during the fold.
  always_comb begin
    response_next.engine = access_stage2_engine;
    response_next.ok = 1'b0;
    response_next.root = read_root;
    response_next.parent = read_provisional_b.parent;
    response_next.data = read_b;
    pending_next = 1'b0;

    case (access_stage2_op)
      XB_LINK: begin
        response_next.ok = read_provisional_root;
        pending_next = read_provisional_root;
      end
      XB_FOLD_ROOT: begin
        pending_next = read_provisional_root;
      end
      XB_READ_FOLDED_A: begin
        response_next.data = read_folded_a;
      end
      XB_READ_FOLDED_B: begin
        response_next.data = read_folded_b;
      end
      XB_ADD_A, XB_ADD_B: begin
        pending_next = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    pending_a = read_folded_a;
    pending_b = read_folded_b;
    pending_enable_a = 8'h00;
    pending_enable_b = 8'h00;

    case (request.op)
      XB_LINK: begin
        pending_b = {40'd0, link_upper, request.data[9:0]};
        pending_enable_b = 8'h07;
      end
      XB_FOLD_ROOT: begin
        pending_enable_a = 8'hff;
        pending_enable_b = 8'hff;
      end
      XB_ADD_A: begin
        pending_a = total_a;
        pending_enable_a = 8'hff;
      end
      XB_ADD_B: begin
        pending_b = total_b;
        pending_enable_b = 8'hff;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      pending_valid <= (access_stage2_valid & pending_next) | (pending_valid & ~access_write);
      response_valid <= access_stage2_valid & ~is_write(access_stage2_op);
    end
  end

  // Link write
  // Updates may read other labels between the link's read and its write,
  // so the bits of word B that the link keeps are held here.
  always_ff @(posedge gated_clk) begin
    if (access_stage2_valid) begin
      response <= response_next;
      link_upper <= read_b[23:10];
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
      assert (!(request_issued && (request.op != XB_LINK) && upd_valid))
        else $error("ccl_table %0d: run update during a fold write", STRIP);
    end
  end

endmodule
