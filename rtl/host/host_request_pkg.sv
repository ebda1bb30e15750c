// Request engine definitions

package host_request_pkg;

  /* verilator lint_off UNUSEDPARAM */
  // commands from the request engine to the client store
  localparam logic [2:0] CMD_LOOKUP  = 3'd0;
  localparam logic [2:0] CMD_RELEASE = 3'd1;
  localparam logic [2:0] CMD_COMMIT  = 3'd2;
  localparam logic [2:0] CMD_SENT    = 3'd3;
  localparam logic [2:0] CMD_READ    = 3'd4;
  localparam logic [2:0] CMD_WRITE   = 3'd5;

  // answers of the client store
  localparam logic [2:0] ANSWER_REPEAT   = 3'd0;
  localparam logic [2:0] ANSWER_NEW      = 3'd1;
  localparam logic [2:0] ANSWER_FULL     = 3'd2;
  localparam logic [2:0] ANSWER_STALE    = 3'd3;
  localparam logic [2:0] ANSWER_RELEASED = 3'd4;
  localparam logic [2:0] ANSWER_DONE     = 3'd5;
  localparam logic [2:0] ANSWER_DATA     = 3'd6;
  localparam logic [2:0] ANSWER_REFUSED  = 3'd7;

  // registers on clk_ref
  localparam logic [2:0] SELECT_CLIENTS      = 3'd0;
  localparam logic [2:0] SELECT_MDIO_COMMAND = 3'd1;
  localparam logic [2:0] SELECT_MDIO_STATUS  = 3'd2;
  localparam logic [2:0] SELECT_PHY_CONTROL  = 3'd3;
  localparam logic [2:0] SELECT_RX_DELAY     = 3'd4;
  localparam logic [2:0] SELECT_RX_TRIAL     = 3'd5;
  localparam logic [2:0] SELECT_ISO_TIMEOUTS = 3'd6;
  /* verilator lint_on UNUSEDPARAM */

endpackage
