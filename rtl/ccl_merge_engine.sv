// One merge engine. During a frame it takes merges from its PE's queue, finds
// both roots with path halving and links the root with the larger global id
// under the other with a conditional write at the table, starting the merge
// again when the target has stopped being a root. At the end of a frame it
// scans labels for the fold passes it is given. It waits for the answer to
// each read, but writes are posted and the engine moves on at the grant,
// which is safe because a table serves its requests in order.

module ccl_merge_engine
  import ccl_pkg::*;
#(
  parameter int ENGINE = 0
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

  output logic            req_valid,
  output logic [2:0]      req_op,
  output logic [9:0]      req_label,
  output logic [63:0]     req_data,
  input  logic            req_ready,
  input  logic            rsp_valid,
  input  logic            rsp_ok,
  input  logic            rsp_root,
  input  logic [9:0]      rsp_parent,
  input  logic [63:0]     rsp_data,

  output logic            rec_valid,
  input  logic            rec_ready,
  output logic [21:0]     rec_area,
  output logic [10:0]     rec_xmin,
  output logic [10:0]     rec_xmax,
  output logic [9:0]      rec_ymin,
  output logic [9:0]      rec_ymax,
  output logic [30:0]     rec_sumx,
  output logic [29:0]     rec_sumy,
  output logic            rec_seed,
  output logic            region_reported,
  output logic            region_dropped
);

  typedef enum logic [3:0] {
    IDLE,
    FIND_NODE,
    FIND_PARENT,
    HALVE,
    LINK,
    SCAN,
    FLATTEN_READ,
    FLATTEN_WALK,
    FLATTEN_WRITE,
    ADD_READ_A,
    ADD_WRITE_A,
    ADD_READ_B,
    ADD_WRITE_B,
    REPORT_READ_B,
    REPORT_READ_A,
    REPORT_SEND
  } state_t;

  state_t      state;
  logic [9:0]  anchor;
  logic [9:0]  other;
  logic        second_side;
  logic [9:0]  node;
  logic [13:0] node_upper;
  logic [9:0]  node_parent;
  logic [9:0]  first_root;
  logic [9:0]  target;
  logic [1:0]  pass;
  logic [1:0]  scan_strip;
  logic [1:0]  scan_last;
  logic [8:0]  scan_label;

  logic granted;
  logic posted;
  logic advance;

  assign engine_idle = (state == IDLE);
  assign granted = req_valid & req_ready;
  assign posted = (state == HALVE) | (state == FLATTEN_WRITE) | (state == ADD_WRITE_A) | (state == ADD_WRITE_B);
  assign advance = posted ? granted : rsp_valid;
  assign mq_pop = (state == IDLE) & mq_valid & ~fold_active & ~fold_start;

  // Root found by a find step
  logic       found;
  logic [9:0] found_root;
  logic [9:0] low_root;
  logic [9:0] high_root;

  assign found = rsp_valid & rsp_root & ((state == FIND_NODE) | (state == FIND_PARENT));
  assign found_root = (state == FIND_NODE) ? node : req_label;
  assign low_root = (found_root < first_root) ? found_root : first_root;
  assign high_root = (found_root < first_root) ? first_root : found_root;

  // Scan position
  logic        scan_end;
  logic [9:0]  scan_id;
  logic        take_part;

  assign scan_end = (scan_label > labels_used[scan_strip]);
  assign scan_id = {scan_strip, scan_label[7:0]};
  assign take_part = (fold_pass != 2'd3) | (ENGINE == 0);

  // Report test
  folded_a_t response_a;
  folded_b_t response_b;

  assign response_a = folded_a_t'(rsp_data);
  assign response_b = folded_b_t'(rsp_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req_valid <= 1'b0;
      rec_valid <= 1'b0;
      fold_done <= 1'b0;
      region_reported <= 1'b0;
      region_dropped <= 1'b0;
    end else begin
      fold_done <= 1'b0;
      region_reported <= 1'b0;
      region_dropped <= 1'b0;

      if (req_valid & req_ready) begin
        req_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (fold_start & take_part) begin
            state <= SCAN;
          end else if (mq_pop) begin
            state <= FIND_NODE;
            req_valid <= 1'b1;
          end
        end

        // Merge finds
        FIND_NODE: begin
          if (found) begin
            if (!second_side) begin
              req_valid <= 1'b1;
            end else if (found_root == first_root) begin
              state <= IDLE;
            end else begin
              state <= LINK;
              req_valid <= 1'b1;
            end
          end else if (rsp_valid) begin
            state <= FIND_PARENT;
            req_valid <= 1'b1;
          end
        end

        FIND_PARENT: begin
          if (found) begin
            if (!second_side) begin
              state <= FIND_NODE;
              req_valid <= 1'b1;
            end else if (found_root == first_root) begin
              state <= IDLE;
            end else begin
              state <= LINK;
              req_valid <= 1'b1;
            end
          end else if (rsp_valid) begin
            state <= HALVE;
            req_valid <= 1'b1;
          end
        end

        HALVE: begin
          if (granted) begin
            state <= FIND_NODE;
            req_valid <= 1'b1;
          end
        end

        LINK: begin
          if (rsp_valid) begin
            if (rsp_ok) begin
              state <= IDLE;
            end else begin
              state <= FIND_NODE;
              req_valid <= 1'b1;
            end
          end
        end

        // Fold label scan
        SCAN: begin
          if (scan_end) begin
            if (scan_strip == scan_last) begin
              state <= IDLE;
              fold_done <= 1'b1;
            end
          end else begin
            req_valid <= 1'b1;
            case (pass)
              2'd1: state <= FLATTEN_READ;
              2'd2: state <= ADD_READ_A;
              default: state <= REPORT_READ_B;
            endcase
          end
        end

        // Pass 1: flatten without halving
        FLATTEN_READ: begin
          if (rsp_valid) begin
            state <= rsp_root ? FLATTEN_WRITE : FLATTEN_WALK;
            req_valid <= 1'b1;
          end
        end

        FLATTEN_WALK: begin
          if (rsp_valid) begin
            if (!rsp_root) begin
              req_valid <= 1'b1;
            end else if (req_label == node_parent) begin
              state <= SCAN;
            end else begin
              state <= FLATTEN_WRITE;
              req_valid <= 1'b1;
            end
          end
        end

        FLATTEN_WRITE: begin
          if (granted) begin
            state <= SCAN;
          end
        end

        // Pass 2: add every non-root into its root
        ADD_READ_A: begin
          if (rsp_valid) begin
            if (rsp_root) begin
              state <= SCAN;
            end else begin
              state <= ADD_WRITE_A;
              req_valid <= 1'b1;
            end
          end
        end

        ADD_WRITE_A: begin
          if (granted) begin
            state <= ADD_READ_B;
            req_valid <= 1'b1;
          end
        end

        ADD_READ_B: begin
          if (rsp_valid) begin
            state <= ADD_WRITE_B;
            req_valid <= 1'b1;
          end
        end

        ADD_WRITE_B: begin
          if (granted) begin
            state <= SCAN;
          end
        end

        // Pass 3: report roots in ascending global id
        REPORT_READ_B: begin
          if (rsp_valid) begin
            if (!rsp_root) begin
              state <= SCAN;
            end else if (!response_b.seed) begin
              state <= SCAN;
              region_dropped <= 1'b1;
            end else begin
              state <= REPORT_READ_A;
              req_valid <= 1'b1;
            end
          end
        end

        REPORT_READ_A: begin
          if (rsp_valid) begin
            if (response_a.area >= min_area) begin
              state <= REPORT_SEND;
              rec_valid <= 1'b1;
            end else begin
              state <= SCAN;
              region_dropped <= 1'b1;
            end
          end
        end

        REPORT_SEND: begin
          if (rec_ready) begin
            state <= SCAN;
            rec_valid <= 1'b0;
            region_reported <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request and working registers
  // They change only in IDLE and SCAN or when a response arrives, so a
  // request waiting for its grant stays intact.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        pass <= fold_pass;
        scan_strip <= (fold_pass == 2'd3) ? 2'd0 : 2'(ENGINE);
        scan_last <= (fold_pass == 2'd3) ? 2'd3 : 2'(ENGINE);
        scan_label <= 9'd1;
        anchor <= mq_anchor;
        other <= mq_other;
        second_side <= 1'b0;
        node <= mq_anchor;
        req_op <= XB_READ_PARENT;
        req_label <= mq_anchor;
      end

      SCAN: begin
        if (scan_end) begin
          scan_strip <= scan_strip + 2'd1;
          scan_label <= 9'd1;
        end else begin
          scan_label <= scan_label + 9'd1;
          node <= scan_id;
          req_label <= scan_id;
          case (pass)
            2'd1: req_op <= XB_READ_PARENT;
            2'd2: req_op <= XB_READ_FOLDED_A;
            default: req_op <= XB_READ_FOLDED_B;
          endcase
        end
      end

      default: begin
        if (advance) begin
          case (state)
            FIND_NODE, FIND_PARENT: begin
              if (found) begin
                if (!second_side) begin
                  first_root <= found_root;
                  second_side <= 1'b1;
                  node <= other;
                  req_op <= XB_READ_PARENT;
                  req_label <= other;
                end else begin
                  anchor <= low_root;
                  other <= high_root;
                  req_op <= XB_LINK;
                  req_label <= high_root;
                  req_data <= {54'd0, low_root};
                end
              end else if (state == FIND_NODE) begin
                node_upper <= rsp_data[23:10];
                req_op <= XB_READ_PARENT;
                req_label <= rsp_parent;
              end else begin
                node <= rsp_parent;
                req_op <= XB_WRITE_PARENT;
                req_label <= node;
                req_data <= {40'd0, node_upper, rsp_parent};
              end
            end

            HALVE: begin
              req_op <= XB_READ_PARENT;
              req_label <= node;
            end

            LINK: begin
              second_side <= 1'b0;
              node <= anchor;
              req_op <= XB_READ_PARENT;
              req_label <= anchor;
            end

            FLATTEN_READ: begin
              node_upper <= rsp_data[23:10];
              node_parent <= rsp_parent;
              if (rsp_root) begin
                req_op <= XB_FOLD_ROOT;
              end else begin
                req_label <= rsp_parent;
              end
            end

            FLATTEN_WALK: begin
              if (!rsp_root) begin
                req_label <= rsp_parent;
              end else begin
                req_op <= XB_WRITE_PARENT;
                req_label <= node;
                req_data <= {40'd0, node_upper, req_label};
              end
            end

            ADD_READ_A: begin
              target <= rsp_parent;
              req_op <= XB_ADD_A;
              req_label <= rsp_parent;
              req_data <= rsp_data;
            end

            ADD_WRITE_A: begin
              req_op <= XB_READ_FOLDED_B;
              req_label <= node;
            end

            ADD_READ_B: begin
              req_op <= XB_ADD_B;
              req_label <= target;
              req_data <= rsp_data;
            end

            REPORT_READ_B: begin
              rec_ymin <= response_b.ymin;
              rec_ymax <= response_b.ymax;
              rec_xmax <= {response_b.xmax_high, response_b.xmax_low};
              rec_sumy <= response_b.sumy;
              rec_seed <= response_b.seed;
              req_op <= XB_READ_FOLDED_A;
            end

            REPORT_READ_A: begin
              rec_area <= response_a.area;
              rec_xmin <= response_a.xmin;
              rec_sumx <= response_a.sumx;
            end

            default: begin
            end
          endcase
        end
      end
    endcase
  end

endmodule
