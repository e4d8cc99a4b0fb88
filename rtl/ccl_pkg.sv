// Shared parameters, crossbar bundles and label record layout

package ccl_pkg;

  parameter int MERGE_QUEUE_DEPTH = 10;

  // Crossbar operations
  localparam logic [2:0] XB_READ_PARENT   = 3'd0;
  localparam logic [2:0] XB_WRITE_PARENT  = 3'd1;
  localparam logic [2:0] XB_LINK          = 3'd2;
  localparam logic [2:0] XB_FOLD_ROOT     = 3'd3;
  localparam logic [2:0] XB_READ_FOLDED_A = 3'd4;
  localparam logic [2:0] XB_READ_FOLDED_B = 3'd5;
  localparam logic [2:0] XB_ADD_A         = 3'd6;
  localparam logic [2:0] XB_ADD_B         = 3'd7;

  // Crossbar bundles at a table port
  // The strip bits of the label select the table and are not carried. The
  // tag comes back unchanged with the response.
  typedef struct packed {
    logic [1:0]  engine;
    logic [1:0]  tag;
    logic [2:0]  op;
    logic [7:0]  label;
    logic [63:0] data;
  } xb_request_t;

  typedef struct packed {
    logic [1:0]  engine;
    logic [1:0]  tag;
    logic        ok;
    logic        root;
    logic [9:0]  parent;
    logic [63:0] data;
  } xb_response_t;

  localparam int XB_REQ_WIDTH = $bits(xb_request_t);
  localparam int XB_RSP_WIDTH = $bits(xb_response_t);

  // Provisional record, strip coordinates
  // Bytes 0 to 2 of word B hold the parent, ymin and flags. Run updates
  // never write them, so a merge link can write them alone.
  typedef struct packed {
    logic [27:0] sumy;
    logic [26:0] sumx;
    logic [8:0]  xmin;
  } provisional_a_t;

  typedef struct packed {
    logic        seed;
    logic [9:0]  ymax;
    logic [8:0]  xmax;
    logic [19:0] area;
    logic [2:0]  spare;
    logic        folded;
    logic [9:0]  ymin;
    logic [9:0]  parent;
  } provisional_b_t;

  // Folded record of a root, frame coordinates
  // The parent is not kept, so its bits carry the low part of xmax. The
  // folded flag stays in place, which marks the record as a root.
  typedef struct packed {
    logic [10:0] xmin;
    logic [30:0] sumx;
    logic [21:0] area;
  } folded_a_t;

  typedef struct packed {
    logic [9:0]  ymax;
    logic [29:0] sumy;
    logic        spare;
    logic        seed;
    logic        xmax_high;
    logic        folded;
    logic [9:0]  ymin;
    logic [9:0]  xmax_low;
  } folded_b_t;

endpackage
