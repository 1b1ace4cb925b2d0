// ---------------------------------------------------------------
// ela_pkg.sv  Shared sizes and codes of the ELA
// ---------------------------------------------------------------
package ela_pkg;

  // Sizing
  localparam int SAMPLE_BYTES = 16;
  localparam int PROBE_BYTES  = 32;
  localparam int LINES        = 512;
  localparam int LOG_ENTRIES  = 256;

  // Debug opcodes
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] OP_TRACE = 4'd3;
  localparam logic [3:0] OP_LOG   = 4'd4;

  // Response status
  localparam logic [3:0] ST_OK          = 4'd0;
  localparam logic [3:0] ST_BUSY        = 4'd1;
  localparam logic [3:0] ST_BAD_ADDRESS = 4'd2;
  localparam logic [3:0] ST_NOT_IDLE    = 4'd3;
  localparam logic [3:0] ST_BAD_OPCODE  = 4'd4;
  localparam logic [3:0] ST_ABORTED     = 4'd5;
  localparam logic [3:0] ST_BAD_TARGET  = 4'd6;

  // Ring operations
  localparam logic [1:0] RING_WRITE  = 2'd1;
  localparam logic [1:0] RING_READ   = 2'd2;
  localparam logic [1:0] RING_ANSWER = 2'd3;

  // Log entry kinds
  localparam logic [1:0] LOG_TRIGGER = 2'd0;
  localparam logic [1:0] LOG_CLOSE   = 2'd1;
  localparam logic [1:0] LOG_ACTION  = 2'd2;
  localparam logic [1:0] LOG_MISSED  = 2'd3;

endpackage
