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
  input  logic [6:0]    lane_port_addr [4][2],
  input  logic          lane_port_pick [4],
  input  logic [1:0]    lane_port_shift [4],
  input  logic          lane_port_isave [4],
  output entry_t        lane_table_entry [4][LANE_WIDTH],
  input  logic [6:0]    restart_table_addr,
  output entry_t        restart_table_entry [4],
  input  logic [6:0]    lane_length_addr [4][2],
  output logic [5:0]    lane_length [4][2],
  input  logic [6:0]    restart_length_addr,
  output logic [5:0]    restart_length,

  // chunks from EX
  input  logic          chunk_valid,
  input  logic          chunk_slot,
  output logic          chunk_ready,
  input  cand_t         chunk_cand [POSITIONS],
  input  logic [7:0]    chunk_lane_ptr [4],
  input  logic [3:0]    chunk_lane_islot [4],
  input  logic          chunk_lane_backref [4],
  input  logic [2:0]    chunk_lane_group [4],
  input  logic          chunk_lane_first [4],
  input  logic          chunk_emit [5],
  input  logic [15:0]   chunk_position,
  input  logic [7:0]    chunk_byte,
  input  logic          chunk_is_byte,
  input  logic          chunk_step_tag,
  input  logic          chunk_close,

  // capture unit
  input  logic [255:0]  lane_vector [4],
  input  logic [255:0]  ex_vector [4],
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
  output logic [63:0]   word_data [2],
  input  logic          word_room,
  output logic          close,
  output logic          close_half,
  output logic [5:0]    close_total,
  output logic [7:0]    close_count,

  output logic          unverified,
  output logic          replay_limit,
  output logic          replay_tag,
  output logic          list_over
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

  // closure lengths
  // the lengths follow the stored entries, which change at the edge that ends a write, so they
  // load at the next edge. Reset holds the copy high, so a write in the cycle before or during
  // reset is still seen and the enable is known once reset ends.
  logic [5:0] closure_length [EPSILON_ENTRIES];
  logic       table_write;
  logic       table_written;
  logic       closure_clk;

  assign table_write = prog_we && prog_addr >= 7'(EPSILON_BASE);

  always_ff @(posedge clk) begin
    table_written <= rst || table_write;
  end

  rxe_clock_gate u_closure_gate (
    .clk         (clk),
    .enable      (table_written),
    .test_enable (scan_en),
    .gated_clk   (closure_clk)
  );

  always_ff @(posedge closure_clk) begin
    for (int index = 0; index < EPSILON_ENTRIES; index++) begin
      closure_length[index] <= 6'(EPSILON_ENTRIES - index);
      for (int other = EPSILON_ENTRIES - 1; other >= index; other--) begin
        if (table_entry[other].last) begin
          closure_length[index] <= 6'(other - index + 1);
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 2; index++) begin
        lane_length[lane][index] = closure_length[lane_length_addr[lane][index][4:0]];
      end
    end
    restart_length = closure_length[restart_length_addr[4:0]];
  end

  // lane ports and the restart port
  // a lane port reads entries x to x + 4 from eight groups of equal address modulo 8; a group
  // below x's own takes the entry of the next row, so no adder sits on the address, and the rows
  // of both targets are found before the lane's pick
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      entry_t     by_group [8];
      logic [2:0] turn [2];
      for (int group = 0; group < 8; group++) begin
        logic [1:0] row [2];
        for (int which = 0; which < 2; which++) begin
          row[which] = 3'(group) < lane_port_addr[lane][which][2:0] ? lane_port_addr[lane][which][4:3] + 2'd1
              : lane_port_addr[lane][which][4:3];
        end
        by_group[group] = table_entry[{lane_port_pick[lane] ? row[1] : row[0], 3'(group)}];
      end
      for (int index = 0; index < LANE_WIDTH; index++) begin
        for (int which = 0; which < 2; which++) begin
          turn[which] = lane_port_addr[lane][which][2:0] + 3'(index);
        end
        lane_table_entry[lane][index] = by_group[lane_port_pick[lane] ? turn[1] : turn[0]];
      end
    end
  end

  always_comb begin
    entry_t by_bank [4];
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] ahead;
      logic [4:0] index;
      ahead = 2'(bank) - restart_table_addr[1:0];
      index = restart_table_addr[4:0] + 5'(ahead);
      by_bank[bank] = table_entry[{index[4:2], 2'(bank)}];
    end
    for (int index = 0; index < 4; index++) begin
      restart_table_entry[index] = by_bank[2'(restart_table_addr[1:0] + 2'(index))];
    end
  end

  // EP register
  // bubbles load the chunk fields but not the step fields, so a new step is seen on its first
  // real chunk
  logic        ep_valid;
  cand_t       ep_cand [POSITIONS];
  logic [7:0]  ep_lane_ptr [4];
  logic [7:0]  ep_step_ptr;
  logic        ep_lane_step_ptr [5];
  logic [3:0]  ep_lane_islot [4];
  logic        ep_emit [5];
  logic [15:0] ep_position;
  logic [7:0]  ep_byte;
  logic        ep_is_byte;
  logic        ep_step_tag;
  logic        ep_close;
  logic        ep_first;
  logic        ep_half;
  logic        ep_list_start;
  logic [POSITIONS-1:0] done;
  logic [POSITIONS-1:0] empty;
  logic [1:0]  outcome [4];

  localparam logic [1:0] OUTCOME_DIE  = 2'd0;
  localparam logic [1:0] OUTCOME_STAY = 2'd1;
  localparam logic [1:0] OUTCOME_PASS = 2'd2;

  logic take_chunk;
  logic load;
  logic new_step;
  logic [POSITIONS-1:0] chunk_backref;

  assign take_chunk = chunk_ready;
  assign load = chunk_valid && chunk_ready;
  assign new_step = ep_first || chunk_step_tag != ep_step_tag;

  always_comb begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      chunk_backref[pos] = chunk_cand[pos].backref;
    end
  end

  function automatic logic [15:0] slot_of(logic [255:0] vector, logic [3:0] slot);
    return vector[16*slot +: 16];
  endfunction

  function automatic logic [1:0] lane_of(logic [4:0] pos);
    logic [1:0] lane;
    lane = 2'd3;
    for (int other = 2; other >= 0; other--) begin
      if (pos < 5'(LANE_WIDTH * (other + 1))) begin
        lane = 2'(other);
      end
    end
    return lane;
  endfunction

  // EX: tests of the chunk that the lanes pass, whose results EP takes with it
  // a lane's vector is the bank's read data in the cycle it arrives and its early register after

  // empty-group tests
  // every group's start and end are compared ahead of the lanes' walk, so a position only
  // selects by its entry's group and applies the saves
  typedef struct packed {
    logic both;
    logic start_here;
    logic start_next;
    logic finish_here;
    logic finish_next;
  } group_test_t;

  group_test_t  group_test [5][8];
  logic [15:0]  position_next;
  logic         here_set;
  logic         next_set;

  assign position_next = chunk_position + 16'd1;
  assign here_set = chunk_position != 16'hFFFF;
  assign next_set = position_next != 16'hFFFF;

  always_comb begin
    for (int source = 0; source < 5; source++) begin
      logic [255:0] vector;
      vector = source < 4 ? ex_vector[source % 4] : '1;
      for (int group = 0; group < 8; group++) begin
        logic [15:0] start;
        logic [15:0] finish;
        start = slot_of(vector, 4'(2 * group));
        finish = slot_of(vector, 4'(2 * group + 1));
        group_test[source][group].both = start != 16'hFFFF && start == finish;
        group_test[source][group].start_here = start != 16'hFFFF && start == chunk_position;
        group_test[source][group].start_next = start != 16'hFFFF && start == position_next;
        group_test[source][group].finish_here = finish != 16'hFFFF && finish == chunk_position;
        group_test[source][group].finish_next = finish != 16'hFFFF && finish == position_next;
      end
    end
  end

  // a saved slot takes p + 1 from the entry or p from the instruction, and the entry wins
  function automatic logic entry_empty(group_test_t tests [8], logic [2:0] group, logic [15:0] saves, logic isave,
      logic [3:0] islot, logic here_set, logic next_set);
    group_test_t test;
    logic [1:0]  start_from;
    logic [1:0]  finish_from;
    test = tests[group];
    start_from = 2'd0;
    finish_from = 2'd0;
    if (isave && islot == {group, 1'b0}) begin
      start_from = 2'd1;
    end
    if (isave && islot == {group, 1'b1}) begin
      finish_from = 2'd1;
    end
    if (saves[{group, 1'b0}]) begin
      start_from = 2'd2;
    end
    if (saves[{group, 1'b1}]) begin
      finish_from = 2'd2;
    end
    case ({start_from, finish_from})
      4'b0000: return test.both;
      4'b0001: return test.start_here;
      4'b0010: return test.start_next;
      4'b0100: return test.finish_here;
      4'b1000: return test.finish_next;
      4'b0101: return here_set;
      4'b1010: return next_set;
      default: return 1'b0;
    endcase
  endfunction

  // a lane's tests run on its port's outputs and are placed by the lane's shift after them, so
  // the walk's sizes stay off the tests; only a closure entry can be a backreference entry
  logic [POSITIONS-1:0] ex_empty;
  logic                 port_empty [4][LANE_WIDTH];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < LANE_WIDTH; index++) begin
        port_empty[lane][index] = entry_empty(group_test[lane], lane_table_entry[lane][index].group,
            lane_table_entry[lane][index].saves, lane_port_isave[lane], chunk_lane_islot[lane], here_set, next_set);
      end
      for (int index = 0; index < LANE_WIDTH; index++) begin
        ex_empty[LANE_WIDTH * lane + index] = 1'b0;
      end
      for (int shift = 0; shift < 3; shift++) begin
        for (int entry = 0; entry + shift < LANE_WIDTH; entry++) begin
          if (lane_port_shift[lane] == 2'(shift)) begin
            ex_empty[LANE_WIDTH * lane + entry + shift] = port_empty[lane][entry];
          end
        end
      end
    end
    for (int pos = RESTART_BASE; pos < POSITIONS; pos++) begin
      ex_empty[pos] = entry_empty(group_test[4], chunk_cand[pos].group, chunk_cand[pos].saves, 1'b0, 4'd0,
          here_set, next_set);
    end
  end

  // backreference test of a lane's first chunk
  // the compared position is p - (b - s), and its test against the end e is written as
  // p + s + 1 == e + b, so no sum waits on another. s equal to b compares the step's own byte,
  // because that byte enters the history only when the step closes. The byte of the step before
  // is taken from EP while its close marker may still wait there.
  logic [127:0] history_same;
  logic         forward_ready;
  logic         forward_same;
  logic [1:0]   ex_outcome [4];
  logic         ex_history [4];

  assign forward_ready = ep_is_byte && ep_step_tag != chunk_step_tag;
  assign forward_same = ep_byte == chunk_byte;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] start;
      logic [15:0] finish;
      logic [15:0] began;
      logic [16:0] distance;
      logic        unset;
      logic [6:0]  index;
      logic        seen;
      start = slot_of(ex_vector[lane], {chunk_lane_group[lane], 1'b0});
      finish = slot_of(ex_vector[lane], {chunk_lane_group[lane], 1'b1});
      began = slot_of(ex_vector[lane], 4'd15);
      distance = {1'b0, began} - {1'b0, start};
      unset = start == 16'hFFFF || finish == 16'hFFFF;
      ex_history[lane] = !unset && !distance[16] && distance > 17'd128;
      index = chunk_position[6:0] + start[6:0] - began[6:0];
      if (began == start) begin
        seen = 1'b1;
      end else if (forward_ready && index == ep_position[6:0]) begin
        seen = forward_same;
      end else begin
        seen = history_same[index];
      end
      if (unset || distance[16] || distance > 17'd128 || !seen) begin
        ex_outcome[lane] = OUTCOME_DIE;
      end else if (chunk_position + start + 16'd1 == finish + began) begin
        ex_outcome[lane] = OUTCOME_PASS;
      end else begin
        ex_outcome[lane] = OUTCOME_STAY;
      end
    end
  end

  // only a lane that passes its thread's first chunk in a slot not killed is tested, and such a
  // lane's pass makes EP take the chunk
  logic ex_tested [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ex_tested[lane] = chunk_lane_first[lane] && chunk_lane_backref[lane];
    end
  end

  logic run;
  logic history_write;

  assign run = ep_valid;

  // a byte enters the history once its step's last chunk is placed
  assign history_write = run && ep_close && ep_is_byte;

  rxe_replay_unit u_replay (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (history_write),
    .write_index  (ep_position[6:0]),
    .write_byte   (ep_byte),
    .compare_byte (chunk_byte),
    .same         (history_same)
  );

  // positions still to be placed
  logic [POSITIONS-1:0] cond_ok;
  logic [POSITIONS-1:0] need;
  logic [POSITIONS-1:0] copy_capable;

  always_comb begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      case (ep_cand[pos].cond)
        COND_PASS: cond_ok[pos] = pos < RESTART_BASE && outcome[pos / LANE_WIDTH % 4] == OUTCOME_PASS;
        COND_STAY: cond_ok[pos] = pos < RESTART_BASE && outcome[pos / LANE_WIDTH % 4] == OUTCOME_STAY;
        default:   cond_ok[pos] = 1'b1;
      endcase
      need[pos] = ep_valid && ep_cand[pos].valid && ep_emit[pos < RESTART_BASE ? pos / LANE_WIDTH : 4] && !done[pos] && cond_ok[pos];
      copy_capable[pos] = ep_cand[pos].saves != '0 || (ep_cand[pos].isave && pos < RESTART_BASE);
    end
  end

  // survivor queue occupancy
  // slot s lies in column s mod 8 and row s / 8 of the 24 slots, and DP's eight heads hold one
  // slot of each column. Each column keeps the row of its head in a register of its own, so the
  // reads start at registers and no wrap sits on their path.
  survivor_t  queue [QUEUE_DEPTH];
  logic [4:0] queue_head;
  logic [1:0] head_row [8];
  logic [4:0] close_slot;
  logic [4:0] queue_tail;
  logic [4:0] queue_count;
  logic [3:0] take_count;
  logic [4:0] queue_room;

  function automatic logic [4:0] slot_after(logic [4:0] slot, logic [4:0] count);
    logic [5:0] sum;
    sum = 6'(slot) + 6'(count);
    return sum >= 6'(QUEUE_DEPTH) ? 5'(sum - 6'(QUEUE_DEPTH)) : 5'(sum);
  endfunction

  // the entries that DP takes in this cycle free their slots at the same edge
  assign queue_room = 5'(QUEUE_DEPTH) - queue_count + 5'(take_count);

  // a chunk with the close marker leaves an entry for it
  logic [4:0] keep_room;

  assign keep_room = queue_room + 5'(!ep_close);

  logic [2:0] avail_count;

  always_comb begin
    avail_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      avail_count = avail_count + 3'(alloc_ok[bank]);
    end
  end

  // empty-group walker
  logic        walk_active;
  logic [4:0]  walk_pos;
  logic [6:0]  walk_addr;
  logic [15:0] walk_saves;
  logic [6:0]  walk_passed;
  logic        walk_isave;

  logic [POSITIONS-1:0] blocked;
  logic                 has_empty;
  logic [4:0]           empty_pos;
  logic                 earlier_need;

  always_comb begin
    has_empty = 1'b0;
    empty_pos = '0;
    for (int pos = POSITIONS - 1; pos >= 0; pos--) begin
      if (need[pos] && empty[pos]) begin
        has_empty = 1'b1;
        empty_pos = 5'(pos);
      end
    end
    earlier_need = 1'b0;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      if (has_empty && 5'(pos) < empty_pos && need[pos]) begin
        earlier_need = 1'b1;
      end
    end
  end

  // a position is blocked from the first empty one on, found as a prefix of the needs
  always_comb begin
    logic empty_before;
    empty_before = 1'b0;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      empty_before = empty_before || (need[pos] && empty[pos]);
      blocked[pos] = walk_active ? 5'(pos) > walk_pos : empty_before;
    end
  end

  // the walker reads through a port of its own, so EP's state stays off the lanes' ports
  logic   walk_fetch;
  logic   walk_step;
  logic   walk_fetched;
  entry_t walk_entry;
  logic [6:0] walk_fetch_addr;

  // walk_pos never passes the last position, and the zero padding keeps the read defined for every code
  logic [31:0] done_padded;
  assign done_padded = 32'(done);
  assign walk_fetch = run && !walk_fetched
      && ((has_empty && !earlier_need && !walk_active) || (walk_active && done_padded[walk_pos]));
  assign walk_step = run && walk_fetched;
  assign walk_fetch_addr = walk_active ? walk_addr : table_entry[ep_cand[empty_pos].index].empty;


  logic walk_entry_write;
  logic walk_entry_clk;

  assign walk_entry_write = walk_fetch;

  rxe_clock_gate u_walk_entry_gate (
    .clk         (clk),
    .enable      (walk_entry_write),
    .test_enable (scan_en),
    .gated_clk   (walk_entry_clk)
  );

  always_ff @(posedge walk_entry_clk) begin
    walk_entry <= table_entry[walk_fetch_addr[4:0]];
  end

  // empty-group test of the walked entry, from the lane's capture-data register
  function automatic logic group_empty(logic [255:0] vector, logic [2:0] group, logic [15:0] saves,
      logic isave, logic [3:0] islot, logic [15:0] position);
    logic [15:0] start;
    logic [15:0] finish;
    start = slot_of(vector, {group, 1'b0});
    finish = slot_of(vector, {group, 1'b1});
    if (isave && islot == {group, 1'b0}) begin
      start = position;
    end
    if (isave && islot == {group, 1'b1}) begin
      finish = position;
    end
    if (saves[{group, 1'b0}]) begin
      start = position + 16'd1;
    end
    if (saves[{group, 1'b1}]) begin
      finish = position + 16'd1;
    end
    return start != 16'hFFFF && finish != 16'hFFFF && start == finish;
  endfunction

  logic test_empty;

  always_comb begin
    logic [255:0] vector;
    vector = walk_pos < 5'(RESTART_BASE) ? lane_vector[lane_of(walk_pos)] : '1;
    test_empty = group_empty(vector, walk_entry.group, walk_saves | walk_entry.saves,
        walk_isave && walk_pos < 5'(RESTART_BASE), ep_lane_islot[lane_of(walk_pos)], ep_position);
  end

  cand_t walk_cand;
  logic  walk_more;
  logic  walk_unverified;

  always_comb begin
    walk_unverified = 1'b0;
    walk_more = 1'b0;
    if (walk_addr < 7'(EPSILON_BASE)) begin
      walk_cand = cand_direct(walk_addr, walk_isave, COND_ALWAYS);
      walk_cand.saves = walk_saves;
    end else begin
      walk_cand = cand_from_entry(walk_entry, walk_addr, walk_isave, COND_ALWAYS);
      walk_cand.saves = walk_saves | walk_entry.saves;
      walk_cand.backref = 1'b0;
      walk_more = !walk_entry.last && walk_addr != 7'd127;
      if (walk_cand.valid && walk_entry.backref && walk_entry.target == walk_passed) begin
        walk_cand.valid = 1'b0;
      end else if (walk_cand.valid && walk_entry.backref && test_empty) begin
        walk_cand.valid = 1'b0;
        walk_unverified = 1'b1;
      end
    end
  end

  // walk start fields
  // take_chunk is left out of the enable because it is never high with walk_fetch (a fetch
  // needs an empty position or an active walk, and either keeps EP from taking a chunk)
  logic walk_start;
  logic walk_start_clk;

  assign walk_start = walk_fetch && !walk_active && !(rst || flush);

  rxe_clock_gate u_walk_start_gate (
    .clk         (clk),
    .enable      (walk_start),
    .test_enable (scan_en),
    .gated_clk   (walk_start_clk)
  );

  always_ff @(posedge walk_start_clk) begin
    walk_pos <= empty_pos;
    walk_saves <= ep_cand[empty_pos].saves;
    walk_passed <= ep_cand[empty_pos].addr;
    walk_isave <= ep_cand[empty_pos].isave;
  end

  always_ff @(posedge clk) begin
    if (rst || flush || take_chunk) begin
      walk_active <= 1'b0;
      walk_fetched <= 1'b0;
    end else if (walk_fetch) begin
      walk_fetched <= 1'b1;
      if (!walk_active) begin
        walk_active <= 1'b1;
        walk_addr <= walk_fetch_addr;
      end
    end else if (walk_step) begin
      walk_fetched <= 1'b0;
      walk_active <= walk_more;
      walk_addr <= walk_addr + 7'd1;
    end
  end

  // dedup against the next list and within the chunk
  // the gate of the whole cycle enters only at the end, since nothing is placed without it
  // A position goes by the map when its address is not live, or when it makes no copy and its
  // pointer is the step's: the map at a live address then holds the pair {address, step's
  // pointer}, which makes the drop exact. Other live positions pass to DP's live-pair check.
  // Two positions at one address are both live or both not, so the compares within the chunk
  // are made for both cases, and the live bit of the position's own address picks one at the end.
  logic [95:0] bitmap;
  logic        place_gate;
  logic [POSITIONS-1:0] eligible;
  logic [POSITIONS-1:0] active;
  logic [POSITIONS-1:0] hit;
  logic [POSITIONS-1:0] is_live;
  logic [POSITIONS-1:0] step_pair;
  logic [POSITIONS-1:0] by_map;
  logic [POSITIONS-1:0] map_hit;
  logic [POSITIONS-1:0] hit_step;
  logic [POSITIONS-1:0] dropped;
  logic [POSITIONS-1:0] survive;
  logic [POSITIONS-1:0] premarked;
  logic [POSITIONS-1:0] keepable;
  logic [POSITIONS-1:0] copy;
  logic [POSITIONS-1:0] placed;

  assign place_gate = run && !walk_fetch && !walk_step;

  always_comb begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      eligible[pos] = need[pos] && !blocked[pos];
      active[pos] = place_gate && eligible[pos];
      is_live[pos] = ep_cand[pos].addr < 7'(EPSILON_BASE) && live[ep_cand[pos].addr];
      step_pair[pos] = ep_lane_step_ptr[pos < RESTART_BASE ? pos / LANE_WIDTH : 4] && !copy_capable[pos];
      by_map[pos] = !is_live[pos] || step_pair[pos];
      map_hit[pos] = ep_cand[pos].addr < 7'(EPSILON_BASE) && bitmap[ep_cand[pos].addr] && !ep_list_start;
      hit[pos] = map_hit[pos];
      hit_step[pos] = map_hit[pos];
      for (int other = 0; other < pos; other++) begin
        if (need[other] && ep_cand[other].addr == ep_cand[pos].addr) begin
          hit[pos] = 1'b1;
          if (step_pair[other]) begin
            hit_step[pos] = 1'b1;
          end
        end
      end
      dropped[pos] = is_live[pos] ? step_pair[pos] && hit_step[pos] : hit[pos];
      survive[pos] = eligible[pos] && !dropped[pos];
      keepable[pos] = need[pos] && !premarked[pos];
      copy[pos] = survive[pos] && copy_capable[pos];
    end
  end

  // the cut counts against the queue's room every remaining position but the premarked ones, and
  // against the banks every one that could copy, dropped or not; both counts grow with the
  // position, so the cut is a prefix without a chain
  // Blocked positions form a suffix, and a position that is not blocked has none before it, so the
  // compares above and the counts below take the needs and keep the blocking off their paths.
  logic [POSITIONS-1:0] room_ok;
  logic [1:0]           copy_slot [POSITIONS];

  // running counts as a prefix tree; a sum over 2^k positions needs k + 1 bits, and the masks
  // say so, because the adders of the lower levels would otherwise be built five bits wide
  function automatic logic [POSITIONS-1:0][4:0] count_through(logic [POSITIONS-1:0] bits);
    logic [POSITIONS-1:0][4:0] result;
    logic [4:0] mask;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      result[pos] = 5'(bits[pos]);
    end
    for (int level = 0; (1 << level) < POSITIONS; level++) begin
      mask = 5'((1 << (level + 1)) - 1);
      for (int pos = POSITIONS - 1; pos >= (1 << level); pos--) begin
        result[pos] = (result[pos] & mask) + (result[pos - (1 << level)] & mask);
      end
    end
    return result;
  endfunction

  always_comb begin
    logic [POSITIONS-1:0][4:0] kept;
    logic [POSITIONS-1:0][4:0] copies;
    kept = count_through(keepable);
    copies = count_through(need & copy_capable);
    for (int pos = 0; pos < POSITIONS; pos++) begin
      room_ok[pos] = kept[pos] < keep_room && copies[pos] <= 5'(avail_count);
      copy_slot[pos] = 2'(copies[pos] - 5'd1);
    end
  end

  // ranks of the survivors
  logic [4:0] survive_rank [POSITIONS];
  logic [4:0] survive_total;

  always_comb begin
    logic [POSITIONS-1:0][4:0] through;
    through = count_through(survive);
    survive_rank[0] = '0;
    for (int pos = 1; pos < POSITIONS; pos++) begin
      survive_rank[pos] = through[pos - 1];
    end
    survive_total = through[POSITIONS - 1];
  end

  always_comb begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      placed[pos] = active[pos] && room_ok[pos];
    end
  end

  logic [POSITIONS-1:0] place_survivor;
  logic [POSITIONS-1:0] place_copy;
  logic [4:0]           placed_count;
  logic                 complete;

  // every survivor up to the cut is placed, so the count of the placed ones is the rank of
  // the first position past the cut; the cut moves only at an eligible position or at the first
  always_comb begin
    logic [POSITIONS-1:0] cut;
    complete = run && !walk_fetch && !walk_step && !walk_active && !has_empty && keep_room != '0;
    placed_count = room_ok[POSITIONS-1] ? survive_total : '0;
    cut[0] = !room_ok[0];
    for (int pos = 1; pos < POSITIONS; pos++) begin
      cut[pos] = !room_ok[pos] && room_ok[pos - 1];
    end
    for (int pos = 0; pos < POSITIONS; pos++) begin
      place_survivor[pos] = placed[pos] && survive[pos];
      place_copy[pos] = placed[pos] && copy[pos];
      placed_count = placed_count | (cut[pos] ? survive_rank[pos] : '0);
      if (need[pos] && !placed[pos]) begin
        complete = 1'b0;
      end
    end
    if (!place_gate) begin
      placed_count = '0;
    end
  end

  // copy banks
  // a copy takes the bank of its rank among the positions that could copy, dropped or not, as
  // the cut reserved it; a dropped copy leaves its bank unused for the cycle
  // the banks are counted from a turn that moves on past every bank reserved, so the threads
  // that later share a list word tend to read different banks in IF
  logic [1:0] avail_bank [4];
  logic [1:0] bank_turn;

  always_comb begin
    logic [2:0] rank;
    logic [1:0] bank;
    rank = '0;
    for (int index = 0; index < 4; index++) begin
      avail_bank[index] = '0;
    end
    for (int step = 0; step < 4; step++) begin
      bank = bank_turn + 2'(step);
      if (alloc_ok[bank]) begin
        avail_bank[rank[1:0]] = bank;
        rank = rank + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] reserved;
    reserved = '0;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      reserved = reserved + 2'(placed[pos] && copy_capable[pos]);
    end
    if (rst || flush) begin
      bank_turn <= '0;
    end else begin
      bank_turn <= bank_turn + reserved;
    end
  end

  logic [POSITIONS-1:0] copy_here [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      copy_take[bank] = 1'b0;
      copy_source[bank] = '0;
      copy_isave[bank] = 1'b0;
      copy_islot[bank] = '0;
      copy_saves[bank] = '0;
      for (int pos = 0; pos < POSITIONS; pos++) begin
        copy_here[bank][pos] = eligible[pos] && copy_capable[pos] && room_ok[pos]
            && alloc_ok[bank] && avail_bank[copy_slot[pos]] == 2'(bank);
        if (copy_here[bank][pos]) begin
          copy_source[bank] = pos < RESTART_BASE ? 3'(pos / LANE_WIDTH) : 3'd4;
          copy_isave[bank] = ep_cand[pos].isave && pos < RESTART_BASE;
          copy_islot[bank] = ep_lane_islot[pos / LANE_WIDTH % 4];
          copy_saves[bank] = ep_cand[pos].saves;
        end
        if (copy_here[bank][pos] && place_copy[pos]) begin
          copy_take[bank] = 1'b1;
        end
      end
    end
  end

  assign copy_position = ep_position;

  // a copy that the dedup drops still holds the cut for its bank, so it counts as waiting
  always_comb begin
    alloc_wait = 1'b0;
    for (int pos = 0; pos < POSITIONS; pos++) begin
      if (active[pos] && copy_capable[pos] && avail_count == '0) begin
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
      for (int pos = LANE_WIDTH * lane; pos < LANE_WIDTH * (lane + 1); pos++) begin
        if (place_survivor[pos] && !copy_capable[pos]) begin
          mark_lane[lane] = 1'b1;
        end
      end
    end
  end

  // survivor queue writes
  survivor_t entry_of [POSITIONS];

  always_comb begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      entry_of[pos].close = 1'b0;
      entry_of[pos].check = !by_map[pos] && !copy_capable[pos];
      entry_of[pos].pc = ep_cand[pos].addr;
      if (copy_capable[pos]) begin
        entry_of[pos].ptr = {avail_bank[copy_slot[pos]], alloc_index[avail_bank[copy_slot[pos]]]};
      end else if (pos < RESTART_BASE) begin
        entry_of[pos].ptr = ep_lane_ptr[pos / LANE_WIDTH];
      end else begin
        entry_of[pos].ptr = '0;
      end
    end
  end

  logic       push_close;
  logic [4:0] push_count;

  // a chunk's survivors and its close marker fill at most the room, so 24 can be pushed at once
  assign push_close = complete && ep_close;
  assign push_count = placed_count + 5'(push_close);

  // slot q takes the survivor whose rank is q - tail, which is known from the registers
  // no two survivors share a rank, so a slot ORs what it selects and no priority chain over the
  // positions is built
  survivor_t slot_entry [QUEUE_DEPTH];
  logic      slot_write [QUEUE_DEPTH];

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      logic [4:0] offset;
      offset = slot_after(5'(slot), 5'(QUEUE_DEPTH) - queue_tail);
      slot_entry[slot] = '0;
      slot_write[slot] = 1'b0;
      for (int pos = 0; pos < POSITIONS; pos++) begin
        if (place_survivor[pos] && survive_rank[pos] == offset) begin
          slot_entry[slot] = slot_entry[slot] | entry_of[pos];
          slot_write[slot] = 1'b1;
        end
      end
      if (push_close && placed_count == offset) begin
        slot_entry[slot].close = 1'b1;
        slot_write[slot] = 1'b1;
      end
    end
  end

  // only a chunk in EP writes the queue
  logic queue_write;
  logic queue_clk;

  assign queue_write = ep_valid;

  rxe_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_write),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (slot_write[slot]) begin
        queue[slot] <= slot_entry[slot];
      end
    end
  end

  // EP state
  // a new chunk is taken only when the one in EP will surely be placed in this cycle
  logic [4:0] keep_total;
  logic [4:0] copy_total;
  logic       sure;

  always_comb begin
    logic [POSITIONS-1:0][4:0] keeps;
    logic [POSITIONS-1:0][4:0] copies;
    keeps = count_through(keepable);
    copies = count_through(need & copy_capable);
    keep_total = keeps[POSITIONS - 1];
    copy_total = copies[POSITIONS - 1];
    sure = !walk_active && !(|(need & empty))
        && keep_total < keep_room && copy_total <= 5'(avail_count);
  end

  assign chunk_ready = !ep_valid || sure;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ep_valid <= 1'b0;
      ep_first <= 1'b1;
      ep_list_start <= 1'b0;
    end else if (take_chunk) begin
      ep_valid <= chunk_valid;
      ep_list_start <= load && new_step;
      if (load) begin
        ep_first <= 1'b0;
      end
    end else begin
      ep_list_start <= 1'b0;
      if (complete) begin
        ep_valid <= 1'b0;
      end
    end
  end

  // candidates
  // a chunk taken while EX holds no slot is a bubble, whose candidates nobody reads, so the gate
  // opens on EX's slot register rather than on the late chunk_valid
  logic cand_write;
  logic cand_clk;

  assign cand_write = (take_chunk && chunk_slot) || walk_step;

  rxe_clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (cand_write),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    if (take_chunk) begin
      ep_cand <= chunk_cand;
    end else if (walk_step) begin
      ep_cand[walk_pos] <= walk_cand;
    end
  end

  always_ff @(posedge clk) begin
    if (take_chunk) begin
      ep_emit <= chunk_emit;
      ep_close <= chunk_close;
    end
    if (load) begin
      ep_position <= chunk_position;
      ep_byte <= chunk_byte;
      ep_is_byte <= chunk_is_byte;
      ep_step_tag <= chunk_step_tag;
      if (new_step) begin
        ep_half <= ep_first ? 1'b0 : !ep_half;
      end
    end
  end

  // chunk fields
  logic chunk_write;
  logic chunk_clk;

  assign chunk_write = take_chunk;

  rxe_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_write),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  // the step's pointer is lane 0's pointer on the step's first chunk; each lane's flag says
  // whether its pointer is the step's, and the restart positions carry pointer 0
  logic [7:0] step_ptr_next;

  assign step_ptr_next = load && new_step ? chunk_lane_ptr[0] : ep_step_ptr;

  always_ff @(posedge chunk_clk) begin
    ep_lane_ptr <= chunk_lane_ptr;
    ep_lane_islot <= chunk_lane_islot;
    ep_step_ptr <= step_ptr_next;
    for (int lane = 0; lane < 4; lane++) begin
      ep_lane_step_ptr[lane] <= chunk_lane_ptr[lane] == step_ptr_next;
    end
    ep_lane_step_ptr[4] <= step_ptr_next == '0;
  end

  // step fields
  // position flags
  // a chunk taken while no done bit is set clears nothing, so done opens only when it is set,
  // on reset or flush, and while EP holds its chunk (no take_chunk means run)
  logic done_write;
  logic done_clk;
  logic empty_write;
  logic empty_clk;

  assign done_write = rst || flush || !take_chunk || |done;
  assign empty_write = rst || flush || take_chunk || walk_step;

  rxe_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (done_write),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  rxe_clock_gate u_empty_gate (
    .clk         (clk),
    .enable      (empty_write),
    .test_enable (scan_en),
    .gated_clk   (empty_clk)
  );

  // a walk step clears one flag, and the others keep their value through D
  always_ff @(posedge done_clk) begin
    if (rst || flush || take_chunk) begin
      done <= '0;
    end else if (walk_step) begin
      done[walk_pos] <= 1'b0;
    end else begin
      done <= done | placed | (~need & ~blocked);
    end
  end

  always_ff @(posedge empty_clk) begin
    if (rst || flush) begin
      empty <= '0;
    end else if (take_chunk) begin
      empty <= chunk_backref & ex_empty;
    end else begin
      empty[walk_pos] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst || flush) begin
        outcome[lane] <= OUTCOME_DIE;
      end else if (ex_tested[lane]) begin
        outcome[lane] <= ex_outcome[lane];
      end
    end
  end

  // next list's bitmap
  // only a chunk in EP marks or clears it
  logic bitmap_write;
  logic bitmap_clk;

  assign bitmap_write = rst || flush || ep_valid;

  rxe_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (bitmap_write),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (rst || flush) begin
      bitmap <= '0;
    end else begin
      if (ep_list_start) begin
        bitmap <= '0;
      end
      // a placed position that is dropped has its address marked already, or marked by an
      // earlier position of the chunk, so marking every placed one that goes by the map needs no
      // dedup
      for (int pos = 0; pos < POSITIONS; pos++) begin
        if (placed[pos] && by_map[pos]) begin
          bitmap[ep_cand[pos].addr] <= 1'b1;
        end
      end
    end
  end

  // premarked positions
  // a position is premarked when its address is not live and is either in the bitmap or needed by
  // the chunk in EP as EP takes the position's chunk, or when a cycle before had the dedup drop it
  // (live or not) while no walk could change an earlier position. EP takes a chunk only in a
  // cycle that places the whole of its own, which marks every needed address, and the bitmap only
  // gains marks within a step. Such a position is therefore surely dropped, and the room test
  // counts the rest without waiting for the dedup.
  logic [95:0] need_map;
  logic [95:0] drop_map;

  // the restart positions are left out, since the chunk after them is of the next step, which is
  // not premarked, unless a restart closure runs over four entries. A position that the map
  // misses only waits for the dedup's premark a cycle later.
  always_comb begin
    need_map = '0;
    for (int pos = 0; pos < RESTART_BASE; pos++) begin
      if (need[pos]) begin
        need_map[ep_cand[pos].addr] = 1'b1;
      end
    end
  end

  // the first chunk of a list sees the last step's bitmap, which its own cycle clears
  assign drop_map = ((ep_list_start ? '0 : bitmap) | need_map) & ~live;

  always_ff @(posedge clk) begin
    for (int pos = 0; pos < POSITIONS; pos++) begin
      if (rst || flush || (take_chunk && !load)) begin
        premarked[pos] <= 1'b0;
      end else if (load) begin
        premarked[pos] <= chunk_cand[pos].addr < 7'(EPSILON_BASE) && drop_map[chunk_cand[pos].addr]
            && !new_step;
      end else if (walk_step && walk_pos == 5'(pos)) begin
        premarked[pos] <= 1'b0;
      end else if (dropped[pos] && !has_empty && !walk_active) begin
        premarked[pos] <= 1'b1;
      end
    end
  end

  logic ep_unverified;

  always_comb begin
    ep_unverified = walk_step && walk_unverified;
    for (int lane = 0; lane < 4; lane++) begin
      if (ex_tested[lane] && ex_history[lane]) begin
        ep_unverified = 1'b1;
      end
    end
  end

  // DP
  survivor_t   head [8];
  logic [14:0] head_pair [4];
  logic [7:0]  take;
  logic [7:0]  take_survivor;
  logic [7:0]  take_close;
  logic [3:0]  duplicate;
  logic [7:0]  keep;
  logic        close_now;

  logic [14:0] cam [LIST_LIMIT];
  logic [LIST_LIMIT-1:0] cam_valid;
  logic [7:0]  cam_count;
  logic [14:0] pending [4];
  logic [3:0]  pending_valid;
  logic [7:0]  list_count;
  logic [5:0]  words_done;
  logic [1:0]  tail_count;
  logic [15:0] tail [3];
  logic        dp_half;

  // heads in order from the columns, and the close flag of the slot behind them; the slot codes
  // past the last slot read as zero, so the ninth read is defined for every code of its five bits
  survivor_t  column [8];
  logic [31:0] close_flag;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      case (head_row[index])
        2'd0: column[index] = queue[index];
        2'd1: column[index] = queue[8 + index];
        default: column[index] = queue[16 + index];
      endcase
    end
    close_flag = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      close_flag[slot] = queue[slot].close;
    end
  end

  // DP takes four entries a cycle, and up to eight when none of them is marked for the
  // live-pair check, since only the first four heads have a query. Survivors past the fourth
  // fill at most the two words of a cycle with the tail, and a close marker right behind them
  // is taken too, a ninth head included.
  always_comb begin
    logic stopped;
    logic plain;
    stopped = 1'b0;
    plain = 1'b1;
    take_count = '0;
    close_now = 1'b0;
    for (int index = 0; index < 8; index++) begin
      head[index] = column[3'(queue_head[2:0] + 3'(index))];
      take[index] = word_room && !stopped && queue_count > 5'(index);
      if (index >= 4) begin
        take[index] = take[index] && (head[index].close
            ? index == 4 || (plain && 4'(index) + 4'(tail_count) <= 4'd8)
            : plain && !head[index].check && 4'(index) + 4'(tail_count) < 4'd8);
      end
      take_close[index] = take[index] && head[index].close;
      take_survivor[index] = take[index] && !head[index].close;
      if (take[index]) begin
        take_count = take_count + 4'd1;
      end
      if (take_close[index]) begin
        close_now = 1'b1;
      end
      if (!take_survivor[index]) begin
        stopped = 1'b1;
      end
      if (head[index].check) begin
        plain = 1'b0;
      end
    end
    if (take_survivor[7] && tail_count == '0 && queue_count > 5'd8 && close_flag[close_slot]) begin
      take_count = 4'd9;
      close_now = 1'b1;
    end
    for (int index = 0; index < 4; index++) begin
      head_pair[index] = {head[index].pc, head[index].ptr};
    end
  end

  // live-pair check
  // an entry ahead is taken whenever this one is, so its compare needs no take, and one that
  // is dropped has its pair held already, so the compares need no chain of drops
  logic [3:0] pair_held;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      pair_held[index] = 1'b0;
      for (int entry = 0; entry < LIST_LIMIT; entry++) begin
        if (cam_valid[entry] && cam[entry] == head_pair[index]) begin
          pair_held[index] = 1'b1;
        end
      end
      for (int other = 0; other < 4; other++) begin
        if (pending_valid[other] && pending[other] == head_pair[index]) begin
          pair_held[index] = 1'b1;
        end
      end
      for (int other = 0; other < index; other++) begin
        if (head[other].check && head_pair[other] == head_pair[index]) begin
          pair_held[index] = 1'b1;
        end
      end
      duplicate[index] = take_survivor[index] && head[index].check && pair_held[index];
      keep[index] = take_survivor[index] && !duplicate[index];
    end
    keep[7:4] = take_survivor[7:4];
  end

  // a head past the fourth is taken only behind four kept survivors, so its place is fixed
  logic [15:0] combined [8];
  logic [3:0]  combined_count;
  logic [3:0]  keep_count;
  logic [7:0]  list_count_new;
  logic        overflow;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      combined[index] = '0;
    end
    for (int index = 0; index < 3; index++) begin
      if (2'(index) < tail_count) begin
        combined[index] = tail[index];
      end
    end
    combined_count = 4'(tail_count);
    keep_count = '0;
    for (int index = 0; index < 4; index++) begin
      if (keep[index]) begin
        combined[combined_count[2:0]] = {1'b1, head[index].ptr, head[index].pc};
        combined_count = combined_count + 4'd1;
        keep_count = keep_count + 4'd1;
      end
    end
    for (int index = 4; index < 8; index++) begin
      if (keep[index]) begin
        combined[3'(tail_count) + 3'(index)] = {1'b1, head[index].ptr, head[index].pc};
        combined_count = combined_count + 4'd1;
        keep_count = keep_count + 4'd1;
      end
    end
    list_count_new = list_count + 8'(keep_count);
    overflow = list_count_new > 8'(LIST_LIMIT);
  end

  logic        whole;
  logic        second;
  logic [1:0]  rest_count;
  logic        flush_tail;

  assign whole = combined_count >= 4'd4;
  assign second = combined_count[3];
  assign rest_count = combined_count[1:0];
  assign flush_tail = close_now && rest_count != '0;

  always_comb begin
    word_valid[0] = whole || flush_tail;
    word_valid[1] = second || (whole && flush_tail);
    word_half[0] = dp_half;
    word_half[1] = dp_half;
    word_data[0] = whole ? {combined[3], combined[2], combined[1], combined[0]}
                         : {16'd0, combined[2], combined[1], combined[0]};
    word_data[1] = second ? {combined[7], combined[6], combined[5], combined[4]}
                          : {16'd0, combined[6], combined[5], combined[4]};
  end

  assign close = close_now;
  assign close_half = dp_half;
  assign close_total = words_done + 6'(whole) + 6'(second) + 6'(flush_tail);
  assign close_count = list_count_new;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      list_count <= '0;
      words_done <= '0;
      tail_count <= '0;
      dp_half <= 1'b0;
    end else if (close_now) begin
      list_count <= '0;
      words_done <= '0;
      tail_count <= '0;
      dp_half <= !dp_half;
    end else begin
      list_count <= list_count_new;
      words_done <= words_done + 6'(whole) + 6'(second);
      tail_count <= rest_count;
    end
  end

  // tail words
  // a cycle that takes no survivor keeps every counted tail word, and the words past
  // tail_count are never read, so the tail loads only when a survivor reaches it
  logic tail_write;
  logic tail_clk;

  assign tail_write = |take_survivor && !(rst || flush || close_now);

  rxe_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_write),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    for (int index = 0; index < 3; index++) begin
      tail[index] <= whole ? combined[index + 4] : combined[index];
    end
  end

  // pending pairs
  // the pairs kept in the close cycle belong to the list that closes, so none becomes pending
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (rst || flush || close_now) begin
        pending_valid[index] <= 1'b0;
      end else begin
        pending_valid[index] <= keep[index] && head[index].check;
      end
      pending[index] <= head_pair[index];
    end
  end

  // the k-th pending pair goes to entry n + k, so each bank of 32 takes one pair at most; a
  // pair past the list limit has no entry, and its window ends as unverified
  logic [2:0]  pending_total;
  logic        bank_write [4];
  logic [5:0]  bank_row [4];
  logic [14:0] bank_pair [4];

  always_comb begin
    logic [7:0] address;
    pending_total = '0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = 1'b0;
      bank_row[bank] = '0;
      bank_pair[bank] = '0;
    end
    for (int index = 0; index < 4; index++) begin
      address = cam_count + 8'(pending_total);
      if (pending_valid[index]) begin
        bank_write[address[1:0]] = 1'b1;
        bank_row[address[1:0]] = address[7:2];
        bank_pair[address[1:0]] = pending[index];
        pending_total = pending_total + 3'd1;
      end
    end
  end

  // a close discards the write of its cycle
  logic cam_write;
  logic cam_clk;

  assign cam_write = rst || flush || close_now || |pending_valid;

  rxe_clock_gate u_cam_gate (
    .clk         (clk),
    .enable      (cam_write),
    .test_enable (scan_en),
    .gated_clk   (cam_clk)
  );

  // the valid bits are set one pair at a time, and the others keep their value through D
  always_ff @(posedge cam_clk) begin
    if (rst || flush || close_now) begin
      cam_count <= '0;
      cam_valid <= '0;
    end else begin
      cam_count <= cam_count + 8'(pending_total);
      for (int bank = 0; bank < 4; bank++) begin
        for (int row = 0; row < LIST_LIMIT / 4; row++) begin
          if (bank_write[bank] && bank_row[bank] == 6'(row)) begin
            cam_valid[4 * row + bank] <= 1'b1;
          end
        end
      end
    end
  end

  // each pair behind its own clock gate, so the table needs no hold multiplexers
  for (genvar entry = 0; entry < LIST_LIMIT; entry++) begin : g_pair
    logic pair_clk;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write[entry % 4] && bank_row[entry % 4] == 6'(entry / 4)),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    logic [14:0] stored;

    always_ff @(posedge pair_clk) begin
      stored <= bank_pair[entry % 4];
    end

    assign cam[entry] = stored;
  end

  // queue pointers
  logic [4:0] head_next;

  assign head_next = slot_after(queue_head, 5'(take_count));

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_head <= '0;
      for (int index = 0; index < 8; index++) begin
        head_row[index] <= '0;
      end
      close_slot <= 5'd8;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= head_next;
      for (int index = 0; index < 8; index++) begin
        if (3'(index) >= head_next[2:0]) begin
          head_row[index] <= head_next[4:3];
        end else begin
          head_row[index] <= head_next[4:3] == 2'd2 ? 2'd0 : head_next[4:3] + 2'd1;
        end
      end
      close_slot <= slot_after(head_next, 5'd8);
      queue_tail <= slot_after(queue_tail, push_count);
      queue_count <= queue_count + push_count - 5'(take_count);
    end
  end

  // replay_limit tells the causes of the replay unit from the list limit, so that the list
  // limit's deep compare gains no gate on its way to unverified
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      unverified <= 1'b0;
      replay_limit <= 1'b0;
    end else begin
      unverified <= ep_unverified || (|take_survivor && overflow);
      replay_limit <= ep_unverified;
    end
    replay_tag <= walk_step && walk_unverified ? ep_step_tag : chunk_step_tag;
  end

  assign list_over = list_count > 8'(LIST_LIMIT);

endmodule
