package hrn_pkg;

  // shifter slots per tile, 3 or 4
  localparam int SLOTS = 4;

  localparam int PORTS = 8;
  localparam int BYTES = 64;
  localparam int SEGS = 4;
  localparam int DATA_W = 8 * BYTES;
  localparam int POS_W = 6;
  localparam int DELTA_W = 7;

  localparam int CFG_BYTES = 16;
  localparam int RSP_BEATS = 8;
  localparam int COUNTERS = 9;
  localparam int COUNT_W = 48;

  localparam logic signed [DELTA_W-1:0] DELTA_CFG = 7'sh40;
  localparam int DELTA_LIMIT = 48;
  localparam int RSP_WAIT = 256;

  // two-word merge window
  localparam int WINDOW = 2 * BYTES;
  localparam int LANE_W = 8;
  localparam int LEN_W = 7;
  localparam int SUM_W = 9;
  localparam int OFFSET_W = 10;

  // counter indices
  localparam int CNT_PACKETS = 0;
  localparam int CNT_BYTES_IN = 1;
  localparam int CNT_BYTES_OUT = 2;
  localparam int CNT_GROWN = 3;
  localparam int CNT_SHRUNK = 4;
  localparam int CNT_VIOLATIONS = 5;
  localparam int CNT_REMOVED = 6;
  localparam int CNT_REQUESTS = 7;
  localparam int CNT_STALLS = 8;

  // what one segment adds to the counters
  typedef struct packed {
    logic             ahead;
    logic             packet;
    logic [LEN_W-1:0] bytes_in;
    logic [LEN_W-1:0] bytes_out;
    logic             grown;
    logic             shrunk;
    logic             violation;
    logic             removed;
  } seg_count_t;

  // per segment flag taken ahead of S1, where it costs a few gates
  function automatic logic code_in_range(input logic signed [DELTA_W-1:0] code);
    return (code >= -DELTA_W'(DELTA_LIMIT)) & (code <= DELTA_W'(DELTA_LIMIT));
  endfunction

  // one segment of the decoded word, as the residue unit reads it
  typedef struct packed {
    logic                      valid;
    logic                      last;
    logic                      nonempty;
    logic                      has_gap;
    logic                      sop;
    logic                      eop;
    logic                      cont;
    logic [POS_W-1:0]          first;
    logic signed [DELTA_W-1:0] delta;
  } seg_t;

endpackage
