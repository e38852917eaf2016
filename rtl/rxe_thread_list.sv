module rxe_thread_list (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        scan_en,

  // LR: one word of the list being stepped
  input  logic        read,
  input  logic        read_half,
  input  logic [4:0]  read_word,
  output logic        read_available,
  output logic        read_closed,
  output logic [5:0]  read_total,

  // IF: read or forwarded word
  input  logic        advance,
  output logic [63:0] if_word,

  // list being built
  input  logic        half_reset,
  input  logic        half_reset_which,
  output logic        half_busy [2],
  input  logic        word_valid [2],
  input  logic        word_half [2],
  input  logic [63:0] word_data [2],
  output logic        word_room,
  input  logic        close,
  input  logic        close_half,
  input  logic [5:0]  close_total
);

  // packed-word queue ahead of LW
  // LW writes each half's words in order from its clear, so the half's written count is the
  // index of its next word and the entries hold no index
  localparam int WORDS = 12;
  localparam int SLOT_BITS = $clog2(WORDS);

  logic        queue_half [WORDS];
  logic [63:0] queue_data [WORDS];
  logic [SLOT_BITS-1:0] queue_head;
  logic [SLOT_BITS-1:0] queue_tail;
  logic [SLOT_BITS:0]   queue_count;
  logic        lw_valid;
  logic        lw_half;
  logic [1:0]  push_count;

  function automatic logic [SLOT_BITS-1:0] slot_plus(logic [SLOT_BITS-1:0] slot, logic [1:0] count);
    logic [SLOT_BITS:0] sum;
    sum = (SLOT_BITS + 1)'(slot) + (SLOT_BITS + 1)'(count);
    return sum >= (SLOT_BITS + 1)'(WORDS) ? SLOT_BITS'(sum - (SLOT_BITS + 1)'(WORDS)) : SLOT_BITS'(sum);
  endfunction

  assign lw_valid = queue_count != '0;
  assign lw_half = queue_half[queue_head];
  assign word_room = queue_count <= (SLOT_BITS + 1)'(WORDS - 2);
  assign push_count = 2'(word_valid[0]) + 2'(word_valid[1]);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= slot_plus(queue_head, 2'(lw_valid));
      queue_tail <= slot_plus(queue_tail, push_count);
      queue_count <= queue_count + (SLOT_BITS + 1)'(push_count) - (SLOT_BITS + 1)'(lw_valid);
    end
  end

  // the two words of a cycle go to consecutive entries, one even and one odd, so each parity
  // selects its word once and the entries need no multiplexer of their own
  logic        parity_half [2];
  logic [63:0] parity_data [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      if (queue_tail[0] == 1'(parity)) begin
        parity_half[parity] = word_half[0];
        parity_data[parity] = word_data[0];
      end else begin
        parity_half[parity] = word_half[1];
        parity_data[parity] = word_data[1];
      end
    end
  end

  for (genvar slot = 0; slot < WORDS; slot++) begin : g_queue
    logic        first;
    logic        second;
    logic        entry_clk;
    logic        half;
    logic [63:0] data;

    assign first = word_valid[0] && queue_tail == SLOT_BITS'(slot);
    assign second = word_valid[1] && slot_plus(queue_tail, 2'd1) == SLOT_BITS'(slot);

    rxe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (first || second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      half <= parity_half[slot % 2];
      data <= parity_data[slot % 2];
    end

    assign queue_half[slot] = half;
    assign queue_data[slot] = data;
  end

  // words of each half still queued, and what is left after LW's write of the cycle
  logic [SLOT_BITS:0] queued [2];
  logic [SLOT_BITS:0] queued_left [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      queued_left[half] = queued[half] - (SLOT_BITS + 1)'(lw_valid && lw_half == 1'(half));
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (rst || flush) begin
        queued[half] <= '0;
      end else begin
        queued[half] <= queued_left[half] + (SLOT_BITS + 1)'(word_valid[0] && word_half[0] == 1'(half))
            + (SLOT_BITS + 1)'(word_valid[1] && word_half[1] == 1'(half));
      end
    end
  end

  // list state of each half
  logic [5:0] written [2];
  logic       closed [2];
  logic [5:0] total [2];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (rst || flush || (half_reset && half_reset_which == 1'(half))) begin
        written[half] <= '0;
      end else if (lw_valid && lw_half == 1'(half)) begin
        written[half] <= written[half] + 6'd1;
      end
    end
  end

  // one gate for both halves; the half not cleared or closed keeps its value
  logic total_clk;

  rxe_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (rst || flush || half_reset || close),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int half = 0; half < 2; half++) begin
      if (rst || flush || (half_reset && half_reset_which == 1'(half))) begin
        closed[half] <= 1'b0;
        total[half] <= '0;
      end else if (close && close_half == 1'(half)) begin
        closed[half] <= 1'b1;
        total[half] <= close_total;
      end
    end
  end

  // build interlock
  // a half is busy from its clear until its close marker and while words of it are queued. The
  // queued words count after LW's write of the cycle, so a step whose last word is written as it
  // is read does not wait. DP's words of the cycle go to a half that is still building, so the
  // flag leaves them out and stays off DP's paths.
  logic building [2];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (rst || flush) begin
        building[half] <= 1'b0;
      end else if (half_reset && half_reset_which == 1'(half)) begin
        building[half] <= 1'b1;
      end else if (close && close_half == 1'(half)) begin
        building[half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (rst || flush) begin
        half_busy[half] <= 1'b0;
      end else begin
        half_busy[half] <= building[half] || queued_left[half] != '0;
      end
    end
  end

  // LR interlock
  // the clear of a half lands a cycle after its step starts, and a step that starts in that
  // cycle would read the old list there, so the half reads as empty and open until then
  logic forward_hit;
  logic reset_pending;

  assign forward_hit = lw_valid && lw_half == read_half && written[read_half] == {1'b0, read_word};
  assign reset_pending = half_reset && half_reset_which == read_half;
  assign read_available = ({1'b0, read_word} < written[read_half] || forward_hit) && !reset_pending;
  assign read_closed = closed[read_half] && !reset_pending;
  assign read_total = total[read_half];

  logic [63:0] rdata;
  logic        forward;
  logic [63:0] forward_data;

  rxe_sram_list u_list (
    .clk   (clk),
    .ren   (read && !forward_hit),
    .raddr ({read_half, read_word}),
    .rdata (rdata),
    .wen   (lw_valid),
    .waddr ({lw_half, written[lw_half][4:0]}),
    .wdata (queue_data[queue_head]),
    .wmask ('1)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      forward <= read && forward_hit;
      forward_data <= queue_data[queue_head];
    end
  end

  assign if_word = forward ? forward_data : rdata;

endmodule
