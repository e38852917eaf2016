module rxe_capture_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         window_clear,

  // vector reads of the lanes, in IF and again in EX when IF was refused
  input  logic         advance,
  input  logic         if_request [4],
  input  logic         if_constant [4],
  input  logic [7:0]   if_ptr [4],
  input  logic         ex_request [4],
  input  logic [7:0]   ex_ptr [4],
  output logic         vector_present [4],
  output logic [255:0] ex_vector [4],
  input  logic         vector_commit [4],
  output logic [255:0] lane_vector [4],

  // allocation for the copies of EP
  output logic         alloc_ok [4],
  output logic [5:0]   alloc_index [4],
  input  logic         copy_take [4],
  input  logic [2:0]   copy_source [4],
  input  logic         copy_isave [4],
  input  logic [3:0]   copy_islot [4],
  input  logic [15:0]  copy_saves [4],
  input  logic [15:0]  copy_position,
  input  logic         alloc_wait,
  output logic         alloc_timeout,

  // references of the list being built
  input  logic         list_start,
  input  logic         list_half,
  input  logic         mark_lane [4],
  input  logic [7:0]   mark_ptr [4],

  // recorded match and results in the formatter
  input  logic         hold_valid,
  input  logic [7:0]   hold_ptr,

  input  logic         fmt_rd_valid,
  output logic         fmt_rd_ready,
  input  logic [7:0]   fmt_rd_ptr,
  output logic [255:0] fmt_rd_data,
  input  logic         fmt_release,
  input  logic [7:0]   fmt_release_ptr
);

  logic [255:0] bank_rdata [4];
  logic         bank_ce [4];
  logic         bank_we [4];
  logic [5:0]   bank_addr [4];
  logic [255:0] bank_wdata [4];

  // vector 0 is written once after reset
  logic init_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_pending <= 1'b1;
    end else begin
      init_pending <= 1'b0;
    end
  end

  // copy writes of DP, registered from EP
  logic         write_en [4];
  logic [5:0]   write_index [4];
  logic [2:0]   write_source [4];
  logic         write_isave [4];
  logic [3:0]   write_islot [4];
  logic [15:0]  write_saves [4];
  logic [15:0]  write_position;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst || window_clear) begin
        write_en[bank] <= 1'b0;
      end else begin
        write_en[bank] <= copy_take[bank];
      end
    end
  end

  // write fields
  // each bank's fields are read only while its write_en is set, so they load on copy_take and
  // keep the last copy in between; a load under reset or window_clear is never read, so the
  // enable leaves those terms out
  logic write_load [4];
  logic write_position_load;
  logic write_position_clk;

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    logic        write_clk;
    logic [5:0]  index;
    logic [2:0]  source;
    logic        isave;
    logic [3:0]  islot;
    logic [15:0] saves;

    assign write_load[bank] = copy_take[bank];

    rxe_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      index <= alloc_index[bank];
      source <= copy_source[bank];
      isave <= copy_isave[bank];
      islot <= copy_islot[bank];
      saves <= copy_saves[bank];
    end

    assign write_index[bank] = index;
    assign write_source[bank] = source;
    assign write_isave[bank] = isave;
    assign write_islot[bank] = islot;
    assign write_saves[bank] = saves;
  end

  assign write_position_load = copy_take[0] || copy_take[1] || copy_take[2] || copy_take[3];

  rxe_clock_gate u_write_position_gate (
    .clk         (clk),
    .enable      (write_position_load),
    .test_enable (scan_en),
    .gated_clk   (write_position_clk)
  );

  always_ff @(posedge write_position_clk) begin
    write_position <= copy_position;
  end

  // formatter starvation guard
  logic [3:0] fmt_wait;
  logic       fmt_urgent;

  assign fmt_urgent = fmt_wait == 4'hF;

  always_ff @(posedge clk) begin
    if (rst || !fmt_rd_valid || fmt_rd_ready) begin
      fmt_wait <= '0;
    end else if (!fmt_urgent) begin
      fmt_wait <= fmt_wait + 4'd1;
    end
  end

  // read arbitration: the reads of EX, then those of IF, each in lane order
  // an IF read is made in every cycle that IF holds its thread, so advance stays off the banks
  logic       request [8];
  logic [7:0] request_ptr [8];
  logic [1:0] request_bank [8];
  logic       read_ok [8];
  logic       ex_fire [4];
  logic       if_fire [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      request[lane] = ex_request[lane] && ex_ptr[lane] != 8'd0;
      request_ptr[lane] = ex_ptr[lane];
      request[4 + lane] = if_request[lane];
      request_ptr[4 + lane] = if_ptr[lane];
    end
    for (int index = 0; index < 8; index++) begin
      request_bank[index] = request_ptr[index][7:6];
    end
    for (int index = 0; index < 8; index++) begin
      read_ok[index] = !write_en[request_bank[index]] && !(fmt_urgent && fmt_rd_ptr[7:6] == request_bank[index]);
      if (init_pending && request_bank[index] == 2'd0) begin
        read_ok[index] = 1'b0;
      end
      for (int other = 0; other < index; other++) begin
        if (request[other] && request_bank[other] == request_bank[index] && request_ptr[other] != request_ptr[index]) begin
          read_ok[index] = 1'b0;
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      ex_fire[lane] = ex_request[lane] && (ex_ptr[lane] == 8'd0 || read_ok[lane]);
      if_fire[lane] = if_request[lane] && read_ok[4 + lane];
    end
  end

  // bank ports
  logic       read_use [4];
  logic [5:0] read_addr [4];
  logic       fmt_bank_free;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_use[bank] = 1'b0;
      read_addr[bank] = '0;
      for (int index = 7; index >= 0; index--) begin
        if (request[index] && request_bank[index] == 2'(bank)) begin
          read_addr[bank] = request_ptr[index][5:0];
        end
        if (request[index] && read_ok[index] && request_bank[index] == 2'(bank)) begin
          read_use[bank] = 1'b1;
        end
      end
    end
  end

  // an urgent formatter read goes ahead of the lanes, which are refused on its bank
  always_comb begin
    fmt_bank_free = !write_en[fmt_rd_ptr[7:6]] && !(init_pending && fmt_rd_ptr[7:6] == 2'd0);
    for (int index = 0; index < 8; index++) begin
      if (!fmt_urgent && request[index] && request_bank[index] == fmt_rd_ptr[7:6]) begin
        fmt_bank_free = 1'b0;
      end
    end
  end

  assign fmt_rd_ready = fmt_rd_valid && fmt_bank_free;

  // copy data
  logic [255:0] source_vector [4];
  logic [15:0]  next_position;

  assign next_position = write_position + 16'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      source_vector[bank] = write_source[bank][2] ? '1 : lane_vector[write_source[bank][1:0]];
      for (int slot = 0; slot < 16; slot++) begin
        if (write_saves[bank][slot]) begin
          bank_wdata[bank][16*slot +: 16] = next_position;
        end else if (write_isave[bank] && write_islot[bank] == 4'(slot)) begin
          bank_wdata[bank][16*slot +: 16] = write_position;
        end else begin
          bank_wdata[bank][16*slot +: 16] = source_vector[bank][16*slot +: 16];
        end
      end
    end
    if (init_pending) begin
      bank_wdata[0] = '1;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank] = write_en[bank] || read_use[bank];
      bank_we[bank] = write_en[bank];
      bank_addr[bank] = write_en[bank] ? write_index[bank] : read_addr[bank];
      if (!write_en[bank] && !read_use[bank] && fmt_rd_ready && fmt_rd_ptr[7:6] == 2'(bank)) begin
        bank_ce[bank] = 1'b1;
        bank_addr[bank] = fmt_rd_ptr[5:0];
      end
    end
    if (init_pending) begin
      bank_ce[0] = 1'b1;
      bank_we[0] = 1'b1;
      bank_addr[0] = '0;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rxe_sram_capture u_bank (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // formatter read data
  logic [1:0] fmt_bank;

  always_ff @(posedge clk) begin
    if (fmt_rd_ready) begin
      fmt_bank <= fmt_rd_ptr[7:6];
    end
  end

  assign fmt_rd_data = bank_rdata[fmt_bank];

  // arrivals
  // only the IF read of the advance cycle is kept, and it arrives in the thread's first EX cycle;
  // a lane waiting in EX cannot advance, so its own read never meets a kept IF read
  logic       arrive [4];
  logic       arrive_constant [4];
  logic [1:0] arrive_bank [4];
  logic       arrived [4];
  logic       commit_pending [4];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst || window_clear) begin
        arrive[lane] <= 1'b0;
        arrived[lane] <= 1'b0;
        commit_pending[lane] <= 1'b0;
      end else begin
        arrive[lane] <= ex_fire[lane] || (advance && (if_fire[lane] || if_constant[lane]));
        arrived[lane] <= !advance && (arrived[lane] || arrive[lane]);
        commit_pending[lane] <= vector_commit[lane];
      end
      if (ex_fire[lane]) begin
        arrive_constant[lane] <= ex_ptr[lane] == 8'd0;
        arrive_bank[lane] <= ex_ptr[lane][7:6];
      end else begin
        arrive_constant[lane] <= if_constant[lane];
        arrive_bank[lane] <= if_ptr[lane][7:6];
      end
    end
  end

  // early and capture-data registers of the lanes
  // the capture-data register follows a cycle after the thread's first chunk has passed, so the
  // copies of the previous thread, written a cycle after their placement, still find its vector
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [255:0] arrival;
    logic         early_clk;
    logic         data_clk;
    logic [255:0] early;
    logic [255:0] stored;

    assign arrival = arrive_constant[lane] ? '1 : bank_rdata[arrive_bank[lane]];
    assign vector_present[lane] = arrive[lane] || arrived[lane];
    assign ex_vector[lane] = arrive[lane] ? arrival : early;

    rxe_clock_gate u_early_gate (
      .clk         (clk),
      .enable      (arrive[lane]),
      .test_enable (scan_en),
      .gated_clk   (early_clk)
    );

    always_ff @(posedge early_clk) begin
      early <= arrival;
    end

    rxe_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (commit_pending[lane]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      stored <= early;
    end

    assign lane_vector[lane] = stored;
  end

  // references and holds
  // the marks of EP enter the references a cycle late, in DP, to keep them off the placement
  // path; the allocator leaves out the copies of the last two cycles instead
  logic [255:0] refs [2];
  logic [255:0] marks;
  logic         marked_lane [4];
  logic [7:0]   marked_ptr [4];
  logic         marked_half;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst || window_clear) begin
        marked_lane[lane] <= 1'b0;
      end else begin
        marked_lane[lane] <= mark_lane[lane];
      end
      marked_ptr[lane] <= mark_ptr[lane];
    end
    marked_half <= list_half;
  end

  always_comb begin
    marks = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (marked_lane[lane]) begin
        marks[marked_ptr[lane]] = 1'b1;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (write_en[bank]) begin
        marks[{2'(bank), write_index[bank]}] = 1'b1;
      end
    end
  end

  // one gate a half: a half opens only to be cleared or marked, and the other half holds
  logic marking;

  always_comb begin
    marking = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      marking = marking || marked_lane[lane] || write_en[lane];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_refs
    logic refs_write;
    logic refs_clk;

    assign refs_write = rst || window_clear || (list_start && list_half == 1'(half))
        || (marking && marked_half == 1'(half));

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (refs_write),
      .test_enable (scan_en),
      .gated_clk   (refs_clk)
    );

    logic [255:0] stored;

    always_ff @(posedge refs_clk) begin
      if (rst || window_clear) begin
        stored <= '0;
      end else begin
        stored <= (list_start && list_half == 1'(half) ? '0 : stored) | (marked_half == 1'(half) ? marks : '0);
      end
    end

    assign refs[half] = stored;
  end

  // allocator
  // the search sees the references two cycles late, so the three lowest free indexes are kept
  // and the copies of the last two cycles are passed over
  logic [255:0] busy;
  logic         free_ok [4][3];
  logic [5:0]   free_index [4][3];

  // a vector is held by the recorded match of the window and by the formatter's request,
  // from its taking until the cycle of its release
  always_comb begin
    busy = refs[0] | refs[1];
    if (hold_valid) begin
      busy[hold_ptr] = 1'b1;
    end
    if (fmt_rd_valid) begin
      busy[fmt_rd_ptr] = 1'b1;
    end
    if (fmt_release) begin
      busy[fmt_release_ptr] = 1'b1;
    end
    busy[0] = 1'b1;
  end

  logic       free_ok_next [4][3];
  logic [5:0] free_index_next [4][3];

  // three lowest free indexes of a bank by a tree of merges, lower half first
  typedef struct packed {
    logic [1:0]      count;
    logic [2:0][5:0] index;
  } lowest_t;

  function automatic lowest_t merge_lowest(lowest_t low, lowest_t high);
    lowest_t result;
    result.count = low.count + high.count > 3'd3 ? 2'd3 : low.count + high.count;
    case (low.count)
      2'd0:    result.index = high.index;
      2'd1:    result.index = {high.index[1], high.index[0], low.index[0]};
      2'd2:    result.index = {high.index[0], low.index[1], low.index[0]};
      default: result.index = low.index;
    endcase
    return result;
  endfunction

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lowest_t level [7][64];
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        level[0][bit_index].count = {1'b0, !busy[64 * bank + bit_index]};
        level[0][bit_index].index = {3{6'(bit_index)}};
      end
      for (int depth = 1; depth < 7; depth++) begin
        for (int node = 0; node < 64 >> depth; node++) begin
          level[depth][node] = merge_lowest(level[depth - 1][2 * node], level[depth - 1][2 * node + 1]);
        end
      end
      for (int rank = 0; rank < 3; rank++) begin
        free_ok_next[bank][rank] = 2'(rank) < level[6][0].count;
        free_index_next[bank][rank] = level[6][0].index[rank];
      end
    end
  end

  // the three free indexes are compared a cycle ahead with the index offered now, which the
  // next cycle knows to be taken or not, and with the copy being written now
  logic [2:0] same_offered [4];
  logic [2:0] same_taken [4];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int rank = 0; rank < 3; rank++) begin
        if (rst) begin
          free_ok[bank][rank] <= 1'b0;
        end else begin
          free_ok[bank][rank] <= free_ok_next[bank][rank];
        end
        free_index[bank][rank] <= free_index_next[bank][rank];
        same_offered[bank][rank] <= free_index_next[bank][rank] == alloc_index[bank];
        same_taken[bank][rank] <= write_en[bank] && free_index_next[bank][rank] == write_index[bank];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [2:0] passed;
      passed = same_taken[bank] | (write_en[bank] ? same_offered[bank] : 3'b000);
      if (!passed[0]) begin
        alloc_ok[bank] = free_ok[bank][0];
        alloc_index[bank] = free_index[bank][0];
      end else if (!passed[1]) begin
        alloc_ok[bank] = free_ok[bank][1];
        alloc_index[bank] = free_index[bank][1];
      end else begin
        alloc_ok[bank] = free_ok[bank][2];
        alloc_index[bank] = free_index[bank][2];
      end
    end
  end

  // no vector for 256 cycles
  logic [7:0] wait_count;

  always_ff @(posedge clk) begin
    if (rst || window_clear || !alloc_wait) begin
      wait_count <= '0;
    end else if (wait_count != 8'hFF) begin
      wait_count <= wait_count + 8'd1;
    end
  end

  assign alloc_timeout = wait_count == 8'hFF;

endmodule
