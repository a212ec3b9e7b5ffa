// Ulysses-DIR message formats, opcodes and directory entry layout
package ulysses_pkg;

  // sizes
  localparam int ADDR_W      = 38;
  localparam int LINE_W      = 32;   // addr[37:6]
  localparam int NODE_W      = 8;
  localparam int TAG_W       = 10;
  localparam int OP_W        = 3;
  localparam int KIND_W      = 4;
  localparam int HDR_W       = 96;
  localparam int BEAT_W      = 256;
  localparam int SLOT_W      = 6;
  localparam int SLICES      = 4;
  localparam int SETS        = 256;
  localparam int WAYS        = 4;
  localparam int ENTRY_W     = 34;
  localparam int DIR_TAG_W   = 22;   // addr[37:16]
  localparam int SLICE_LINE_W = 30;  // set and tag, addr[37:8]

  // request opcodes
  localparam logic [OP_W-1:0] OP_READ_SHARED = 3'd0;
  localparam logic [OP_W-1:0] OP_READ_OWNED  = 3'd1;
  localparam logic [OP_W-1:0] OP_LOAD_LINKED = 3'd2;
  localparam logic [OP_W-1:0] OP_STORE_COND  = 3'd3;
  localparam logic [OP_W-1:0] OP_WRITEBACK   = 3'd4;
  localparam logic [OP_W-1:0] OP_PURGE_DONE  = 3'd5;

  // response kinds
  localparam logic [KIND_W-1:0] RSP_DATA      = 4'd0;  // memory data, no old head
  localparam logic [KIND_W-1:0] RSP_DATA_HEAD = 4'd1;  // memory data and old head
  localparam logic [KIND_W-1:0] RSP_HEAD      = 4'd2;  // old head only
  localparam logic [KIND_W-1:0] RSP_SC_OK     = 4'd3;
  localparam logic [KIND_W-1:0] RSP_SC_FAIL   = 4'd4;
  localparam logic [KIND_W-1:0] RSP_WB_ACK    = 4'd5;  // writeback freed the entry
  localparam logic [KIND_W-1:0] RSP_WB_STALE  = 4'd6;  // writeback acknowledged, no change
  localparam logic [KIND_W-1:0] RSP_RETRY     = 4'd7;
  localparam logic [KIND_W-1:0] RSP_PURGE     = 4'd8;  // sent to the head of an evicted entry
  localparam logic [KIND_W-1:0] RSP_DONE_ACK  = 4'd9;  // purge-done freed its busy entry
  localparam logic [KIND_W-1:0] RSP_ERROR     = 4'd10;

  // error codes carried in the head field of RSP_ERROR
  localparam logic [NODE_W-1:0] ERR_PARITY   = 8'd1;
  localparam logic [NODE_W-1:0] ERR_PROTOCOL = 8'd2;

  // directory states
  localparam logic [1:0] ST_HOME  = 2'd0;
  localparam logic [1:0] ST_FRESH = 2'd1;
  localparam logic [1:0] ST_GONE  = 2'd2;

  // router request header (req_data)
  localparam int RQ_ADDR_LSB = 0;    // [37:0]
  localparam int RQ_OP_LSB   = 38;   // [40:38]
  localparam int RQ_NODE_LSB = 41;   // [48:41]
  localparam int RQ_TAG_LSB  = 49;   // [58:49]

  // router response header (rsp_hdr)
  localparam int RS_ADDR_LSB = 0;    // [37:0], line address with [5:0] zero
  localparam int RS_KIND_LSB = 38;   // [41:38]
  localparam int RS_NODE_LSB = 42;   // [49:42], destination node
  localparam int RS_TAG_LSB  = 50;   // [59:50]
  localparam int RS_HEAD_LSB = 60;   // [67:60], old head or error code
  localparam int RS_DATA_BIT = 68;   // the transfer carries a data beat
  localparam int RS_BEAT_BIT = 69;   // beat number of a data transfer

  // request bus payload, top to slice
  localparam int BQ_LINE_LSB = 0;    // [31:0]
  localparam int BQ_OP_LSB   = 32;   // [34:32]
  localparam int BQ_NODE_LSB = 35;   // [42:35]
  localparam int BQ_TAG_LSB  = 43;   // [52:43]
  localparam int BQ_W        = 53;

  // return bus payload, slice to top
  localparam int BR_LINE_LSB = 0;    // [31:0]
  localparam int BR_KIND_LSB = 32;   // [35:32]
  localparam int BR_NODE_LSB = 36;   // [43:36]
  localparam int BR_TAG_LSB  = 44;   // [53:44]
  localparam int BR_HEAD_LSB = 54;   // [61:54]
  localparam int BR_W        = 62;

  // directory entry, one word of a way SRAM
  localparam int EN_TAG_LSB   = 0;   // [21:0]
  localparam int EN_STATE_LSB = 22;  // [23:22]
  localparam int EN_HEAD_LSB  = 24;  // [31:24]
  localparam int EN_RES_BIT   = 32;
  localparam int EN_PAR_BIT   = 33;  // even parity over [32:0]

  // control registers (byte addresses on cfg_addr)
  localparam logic [7:0] CFG_ID        = 8'h00;
  localparam logic [7:0] CFG_CONTROL   = 8'h04;
  localparam logic [7:0] CFG_STATUS    = 8'h08;
  localparam logic [7:0] CFG_INJECT    = 8'h0C;
  localparam logic [7:0] CFG_PARITY0   = 8'h10;  // 0x10, 0x14, 0x18, 0x1C
  localparam logic [7:0] CFG_PROTOCOL0 = 8'h20;  // 0x20, 0x24, 0x28, 0x2C
  localparam logic [31:0] ID_VALUE     = 32'h554C_0001;

  // credits and buffers
  localparam int REQ_CREDITS = 8;
  localparam int RET_CREDITS = 6;
  localparam int RES_DEPTH   = 8;    // reservation table entries per slice

  function automatic logic kind_has_data(input logic [KIND_W-1:0] kind);
    return (kind == RSP_DATA) || (kind == RSP_DATA_HEAD);
  endfunction

endpackage
