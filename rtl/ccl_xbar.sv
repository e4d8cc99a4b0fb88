// Crossbar between the four merge engines and the four table controllers.
// Each table has a round-robin arbiter over the engines whose request names
// one of its labels, and a table response returns to the engine in its tag.
// Requests and responses are registered at the table end, so the long wires
// run flop to flop except for the ready, which is a table flop as well.

module ccl_xbar
  import ccl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [3:0]                   engine_req_valid,
  input  logic [3:0][2:0]              engine_req_op,
  input  logic [3:0][9:0]              engine_req_label,
  input  logic [3:0][63:0]             engine_req_data,
  output logic [3:0]                   engine_req_ready,
  output logic [3:0]                   engine_rsp_valid,
  output logic [3:0][XB_RSP_WIDTH-1:0] engine_rsp_payload,

  output logic [3:0]                   table_req_valid,
  output logic [3:0][XB_REQ_WIDTH-1:0] table_req_payload,
  input  logic [3:0]                   table_req_ready,
  input  logic [3:0]                   table_rsp_valid,
  input  logic [3:0][XB_RSP_WIDTH-1:0] table_rsp_payload
);

  logic [3:0][3:0] grant;

  // Request arbitration
  for (genvar t = 0; t < 4; t++) begin : g_table
    logic [3:0]  requesting;
    logic [1:0]  pointer;
    logic [1:0]  chosen;
    logic        any;
    xb_request_t request;

    for (genvar e = 0; e < 4; e++) begin : g_engine
      assign requesting[e] = engine_req_valid[e] & (engine_req_label[e][9:8] == 2'(t));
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
      request.op = engine_req_op[chosen];
      request.label = engine_req_label[chosen][7:0];
      request.data = engine_req_data[chosen];
    end

    assign table_req_valid[t] = any;
    assign table_req_payload[t] = request;

    for (genvar e = 0; e < 4; e++) begin : g_grant
      assign grant[t][e] = any & table_req_ready[t] & (chosen == 2'(e));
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
    assign engine_req_ready[e] = grant[0][e] | grant[1][e] | grant[2][e] | grant[3][e];
  end

  // Response return
  // Each engine has one access outstanding, so at most one table answers
  // it in a cycle and an OR of the tagged responses is enough.
  for (genvar e = 0; e < 4; e++) begin : g_response
    always_comb begin
      engine_rsp_valid[e] = 1'b0;
      engine_rsp_payload[e] = '0;
      for (int t = 0; t < 4; t++) begin
        if (table_rsp_valid[t] && (table_rsp_payload[t][XB_RSP_WIDTH-1 -: 2] == 2'(e))) begin
          engine_rsp_valid[e] = 1'b1;
          engine_rsp_payload[e] = engine_rsp_payload[e] | table_rsp_payload[t];
        end
      end
    end
  end

endmodule
