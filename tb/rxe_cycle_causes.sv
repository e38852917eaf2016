// Sorts every core cycle of a running window by cause, from the core's own signals, and prints one
// CAUSES line a window and THREADS lines of its threads by closure segments and successors. A cause
// is the first that holds in the order of NAMES; the verification document lists their meanings.

module rxe_cycle_causes;

  localparam int CAUSES = 13;
  localparam string NAMES [CAUSES] = '{"advance", "ep_walker", "ep_queue", "ep_banks", "ep_other", "vector",
      "walk_entries", "walk_segments", "restart", "ex_other", "idle_list", "idle_byte", "idle_other"};

  `define SEQ rxe_engine_tb.dut.u_sequencer
  `define MRG rxe_engine_tb.dut.u_merge
  `define LANE(n) rxe_engine_tb.dut.g_lane[n].u_lane

  wire clk = rxe_engine_tb.dut.clk_core;

  longint counts [CAUSES];
  longint dp_held;
  longint window_cycles;
  longint steps;
  longint step_cycles;
  longint step_cost;
  longint floor_steps;
  longint floor_excess;
  longint above_excess;
  longint threads_read;
  longint max_threads;
  logic [23:0] tag;
  bit running;

  // per step
  longint this_step_cycles;
  int     next_threads;
  int     this_threads;
  bit     step_open;

  // threads by successors: [segments with a closure][successors] and the EX cycles they took
  longint thread_count [4][40];
  longint thread_cycles [4][40];
  int     lane_cycles [4];
  int     lane_successors [4];
  int     lane_closures [4];
  bit     lane_counting [4];

  logic busy [4];
  logic finish [4];
  logic allow [4];
  logic first_emit [4];
  logic request [4];
  logic [6:0] size [4][3];
  logic [3:0] present [4];
  logic [3:0] direct [4];

  assign busy[0] = `LANE(0).busy;
  assign busy[1] = `LANE(1).busy;
  assign busy[2] = `LANE(2).busy;
  assign busy[3] = `LANE(3).busy;
  assign finish[0] = `LANE(0).finish;
  assign finish[1] = `LANE(1).finish;
  assign finish[2] = `LANE(2).finish;
  assign finish[3] = `LANE(3).finish;
  assign allow[0] = `LANE(0).allow;
  assign allow[1] = `LANE(1).allow;
  assign allow[2] = `LANE(2).allow;
  assign allow[3] = `LANE(3).allow;
  assign first_emit[0] = `LANE(0).first_emit;
  assign first_emit[1] = `LANE(1).first_emit;
  assign first_emit[2] = `LANE(2).first_emit;
  assign first_emit[3] = `LANE(3).first_emit;
  assign request[0] = `SEQ.ex_request[0];
  assign request[1] = `SEQ.ex_request[1];
  assign request[2] = `SEQ.ex_request[2];
  assign request[3] = `SEQ.ex_request[3];
  for (genvar s = 0; s < 3; s++) begin : g_size
    assign size[0][s] = `LANE(0).size[s];
    assign size[1][s] = `LANE(1).size[s];
    assign size[2][s] = `LANE(2).size[s];
    assign size[3][s] = `LANE(3).size[s];
  end
  assign present[0] = `LANE(0).present;
  assign present[1] = `LANE(1).present;
  assign present[2] = `LANE(2).present;
  assign present[3] = `LANE(3).present;
  assign direct[0] = `LANE(0).direct;
  assign direct[1] = `LANE(1).direct;
  assign direct[2] = `LANE(2).direct;
  assign direct[3] = `LANE(3).direct;

  function automatic int cause_now();
    bit pass_before;
    if (!`SEQ.ex_slot.valid) begin
      if (`SEQ.steps_over || `SEQ.flush) return 12;
      if (!`SEQ.step_started && `SEQ.step_kind == 2'd1 && !`SEQ.next_byte_valid) return 11;
      if (`SEQ.step_kind != 2'd0 && !`SEQ.step_killed && !`SEQ.list_read_available
          && !(`SEQ.list_read_closed && 6'(`SEQ.step_word) == `SEQ.list_read_total)) return 10;
      return 12;
    end
    if (`SEQ.advance) return 0;
    if (!`SEQ.chunk_ready) begin
      if (`MRG.walk_active || (|(`MRG.need & `MRG.empty))) return 1;
      if (!(`MRG.keep_total < `MRG.keep_room)) return 2;
      if (`MRG.copy_total > 5'(`MRG.avail_count)) return 3;
      return 4;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (request[lane]) return 5;
      if (busy[lane] && !(allow[lane] && finish[lane])) begin
        // more entries of one closure when the lane's thread has one closure segment only
        return lane_closures[lane] + (first_emit[lane] ? closures_now(lane) : 0) <= 1 ? 6 : 7;
      end
    end
    if (`SEQ.restart_busy && !`SEQ.restart_finish) return 8;
    return 9;
  endfunction

  function automatic int closures_now(int lane);
    int n;
    n = 0;
    if (present[lane][1] && !direct[lane][1]) n++;
    if (present[lane][2] && !direct[lane][2]) n++;
    return n;
  endfunction

  function automatic int successors_now(int lane);
    int n;
    n = 0;
    for (int s = 0; s < 3; s++) if (present[lane][s]) n += size[lane][s];
    return n;
  endfunction

  always @(posedge clk) begin
    if (`SEQ.state == 2'd0 && `SEQ.win_valid && !`SEQ.rst) begin
      tag <= `SEQ.win_tag;
    end
    if (`SEQ.state == 2'd1 && !`SEQ.rst) begin
      int cause;
      cause = cause_now();
      counts[cause]++;
      window_cycles++;
      running = 1;
      if (!`MRG.word_room && `MRG.queue_count > 0) dp_held++;
      // steps: from one step's start in LR to the next
      if (`SEQ.list_close) next_threads = `SEQ.list_close_count;
      if (`SEQ.step_start) begin
        if (step_open) close_step();
        step_open = 1;
        this_step_cycles = 0;
        this_threads = `SEQ.step_kind == 2'd0 ? 0 : next_threads;
      end
      this_step_cycles++;
      // threads in EX
      for (int lane = 0; lane < 4; lane++) begin
        if (allow[lane] && busy[lane]) begin
          if (first_emit[lane]) begin
            lane_counting[lane] = 1;
            lane_cycles[lane] = 0;
            lane_successors[lane] = successors_now(lane);
            lane_closures[lane] = closures_now(lane);
          end
          lane_cycles[lane]++;
          if (finish[lane] && lane_counting[lane]) begin
            thread_count[lane_closures[lane]][lane_successors[lane] > 39 ? 39 : lane_successors[lane]]++;
            thread_cycles[lane_closures[lane]][lane_successors[lane] > 39 ? 39 : lane_successors[lane]]
                += lane_cycles[lane];
            lane_counting[lane] = 0;
            lane_closures[lane] = 0;
          end
        end
        if (`SEQ.advance || `SEQ.flush) begin
          lane_counting[lane] = 0;
          lane_closures[lane] = 0;
        end
      end
    end else if (running) begin
      string line;
      if (step_open) close_step();
      step_open = 0;
      line = $sformatf("CAUSES tag %h cycles %0d", tag, window_cycles);
      for (int cause = 0; cause < CAUSES; cause++) begin
        line = {line, $sformatf(" %s %0d", NAMES[cause], counts[cause])};
        counts[cause] = 0;
      end
      line = {line, $sformatf(" dp_held %0d steps %0d step_cycles %0d step_cost %0d floor_steps %0d", dp_held,
          steps, step_cycles, step_cost, floor_steps)};
      line = {line, $sformatf(" floor_excess %0d above_excess %0d threads %0d max_threads %0d", floor_excess,
          above_excess, threads_read, max_threads)};
      $display("%s", line);
      for (int closures = 0; closures < 4; closures++) begin
        for (int n = 0; n < 40; n++) begin
          if (thread_count[closures][n] > 0) begin
            $display("THREADS tag %h closures %0d successors %0d threads %0d cycles %0d", tag, closures, n,
                thread_count[closures][n], thread_cycles[closures][n]);
          end
          thread_count[closures][n] = 0;
          thread_cycles[closures][n] = 0;
        end
      end
      window_cycles = 0;
      dp_held = 0;
      steps = 0;
      step_cycles = 0;
      step_cost = 0;
      floor_steps = 0;
      floor_excess = 0;
      above_excess = 0;
      threads_read = 0;
      max_threads = 0;
      running = 0;
      next_threads = 0;
    end
  end

  task automatic close_step();
    int cost;
    cost = (this_threads + 3) / 4 > 6 ? (this_threads + 3) / 4 : 6;
    steps++;
    step_cycles += this_step_cycles;
    step_cost += cost;
    threads_read += this_threads;
    if (this_threads > max_threads) max_threads = this_threads;
    if (cost == 6) begin
      floor_steps++;
      floor_excess += this_step_cycles - cost;
    end else begin
      above_excess += this_step_cycles - cost;
    end
  endtask

  `undef SEQ
  `undef MRG
  `undef LANE

endmodule
