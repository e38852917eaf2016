module rxe_step_lane
  import rxe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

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

  // EX: walk
  output logic         busy,
  output logic         finish,
  output logic         read_need,
  input  logic         allow,
  output logic         first_emit,

  output logic [6:0]   table_addr,
  input  entry_t       table_entry [2],

  output cand_t        cand [2],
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
  logic [6:0] target [3];
  logic       fork_bit;
  logic       save;
  logic       live_thread;
  logic       steps;
  logic       backref;

  assign opcode = word[3:0];
  assign low = word[11:4];
  assign high = word[19:12];
  assign fork_bit = word[34];
  assign save = word[39];
  assign islot = word[38:35];
  assign live_thread = valid && !killed;

  assign target[0] = pc;
  assign target[1] = word[26:20];
  assign target[2] = word[33:27];

  always_comb begin
    steps = 1'b0;
    case (opcode)
      OP_RANGE:  steps = step_byte >= low && step_byte <= high;
      OP_NRANGE: steps = step_byte < low || step_byte > high;
      OP_ANY:    steps = 1'b1;
      default:   steps = 1'b0;
    endcase
    steps = steps && live_thread && !end_read;
  end

  assign backref = live_thread && !end_read && opcode == OP_BACKREF;
  assign is_match = live_thread && (opcode == OP_MATCH || (end_read && opcode == OP_MATCH_END));
  assign backref_source = backref;
  assign backref_group = low[2:0];

  // successor segments: stay (backreference only), target0, target1
  logic [2:0] present;
  logic [2:0] direct;

  assign present[0] = backref;
  assign present[1] = steps || backref;
  assign present[2] = (steps || backref) && fork_bit;
  assign direct[0] = 1'b1;
  assign direct[1] = target[1] < 7'(EPSILON_BASE);
  assign direct[2] = target[2] < 7'(EPSILON_BASE);

  logic vector_use;

  assign vector_use = (steps || backref) && (save || backref || !direct[1] || (fork_bit && !direct[2]));

  // walk state
  logic       started;
  logic       done;
  logic [1:0] seg_reg;
  logic [4:0] offset_reg;
  logic [1:0] seg;
  logic [4:0] offset;

  function automatic logic [1:0] next_segment(logic [1:0] after, logic [2:0] have);
    logic [1:0] result;
    result = 2'd3;
    for (int index = 2; index >= 0; index--) begin
      if (2'(index) > after && have[index]) begin
        result = 2'(index);
      end
    end
    return result;
  endfunction

  logic [1:0] first_present;

  assign first_present = present[0] ? 2'd0 : (present[1] ? 2'd1 : (present[2] ? 2'd2 : 2'd3));
  assign seg = started ? seg_reg : first_present;
  assign offset = started ? offset_reg : '0;

  assign busy = !done && seg != 2'd3;

  // positions of this cycle
  logic       first_direct;
  logic [6:0] first_addr;
  logic       first_end;
  logic [1:0] following;
  logic       second_valid;
  logic       second_from_pair;
  logic       second_end;
  logic [1:0] next_seg;
  logic [4:0] next_offset;
  logic [1:0] cond [3];
  logic       segment_isave [3];

  assign cond[0] = COND_STAY;
  assign cond[1] = backref ? COND_PASS : COND_ALWAYS;
  assign cond[2] = backref ? COND_PASS : COND_ALWAYS;
  assign segment_isave[0] = 1'b0;
  assign segment_isave[1] = save;
  assign segment_isave[2] = save;

  always_comb begin
    logic [1:0] after_following;
    first_direct = seg == 2'd3 ? 1'b1 : direct[seg];
    first_addr = target[seg == 2'd3 ? 2'd0 : seg] + 7'(offset);
    following = next_segment(seg, present);
    after_following = next_segment(following, present);
    first_end = first_direct || table_entry[0].last || first_addr == 7'd127;

    table_addr = first_addr;
    second_valid = 1'b0;
    second_from_pair = 1'b0;
    second_end = 1'b1;
    next_seg = 2'd3;
    next_offset = '0;

    if (!first_end) begin
      second_valid = 1'b1;
      second_from_pair = 1'b1;
      second_end = table_entry[1].last || first_addr == 7'd126;
      if (second_end) begin
        next_seg = following;
      end else begin
        next_seg = seg;
        next_offset = offset + 5'd2;
      end
    end else if (following != 2'd3) begin
      if (direct[following]) begin
        second_valid = 1'b1;
        next_seg = after_following;
      end else if (first_direct) begin
        second_valid = 1'b1;
        table_addr = target[following];
        second_end = table_entry[0].last || target[following] == 7'd127;
        if (second_end) begin
          next_seg = after_following;
        end else begin
          next_seg = following;
          next_offset = 5'd1;
        end
      end else begin
        next_seg = following;
      end
    end
  end

  assign finish = busy && next_seg == 2'd3;
  assign first_emit = allow && !started && busy;
  assign read_need = vector_use && busy && !started;

  // candidates
  always_comb begin
    cand[0] = '0;
    cand[1] = '0;
    if (busy) begin
      if (first_direct) begin
        cand[0] = cand_direct(target[seg], segment_isave[seg], cond[seg]);
      end else begin
        cand[0] = cand_from_entry(table_entry[0], segment_isave[seg], cond[seg]);
      end
      if (second_valid) begin
        if (second_from_pair) begin
          cand[1] = cand_from_entry(table_entry[1], segment_isave[seg], cond[seg]);
        end else if (direct[following]) begin
          cand[1] = cand_direct(target[following], segment_isave[following], cond[following]);
        end else begin
          cand[1] = cand_from_entry(table_entry[0], segment_isave[following], cond[following]);
        end
      end
    end
  end

  // walk progress, held until the slot leaves EX
  always_ff @(posedge clk) begin
    if (rst || flush || advance) begin
      started <= 1'b0;
      done <= 1'b0;
      seg_reg <= 2'd3;
      offset_reg <= '0;
    end else if (allow && busy) begin
      started <= 1'b1;
      done <= next_seg == 2'd3;
      seg_reg <= next_seg;
      offset_reg <= next_offset;
    end
  end

endmodule
