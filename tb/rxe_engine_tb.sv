`timescale 1ns/1ps

module rxe_engine_tb;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [15:0] user;
  } beat_t;

  localparam int WATCHDOG_COST_FACTOR = 16;
  localparam int WATCHDOG_BASE_CYCLES = 2048;
  localparam int RUN_LIMIT_CYCLES = 4000000;
  localparam int RESET_CYCLES = 20;
  localparam int PB_PULSES = 5;
  localparam int STOP_AFTER_HOLD = 4000;
  localparam int MAX_REPORTED = 8;
  localparam real MAX_STEP_COST_RATIO = 1.05;
  localparam real BOUND_COST_FACTOR = 1.5;
  localparam real MAX_BACKREF_RATIO = 1.05;
  // the map file may not fall more than 5% behind the 1.0660 cycles per unit of cost of the design
  localparam real MAX_MAP_RATIO = 1.12;
  localparam int BOUND_WINDOW_CYCLES = 32;
  localparam logic [7:0] STATUS_ABORTED = 8'h03;
  localparam logic [7:0] STATUS_UNVERIFIED = 8'h02;
  localparam logic [7:0] STATUS_LIST_LIMIT = 8'h07;

  logic         clk_core;
  logic         clk_pb;
  logic         rst_core_n;
  logic         rst_pb_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [95:0]  desc_data;
  logic         pay_tvalid;
  logic         pay_tready;
  logic [63:0]  pay_tdata;
  logic [7:0]   pay_tkeep;
  logic         pay_tlast;
  logic [15:0]  pay_tuser;
  logic         res_valid;
  logic         res_ready;
  logic [287:0] res_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rxe_engine dut (.*);

  // run settings
  string test_name;
  string cases_dir;
  string vec_list;
  string vec_files[$];
  int    seed;
  real   core_period;
  real   pb_period;
  real   pb_phase;

  int desc_gap_pct;
  int desc_gap_max;
  int beat_gap_pct;
  int beat_gap_max;
  int long_gap_permille;
  int long_gap_min;
  int long_gap_max;
  int ready_pct;
  int hold_permille;
  int hold_min;
  int hold_max;
  int hold_every;
  int hold_cycles;
  int run_knobs[13];
  bit timed;

  localparam int DESC_STREAM = 0;
  localparam int BEAT_STREAM = 1;
  localparam int READY_STREAM = 2;
  localparam int CONTROL_STREAM = 3;

  longint unsigned random_state[4];

  // vectors of the current file
  logic [95:0]  descs[$];
  int           desc_candidate[$];
  int           candidate_desc[$];
  logic [287:0] expected[$];
  bit           lenient[$];
  bit           either[$];
  beat_t        beats[$];
  int           beat_packet[$];
  int           packet_first[$];
  int           packet_candidate[$];
  longint       cost_sum;
  longint       window_cost_max;
  longint       watchdog_cycles;
  int           file_number;
  string        file_name;
  bit           file_done;
  bit           final_drain;

  // directed holds and core resets of the current file
  int hold_result[$];
  int hold_length[$];
  int hold_next;
  int cut_result[$];
  int cut_beat[$];
  int cut_wait[$];
  int cut_next;
  bit cut_holding;

  // reset pins as seen by each domain
  real core_fall_time;
  real pb_fall_time;
  int  core_reset_edges;
  int  pb_reset_edges;
  bit  core_judged;
  bit  pb_judged;

  // descriptor stream
  int desc_file;
  int desc_next;
  int desc_gap;
  int resend[$];
  int resume_candidate;
  bit core_reset_active;
  bit core_reset_fresh;

  // result port
  int           exp_next;
  int           ready_hold_left;
  int           ready_forced_low;
  int           results_since_hold;
  bit           res_waiting;
  logic [287:0] res_waiting_data;
  int           held_result_age;
  longint       beats_at_hold_check;

  // payload stream
  int beat_file;
  int beat_next;
  int beat_gap;
  bit pb_reset_active;
  bit pb_reset_by_core;
  bit pb_reset_fresh;
  bit pb_drop_rest;

  // progress and figures
  longint core_cycle;
  int     idle_cycles;
  int     error_count;
  int     reported;
  bit     finished;
  int     checked_count;
  int     aborted_count;
  int     either_count[2];
  int     lost_count;
  longint beats_accepted;
  longint beats_seen_by_core;
  longint first_candidate_cycle;
  longint first_beat_cycle;
  longint last_result_cycle;
  longint span_cycles;
  longint cost_total;
  longint backref_span;
  longint backref_cost;
  longint last_window_cycle;

  // The generator state stays in a module array because a module variable passed as inout was wrongly made local
  // by Verilator when the model is split into several files, which froze every draw.
  function automatic int draw(input int stream, input int range);
    longint unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    if (range <= 0) return 0;
    return int'(state % longint'(range));
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return draw(stream, 100) < percent;
  endfunction

  function automatic longint unsigned seed_stream(input int stream);
    longint unsigned state;
    state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + stream + 1);
    for (int i = 0; i < test_name.len(); i++)
      state = (state ^ longint'(test_name.getc(i))) * 64'h0000_0100_0000_01B3;
    if (state == 0) state = 1;
    return state;
  endfunction

  function automatic bit is_candidate(input logic [95:0] descriptor);
    return descriptor[95:94] == 2'b00;
  endfunction

  function automatic logic [287:0] aborted_result(input logic [23:0] tag);
    return {{256{1'b1}}, STATUS_ABORTED, tag};
  endfunction

  function automatic bit limit_result(input logic [287:0] got, input logic [23:0] tag);
    return got == {{256{1'b1}}, STATUS_UNVERIFIED, tag} || got == {{256{1'b1}}, STATUS_LIST_LIMIT, tag};
  endfunction

  function automatic int packet_beats(input int packet);
    int beat;
    beat = packet_first[packet];
    while (beat < beats.size() - 1 && !beats[beat].last) beat++;
    return beat - packet_first[packet] + 1;
  endfunction

  function automatic int candidate_of(input logic [23:0] tag);
    for (int c = 0; c < candidate_desc.size(); c++)
      if (descs[candidate_desc[c]][23:0] == tag) return c;
    return -1;
  endfunction

  task automatic fail(input string message);
    if (finished) return;
    error_count++;
    if (reported < MAX_REPORTED)
      $display("ERROR at %0t ns (core cycle %0d): %s", $realtime, core_cycle, message);
    else if (reported == MAX_REPORTED)
      $display("ERROR: later errors are only counted");
    reported++;
  endtask

  task automatic finish_run();
    real ratio;
    real backref_ratio;

    if (finished) return;
    if (test_name == "workload" && cost_total > 0) begin
      ratio = real'(span_cycles) / real'(cost_total);
      if (ratio > MAX_STEP_COST_RATIO)
        fail($sformatf("step cost ratio %0.4f is above %0.2f", ratio, MAX_STEP_COST_RATIO));
    end
    if (backref_cost > 0) begin
      backref_ratio = real'(backref_span) / real'(backref_cost);
      if (backref_ratio > MAX_BACKREF_RATIO)
        fail($sformatf("backreference step cost ratio %0.4f is above %0.2f", backref_ratio, MAX_BACKREF_RATIO));
    end
    finished = 1;
    $display("results: %0d checked, %0d aborted by a reset, %0d lost to rst_core_n, %0d errors", checked_count,
             aborted_count, lost_count, error_count);
    if (either_count[0] + either_count[1] > 0)
      $display("either results: %0d unverified, %0d list limit", either_count[0], either_count[1]);
    $display("FIGURE cycles %0d", span_cycles);
    if (test_name == "workload" && cost_total > 0) $display("FIGURE step_cost_ratio %0.4f", ratio);
    if (backref_cost > 0) $display("FIGURE step_cost_ratio_backref %0.4f", backref_ratio);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  task automatic run_core_clock();
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  endtask

  // The packet-buffer clock runs 1 ps slow every eighth cycle, so its phase against clk_core drifts through every
  // offset instead of repeating the 5 ns pattern of the exact periods.
  task automatic run_pb_clock();
    int count;
    clk_pb = 1'b0;
    count = 0;
    #(pb_phase);
    forever begin
      #(pb_period / 2.0) clk_pb = 1'b1;
      count++;
      #(pb_period / 2.0 + ((count % 8 == 0) ? 0.001 : 0.0)) clk_pb = 1'b0;
    end
  endtask

  // vector file
  task automatic load_vectors(input string path);
    int           handle;
    int           candidates;
    int           packet;
    bit           in_packet;
    string        line;
    logic [95:0]  descriptor;
    logic [63:0]  beat_data;
    logic [7:0]   beat_keep;
    logic         beat_last;
    logic [15:0]  beat_user;
    logic [287:0] result;
    longint       cost;
    int           errors_before;
    logic [23:0]  tag;
    int           length;
    int           count;
    logic [23:0]  hold_tags[$];
    logic [23:0]  cut_tags[$];
    int           cut_beats[$];

    errors_before = error_count;
    descs.delete();
    desc_candidate.delete();
    candidate_desc.delete();
    expected.delete();
    lenient.delete();
    either.delete();
    hold_result.delete();
    hold_length.delete();
    cut_result.delete();
    cut_beat.delete();
    cut_wait.delete();
    hold_next = 0;
    cut_next = 0;
    cut_holding = 0;
    beats.delete();
    beat_packet.delete();
    packet_first.delete();
    packet_candidate.delete();
    cost_sum = -1;
    window_cost_max = -1;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open vector file ", path});
      finish_run();
    end

    candidates = 0;
    packet = 0;
    in_packet = 0;
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) break;
      if (line.len() == 0) continue;
      case (line.getc(0))
        "#", "\n", "\r", " ": ;
        "D": begin
          if ($sscanf(line, "D %h", descriptor) != 1) fail({"bad line in ", path, ": ", line});
          descs.push_back(descriptor);
          if (is_candidate(descriptor)) begin
            desc_candidate.push_back(candidates);
            candidate_desc.push_back(descs.size() - 1);
            candidates++;
          end else begin
            desc_candidate.push_back(-1);
          end
        end
        "B": begin
          if ($sscanf(line, "B %h %h %h %h", beat_data, beat_keep, beat_last, beat_user) != 4)
            fail({"bad line in ", path, ": ", line});
          if (!in_packet) begin
            packet_first.push_back(beats.size());
            in_packet = 1;
          end
          beats.push_back('{data: beat_data, keep: beat_keep, last: beat_last, user: beat_user});
          beat_packet.push_back(packet);
          if (beat_last) begin
            in_packet = 0;
            packet++;
          end
        end
        "R", "E": begin
          if ($sscanf(line.substr(1, line.len() - 1), "%h", result) != 1) fail({"bad line in ", path, ": ", line});
          expected.push_back(result);
          lenient.push_back(1'b0);
          either.push_back(line.getc(0) == "E");
          if (either[$] && !limit_result(result, result[23:0])) fail({"bad line in ", path, ": ", line});
        end
        "H": begin
          if ($sscanf(line, "H %h %d", tag, length) != 2) fail({"bad line in ", path, ": ", line});
          hold_tags.push_back(tag);
          hold_length.push_back(length);
        end
        "C": begin
          if ($sscanf(line, "C %h %d %d", tag, count, length) != 3) fail({"bad line in ", path, ": ", line});
          cut_tags.push_back(tag);
          cut_beats.push_back(count);
          cut_wait.push_back(length);
        end
        "K": begin
          if ($sscanf(line, "K %d", cost) != 1) fail({"bad line in ", path, ": ", line});
          cost_sum = cost;
        end
        "W": begin
          if ($sscanf(line, "W %d", cost) != 1) fail({"bad line in ", path, ": ", line});
          window_cost_max = cost;
        end
        default: fail({"bad line in ", path, ": ", line});
      endcase
    end
    $fclose(handle);

    // file consistency
    if (in_packet) fail({path, ": the last packet has no tlast"});
    if (cost_sum < 0 || window_cost_max < 0) fail({path, ": the K or W line is missing"});
    if (expected.size() != candidates)
      fail($sformatf("%s: %0d candidates but %0d results", path, candidates, expected.size()));
    for (int c = 0; c < candidates && c < expected.size(); c++) begin
      if (expected[c][23:0] != descs[candidate_desc[c]][23:0])
        fail($sformatf("%s: result %0d has tag %h, its candidate %h", path, c, expected[c][23:0],
                       descs[candidate_desc[c]][23:0]));
    end
    for (int p = 0; p < packet_first.size(); p++) begin
      int owner;
      owner = -1;
      for (int c = 0; c < candidates && owner < 0; c++)
        if (descs[candidate_desc[c]][15:0] == beats[packet_first[p]].user) owner = c;
      packet_candidate.push_back(owner);
    end

    // directed lines name their candidate by tag
    foreach (hold_tags[k]) begin
      hold_result.push_back(candidate_of(hold_tags[k]));
      if (hold_result[k] < 0) fail($sformatf("%s: hold names tag %h, which has no candidate", path, hold_tags[k]));
    end
    foreach (cut_tags[k]) begin
      cut_result.push_back(candidate_of(cut_tags[k]));
      cut_beat.push_back(-1);
      for (int p = 0; p < packet_first.size(); p++)
        if (cut_result[k] >= 0 && packet_candidate[p] == cut_result[k] && cut_beats[k] >= 1 &&
            cut_beats[k] <= packet_beats(p))
          cut_beat[k] = packet_first[p] + cut_beats[k];
      if (cut_beat[k] < 0)
        fail($sformatf("%s: core reset names tag %h, which has no packet of %0d beats or more", path, cut_tags[k],
                       cut_beats[k]));
    end
    if (error_count != errors_before) finish_run();

    $display("vectors %s: %0d descriptors, %0d candidates, %0d beats in %0d packets, cost sum %0d, largest window %0d",
             path, descs.size(), candidates, beats.size(), packet_first.size(), cost_sum, window_cost_max);
  endtask

  function automatic longint file_start_cycle();
    return (first_beat_cycle > first_candidate_cycle) ? first_beat_cycle : first_candidate_cycle;
  endfunction

  // result check
  task automatic check_result(input logic [287:0] got);
    logic [287:0] want;
    string        detail;
    int           found;

    if (exp_next >= expected.size()) begin
      fail($sformatf("%s: result beyond the expected list, tag %h status %h", file_name, got[23:0], got[31:24]));
      return;
    end
    want = expected[exp_next];

    // A result out of order is reported once, and the check goes on from its own entry.
    if (!$isunknown(got[23:0]) && got[23:0] != want[23:0]) begin
      found = -1;
      for (int i = exp_next + 1; i < expected.size() && found < 0; i++)
        if (expected[i][23:0] == got[23:0]) found = i;
      if (found < 0) begin
        fail($sformatf("%s: result with tag %h status %h is not expected here (next expected tag %h)", file_name,
                       got[23:0], got[31:24], want[23:0]));
        return;
      end
      fail($sformatf("%s results %0d to %0d (tags %h to %h) are missing", file_name, exp_next, found - 1,
                     want[23:0], expected[found - 1][23:0]));
      exp_next = found;
      want = expected[exp_next];
    end

    if ($isunknown(got)) begin
      fail($sformatf("result %0d (tag %h) holds X or Z: %h", exp_next, want[23:0], got));
    end else if (either[exp_next] ? limit_result(got, want[23:0]) : got == want) begin
      checked_count++;
      if (either[exp_next]) either_count[got[31:24] == STATUS_LIST_LIMIT]++;
    end else if (lenient[exp_next] && got == aborted_result(want[23:0])) begin
      checked_count++;
      aborted_count++;
    end else begin
      detail = $sformatf("%s result %0d: tag %h status %h, expected status %s", file_name, exp_next, got[23:0],
                         got[31:24], either[exp_next] ? "02 or 07" : $sformatf("%h", want[31:24]));
      for (int slot = 0; slot < 16; slot++) begin
        if (got[32 + 16 * slot +: 16] != want[32 + 16 * slot +: 16])
          detail = {detail, $sformatf(", slot %0d %h expected %h", slot, got[32 + 16 * slot +: 16],
                                      want[32 + 16 * slot +: 16])};
      end
      fail(detail);
    end
    if (timed)
      $display("window %0d tag %h: %0d cycles", exp_next, want[23:0],
               core_cycle - (exp_next == 0 ? file_start_cycle() : last_window_cycle));
    exp_next++;
    last_result_cycle = core_cycle;
    last_window_cycle = core_cycle;
  endtask

  // clk_core domain
  always @(posedge clk_core) begin
    bit desc_fire;
    bit res_fire;
    bit progress;

    core_cycle++;
    desc_fire = desc_valid && desc_ready;
    res_fire = res_valid && res_ready;
    progress = desc_fire || res_fire || (beats_accepted != beats_seen_by_core);
    beats_seen_by_core = beats_accepted;

    // handshakes down from the fourth edge of a reset
    if (!rst_core_n) begin
      if ($realtime > core_fall_time) core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges > 3) begin
      core_judged = 1;
      if (desc_ready !== 1'b0) fail("desc_ready not low three edges after rst_core_n fell");
      if (res_valid !== 1'b0) fail("res_valid not low three edges after rst_core_n fell");
    end
    if (core_judged) begin
      if ($isunknown(desc_ready)) fail("desc_ready is X after reset");
      if ($isunknown(res_valid)) fail("res_valid is X after reset");
      if (res_valid === 1'b1 && $isunknown(res_data)) fail("res_data is X while res_valid is high");
    end

    // a waiting result stays offered and stable
    if (res_waiting && rst_core_n) begin
      if (res_valid !== 1'b1) fail("res_valid fell before its transfer");
      else if (res_data !== res_waiting_data) fail("res_data changed while res_valid waited for res_ready");
    end
    res_waiting = rst_core_n && res_valid === 1'b1 && res_ready !== 1'b1;
    res_waiting_data = res_data;

    // results held for long stop the payload
    if (res_waiting) held_result_age++;
    else held_result_age = 0;
    if (held_result_age > STOP_AFTER_HOLD && beats_accepted != beats_at_hold_check)
      fail($sformatf("payload still accepted after results waited %0d cycles", held_result_age));
    beats_at_hold_check = beats_accepted;

    if (res_fire && core_judged) begin
      check_result(res_data);
      results_since_hold++;
    end

    // descriptor stream
    if (desc_file != file_number) begin
      desc_file = file_number;
      desc_next = 0;
      desc_gap = 0;
      resend.delete();
      exp_next = 0;
      core_reset_fresh = 1;
    end

    if (desc_fire) begin
      if (resend.size() != 0) begin
        void'(resend.pop_front());
      end else begin
        if (is_candidate(descs[desc_next]) && first_candidate_cycle < 0) first_candidate_cycle = core_cycle;
        desc_next++;
      end
      desc_gap = chance(DESC_STREAM, desc_gap_pct) ? 1 + draw(DESC_STREAM, desc_gap_max) : 0;
    end

    if (!rst_core_n) begin
      desc_valid <= 1'b0;
      if (!core_reset_active) begin
        core_reset_active = 1;
        resend.delete();
        for (int i = 0; i < desc_next; i++)
          if (!is_candidate(descs[i])) resend.push_back(i);
        resume_candidate = expected.size();
        for (int i = desc_next; i < descs.size() && resume_candidate == expected.size(); i++)
          if (desc_candidate[i] >= 0) resume_candidate = desc_candidate[i];
      end
    end else begin
      // The first descriptor after a reset is offered at once, so it waits at the port when the reset copy
      // releases.
      if (core_reset_active) begin
        core_reset_active = 0;
        if (!core_reset_fresh) begin
          lost_count += resume_candidate - exp_next;
          exp_next = resume_candidate;
        end
        core_reset_fresh = 0;
        desc_gap = 0;
      end
      if (!desc_valid || desc_fire) begin
        if (desc_gap > 0) begin
          desc_gap--;
          desc_valid <= 1'b0;
        end else if (resend.size() != 0) begin
          desc_valid <= 1'b1;
          desc_data <= descs[resend[0]];
        end else if (desc_next < descs.size()) begin
          desc_valid <= 1'b1;
          desc_data <= descs[desc_next];
        end else begin
          desc_valid <= 1'b0;
        end
      end
    end

    // A directed hold starts in the cycle in which the last result ahead of its candidate leaves, so that the
    // candidate's own result is offered into it.
    if (hold_next < hold_result.size() && exp_next >= hold_result[hold_next]) begin
      ready_forced_low = hold_length[hold_next];
      hold_next++;
    end
    if (cut_next < cut_result.size() && exp_next >= cut_result[cut_next] && rst_core_n) cut_holding = 1;

    // result ready
    if (final_drain) begin
      res_ready <= 1'b1;
    end else if (cut_holding) begin
      res_ready <= 1'b0;
    end else if (ready_forced_low > 0) begin
      ready_forced_low--;
      res_ready <= 1'b0;
    end else if (ready_hold_left > 0) begin
      ready_hold_left--;
      res_ready <= 1'b0;
    end else if (hold_every > 0 && results_since_hold >= hold_every) begin
      results_since_hold = 0;
      ready_hold_left = hold_cycles;
      res_ready <= 1'b0;
    end else if (draw(READY_STREAM, 1000) < hold_permille) begin
      ready_hold_left = hold_min + draw(READY_STREAM, hold_max - hold_min + 1);
      res_ready <= 1'b0;
    end else begin
      res_ready <= chance(READY_STREAM, ready_pct);
    end

    // watchdog
    if (progress) idle_cycles = 0;
    else idle_cycles++;
    if (idle_cycles > watchdog_cycles) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles, results %0d of %0d, descriptors %0d of %0d, beats %0d of %0d",
                     watchdog_cycles, exp_next, expected.size(), desc_next, descs.size(), beat_next, beats.size()));
      finish_run();
    end
    if (core_cycle > RUN_LIMIT_CYCLES) begin
      fail("run limit reached");
      finish_run();
    end
  end

  // clk_pb domain
  function automatic int packet_after(input int beat);
    if (beat >= beats.size()) return beats.size();
    if (beat == packet_first[beat_packet[beat]]) return beat;
    if (beat_packet[beat] + 1 < packet_first.size()) return packet_first[beat_packet[beat] + 1];
    return beats.size();
  endfunction

  function automatic int resume_beat(input int candidate);
    logic [15:0] distance;
    if (candidate >= expected.size()) return beats.size();
    for (int p = 0; p < packet_first.size(); p++) begin
      distance = beats[packet_first[p]].user - expected[candidate][15:0];
      if (distance < 16'h8000) return packet_first[p];
    end
    return beats.size();
  endfunction

  function automatic int next_beat_gap();
    if (draw(BEAT_STREAM, 1000) < long_gap_permille)
      return long_gap_min + draw(BEAT_STREAM, long_gap_max - long_gap_min + 1);
    if (chance(BEAT_STREAM, beat_gap_pct)) return 1 + draw(BEAT_STREAM, beat_gap_max);
    return 0;
  endfunction

  always @(posedge clk_pb) begin
    bit beat_fire;
    bit pins_high;

    pins_high = rst_core_n && rst_pb_n;
    beat_fire = pay_tvalid && pay_tready;

    // pay_tready down from the fourth edge of either reset
    if (!pins_high) begin
      if ($realtime > pb_fall_time) pb_reset_edges++;
    end else begin
      pb_reset_edges = 0;
    end
    if (pb_reset_edges > 3) begin
      pb_judged = 1;
      if (pay_tready !== 1'b0) fail("pay_tready not low three edges after a reset pin fell");
    end
    if (pb_judged && $isunknown(pay_tready)) fail("pay_tready is X after reset");

    if (beat_file != file_number) begin
      beat_file = file_number;
      beat_next = 0;
      beat_gap = 0;
      pb_reset_fresh = 1;
    end

    if (beat_fire && pb_judged) begin
      beat_next++;
      beats_accepted++;
      if (first_beat_cycle < 0) first_beat_cycle = core_cycle;
      beat_gap = next_beat_gap();
    end

    // After rst_pb_n the rest of a cut packet is never sent, and every candidate whose packet went in before the
    // reset may end aborted. After rst_core_n the stream restarts at the packet of the first candidate not yet
    // accepted.
    if (!pins_high) begin
      pay_tvalid <= 1'b0;
      if (!pb_reset_active) begin
        pb_reset_active = 1;
        pb_reset_by_core = !rst_core_n;
        if (!pb_reset_by_core && !pb_reset_fresh) begin
          beat_next = pb_drop_rest ? beats.size() : packet_after(beat_next);
          for (int p = 0; p < packet_first.size() && packet_first[p] < beat_next; p++)
            if (packet_candidate[p] >= 0) lenient[packet_candidate[p]] = 1;
        end
      end
    end else begin
      if (pb_reset_active) begin
        pb_reset_active = 0;
        if (pb_reset_by_core && !pb_reset_fresh) beat_next = resume_beat(resume_candidate);
        pb_reset_fresh = 0;
        beat_gap = 0;
      end
      if (!pay_tvalid || beat_fire) begin
        if (beat_gap > 0) begin
          beat_gap--;
          pay_tvalid <= 1'b0;
        end else if (cut_next < cut_beat.size() && beat_next == cut_beat[cut_next]) begin
          pay_tvalid <= 1'b0;
        end else if (beat_next < beats.size()) begin
          pay_tvalid <= 1'b1;
          pay_tdata <= beats[beat_next].data;
          pay_tkeep <= beats[beat_next].keep;
          pay_tlast <= beats[beat_next].last;
          pay_tuser <= beats[beat_next].user;
        end else begin
          pay_tvalid <= 1'b0;
        end
      end
    end
  end

  // reset pins, moved away from the clock edges
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic pins_down(input bit core, input bit pb);
    @(posedge clk_core);
    #(core_period * 0.27);
    if (rst_core_n && rst_pb_n) pb_fall_time = $realtime;
    if (core && rst_core_n) core_fall_time = $realtime;
    if (core) rst_core_n = 1'b0;
    if (pb) rst_pb_n = 1'b0;
  endtask

  task automatic pins_up(input bit core, input bit pb);
    @(posedge clk_core);
    #(core_period * 0.61);
    if (pb) rst_pb_n = 1'b1;
    if (core) rst_core_n = 1'b1;
  endtask

  task automatic pulse_reset(input bit core, input bit pb, input int cycles);
    pins_down(core, pb);
    wait_core(cycles);
    pins_up(core, pb);
  endtask

  // resets in mid-traffic
  function automatic bit inside_packet(input int first_packet);
    int packet;
    if (beat_next >= beats.size()) return 0;
    packet = beat_packet[beat_next];
    return packet >= first_packet && beat_next > packet_first[packet];
  endfunction

  task automatic schedule_core_resets();
    int total;
    total = expected.size();
    for (int k = 1; k <= 3; k++) begin
      while (!file_done && exp_next < k * total / 4) @(posedge clk_core);
      wait_core(draw(CONTROL_STREAM, 200));

      // the second reset also drops results waiting at the port
      if (k == 2) begin
        ready_forced_low = 400;
        wait_core(300);
      end
      if (file_done) return;
      $display("rst_core_n pulse %0d at result %0d, descriptor %0d", k, exp_next, desc_next);
      pulse_reset(1, 0, RESET_CYCLES + draw(CONTROL_STREAM, 20));
    end
  endtask

  // Pulses alternate between a cut packet and a random point after a share of the results. The last one cuts a
  // packet near the end and the rest of the stream is withheld, so the candidates left without packets can only end
  // by the time-out.
  task automatic schedule_pb_resets();
    int packets;
    packets = packet_first.size();
    for (int k = 1; k <= PB_PULSES; k++) begin
      if (k % 2 == 0) begin
        while (!file_done && exp_next < k * expected.size() / (PB_PULSES + 1)) @(posedge clk_core);
        wait_core(draw(CONTROL_STREAM, 300));
      end else begin
        while (!file_done && !inside_packet(k == PB_PULSES ? packets - 3 : k * packets / (PB_PULSES + 1)))
          @(posedge clk_pb);
        pb_drop_rest = k == PB_PULSES;
      end
      if (file_done) return;
      $display("rst_pb_n pulse %0d at result %0d, beat %0d", k, exp_next, beat_next);
      pulse_reset(0, 1, RESET_CYCLES + draw(CONTROL_STREAM, 20));
    end
  endtask

  // The payload stops after the given beats of the candidate's packet and its result is held, so that rst_core_n
  // falls while the window drains or while its result waits at the port.
  task automatic schedule_cuts();
    while (cut_next < cut_result.size()) begin
      while (!file_done && !(cut_holding && beat_next == cut_beat[cut_next])) @(posedge clk_core);
      if (file_done) return;
      wait_core(cut_wait[cut_next]);
      $display("rst_core_n pulse at result %0d, descriptor %0d, beat %0d", exp_next, desc_next, beat_next);
      pulse_reset(1, 0, RESET_CYCLES);
      cut_holding = 0;
      cut_next++;
    end
  endtask

  // files held to the throughput bound
  function automatic bit timed_file(input string path);
    int slash;
    string base;
    slash = -1;
    for (int i = 0; i < path.len(); i++)
      if (path.getc(i) == "/") slash = i;
    base = path.substr(slash + 1, path.len() - 1);
    return base == "workload.vec" || base == "early.vec" || base == "backref_timed.vec" || base == "map_timed.vec"
        || base == "fanout_timed.vec";
  endfunction

  function automatic bit backref_file(input string path);
    return path.len() >= 17 && path.substr(path.len() - 17, path.len() - 1) == "backref_timed.vec";
  endfunction

  function automatic bit map_file(input string path);
    return path.len() >= 13 && path.substr(path.len() - 13, path.len() - 1) == "map_timed.vec";
  endfunction

  // lists whose threads have several successors, held to the cost formula like the workload
  function automatic bit fanout_file(input string path);
    return path.len() >= 16 && path.substr(path.len() - 16, path.len() - 1) == "fanout_timed.vec";
  endfunction

  // A timed file runs without gaps and with res_ready high in any run, and the run's own settings come back for
  // the next file.
  task automatic use_knobs(input bit gapless);
    if (gapless) begin
      desc_gap_pct = 0;
      beat_gap_pct = 0;
      long_gap_permille = 0;
      ready_pct = 100;
      hold_permille = 0;
      hold_every = 0;
      ready_hold_left = 0;
    end else begin
      desc_gap_pct = run_knobs[0];
      desc_gap_max = run_knobs[1];
      beat_gap_pct = run_knobs[2];
      beat_gap_max = run_knobs[3];
      long_gap_permille = run_knobs[4];
      long_gap_min = run_knobs[5];
      long_gap_max = run_knobs[6];
      ready_pct = run_knobs[7];
      hold_permille = run_knobs[8];
      hold_min = run_knobs[9];
      hold_max = run_knobs[10];
      hold_every = run_knobs[11];
      hold_cycles = run_knobs[12];
    end
  endtask

  // The engine spends at most one window between two transfers, unless the bench itself holds a port.
  task automatic set_watchdog();
    int hold;
    hold = (hold_cycles > hold_max) ? hold_cycles : hold_max;
    if (test_name == "reset_core" && hold < 400) hold = 400;
    foreach (hold_length[k]) if (hold_length[k] > hold) hold = hold_length[k];
    foreach (cut_wait[k]) if (cut_wait[k] + 2 * RESET_CYCLES > hold) hold = cut_wait[k] + 2 * RESET_CYCLES;
    if (timed) hold = 0;
    watchdog_cycles = hold + WATCHDOG_BASE_CYCLES + WATCHDOG_COST_FACTOR * window_cost_max;
    $display("watchdog %0d cycles", watchdog_cycles);
  endtask

  task automatic check_map_ratio(input longint span);
    real ratio;
    ratio = real'(span) / real'(cost_sum);
    $display("map ratio %s: %0.4f cycles per unit of cost, limit %0.2f", file_name, ratio, MAX_MAP_RATIO);
    if (ratio > MAX_MAP_RATIO)
      fail($sformatf("%s took %0.4f cycles per unit of cost, above %0.2f", file_name, ratio, MAX_MAP_RATIO));
  endtask

  task automatic check_fanout_ratio(input longint span);
    real ratio;
    ratio = real'(span) / real'(cost_sum);
    $display("fanout ratio %s: %0.4f cycles per unit of cost, limit %0.2f", file_name, ratio, MAX_STEP_COST_RATIO);
    if (ratio > MAX_STEP_COST_RATIO)
      fail($sformatf("%s took %0.4f cycles per unit of cost, above %0.2f", file_name, ratio, MAX_STEP_COST_RATIO));
  endtask

  task automatic check_bound(input longint span);
    real limit;
    limit = BOUND_COST_FACTOR * real'(cost_sum) + real'(BOUND_WINDOW_CYCLES * expected.size() + beats.size());
    $display("throughput %s: %0d cycles, bound %0.0f (cost sum %0d, %0d windows, %0d beats)", file_name, span,
             limit, cost_sum, expected.size(), beats.size());
    if (real'(span) > limit)
      fail($sformatf("%s took %0d cycles, above the bound of %0.0f", file_name, span, limit));
  endtask

  // settings by run
  task automatic set_knobs();
    desc_gap_pct = 30;
    desc_gap_max = 8;
    beat_gap_pct = 30;
    beat_gap_max = 6;
    long_gap_permille = 20;
    long_gap_min = 10;
    long_gap_max = 60;
    ready_pct = 75;
    hold_permille = 10;
    hold_min = 20;
    hold_max = 200;
    hold_every = 0;
    hold_cycles = 0;

    case (test_name)
      "workload": begin
        desc_gap_pct = 0;
        beat_gap_pct = 0;
        long_gap_permille = 0;
        ready_pct = 100;
        hold_permille = 0;
      end
      "backpressure": begin
        desc_gap_pct = 50;
        desc_gap_max = 40;
        long_gap_permille = 100;
        long_gap_min = 20;
        long_gap_max = 100;
        ready_pct = 50;
        hold_permille = 0;
        hold_every = 10;
        hold_cycles = 6000;
      end
      "random": begin
        desc_gap_pct = 10 + draw(CONTROL_STREAM, 50);
        desc_gap_max = 1 + draw(CONTROL_STREAM, 20);
        beat_gap_pct = 10 + draw(CONTROL_STREAM, 50);
        beat_gap_max = 1 + draw(CONTROL_STREAM, 10);
        ready_pct = 30 + draw(CONTROL_STREAM, 71);
      end
      default: ;
    endcase
    run_knobs = '{desc_gap_pct, desc_gap_max, beat_gap_pct, beat_gap_max, long_gap_permille, long_gap_min,
                  long_gap_max, ready_pct, hold_permille, hold_min, hold_max, hold_every, hold_cycles};
  endtask

  function automatic string default_vectors();
    string names;
    string list;
    int    start;
    case (test_name)
      "directed": names = "directed,list_limit";
      "fork": names = "fork,early";
      "backref": names = "backref,backref_timed";
      "backpressure": names = "long,dedup_held,list_limit_held";
      "config": names = "config,config_kept,map_timed";
      "reset_core", "reset_pb": names = "long";
      "random": names = "random1,random2,random3";
      default: names = test_name;
    endcase
    list = "";
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        list = {list, (start > 0) ? "," : "", cases_dir, "/", names.substr(start, i - 1), ".vec"};
        start = i + 1;
      end
    end
    return list;
  endfunction

  // main sequence
  initial begin
    int     start;
    longint file_start;

    rst_core_n = 1'b0;
    rst_pb_n = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    pay_tvalid = 1'b0;
    pay_tdata = '0;
    pay_tkeep = '0;
    pay_tlast = 1'b0;
    pay_tuser = '0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    file_number = 0;
    file_done = 0;
    final_drain = 0;
    core_fall_time = 0.0;
    pb_fall_time = 0.0;
    core_reset_edges = 0;
    pb_reset_edges = 0;
    core_judged = 0;
    pb_judged = 0;
    desc_file = 0;
    desc_next = 0;
    desc_gap = 0;
    resume_candidate = 0;
    core_reset_active = 0;
    core_reset_fresh = 1;
    exp_next = 0;
    ready_hold_left = 0;
    ready_forced_low = 0;
    results_since_hold = 0;
    res_waiting = 0;
    res_waiting_data = '0;
    held_result_age = 0;
    beats_at_hold_check = 0;
    beat_file = 0;
    beat_next = 0;
    beat_gap = 0;
    pb_reset_active = 0;
    pb_reset_by_core = 0;
    pb_reset_fresh = 1;
    pb_drop_rest = 0;
    core_cycle = 0;
    idle_cycles = 0;
    error_count = 0;
    reported = 0;
    finished = 0;
    checked_count = 0;
    aborted_count = 0;
    either_count = '{0, 0};
    lost_count = 0;
    beats_accepted = 0;
    beats_seen_by_core = 0;
    span_cycles = 0;
    cost_total = 0;
    backref_span = 0;
    backref_cost = 0;
    last_window_cycle = 0;
    watchdog_cycles = WATCHDOG_BASE_CYCLES;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    pb_period = 1.0;
    foreach (random_state[stream]) random_state[stream] = seed_stream(stream + 1);
    pb_phase = 0.05 + 0.001 * draw(CONTROL_STREAM, 900);
    set_knobs();

    if (!$value$plusargs("vec=%s", vec_list)) vec_list = default_vectors();
    start = 0;
    for (int i = 0; i <= vec_list.len(); i++) begin
      if (i == vec_list.len() || vec_list.getc(i) == ",") begin
        if (i > start) vec_files.push_back(vec_list.substr(start, i - 1));
        start = i + 1;
      end
    end
    $display("run %s, seed %0d, clk_core %0.3f ns, clk_pb %0.3f ns from %0.3f ns", test_name, seed, core_period,
             pb_period, pb_phase);

    fork
      run_core_clock();
      run_pb_clock();
    join_none

    // Each file starts from both resets, since its tags and configuration stand alone.
    foreach (vec_files[f]) begin
      if (f > 0) begin
        pins_down(1, 1);
        wait_core(8);
      end
      load_vectors(vec_files[f]);
      file_name = vec_files[f];
      timed = timed_file(file_name);
      use_knobs(timed);
      set_watchdog();
      first_candidate_cycle = -1;
      first_beat_cycle = -1;
      last_result_cycle = -1;
      file_done = 0;
      final_drain = 0;
      pb_drop_rest = 0;
      file_number = f + 1;
      wait_core(RESET_CYCLES);
      pins_up(0, 1);
      wait_core(2);
      pins_up(1, 0);

      fork
        if (test_name == "reset_core") schedule_core_resets();
        if (test_name == "reset_pb") schedule_pb_resets();
        schedule_cuts();
      join_none

      while (!(exp_next >= expected.size() && desc_next >= descs.size() && resend.size() == 0 &&
               beat_next >= beats.size()))
        @(posedge clk_core);
      file_done = 1;
      final_drain = 1;
      file_start = (first_beat_cycle > first_candidate_cycle) ? first_beat_cycle : first_candidate_cycle;
      if (last_result_cycle >= 0 && file_start >= 0) begin
        span_cycles += last_result_cycle - file_start;
        if (backref_file(file_name)) begin
          backref_span += last_result_cycle - file_start;
          backref_cost += cost_sum;
        end
        if (timed) check_bound(last_result_cycle - file_start);
        if (map_file(file_name)) check_map_ratio(last_result_cycle - file_start);
        if (fanout_file(file_name)) check_fanout_ratio(last_result_cycle - file_start);
      end
      if (cost_sum > 0) cost_total += cost_sum;
      wait_core(200);
      if (res_valid === 1'b1) fail("a result is offered after the last expected one");
    end
    finish_run();
  end

endmodule
