module rxe_ordered_merge
  import rxe_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          flush,

  input  logic          prog_we,
  input  logic [6:0]    prog_addr,
  input  logic [63:0]   prog_wdata,

  // epsilon table reads of EX
  input  logic [6:0]    lane_table_addr [4],
  output entry_t        lane_table_entry [4][2],
  input  logic [6:0]    restart_table_addr,
  output entry_t        restart_table_entry [4],

  // chunks from EX
  input  logic          chunk_valid,
  output logic          chunk_ready,
  input  cand_t         chunk_cand [POSITIONS],
  input  logic [7:0]    chunk_lane_ptr [4],
  input  logic [3:0]    chunk_lane_islot [4],
  input  logic          chunk_lane_backref [4],
  input  logic [2:0]    chunk_lane_group [4],
  input  logic          chunk_lane_first [4],
  input  logic [15:0]   chunk_position,
  input  logic [7:0]    chunk_byte,
  input  logic          chunk_is_byte,
  input  logic          chunk_step_tag,
  input  logic          chunk_close,

  // capture unit
  input  logic [255:0]  lane_vector [4],
  input  logic          alloc_ok [4],
  input  logic [5:0]    alloc_index [4],
  output logic          copy_take [4],
  output logic [2:0]    copy_source [4],
  output logic          copy_isave [4],
  output logic [3:0]    copy_islot [4],
  output logic [15:0]   copy_saves [4],
  output logic [15:0]   copy_position,
  output logic          alloc_wait,
  output logic          list_start,
  output logic          list_half,
  output logic          mark_lane [4],
  output logic [7:0]    mark_ptr [4],

  // packed words to LW
  output logic          word_valid [2],
  output logic          word_half [2],
  output logic [4:0]    word_index [2],
  output logic [63:0]   word_data [2],
  input  logic          word_room,
  output logic          close,
  output logic          close_half,
  output logic [5:0]    close_total,
  output logic [7:0]    close_count,

  output logic          unverified
);

  // epsilon region copy and live bits
  entry_t      table_entry [EPSILON_ENTRIES];
  logic [95:0] live;
  logic        live_clk;

  for (genvar index = 0; index < EPSILON_ENTRIES; index++) begin : g_table
    logic entry_clk;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (prog_we && prog_addr == 7'(EPSILON_BASE + index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= prog_wdata[35:0];
    end

    assign table_entry[index] = stored;
  end

  rxe_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (prog_we && prog_addr < 7'(EPSILON_BASE)),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    for (int index = 0; index < EPSILON_BASE; index++) begin
      if (prog_addr == 7'(index)) begin
        live[index] <= prog_wdata[40];
      end
    end
  end

  // table read ports
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_table_entry[lane][0] = table_entry[lane_table_addr[lane][4:0]];
      lane_table_entry[lane][1] = table_entry[5'(lane_table_addr[lane][4:0] + 5'd1)];
    end
    for (int index = 0; index < 4; index++) begin
      restart_table_entry[index] = table_entry[5'(restart_table_addr[4:0] + 5'(index))];
    end
  end

  // EP register
  logic        ep_valid;
  cand_t       ep_cand [POSITIONS];
  logic [7:0]  ep_lane_ptr [4];
  logic [3:0]  ep_lane_islot [4];
  logic        ep_lane_backref [4];
  logic [2:0]  ep_lane_group [4];
  logic        ep_lane_first [4];
  logic [15:0] ep_position;
  logic [7:0]  ep_byte;
  logic        ep_is_byte;
  logic        ep_step_tag;
  logic        ep_close;
  logic        ep_first;
  logic        ep_half;
  logic        ep_list_start;
  logic [1:0]  ep_phase;
  logic [POSITIONS-1:0] done;
  logic [POSITIONS-1:0] empty;
  logic [1:0]  outcome [4];

  localparam logic [1:0] PHASE_WAIT = 2'd0;
  localparam logic [1:0] PHASE_EVAL = 2'd1;
  localparam logic [1:0] PHASE_RUN  = 2'd2;

  localparam logic [1:0] OUTCOME_DIE  = 2'd0;
  localparam logic [1:0] OUTCOME_STAY = 2'd1;
  localparam logic [1:0] OUTCOME_PASS = 2'd2;

  logic load;
  logic new_step;
  logic chunk_eval;

  assign load = chunk_valid && chunk_ready;
  assign new_step = ep_first || chunk_step_tag != ep_step_tag;

  always_comb begin
    chunk_eval = 1'b0;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      if (chunk_cand[pos].valid && chunk_cand[pos].backref) begin
        chunk_eval = 1'b1;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (chunk_lane_first[lane] && chunk_lane_backref[lane]) begin
        chunk_eval = 1'b1;
      end
    end
  end

  // source vector of a position: its lane's capture register, or the unset vector
  function automatic logic [15:0] slot_of(logic [255:0] vector, logic [3:0] slot);
    return vector[16*slot +: 16];
  endfunction

  function automatic logic [15:0] slot_written(logic [255:0] vector, logic [3:0] slot, logic [15:0] saves,
                                               logic isave, logic [3:0] islot, logic [15:0] position);
    if (saves[slot]) begin
      return position + 16'd1;
    end
    if (isave && islot == slot) begin
      return position;
    end
    return vector[16*slot +: 16];
  endfunction

  function automatic logic group_empty(logic [255:0] vector, logic [2:0] group, logic [15:0] saves,
                                       logic isave, logic [3:0] islot, logic [15:0] position);
    logic [15:0] start;
    logic [15:0] finish;
    start = slot_written(vector, {group, 1'b0}, saves, isave, islot, position);
    finish = slot_written(vector, {group, 1'b1}, saves, isave, islot, position);
    return start != 16'hFFFF && finish != 16'hFFFF && start == finish;
  endfunction

  logic [255:0] source_vector [POSITIONS];

  always_comb begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      source_vector[pos] = pos < RESTART_BASE ? lane_vector[pos / 2] : '1;
    end
  end

  // backreference compare, one port a lane
  logic [6:0]  replay_index [4];
  logic [7:0]  replay_byte [4];
  logic [1:0]  eval_outcome [4];
  logic        eval_history [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] start;
      logic [15:0] finish;
      logic [15:0] began;
      logic [16:0] distance;
      logic [15:0] compared;
      logic [7:0]  seen;
      start = slot_of(lane_vector[lane], {ep_lane_group[lane], 1'b0});
      finish = slot_of(lane_vector[lane], {ep_lane_group[lane], 1'b1});
      began = slot_of(lane_vector[lane], 4'd15);
      distance = {1'b0, began} - {1'b0, start};
      compared = ep_position - distance[15:0];
      replay_index[lane] = compared[6:0];
      seen = distance == '0 ? ep_byte : replay_byte[lane];
      eval_history[lane] = 1'b0;
      if (start == 16'hFFFF || finish == 16'hFFFF || distance[16]) begin
        eval_outcome[lane] = OUTCOME_DIE;
      end else if (distance > 17'd128) begin
        eval_outcome[lane] = OUTCOME_DIE;
        eval_history[lane] = 1'b1;
      end else if (seen != ep_byte) begin
        eval_outcome[lane] = OUTCOME_DIE;
      end else if (compared + 16'd1 == finish) begin
        eval_outcome[lane] = OUTCOME_PASS;
      end else begin
        eval_outcome[lane] = OUTCOME_STAY;
      end
    end
  end

  logic history_write;

  assign history_write = load && new_step && !ep_first && ep_is_byte;

  rxe_replay_unit u_replay (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (history_write),
    .write_index (ep_position[6:0]),
    .write_byte  (ep_byte),
    .read_index  (replay_index),
    .read_byte   (replay_byte)
  );

  // empty-group test of the positions
  logic [POSITIONS-1:0] eval_empty;

  always_comb begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      eval_empty[pos] = ep_cand[pos].valid && ep_cand[pos].backref
        && group_empty(source_vector[pos], ep_cand[pos].group, ep_cand[pos].saves,
                       ep_cand[pos].isave && pos < RESTART_BASE, ep_lane_islot[pos / 2 % 4], ep_position);
    end
  end

  // positions still to be placed
  logic [POSITIONS-1:0] cond_ok;
  logic [POSITIONS-1:0] need;

  always_comb begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      case (ep_cand[pos].cond)
        COND_PASS: cond_ok[pos] = pos < RESTART_BASE && outcome[pos / 2 % 4] == OUTCOME_PASS;
        COND_STAY: cond_ok[pos] = pos < RESTART_BASE && outcome[pos / 2 % 4] == OUTCOME_STAY;
        default:   cond_ok[pos] = 1'b1;
      endcase
      need[pos] = ep_valid && ep_cand[pos].valid && !done[pos] && cond_ok[pos];
    end
  end

  logic [POSITIONS-1:0] copy_capable;

  always_comb begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      copy_capable[pos] = ep_cand[pos].saves != '0 || (ep_cand[pos].isave && pos < RESTART_BASE);
    end
  end

  // survivor queue occupancy
  survivor_t  queue [QUEUE_DEPTH];
  logic [4:0] queue_head;
  logic [4:0] queue_tail;
  logic [5:0] queue_count;
  logic [5:0] queue_room;

  assign queue_room = 6'(QUEUE_DEPTH) - queue_count;

  logic [2:0] avail_count;

  always_comb begin
    avail_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      avail_count = avail_count + 3'(alloc_ok[bank]);
    end
  end

  // walker over the closure of an empty backreference
  logic       walk_active;
  logic [3:0] walk_pos;
  logic [6:0] walk_addr;
  logic [15:0] walk_saves;
  logic [6:0] walk_passed;
  logic       walk_isave;

  logic [POSITIONS-1:0] blocked_empty;
  logic                 has_empty;
  logic [3:0]           empty_pos;
  logic                 earlier_need;

  always_comb begin
    has_empty = 1'b0;
    empty_pos = '0;
    for (int pos = POSITIONS - 1; pos >= 0; pos--) begin
      if (need[pos] && empty[pos]) begin
        has_empty = 1'b1;
        empty_pos = 4'(pos);
      end
    end
    earlier_need = 1'b0;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      blocked_empty[pos] = walk_active ? 4'(pos) > walk_pos : has_empty && 4'(pos) >= empty_pos;
      if (has_empty && 4'(pos) < empty_pos && need[pos]) begin
        earlier_need = 1'b1;
      end
    end
  end

  logic walk_step;
  logic run;

  assign run = ep_valid && ep_phase == PHASE_RUN;
  assign walk_step = run && ((has_empty && !earlier_need && !walk_active)
                          || (walk_active && done[walk_pos]));

  // dedup against the next list and within the chunk
  logic [95:0] bitmap;
  logic [POSITIONS-1:0] active;
  logic [POSITIONS-1:0] hit;
  logic [POSITIONS-1:0] is_live;
  logic [POSITIONS-1:0] survive;
  logic [POSITIONS-1:0] copy;
  logic [POSITIONS-1:0] placed;
  logic [3:0]           survive_rank [POSITIONS];
  logic [3:0]           copy_rank [POSITIONS];

  always_comb begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      active[pos] = run && !walk_step && need[pos] && !blocked_empty[pos];
      is_live[pos] = ep_cand[pos].addr < 7'(EPSILON_BASE) && live[ep_cand[pos].addr];
      hit[pos] = bitmap[ep_cand[pos].addr];
      for (int other = 0; other < pos; other++) begin
        if (active[other] && ep_cand[other].addr == ep_cand[pos].addr) begin
          hit[pos] = 1'b1;
        end
      end
      survive[pos] = active[pos] && (is_live[pos] || !hit[pos]);
      copy[pos] = survive[pos] && copy_capable[pos];
    end
  end

  always_comb begin
    logic [3:0] survivors;
    logic [3:0] copies;
    logic       stop;
    survivors = '0;
    copies = '0;
    stop = 1'b0;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      survive_rank[pos] = survivors;
      copy_rank[pos] = copies;
      if (copies + 4'(copy[pos]) > 4'(avail_count) || 6'(survivors) + 6'(survive[pos]) + 6'd1 > queue_room) begin
        stop = 1'b1;
      end
      placed[pos] = active[pos] && !stop;
      survivors = survivors + 4'(survive[pos]);
      copies = copies + 4'(copy[pos]);
    end
  end

  logic [POSITIONS-1:0] place_survivor;
  logic [POSITIONS-1:0] place_copy;
  logic [3:0]           placed_count;
  logic                 complete;

  always_comb begin
    placed_count = '0;
    complete = ep_valid && run && !walk_step && !walk_active && !has_empty;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      place_survivor[pos] = placed[pos] && survive[pos];
      place_copy[pos] = placed[pos] && copy[pos];
      placed_count = placed_count + 4'(place_survivor[pos]);
      if (need[pos] && !placed[pos]) begin
        complete = 1'b0;
      end
    end
  end

  // bank of each copy: the copy of rank r takes the r-th bank with a free vector
  logic [1:0] avail_bank [4];

  always_comb begin
    logic [2:0] rank;
    rank = '0;
    for (int index = 0; index < 4; index++) begin
      avail_bank[index] = '0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (alloc_ok[bank]) begin
        avail_bank[rank[1:0]] = 2'(bank);
        rank = rank + 3'd1;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      copy_take[bank] = 1'b0;
      copy_source[bank] = '0;
      copy_isave[bank] = 1'b0;
      copy_islot[bank] = '0;
      copy_saves[bank] = '0;
    end
    for (int pos = 0; pos < POSITIONS; pos++) begin
      if (place_copy[pos]) begin
        copy_take[avail_bank[copy_rank[pos][1:0]]] = 1'b1;
        copy_source[avail_bank[copy_rank[pos][1:0]]] = pos < RESTART_BASE ? 3'(pos / 2) : 3'd4;
        copy_isave[avail_bank[copy_rank[pos][1:0]]] = ep_cand[pos].isave && pos < RESTART_BASE;
        copy_islot[avail_bank[copy_rank[pos][1:0]]] = ep_lane_islot[pos / 2 % 4];
        copy_saves[avail_bank[copy_rank[pos][1:0]]] = ep_cand[pos].saves;
      end
    end
  end

  assign copy_position = ep_position;

  always_comb begin
    alloc_wait = 1'b0;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      if (copy[pos] && avail_count == '0) begin
        alloc_wait = 1'b1;
      end
    end
  end

  // references of the list being built
  assign list_start = ep_valid && ep_list_start;
  assign list_half = ep_half;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      mark_lane[lane] = 1'b0;
      mark_ptr[lane] = ep_lane_ptr[lane];
      for (int pos = 2 * lane; pos < 2 * lane + 2; pos++) begin
        if (place_survivor[pos] && !copy[pos]) begin
          mark_lane[lane] = 1'b1;
        end
      end
    end
  end

  // survivors into the queue, in list order, then the close marker
  survivor_t entry_of [POSITIONS];

  always_comb begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      entry_of[pos].close = 1'b0;
      entry_of[pos].check = is_live[pos] && !copy[pos];
      entry_of[pos].pc = ep_cand[pos].addr;
      if (copy[pos]) begin
        entry_of[pos].ptr = {avail_bank[copy_rank[pos][1:0]], alloc_index[avail_bank[copy_rank[pos][1:0]]]};
      end else if (pos < RESTART_BASE) begin
        entry_of[pos].ptr = ep_lane_ptr[pos / 2];
      end else begin
        entry_of[pos].ptr = '0;
      end
    end
  end

  logic push_close;
  logic [3:0] push_count;

  assign push_close = complete && ep_close;
  assign push_count = placed_count + 4'(push_close);

  always_ff @(posedge clk) begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      if (place_survivor[pos]) begin
        queue[5'(queue_tail + 5'(survive_rank[pos]))] <= entry_of[pos];
      end
    end
    if (push_close) begin
      queue[5'(queue_tail + 5'(placed_count))] <= '{close: 1'b1, check: 1'b0, ptr: '0, pc: '0};
    end
  end

  // EP state
  logic [4:0]           need_total;
  logic [4:0]           copy_total;
  logic                 sure;

  always_comb begin
    need_total = '0;
    copy_total = '0;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      need_total = need_total + 5'(need[pos]);
      copy_total = copy_total + 5'(need[pos] && copy_capable[pos]);
    end
    sure = ep_phase == PHASE_RUN && !walk_active && !(|(need & empty))
        && 6'(need_total) + 6'd1 <= queue_room && copy_total <= 5'(avail_count);
  end

  assign chunk_ready = !ep_valid || sure;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ep_valid <= 1'b0;
      ep_first <= 1'b1;
      ep_list_start <= 1'b0;
      ep_phase <= PHASE_RUN;
    end else if (load) begin
      ep_valid <= 1'b1;
      ep_first <= 1'b0;
      ep_list_start <= new_step;
      ep_phase <= chunk_eval ? PHASE_WAIT : PHASE_RUN;
    end else begin
      ep_list_start <= 1'b0;
      if (complete) begin
        ep_valid <= 1'b0;
      end
      if (ep_valid && ep_phase == PHASE_WAIT) begin
        ep_phase <= PHASE_EVAL;
      end else if (ep_valid && ep_phase == PHASE_EVAL) begin
        ep_phase <= PHASE_RUN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ep_cand <= chunk_cand;
      ep_lane_ptr <= chunk_lane_ptr;
      ep_lane_islot <= chunk_lane_islot;
      ep_lane_backref <= chunk_lane_backref;
      ep_lane_group <= chunk_lane_group;
      ep_lane_first <= chunk_lane_first;
      ep_position <= chunk_position;
      ep_byte <= chunk_byte;
      ep_is_byte <= chunk_is_byte;
      ep_step_tag <= chunk_step_tag;
      ep_close <= chunk_close;
      if (new_step) begin
        ep_half <= ep_first ? 1'b0 : !ep_half;
      end
    end else if (walk_step) begin
      ep_cand[walk_pos_next] <= walk_cand;
    end
  end

  // walker step: the next entry of the empty backreference's closure replaces its position
  logic [3:0]  walk_pos_next;
  logic [6:0]  walk_from;
  logic [15:0] walk_saves_from;
  logic [6:0]  walk_passed_from;
  logic        walk_isave_from;
  entry_t      walk_entry;
  cand_t       walk_cand;
  logic        walk_more;
  logic        walk_unverified;
  logic [15:0] walk_saves_new;

  always_comb begin
    if (walk_active) begin
      walk_pos_next = walk_pos;
      walk_from = walk_addr;
      walk_saves_from = walk_saves;
      walk_passed_from = walk_passed;
      walk_isave_from = walk_isave;
    end else begin
      walk_pos_next = empty_pos;
      walk_from = ep_cand[empty_pos].empty;
      walk_saves_from = ep_cand[empty_pos].saves;
      walk_passed_from = ep_cand[empty_pos].addr;
      walk_isave_from = ep_cand[empty_pos].isave;
    end
    walk_entry = table_entry[walk_from[4:0]];
    walk_saves_new = walk_saves_from | walk_entry.saves;
    walk_unverified = 1'b0;
    walk_more = 1'b0;
    if (walk_from < 7'(EPSILON_BASE)) begin
      walk_cand = cand_direct(walk_from, walk_isave_from, COND_ALWAYS);
      walk_cand.saves = walk_saves_from;
    end else begin
      walk_cand = cand_from_entry(walk_entry, walk_isave_from, COND_ALWAYS);
      walk_cand.saves = walk_saves_new;
      walk_cand.backref = 1'b0;
      walk_more = !walk_entry.last && walk_from != 7'd127;
      if (walk_cand.valid && walk_entry.backref
          && group_empty(source_vector[walk_pos_next], walk_entry.group, walk_saves_new,
                         walk_isave_from && walk_pos_next < 4'(RESTART_BASE),
                         ep_lane_islot[walk_pos_next[2:1]], ep_position)) begin
        walk_cand.valid = 1'b0;
        walk_unverified = walk_entry.target != walk_passed_from;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush || load) begin
      walk_active <= 1'b0;
    end else if (walk_step) begin
      walk_active <= walk_more;
      walk_pos <= walk_pos_next;
      walk_addr <= walk_from + 7'd1;
      walk_saves <= walk_saves_from;
      walk_passed <= walk_passed_from;
      walk_isave <= walk_isave_from;
    end else if (walk_active && !ep_valid) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      done <= '0;
      empty <= '0;
    end else if (load) begin
      done <= '0;
      empty <= '0;
    end else if (walk_step) begin
      done[walk_pos_next] <= 1'b0;
      empty[walk_pos_next] <= 1'b0;
    end else if (ep_valid && ep_phase == PHASE_EVAL) begin
      empty <= eval_empty;
    end else if (run) begin
      done <= done | placed | (~need & ~blocked_empty);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst || flush) begin
        outcome[lane] <= OUTCOME_DIE;
      end else if (ep_valid && ep_phase == PHASE_EVAL && ep_lane_first[lane] && ep_lane_backref[lane]) begin
        outcome[lane] <= eval_outcome[lane];
      end
    end
  end

  // next list's address bitmap, cleared as the list starts to fill
  always_ff @(posedge clk) begin
    if (rst || flush || (load && new_step)) begin
      bitmap <= '0;
    end else begin
      for (int pos = 0; pos < POSITIONS; pos++) begin
        if (place_survivor[pos]) begin
          bitmap[ep_cand[pos].addr] <= 1'b1;
        end
      end
    end
  end

  logic ep_unverified;

  always_comb begin
    ep_unverified = walk_step && walk_unverified;
    if (ep_valid && ep_phase == PHASE_EVAL) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (ep_lane_first[lane] && ep_lane_backref[lane] && eval_history[lane]) begin
          ep_unverified = 1'b1;
        end
      end
    end
  end

  // DP: up to four queue entries, dedup at live addresses, packing into the tail word
  survivor_t head [4];
  logic [3:0] take;
  logic [3:0] take_survivor;
  logic [3:0] take_close;
  logic [3:0] duplicate;
  logic [3:0] keep;
  logic [2:0] take_count;
  logic       close_now;

  logic [14:0] cam [LIST_LIMIT];
  logic [LIST_LIMIT-1:0] cam_valid;
  logic [7:0]  cam_count;
  logic [7:0]  list_count;
  logic [4:0]  words_done;
  logic [1:0]  tail_count;
  logic [15:0] tail [3];
  logic        dp_half;

  always_comb begin
    logic blocked;
    blocked = 1'b0;
    take_count = '0;
    close_now = 1'b0;
    for (int index = 0; index < 4; index++) begin
      head[index] = queue[5'(queue_head + 5'(index))];
      take[index] = word_room && !blocked && queue_count > 6'(index);
      take_close[index] = take[index] && head[index].close;
      take_survivor[index] = take[index] && !head[index].close;
      if (take[index]) begin
        take_count = take_count + 3'd1;
      end
      if (take_close[index]) begin
        close_now = 1'b1;
        blocked = 1'b1;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      duplicate[index] = 1'b0;
      if (head[index].check) begin
        for (int entry = 0; entry < LIST_LIMIT; entry++) begin
          if (cam_valid[entry] && cam[entry] == {head[index].pc, head[index].ptr}) begin
            duplicate[index] = 1'b1;
          end
        end
        for (int other = 0; other < index; other++) begin
          if (take_survivor[other] && head[other].check && head[other].pc == head[index].pc
              && head[other].ptr == head[index].ptr) begin
            duplicate[index] = 1'b1;
          end
        end
      end
      keep[index] = take_survivor[index] && !duplicate[index];
    end
  end

  logic [15:0] combined [7];
  logic [2:0]  combined_count;
  logic [2:0]  keep_count;
  logic [7:0]  list_count_new;
  logic        overflow;

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      combined[index] = '0;
    end
    for (int index = 0; index < 3; index++) begin
      if (2'(index) < tail_count) begin
        combined[index] = tail[index];
      end
    end
    combined_count = 3'(tail_count);
    keep_count = '0;
    for (int index = 0; index < 4; index++) begin
      if (keep[index]) begin
        combined[combined_count] = {1'b1, head[index].ptr, head[index].pc};
        combined_count = combined_count + 3'd1;
        keep_count = keep_count + 3'd1;
      end
    end
    list_count_new = list_count + 8'(keep_count);
    overflow = list_count_new > 8'(LIST_LIMIT);
  end

  logic        whole;
  logic [1:0]  rest_count;
  logic        flush_tail;

  assign whole = combined_count >= 3'd4;
  assign rest_count = whole ? 2'(combined_count - 3'd4) : 2'(combined_count);
  assign flush_tail = close_now && rest_count != '0;

  always_comb begin
    word_valid[0] = whole || flush_tail;
    word_valid[1] = whole && flush_tail;
    word_half[0] = dp_half;
    word_half[1] = dp_half;
    word_index[0] = words_done;
    word_index[1] = words_done + 5'd1;
    word_data[0] = whole ? {combined[3], combined[2], combined[1], combined[0]}
                         : {16'd0, combined[2], combined[1], combined[0]};
    word_data[1] = {16'd0, combined[6], combined[5], combined[4]};
  end

  assign close = close_now;
  assign close_half = dp_half;
  assign close_total = 6'(words_done) + 6'(whole) + 6'(flush_tail);
  assign close_count = list_count_new;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      list_count <= '0;
      words_done <= '0;
      tail_count <= '0;
      dp_half <= 1'b0;
      cam_count <= '0;
      cam_valid <= '0;
    end else if (close_now) begin
      list_count <= '0;
      words_done <= '0;
      tail_count <= '0;
      dp_half <= !dp_half;
      cam_count <= '0;
      cam_valid <= '0;
    end else begin
      logic [7:0] cam_next;
      list_count <= list_count_new;
      words_done <= words_done + 5'(whole);
      tail_count <= rest_count;
      for (int index = 0; index < 3; index++) begin
        tail[index] <= whole ? combined[index + 4] : combined[index];
      end
      cam_next = cam_count;
      for (int index = 0; index < 4; index++) begin
        if (keep[index] && head[index].check) begin
          cam[cam_next[6:0]] <= {head[index].pc, head[index].ptr};
          cam_valid[cam_next[6:0]] <= 1'b1;
          cam_next = cam_next + 8'd1;
        end
      end
      cam_count <= cam_next;
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 5'(take_count);
      queue_tail <= queue_tail + 5'(push_count);
      queue_count <= queue_count + 6'(push_count) - 6'(take_count);
    end
  end

  assign unverified = ep_unverified || (|take_survivor && overflow);

endmodule
