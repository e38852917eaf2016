module rxe_window_reader (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        rst_pb_in_core,
  input  logic        scan_en,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [23:0] cand_tag,
  input  logic [15:0] cand_offset,
  input  logic [15:0] cand_length,
  input  logic [6:0]  cand_entry,
  input  logic        cand_anchored,
  input  logic [7:0]  cand_status,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [63:0] fifo_tdata,
  input  logic [7:0]  fifo_tkeep,
  input  logic        fifo_tlast,
  input  logic [15:0] fifo_tuser,

  output logic        win_valid,
  input  logic        win_ready,
  output logic [23:0] win_tag,
  output logic [15:0] win_offset,
  output logic [15:0] win_length,
  output logic [6:0]  win_entry,
  output logic        win_anchored,
  output logic [7:0]  win_status,

  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,

  output logic        verdict_valid,
  output logic [7:0]  verdict_status,
  input  logic        run_done,

  output logic        reader_idle
);

  localparam logic [7:0] STATUS_RUN = 8'h00;
  localparam logic [7:0] STATUS_ABORTED = 8'h03;
  localparam logic [7:0] STATUS_FRAMING = 8'h04;

  localparam logic [9:0] TIMEOUT_LAST = 10'd1023;

  typedef enum logic [2:0] {
    IDLE,
    PAIR,
    ISSUE,
    RUN,
    CHECK,
    DROP,
    DRAIN
  } state_t;

  state_t      state;
  state_t      state_next;

  logic [23:0] tag;
  logic [15:0] offset;
  logic [15:0] length;
  logic [6:0]  entry;
  logic        anchored;
  logic [7:0]  status;
  logic [7:0]  issue_status;
  logic        lost;

  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_mask;
  logic        head_last;
  logic [15:0] head_user;
  logic        head_counted;
  logic        head_take;
  logic        head_load;

  logic [16:0] bytes_seen;
  logic        timeout_armed;
  logic [9:0]  timeout_count;
  logic        timeout_waiting;

  logic        verdict_next;
  logic [7:0]  verdict_status_next;

  // candidate and window ports
  assign cand_ready = state == IDLE;
  assign reader_idle = state == IDLE;

  assign win_valid = state == ISSUE;
  assign win_tag = tag;
  assign win_offset = offset;
  assign win_length = length;
  assign win_entry = entry;
  assign win_anchored = anchored;
  assign win_status = issue_status;

  // pairing
  logic [15:0] tag_distance;
  logic        packet_matches;
  logic        packet_newer;

  assign tag_distance = head_user - tag[15:0];
  assign packet_matches = tag_distance == 16'd0;
  assign packet_newer = !packet_matches && !tag_distance[15];

  // length check of the head beat
  logic [3:0]  keep_count;
  logic [16:0] bytes_total;
  logic        beat_bad;
  logic        beat_checked;

  always_comb begin
    keep_count = '0;
    for (int lane = 0; lane < 8; lane++) begin
      keep_count = keep_count + {3'd0, head_mask[lane]};
    end
  end

  assign bytes_total = bytes_seen + {13'd0, keep_count};
  assign beat_bad = bytes_total > {1'b0, length} || (head_last && bytes_total < {1'b0, length});

  // byte lanes, lowest kept lane first
  logic [2:0] lane_index;
  logic [7:0] lane_bit;
  logic       byte_fire;
  logic [7:0] mask_after;

  always_comb begin
    lane_index = '0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (head_mask[lane]) begin
        lane_index = 3'(lane);
      end
    end
  end

  assign lane_bit = 8'd1 << lane_index;
  assign byte_data = head_data[8*lane_index +: 8];
  assign byte_valid = state == RUN && head_valid && head_counted && head_mask != '0 && !lost && !rst_pb_in_core;
  assign byte_fire = byte_valid && byte_ready;
  assign mask_after = byte_fire ? head_mask & ~lane_bit : head_mask;

  // time-out after a reset
  assign timeout_waiting = state == PAIR && timeout_armed && !head_valid && !rst_pb_in_core;

  logic timeout_clk;

  rxe_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (rst_core || timeout_waiting || timeout_count != '0),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (rst_core || !timeout_waiting) begin
      timeout_count <= '0;
    end else begin
      timeout_count <= timeout_count + 10'd1;
    end
  end

  // state machine
  always_comb begin
    state_next = state;
    head_take = 1'b0;
    verdict_next = 1'b0;
    verdict_status_next = STATUS_RUN;

    case (state)
      IDLE: begin
        if (cand_valid) begin
          state_next = cand_status != STATUS_RUN ? ISSUE : PAIR;
        end
      end

      PAIR: begin
        if (head_valid && !rst_pb_in_core) begin
          if (packet_matches) begin
            state_next = status == STATUS_RUN ? ISSUE : DRAIN;
          end else if (packet_newer) begin
            state_next = status == STATUS_RUN ? ISSUE : IDLE;
          end else begin
            state_next = DROP;
          end
        end else if (timeout_waiting && timeout_count == TIMEOUT_LAST) begin
          state_next = status == STATUS_RUN ? ISSUE : IDLE;
        end
      end

      ISSUE: begin
        if (win_ready) begin
          if (issue_status == STATUS_RUN) begin
            state_next = RUN;
          end else if (status != STATUS_RUN && length != '0) begin
            state_next = PAIR;
          end else begin
            state_next = IDLE;
          end
        end
      end

      RUN: begin
        if (lost || rst_pb_in_core) begin
          verdict_next = 1'b1;
          verdict_status_next = STATUS_ABORTED;
          state_next = IDLE;
        end else if (head_valid && !head_counted && beat_bad) begin
          verdict_next = 1'b1;
          verdict_status_next = STATUS_FRAMING;
          state_next = DRAIN;
        end else if (head_valid && head_counted && mask_after == '0) begin
          head_take = 1'b1;
          if (head_last) begin
            verdict_next = 1'b1;
            state_next = IDLE;
          end else if (run_done) begin
            state_next = CHECK;
          end
        end else if (run_done) begin
          state_next = CHECK;
        end
      end

      CHECK: begin
        if (rst_pb_in_core) begin
          verdict_next = 1'b1;
          verdict_status_next = STATUS_ABORTED;
          state_next = IDLE;
        end else if (head_valid) begin
          head_take = 1'b1;
          if (!head_counted && beat_bad) begin
            verdict_next = 1'b1;
            verdict_status_next = STATUS_FRAMING;
            state_next = head_last ? IDLE : DRAIN;
          end else if (head_last) begin
            verdict_next = 1'b1;
            state_next = IDLE;
          end
        end
      end

      DROP: begin
        if (rst_pb_in_core) begin
          state_next = PAIR;
        end else if (head_valid) begin
          head_take = 1'b1;
          if (head_last) begin
            state_next = PAIR;
          end
        end
      end

      DRAIN: begin
        if (rst_pb_in_core) begin
          state_next = IDLE;
        end else if (head_valid) begin
          head_take = 1'b1;
          if (head_last) begin
            state_next = IDLE;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // verdict pulse, one cycle after the decision so it never meets a byte
  always_ff @(posedge clk) begin
    if (rst_core) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= verdict_next;
    end
  end

  // the next status is run whenever verdict_next is low, so once
  // verdict_valid has dropped the register already holds run
  logic verdict_clk;

  rxe_clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (rst_core || verdict_next || verdict_valid),
    .test_enable (scan_en),
    .gated_clk   (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_status <= verdict_status_next;
  end

  // candidate held for its window
  logic candidate_clk;

  rxe_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (state == IDLE && cand_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    tag <= cand_tag;
    offset <= cand_offset;
    length <= cand_length;
    entry <= cand_entry;
    anchored <= cand_anchored;
    status <= cand_status;
  end

  logic issue_clk;

  rxe_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (state == IDLE || state == PAIR),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (state == IDLE) begin
      issue_status <= cand_status;
    end else begin
      issue_status <= head_valid && packet_matches ? STATUS_RUN : STATUS_ABORTED;
    end
  end

  // a window offered before a packet-buffer reset has lost its packet
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      lost <= 1'b0;
    end else if (state == ISSUE && rst_pb_in_core) begin
      lost <= 1'b1;
    end
  end

  assign beat_checked = (state == RUN || state == CHECK) && head_valid && !head_counted && !lost && !rst_pb_in_core;

  logic bytes_clk;

  rxe_clock_gate u_bytes_gate (
    .clk         (clk),
    .enable      (state == IDLE || beat_checked),
    .test_enable (scan_en),
    .gated_clk   (bytes_clk)
  );

  always_ff @(posedge bytes_clk) begin
    if (state == IDLE) begin
      bytes_seen <= '0;
    end else begin
      bytes_seen <= bytes_total;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core || rst_pb_in_core) begin
      timeout_armed <= 1'b1;
    end else if (state == PAIR && head_valid && packet_matches) begin
      timeout_armed <= 1'b0;
    end
  end

  // head beat register
  assign fifo_ready = !head_valid || head_take;
  assign head_load = fifo_valid && fifo_ready;

  always_ff @(posedge clk) begin
    if (rst_core || rst_pb_in_core) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  logic head_clk;
  logic mask_clk;

  rxe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= fifo_tdata;
    head_last <= fifo_tlast;
    head_user <= fifo_tuser;
  end

  rxe_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (head_load || byte_fire),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (head_load) begin
      head_mask <= fifo_tkeep;
    end else begin
      head_mask <= head_mask & ~lane_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_counted <= 1'b0;
    end else if (beat_checked) begin
      head_counted <= 1'b1;
    end
  end

endmodule
