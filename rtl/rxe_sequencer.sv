module rxe_sequencer
  import rxe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         prog_we,
  input  logic [6:0]   prog_addr,
  input  logic [63:0]  prog_wdata,

  // windows and bytes from the reader
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [23:0]  win_tag,
  input  logic [15:0]  win_offset,
  input  logic [15:0]  win_length,
  input  logic [6:0]   win_entry,
  input  logic         win_anchored,
  input  logic [7:0]   win_status,

  input  logic         byte_valid,
  output logic         byte_ready,
  input  logic [7:0]   byte_data,

  input  logic         verdict_valid,
  input  logic [7:0]   verdict_status,
  output logic         run_done,

  input  logic         reader_idle,
  output logic         engine_idle,

  // results
  output logic         req_valid,
  input  logic         req_ready,
  output logic [23:0]  req_tag,
  output logic [7:0]   req_status,
  output logic         req_match,
  output logic [7:0]   req_ptr,

  // thread list
  output logic         list_read,
  output logic         list_read_half,
  output logic [4:0]   list_read_word,
  input  logic         list_read_available,
  input  logic         list_read_closed,
  input  logic [5:0]   list_read_total,
  output logic         list_half_reset,
  output logic         list_half_reset_which,
  input  logic         list_half_busy [2],
  input  logic [63:0]  list_word,

  // lanes
  output logic         advance,
  output logic         flush,
  output logic [15:0]  lane_thread [4],
  output logic [7:0]   step_byte,
  output logic         end_read,
  output logic         lane_killed [4],
  input  logic         lane_is_match [4],
  input  logic [7:0]   lane_ptr [4],
  input  logic         lane_busy [4],
  input  logic         lane_finish [4],
  input  logic         lane_read_need [4],
  output logic         lane_allow [4],
  input  logic         lane_first_emit [4],
  input  cand_t        lane_cand [4][LANE_WIDTH],
  input  logic [3:0]   lane_islot [4],
  input  logic         lane_backref [4],
  input  logic [2:0]   lane_group [4],

  // capture unit
  output logic         if_request [4],
  output logic         if_constant [4],
  output logic [7:0]   if_ptr [4],
  output logic         ex_request [4],
  input  logic         vector_present [4],
  output logic         vector_commit [4],
  output logic         hold_valid,
  output logic [7:0]   hold_ptr,
  input  logic         alloc_timeout,

  // merge
  output logic [6:0]   restart_table_addr,
  input  entry_t       restart_table_entry [4],
  output logic [6:0]   restart_length_addr,
  input  logic [5:0]   restart_length,
  output logic         chunk_valid,
  output logic         chunk_slot,
  input  logic         chunk_ready,
  output cand_t        chunk_cand [POSITIONS],
  output logic [7:0]   chunk_lane_ptr [4],
  output logic [3:0]   chunk_lane_islot [4],
  output logic         chunk_lane_backref [4],
  output logic [2:0]   chunk_lane_group [4],
  output logic         chunk_lane_first [4],
  output logic         chunk_emit [5],
  output logic [15:0]  chunk_position,
  output logic [7:0]   chunk_byte,
  output logic         chunk_is_byte,
  output logic         chunk_step_tag,
  output logic         chunk_close,
  input  logic         list_close,
  input  logic [7:0]   list_close_count,
  input  logic         unverified,
  input  logic         replay_limit,
  input  logic         replay_tag,
  input  logic         list_over
);

  localparam logic [1:0] KIND_SEED = 2'd0;
  localparam logic [1:0] KIND_BYTE = 2'd1;
  localparam logic [1:0] KIND_END  = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    RESULT
  } state_t;

  state_t state;

  // window
  logic [23:0] tag;
  logic [15:0] offset;
  logic [15:0] length;
  logic [6:0]  entry;
  logic        anchored;
  logic [7:0]  status;
  logic        restart_on;
  logic        verdict_seen;
  logic [15:0] bytes_taken;
  logic        unverified_seen;
  logic        list_limit_seen;
  logic        replay_early;
  logic        replay_pending;
  logic        pending_close;
  logic        close_over;
  logic        match_valid;
  logic [7:0]  match_ptr;

  // slot of the front pipeline
  typedef struct packed {
    logic        valid;
    logic        has_read;
    logic        term;
    logic [1:0]  kind;
    logic [15:0] position;
    logic [7:0]  value;
    logic [1:0]  tag;
    logic        killed;
  } slot_t;

  slot_t if_slot;
  slot_t ex_slot;

  // step whose list LR is reading
  logic [1:0]  step_kind;
  logic [15:0] step_index;
  logic [15:0] step_position;
  logic [7:0]  step_value;
  logic [1:0]  step_tag;
  logic        step_started;
  logic        step_killed;
  logic        step_last_issued;
  logic [5:0]  step_word;
  logic        steps_over;

  // the byte of the next step is taken ahead, so the reader never waits on EX
  logic        next_byte_valid;
  logic [7:0]  next_byte;

  // EX: match cut-off
  logic       lane_kill_chain [5];
  logic       match_fire;
  logic [7:0] match_fire_ptr;

  always_comb begin
    lane_kill_chain[0] = ex_slot.killed;
    match_fire = 1'b0;
    match_fire_ptr = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_killed[lane] = lane_kill_chain[lane];
      lane_kill_chain[lane + 1] = lane_kill_chain[lane] || lane_is_match[lane];
      if (lane_is_match[lane] && !match_fire) begin
        match_fire = 1'b1;
        match_fire_ptr = lane_ptr[lane];
      end
    end
    match_fire = match_fire && ex_slot.valid && state == RUN;
  end

  assign step_byte = ex_slot.value;
  assign end_read = ex_slot.kind == KIND_END;

  // EX: restart thread
  logic       restart_enable;
  logic       restart_done;
  logic [4:0] restart_offset;
  logic       restart_direct;
  logic       restart_finish;
  logic [5:0] restart_size;
  cand_t      restart_cand [RESTART_WIDTH];

  assign restart_enable = ex_slot.valid && ex_slot.term && !ex_slot.killed
      && (ex_slot.kind == KIND_SEED || (ex_slot.kind == KIND_BYTE && restart_on && !anchored));
  assign restart_direct = entry < 7'(EPSILON_BASE);
  assign restart_table_addr = entry + 7'(restart_offset);
  assign restart_length_addr = entry;
  assign restart_size = restart_direct ? 6'd1 : restart_length;
  assign restart_finish = 6'(restart_offset) + 6'(RESTART_WIDTH) >= restart_size;

  // a match in the slot's own lanes stops the restart thread
  always_comb begin
    for (int index = 0; index < RESTART_WIDTH; index++) begin
      restart_cand[index] = '0;
      if (!lane_kill_chain[4] && 6'(restart_offset) + 6'(index) < restart_size) begin
        if (restart_direct) begin
          restart_cand[index] = cand_direct(entry, 1'b0, COND_ALWAYS);
        end else begin
          restart_cand[index] = cand_from_entry(restart_table_entry[index], restart_table_addr + 7'(index),
              1'b0, COND_ALWAYS);
        end
      end
    end
  end

  // EX: lanes in order
  // a lane whose read IF could not make reads here and passes nothing until its vector arrives;
  // a killed lane passes nothing anyway and does not wait
  logic lane_pass [5];
  logic restart_allow;
  logic restart_busy;
  logic ex_complete;
  logic any_emit;

  always_comb begin
    lane_pass[0] = 1'b1;
    any_emit = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      ex_request[lane] = lane_read_need[lane] && !vector_present[lane] && !lane_killed[lane];
      lane_allow[lane] = ex_slot.valid && state == RUN && chunk_ready && lane_pass[lane] && !ex_request[lane];
      lane_pass[lane + 1] = lane_pass[lane] && (!lane_busy[lane] || (lane_allow[lane] && lane_finish[lane]));
      vector_commit[lane] = lane_first_emit[lane] && vector_present[lane];
      if (lane_allow[lane] && lane_busy[lane]) begin
        any_emit = 1'b1;
      end
    end
    restart_busy = restart_enable && !restart_done;
    restart_allow = ex_slot.valid && state == RUN && chunk_ready && lane_pass[4] && restart_busy;
    if (restart_allow) begin
      any_emit = 1'b1;
    end
    ex_complete = ex_slot.valid && state == RUN && chunk_ready && lane_pass[4]
        && (!restart_busy || restart_finish);
  end

  always_ff @(posedge clk) begin
    if (rst || flush || advance) begin
      restart_done <= 1'b0;
      restart_offset <= '0;
    end else if (restart_allow) begin
      restart_done <= restart_finish;
      restart_offset <= restart_offset + 5'(RESTART_WIDTH);
    end
  end

  // chunk to EP
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < LANE_WIDTH; index++) begin
        chunk_cand[LANE_WIDTH * lane + index] = lane_cand[lane][index];
      end
      chunk_lane_ptr[lane] = lane_ptr[lane];
      chunk_lane_islot[lane] = lane_islot[lane];
      chunk_lane_backref[lane] = lane_backref[lane];
      chunk_lane_group[lane] = lane_group[lane];
      chunk_lane_first[lane] = lane_first_emit[lane] && !lane_killed[lane];
      chunk_emit[lane] = lane_allow[lane];
    end
    for (int index = 0; index < RESTART_WIDTH; index++) begin
      chunk_cand[RESTART_BASE + index] = restart_cand[index];
    end
    chunk_emit[4] = restart_allow;
  end

  assign chunk_close = ex_complete && ex_slot.term && ex_slot.kind != KIND_END;
  assign chunk_valid = any_emit || chunk_close;
  assign chunk_slot = ex_slot.valid;
  assign chunk_position = ex_slot.position;
  assign chunk_byte = ex_slot.value;
  assign chunk_is_byte = ex_slot.kind == KIND_BYTE;
  assign chunk_step_tag = ex_slot.tag[0];

  assign advance = !ex_slot.valid || ex_complete;

  // LR: the next slot of the current step
  logic  lr_issue;
  slot_t lr_next;
  logic  step_start;
  logic  step_end;

  always_comb begin
    lr_next = '0;
    lr_next.kind = step_kind;
    lr_next.position = step_position;
    lr_next.value = step_started ? step_value : next_byte;
    lr_next.tag = step_tag;
    lr_issue = 1'b0;
    list_read = 1'b0;
    step_start = 1'b0;
    step_end = 1'b0;

    if (state == RUN && !steps_over && advance) begin
      // a byte step waits until the half it builds holds the whole of its last list
      if (!step_started && step_kind == KIND_BYTE) begin
        step_start = next_byte_valid && !list_half_busy[!list_read_half];
      end else if (!step_started) begin
        step_start = 1'b1;
      end

      if (step_start || step_started) begin
        if (step_kind == KIND_SEED || step_killed || (list_read_closed && step_word == list_read_total)) begin
          if (!step_last_issued) begin
            lr_issue = 1'b1;
            lr_next.valid = 1'b1;
            lr_next.term = 1'b1;
          end
          step_end = 1'b1;
        end else if (list_read_available && !step_word[5]) begin
          lr_issue = 1'b1;
          list_read = 1'b1;
          lr_next.valid = 1'b1;
          lr_next.has_read = 1'b1;
          lr_next.term = list_read_closed && step_word + 6'd1 == list_read_total;
          step_end = lr_next.term;
        end
      end
    end
  end

  assign byte_ready = state == RUN && !next_byte_valid && bytes_taken != length;

  always_ff @(posedge clk) begin
    if (rst || state != RUN) begin
      next_byte_valid <= 1'b0;
    end else if (byte_ready && byte_valid) begin
      next_byte_valid <= 1'b1;
    end else if (step_start && step_kind == KIND_BYTE) begin
      next_byte_valid <= 1'b0;
    end
  end

  logic next_byte_load;
  logic next_byte_clk;

  assign next_byte_load = byte_ready && byte_valid;

  rxe_clock_gate u_next_byte_gate (
    .clk         (clk),
    .enable      (next_byte_load),
    .test_enable (scan_en),
    .gated_clk   (next_byte_clk)
  );

  always_ff @(posedge next_byte_clk) begin
    next_byte <= byte_data;
  end

  assign list_read_half = step_index[0] ^ (step_kind == KIND_SEED);
  assign list_read_word = step_word[4:0];
  // the half that a new step builds is reset a cycle late, which is safe because
  // its first word is written four cycles after the step starts at the earliest and
  // the thread list hides the half from reads until the reset lands
  always_ff @(posedge clk) begin
    if (rst) begin
      list_half_reset <= 1'b0;
    end else begin
      list_half_reset <= step_start && step_kind != KIND_END;
    end
    list_half_reset_which <= !(step_index[0] ^ (step_kind == KIND_SEED));
  end

  // step bookkeeping
  always_ff @(posedge clk) begin
    if (rst || state != RUN) begin
      step_started <= 1'b0;
      step_killed <= 1'b0;
      step_last_issued <= 1'b0;
      step_word <= '0;
      if (state == IDLE || rst) begin
        step_kind <= KIND_SEED;
        step_tag <= '0;
        steps_over <= 1'b0;
      end
    end else begin
      if (step_start) begin
        step_started <= 1'b1;
      end
      if (match_fire && ex_slot.tag == step_tag) begin
        step_killed <= 1'b1;
      end
      if (list_read) begin
        step_word <= step_word + 6'd1;
      end
      if (lr_issue && lr_next.term) begin
        step_last_issued <= 1'b1;
      end
      if (step_end) begin
        step_started <= 1'b0;
        step_killed <= 1'b0;
        step_last_issued <= 1'b0;
        step_word <= '0;
        step_tag <= step_tag + 2'd1;
        case (step_kind)
          KIND_SEED: begin
            step_kind <= KIND_BYTE;
          end
          KIND_BYTE: begin
            if (step_index + 16'd1 == length) begin
              step_kind <= KIND_END;
            end
          end
          default: begin
            steps_over <= 1'b1;
          end
        endcase
      end
    end
  end

  // step byte and index
  logic step_value_load;
  logic step_value_clk;
  logic step_index_load;
  logic step_index_clk;

  assign step_value_load = !rst && step_start;
  assign step_index_load = rst || state == IDLE
      || (step_end && (step_kind == KIND_SEED || step_kind == KIND_BYTE));

  rxe_clock_gate u_step_value_gate (
    .clk         (clk),
    .enable      (step_value_load),
    .test_enable (scan_en),
    .gated_clk   (step_value_clk)
  );

  always_ff @(posedge step_value_clk) begin
    step_value <= next_byte;
  end

  rxe_clock_gate u_step_index_gate (
    .clk         (clk),
    .enable      (step_index_load),
    .test_enable (scan_en),
    .gated_clk   (step_index_clk)
  );

  always_ff @(posedge step_index_clk) begin
    step_index <= rst || state == IDLE || step_kind == KIND_SEED ? '0 : step_index + 16'd1;
  end

  assign step_position = step_kind == KIND_SEED ? offset - 16'd1 : offset + step_index;

  // front pipeline registers
  function automatic slot_t killed_slot(slot_t slot);
    slot_t result;
    result = slot;
    if (match_fire && slot.tag == ex_slot.tag) begin
      result.killed = 1'b1;
    end
    return result;
  endfunction

  slot_t if_next;
  slot_t ex_next;
  slot_t if_fields;
  logic  if_killed;
  logic  slot_load;
  logic  slot_clk;

  always_comb begin
    if_next = rst || flush ? '0 : killed_slot(lr_issue ? lr_next : '0);
    ex_next = rst || flush ? '0 : killed_slot(if_slot);
  end

  assign slot_load = rst || flush || advance;

  rxe_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // the killed flag of IF can be set while IF holds, so it stays on the free-running clock in
  // if_killed, and the killed field of if_fields is left without a load
  always_ff @(posedge slot_clk) begin
    if_fields <= if_next;
    ex_slot <= ex_next;
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      if_killed <= if_next.killed;
    end else begin
      if_killed <= if_killed || (match_fire && if_slot.tag == ex_slot.tag);
    end
  end

  always_comb begin
    if_slot = if_fields;
    if_slot.killed = if_killed;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_thread[lane] = if_slot.valid && if_slot.has_read && !if_slot.killed ? list_word[16*lane +: 16] : '0;
    end
  end

  // map of the instructions whose threads can need their vector, written with the program
  logic [95:0]  map_bits;
  logic [127:0] vector_map;
  logic         map_clk;
  logic [6:0]   write_target [2];
  logic         write_steps;
  logic         write_needs;

  assign write_target[0] = prog_wdata[26:20];
  assign write_target[1] = prog_wdata[33:27];
  assign write_steps = prog_wdata[3:0] == OP_RANGE || prog_wdata[3:0] == OP_NRANGE
      || prog_wdata[3:0] == OP_ANY || prog_wdata[3:0] == OP_BACKREF;
  assign write_needs = write_steps && (prog_wdata[39] || prog_wdata[3:0] == OP_BACKREF
      || write_target[0] >= 7'(EPSILON_BASE) || (prog_wdata[34] && write_target[1] >= 7'(EPSILON_BASE)));

  rxe_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (prog_we && prog_addr < 7'(EPSILON_BASE)),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int index = 0; index < EPSILON_BASE; index++) begin
      if (prog_addr == 7'(index)) begin
        map_bits[index] <= write_needs;
      end
    end
  end

  assign vector_map = {32'd0, map_bits};

  // IF: vector reads, none at the end-of-window read, whose threads have no successors
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic wanted;
      wanted = lane_thread[lane][15] && vector_map[lane_thread[lane][6:0]] && if_slot.kind != KIND_END;
      if_ptr[lane] = lane_thread[lane][14:7];
      if_request[lane] = wanted && if_ptr[lane] != 8'd0;
      if_constant[lane] = wanted && if_ptr[lane] == 8'd0;
    end
  end

  // window end
  // an empty list is seen a cycle after it closes
  logic window_end;
  logic empty_list;

  always_ff @(posedge clk) begin
    if (rst || state != RUN) begin
      empty_list <= 1'b0;
    end else begin
      empty_list <= list_close && list_close_count == 8'd0;
    end
  end

  logic verdict_bad;

  // A replay unit's cause from a step whose list is still being written waits for that list
  // to close, since the step before may still meet the list limit, which then names the status.
  assign replay_early = unverified && replay_limit && !list_over && !close_over && replay_tag == step_tag[0]
      && !list_read_closed;

  // a list that closes past the limit resets the merge's count, so its close is kept here
  always_ff @(posedge clk) begin
    if (rst || state != RUN) begin
      pending_close <= 1'b0;
      close_over <= 1'b0;
    end else begin
      pending_close <= (replay_early || replay_pending) && list_close;
      close_over <= list_close && list_close_count > 8'd128;
    end
  end

  assign verdict_bad = verdict_valid && verdict_status != 8'h00;
  assign window_end = state == RUN && (
      (ex_complete && ex_slot.kind == KIND_END && ex_slot.term)
   || empty_list
   || (unverified && !replay_early) || pending_close || alloc_timeout || verdict_bad);
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
    end else begin
      flush <= window_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      match_valid <= 1'b0;
      run_done <= 1'b0;
    end else begin
      run_done <= 1'b0;
      case (state)
        IDLE: begin
          if (win_valid) begin
            restart_on <= !win_anchored;
            verdict_seen <= 1'b0;
            unverified_seen <= 1'b0;
            list_limit_seen <= 1'b0;
            replay_pending <= 1'b0;
            match_valid <= 1'b0;
            state <= win_status == 8'h00 ? RUN : RESULT;
          end
        end
        RUN: begin
          if (match_fire) begin
            match_valid <= 1'b1;
            restart_on <= 1'b0;
          end
          if (verdict_valid) begin
            verdict_seen <= 1'b1;
          end
          if (unverified || alloc_timeout) begin
            unverified_seen <= 1'b1;
          end
          // unverified with no cause of the replay unit, or with the list already past its
          // limit, is the list limit
          if (unverified && (!replay_limit || list_over || close_over)) begin
            list_limit_seen <= 1'b1;
          end
          if (replay_early) begin
            replay_pending <= 1'b1;
          end
          if (window_end) begin
            state <= DRAIN;
            run_done <= !(verdict_valid || verdict_seen) && bytes_taken != length;
          end
        end
        DRAIN: begin
          if (verdict_valid) begin
            verdict_seen <= 1'b1;
          end
          if (verdict_valid || verdict_seen) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (req_ready) begin
            state <= IDLE;
            match_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // window fields, status, byte count and match pointer
  logic window_load;
  logic window_clk;
  logic status_load;
  logic status_clk;
  logic bytes_taken_load;
  logic bytes_taken_clk;
  logic match_load;
  logic match_clk;

  assign window_load = !rst && state == IDLE && win_valid;
  assign status_load = window_load || (!rst && (state == RUN || state == DRAIN) && verdict_valid);
  assign bytes_taken_load = window_load || (!rst && byte_ready && byte_valid);
  assign match_load = !rst && match_fire;

  rxe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    tag <= win_tag;
    offset <= win_offset;
    length <= win_length;
    entry <= win_entry;
    anchored <= win_anchored;
  end

  rxe_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status <= state == IDLE ? win_status : verdict_status;
  end

  rxe_clock_gate u_bytes_taken_gate (
    .clk         (clk),
    .enable      (bytes_taken_load),
    .test_enable (scan_en),
    .gated_clk   (bytes_taken_clk)
  );

  always_ff @(posedge bytes_taken_clk) begin
    bytes_taken <= state == IDLE ? '0 : bytes_taken + 16'd1;
  end

  rxe_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (match_load),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_ptr <= match_fire_ptr;
  end

  always_comb begin
    req_status = status;
    if (status == 8'h00 && verdict_seen) begin
      if (unverified_seen) begin
        req_status = list_limit_seen ? STATUS_LIST_LIMIT : STATUS_UNVERIFIED;
      end else if (match_valid) begin
        req_status = STATUS_MATCH;
      end else begin
        req_status = STATUS_NO_MATCH;
      end
    end
  end

  assign win_ready = state == IDLE;
  assign req_valid = state == RESULT;
  assign req_tag = tag;
  assign req_match = req_status == STATUS_MATCH;
  assign req_ptr = match_ptr;
  // the capture unit keeps a recorded match until the formatter has read it
  assign hold_valid = match_valid;
  assign hold_ptr = match_ptr;
  assign engine_idle = state == IDLE && reader_idle;

endmodule
