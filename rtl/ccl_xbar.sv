// Crossbar between the four merge engines and the four table controllers.
// Every engine has a read lane (reads and links, which are answered) and a
// write lane (posted writes). Each table has a round-robin arbiter over the
// engines, and an engine whose two lanes name the same table offers its
// write first. Responses come back on two channels per engine, one from its
// own table and one shared by the other three, so an engine can wait on its
// own table and one other table at the same time.

module ccl_xbar
  import ccl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [3:0]                   read_valid,
  input  logic [3:0][2:0]              read_op,
  input  logic [3:0][9:0]              read_label,
  input  logic [3:0][1:0]              read_tag,
  input  logic [3:0][9:0]              read_data,
  output logic [3:0]                   read_ready,

  input  logic [3:0]                   write_valid,
  input  logic [3:0][2:0]              write_op,
  input  logic [3:0][9:0]              write_label,
  input  logic [3:0][63:0]             write_data,
  output logic [3:0]                   write_ready,

  output logic [3:0]                   own_valid,
  output logic [3:0][XB_RSP_WIDTH-1:0] own_payload,
  output logic [3:0]                   other_valid,
  output logic [3:0][XB_RSP_WIDTH-1:0] other_payload,

  output logic [3:0]                   table_req_valid,
  output logic [3:0][XB_REQ_WIDTH-1:0] table_req_payload,
  input  logic [3:0]                   table_req_ready,
  input  logic [3:0]                   table_rsp_valid,
  input  logic [3:0][XB_RSP_WIDTH-1:0] table_rsp_payload
);

  logic [3:0][3:0] write_grant;
  logic [3:0][3:0] read_grant;

  // Request arbitration
  for (genvar t = 0; t < 4; t++) begin : g_table
    logic [3:0]  offer_write;
    logic [3:0]  offer_read;
    logic [3:0]  requesting;
    logic [1:0]  pointer;
    logic [1:0]  chosen;
    logic        any;
    xb_request_t request;

    for (genvar e = 0; e < 4; e++) begin : g_engine
      assign offer_write[e] = write_valid[e] & (write_label[e][9:8] == 2'(t));
      assign offer_read[e] = read_valid[e] & (read_label[e][9:8] == 2'(t)) & ~offer_write[e];
      assign requesting[e] = offer_write[e] | offer_read[e];
    end

    always_comb begin
      chosen = pointer;
      any = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (!any && requesting[2'(pointer + 2'(i))]) begin
          chosen = 2'(pointer + 2'(i));
          any = 1'b1;
        end
      end
    end

    always_comb begin
      request.engine = chosen;
      if (offer_write[chosen]) begin
        request.tag = 2'd0;
        request.op = write_op[chosen];
        request.label = write_label[chosen][7:0];
        request.data = write_data[chosen];
      end else begin
        request.tag = read_tag[chosen];
        request.op = read_op[chosen];
        request.label = read_label[chosen][7:0];
        request.data = {54'd0, read_data[chosen]};
      end
    end

    assign table_req_valid[t] = any;
    assign table_req_payload[t] = request;

    for (genvar e = 0; e < 4; e++) begin : g_grant
      assign write_grant[t][e] = any & table_req_ready[t] & (chosen == 2'(e)) & offer_write[e];
      assign read_grant[t][e] = any & table_req_ready[t] & (chosen == 2'(e)) & offer_read[e];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= 2'd0;
      end else if (any & table_req_ready[t]) begin
        pointer <= chosen + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_ready
    assign write_ready[e] = write_grant[0][e] | write_grant[1][e] | write_grant[2][e] | write_grant[3][e];
    assign read_ready[e] = read_grant[0][e] | read_grant[1][e] | read_grant[2][e] | read_grant[3][e];
  end

  // Response return
  // An engine waits on at most one table besides its own, so the shared
  // channel is an OR of the tagged responses.
  for (genvar e = 0; e < 4; e++) begin : g_response
    assign own_valid[e] = table_rsp_valid[e] & (table_rsp_payload[e][XB_RSP_WIDTH-1 -: 2] == 2'(e));
    assign own_payload[e] = table_rsp_payload[e];

    always_comb begin
      other_valid[e] = 1'b0;
      other_payload[e] = '0;
      for (int t = 0; t < 4; t++) begin
        if ((t != e) && table_rsp_valid[t] && (table_rsp_payload[t][XB_RSP_WIDTH-1 -: 2] == 2'(e))) begin
          other_valid[e] = 1'b1;
          other_payload[e] = other_payload[e] | table_rsp_payload[t];
        end
      end
    end
  end

endmodule
