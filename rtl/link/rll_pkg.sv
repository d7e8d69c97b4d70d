// Rheine-LL link layer: sizes, flit and LCF fields, width codes

package rll_pkg;

  // flit
  localparam int FLIT_BITS = 256;
  localparam int BODY_BITS = 240;
  localparam int PAYLOAD_BITS = 224;
  localparam int SEQ_BITS = 8;
  localparam int CLASSES = 3;

  // replay entry: CRC share, sequence number and payload
  localparam int ENTRY_BITS = 16 + SEQ_BITS + PAYLOAD_BITS;

  localparam int CRC_LSB = 240;
  localparam int ACK_LSB = 232;
  localparam int SEQ_LSB = 224;
  localparam int CLASS_LSB = 222;
  localparam logic [1:0] CLASS_LCF = 2'd3;

  // LCF fields
  localparam int LCF_WIDTH_TAG_LSB = 40;
  localparam int TAG_BITS = 2;
  localparam int LCF_USED_TOP = LCF_WIDTH_TAG_LSB + TAG_BITS - 1;
  localparam int LCF_INIT_LSB = 38;
  localparam int LCF_WIDTH_VALUE_LSB = 36;
  localparam int LCF_WIDTH_MSG_LSB = 33;
  localparam int LCF_NAK_BIT = 32;
  localparam int LCF_NAK_SEQ_LSB = 24;
  localparam int LCF_COUNT_LSB = 0;
  localparam int COUNT_BITS = 8;

  localparam logic [1:0] INIT_NONE = 2'd0;
  localparam logic [1:0] INIT_REQUEST = 2'd1;
  localparam logic [1:0] INIT_ANSWER = 2'd2;

  localparam logic [2:0] WIDTH_MSG_REQUEST = 3'd1;
  localparam logic [2:0] WIDTH_MSG_ACK = 3'd2;
  localparam logic [2:0] WIDTH_MSG_REFUSE = 3'd3;

  // widths
  localparam logic [1:0] WIDTH_STANDBY = 2'd0;
  localparam logic [1:0] WIDTH_QUARTER = 2'd1;
  localparam logic [1:0] WIDTH_HALF = 2'd2;
  localparam logic [1:0] WIDTH_FULL = 2'd3;

  localparam int LANES = 16;
  localparam int SEGMENT_BITS = 64;

  // buffers and credits
  localparam int RX_ENTRIES = 64;
  localparam int POOL_CREDITS = 52;
  localparam int RESERVE_CREDITS = 4;

  // settings
  localparam int TIMER_BITS = 12;

  function automatic logic [LANES-1:0] lane_mask(input logic [1:0] width);
    case (width)
      WIDTH_FULL: lane_mask = 16'hFFFF;
      WIDTH_HALF: lane_mask = 16'h00FF;
      WIDTH_QUARTER: lane_mask = 16'h000F;
      default: lane_mask = 16'h0000;
    endcase
  endfunction

  // last beat index of a flit, 0 for full width
  function automatic logic [1:0] last_beat(input logic [1:0] width);
    case (width)
      WIDTH_HALF: last_beat = 2'd1;
      WIDTH_QUARTER: last_beat = 2'd3;
      default: last_beat = 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] wider(input logic [1:0] first, input logic [1:0] second);
    wider = (first > second) ? first : second;
  endfunction

endpackage
