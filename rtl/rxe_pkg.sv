package rxe_pkg;

  localparam int LANES = 4;
  localparam int LANE_WIDTH = 5;
  localparam int RESTART_BASE = LANES * LANE_WIDTH;
  localparam int RESTART_WIDTH = 4;
  localparam int POSITIONS = RESTART_BASE + RESTART_WIDTH;
  localparam int EPSILON_BASE = 96;
  localparam int EPSILON_ENTRIES = 32;
  localparam int SLOTS = 16;
  localparam int LIST_LIMIT = 128;
  localparam int QUEUE_DEPTH = 24;

  // opcodes
  localparam logic [3:0] OP_FAIL      = 4'd0;
  localparam logic [3:0] OP_RANGE     = 4'd1;
  localparam logic [3:0] OP_NRANGE    = 4'd2;
  localparam logic [3:0] OP_ANY       = 4'd3;
  localparam logic [3:0] OP_BACKREF   = 4'd4;
  localparam logic [3:0] OP_MATCH     = 4'd5;
  localparam logic [3:0] OP_MATCH_END = 4'd6;

  // result statuses
  localparam logic [7:0] STATUS_NO_MATCH   = 8'h00;
  localparam logic [7:0] STATUS_MATCH      = 8'h01;
  localparam logic [7:0] STATUS_UNVERIFIED = 8'h02;
  localparam logic [7:0] STATUS_LIST_LIMIT = 8'h07;

  // candidate conditions on a backreference outcome
  localparam logic [1:0] COND_ALWAYS = 2'd0;
  localparam logic [1:0] COND_PASS   = 2'd1;
  localparam logic [1:0] COND_STAY   = 2'd2;

  // closure entry, bits 35:0 of the program word
  typedef struct packed {
    logic [6:0]  empty;
    logic [2:0]  group;
    logic        backref;
    logic        valid;
    logic        last;
    logic [15:0] saves;
    logic [6:0]  target;
  } entry_t;

  // one successor on its way from a lane to the merge
  // a backreference entry carries its group for the tests of EX, and its epsilon index, by which
  // the walker of EP reads the empty target from the merge's own copy of the table
  typedef struct packed {
    logic        valid;
    logic [6:0]  addr;
    logic [15:0] saves;
    logic        isave;
    logic [1:0]  cond;
    logic        backref;
    logic [2:0]  group;
    logic [4:0]  index;
  } cand_t;

  // survivor queue entry
  typedef struct packed {
    logic       close;
    logic       check;
    logic [7:0] ptr;
    logic [6:0] pc;
  } survivor_t;

  function automatic cand_t cand_from_entry(entry_t entry, logic [6:0] at, logic isave, logic [1:0] cond);
    cand_t cand;
    cand.valid = entry.valid && entry.target < 7'(EPSILON_BASE);
    cand.addr = entry.target;
    cand.saves = entry.saves;
    cand.isave = isave;
    cand.cond = cond;
    cand.backref = entry.backref;
    cand.group = entry.group;
    cand.index = at[4:0];
    return cand;
  endfunction

  function automatic cand_t cand_direct(logic [6:0] addr, logic isave, logic [1:0] cond);
    cand_t cand;
    cand.valid = 1'b1;
    cand.addr = addr;
    cand.saves = '0;
    cand.isave = isave;
    cand.cond = cond;
    cand.backref = 1'b0;
    cand.group = '0;
    cand.index = '0;
    return cand;
  endfunction

endpackage
