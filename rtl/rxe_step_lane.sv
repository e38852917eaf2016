module rxe_step_lane
  import rxe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         prog_we,
  input  logic [6:0]   prog_addr,
  input  logic [63:0]  prog_wdata,

  // IF: one thread of the list word
  input  logic         advance,
  input  logic [15:0]  thread,
  input  logic         flush,

  // EX: step context of the slot
  input  logic [7:0]   step_byte,
  input  logic         end_read,
  input  logic         killed,
  output logic         is_match,
  output logic [7:0]   ptr,

  // EX: walk over the successors
  output logic         busy,
  output logic         finish,
  output logic         read_need,
  input  logic         allow,
  output logic         first_emit,

  output logic [6:0]   length_addr [2],
  input  logic [5:0]   length [2],
  output logic [6:0]   port_addr [2],
  output logic         port_pick,
  output logic [1:0]   port_shift,
  output logic         port_isave,
  input  entry_t       table_entry [LANE_WIDTH],

  output cand_t        cand [LANE_WIDTH],
  output logic [3:0]   islot,
  output logic         backref_source,
  output logic [2:0]   backref_group
);

  // program copy of the lane
  logic [63:0] word;

  rxe_sram_program u_program (
    .clk   (clk),
    .ce    (prog_we || (advance && thread[15])),
    .we    (prog_we),
    .addr  (prog_we ? prog_addr : thread[6:0]),
    .wdata (prog_wdata),
    .rdata (word)
  );

  // EX register
  logic       valid;
  logic [6:0] pc;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid <= 1'b0;
    end else if (advance) begin
      valid <= thread[15];
    end
    if (advance) begin
      pc <= thread[6:0];
      ptr <= thread[14:7];
    end
  end

  // decode
  logic [3:0] opcode;
  logic [7:0] low;
  logic [7:0] high;
  logic       fork_bit;
  logic       save;
  logic       in_range;
  logic       steps;
  logic       backref;

  assign opcode = word[3:0];
  assign low = word[11:4];
  assign high = word[19:12];
  assign fork_bit = word[34];
  assign save = word[39];
  assign islot = word[38:35];

  assign in_range = step_byte >= low && step_byte <= high;

  always_comb begin
    case (opcode)
      OP_RANGE:  steps = in_range;
      OP_NRANGE: steps = !in_range;
      OP_ANY:    steps = 1'b1;
      default:   steps = 1'b0;
    endcase
    steps = steps && valid && !end_read;
  end

  assign backref = valid && !end_read && opcode == OP_BACKREF;
  assign is_match = valid && !killed && (opcode == OP_MATCH || (end_read && opcode == OP_MATCH_END));
  assign backref_source = backref;
  assign backref_group = low[2:0];

  // successor segments
  logic [6:0] target [4];
  logic [3:0] present;
  logic [3:0] shape;
  logic [3:0] direct;
  logic [6:0] size [4];
  logic [1:0] cond [4];
  logic [3:0] segment_isave;

  assign target[0] = pc;
  assign target[1] = word[26:20];
  assign target[2] = word[33:27];
  assign target[3] = '0;
  assign length_addr[0] = target[1];
  assign length_addr[1] = target[2];

  assign present = {1'b0, (steps || backref) && fork_bit, steps || backref, backref};

  // the walk assumes the thread emits, since nothing leaves a lane that is not busy, which keeps
  // the byte test off the table address
  assign shape = {1'b0, fork_bit, 1'b1, opcode == OP_BACKREF};
  assign direct = {1'b1, target[2] < 7'(EPSILON_BASE), target[1] < 7'(EPSILON_BASE), 1'b1};

  assign size[0] = shape[0] ? 7'd1 : 7'd0;
  assign size[1] = direct[1] ? 7'd1 : 7'(length[0]);
  assign size[2] = !shape[2] ? 7'd0 : (direct[2] ? 7'd1 : 7'(length[1]));
  assign size[3] = '0;

  assign cond[0] = COND_STAY;
  assign cond[1] = backref ? COND_PASS : COND_ALWAYS;
  assign cond[2] = backref ? COND_PASS : COND_ALWAYS;
  assign cond[3] = COND_ALWAYS;
  assign segment_isave = {1'b0, save, save, 1'b0};

  logic vector_use;

  assign vector_use = (steps || backref) && (save || backref || !direct[1] || (fork_bit && !direct[2]));

  // successor walk
  logic       started;
  logic       done;
  logic [1:0] seg_reg;
  logic [6:0] offset_reg;
  logic       stay_reg;
  logic [5:0] closure_reg [2];
  logic [6:0] size_now [4];
  logic [1:0] first_present;

  assign first_present = shape[0] ? 2'd0 : 2'd1;
  assign busy = !done && (present[0] || present[1]);

  // only the two target segments have sizes above one to keep
  always_comb begin
    size_now[0] = started ? 7'(stay_reg) : size[0];
    size_now[1] = started ? 7'(closure_reg[0]) : size[1];
    size_now[2] = started ? 7'(closure_reg[1]) : size[2];
    size_now[3] = '0;
  end

  function automatic logic [1:0] next_present(logic [1:0] seg, logic [3:0] have);
    case (seg)
      2'd0:    return have[1] ? 2'd1 : 2'd3;
      2'd1:    return have[2] ? 2'd2 : 2'd3;
      default: return 2'd3;
    endcase
  endfunction

  // a cycle passes the segments in order, LANE_WIDTH candidates and the entries of one closure at
  // most; the segments ahead of the first closure are direct, and at most one segment follows it
  logic [1:0] first_seg;
  logic [6:0] first_offset;
  logic [1:0] walk_seg [3];
  logic [1:0] port_at;
  logic [1:0] port_seg;
  logic       port_used;
  logic [1:0] after_seg;
  logic [6:0] left;
  logic       fits;
  logic [2:0] port_count;
  logic       after_direct;
  logic       after_fits;
  logic [2:0] after_at;
  logic [1:0] next_seg;
  logic [6:0] next_offset;
  logic [6:0] table_addr;

  always_comb begin
    first_seg = started ? seg_reg : first_present;
    first_offset = started ? offset_reg : '0;
    walk_seg[0] = first_seg;
    walk_seg[1] = next_present(first_seg, shape);
    walk_seg[2] = next_present(walk_seg[1], shape);

    // the first closure of the walk, from the program word alone
    if (!direct[walk_seg[0]]) begin
      port_at = 2'd0;
    end else if (!direct[walk_seg[1]]) begin
      port_at = 2'd1;
    end else begin
      port_at = 2'd2;
    end
    port_seg = walk_seg[port_at];
    port_used = port_seg != 2'd3 && !direct[port_seg];
    after_seg = port_at == 2'd2 ? 2'd3 : walk_seg[port_at + 2'd1];

    // entries left in the closure: its length in the first cycle, registers after that
    left = started ? size_now[port_seg] - (port_at == 2'd0 ? offset_reg : 7'd0) : size[port_seg];
    fits = left <= 7'(LANE_WIDTH) - 7'(port_at);
    port_count = fits ? left[2:0] : 3'(LANE_WIDTH) - 3'(port_at);
    after_direct = after_seg != 2'd3 && direct[after_seg];
    after_at = 3'(port_at) + left[2:0];
    after_fits = after_direct && fits && 7'(port_at) + left < 7'(LANE_WIDTH);

    if (!port_used) begin
      next_seg = 2'd3;
      next_offset = '0;
    end else if (!fits) begin
      next_seg = port_seg;
      next_offset = (port_at == 2'd0 ? first_offset : 7'd0) + 7'(LANE_WIDTH) - 7'(port_at);
    end else if (after_seg == 2'd3 || after_fits) begin
      next_seg = 2'd3;
      next_offset = '0;
    end else begin
      next_seg = after_seg;
      next_offset = '0;
    end

    // with no closure the port reads a target that nobody takes
    // only a closure that goes on adds its offset, which keeps the adder off the first cycle's address
    if (!port_used) begin
      table_addr = target[first_seg];
    end else if (started && port_at == 2'd0) begin
      table_addr = target[port_seg] + offset_reg;
    end else begin
      table_addr = target[port_seg];
    end
  end

  // the merge reads both targets' rows and picks late, so the walk's order stays off the rows;
  // an offset is only ever set for the closure that goes on

  assign port_addr[0] = started && seg_reg == 2'd1 ? target[1] + offset_reg : target[1];
  assign port_addr[1] = started && seg_reg == 2'd2 ? target[2] + offset_reg : target[2];
  assign port_pick = port_seg == 2'd2;
  assign port_shift = port_at;
  assign port_isave = segment_isave[port_seg];

  assign finish = busy && next_seg == 2'd3;
  assign first_emit = allow && !started && busy;
  assign read_need = vector_use && busy && !started;

  // candidates
  always_comb begin
    for (int index = 0; index < LANE_WIDTH; index++) begin
      cand[index] = '0;
    end
    if (busy && !killed) begin
      for (int index = 0; index < 2; index++) begin
        if (2'(index) < port_at && walk_seg[index] != 2'd3) begin
          cand[index] = cand_direct(target[walk_seg[index]], segment_isave[walk_seg[index]], cond[walk_seg[index]]);
        end
      end
      if (!port_used && walk_seg[2] != 2'd3) begin
        cand[2] = cand_direct(target[walk_seg[2]], segment_isave[walk_seg[2]], cond[walk_seg[2]]);
      end
      for (int shift = 0; shift < 3; shift++) begin
        for (int entry = 0; entry + shift < LANE_WIDTH; entry++) begin
          if (port_used && port_at == 2'(shift) && 3'(entry) < port_count) begin
            cand[entry + shift] = cand_from_entry(table_entry[entry], table_addr + 7'(entry),
                segment_isave[port_seg], cond[port_seg]);
          end
        end
      end
      for (int index = 1; index < LANE_WIDTH; index++) begin
        if (after_fits && after_at == 3'(index)) begin
          cand[index] = cand_direct(target[after_seg], segment_isave[after_seg], cond[after_seg]);
        end
      end
    end
  end

  // walk progress
  always_ff @(posedge clk) begin
    if (rst || flush || advance) begin
      started <= 1'b0;
      done <= 1'b0;
      seg_reg <= '0;
      offset_reg <= '0;
    end else if (allow && busy) begin
      started <= 1'b1;
      done <= next_seg == 2'd3;
      seg_reg <= next_seg;
      offset_reg <= next_offset;
    end
  end

  // closure registers
  logic closure_write;
  logic closure_clk;

  assign closure_write = !started;

  rxe_clock_gate u_closure_gate (
    .clk         (clk),
    .enable      (closure_write),
    .test_enable (scan_en),
    .gated_clk   (closure_clk)
  );

  always_ff @(posedge closure_clk) begin
    stay_reg <= size[0][0];
    closure_reg[0] <= size[1][5:0];
    closure_reg[1] <= size[2][5:0];
  end

endmodule
