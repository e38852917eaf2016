module rxe_desc_decoder (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,

  input  logic        desc_valid,
  output logic        desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        engine_idle,

  output logic        prog_we,
  output logic [6:0]  prog_addr,
  output logic [63:0] prog_wdata,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [23:0] cand_tag,
  output logic [15:0] cand_offset,
  output logic [15:0] cand_length,
  output logic [6:0]  cand_entry,
  output logic        cand_anchored,
  output logic [7:0]  cand_status
);

  localparam logic [1:0] KIND_CANDIDATE = 2'b00;
  localparam logic [1:0] KIND_PROGRAM = 2'b01;
  localparam logic [1:0] KIND_RULE = 2'b10;

  localparam logic [7:0] STATUS_RUN = 8'h00;
  localparam logic [7:0] STATUS_BAD_RULE = 8'h05;
  localparam logic [7:0] STATUS_BAD_RANGE = 8'h06;

  localparam logic [16:0] LAST_POSITION_END = 17'd65534;

  logic [1:0] kind;
  logic       accept;
  logic       config_allowed;
  logic       handoff_last;

  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_tail;
  logic [1:0][23:0] queue_tag;
  logic [1:0][15:0] queue_offset;
  logic [1:0][15:0] queue_length;
  logic [1:0][6:0]  queue_entry;
  logic [1:0]       queue_anchored;
  logic [1:0][7:0]  queue_status;
  logic        queue_push;
  logic        queue_pop;

  logic [15:0]      rule_valid;
  logic [15:0][6:0] rule_entry;
  logic [15:0]      rule_anchored;

  // configuration holding register
  logic        config_pending;
  logic        config_rule;
  logic        config_apply;
  logic [70:0] config_data;

  assign kind = desc_data[95:94];

  // configuration also waits one cycle after a hand-off to the reader, in
  // case the idle flag trails the reader's state by a cycle
  assign config_allowed = engine_idle && queue_count == 2'd0 && !handoff_last;
  assign config_apply = config_pending && config_allowed;

  // desc_ready comes from registers only, so no path runs from desc_data to it
  assign desc_ready = !rst_core && queue_count != 2'd2 && (!config_pending || config_apply);
  assign accept = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      config_pending <= 1'b0;
    end else if (accept) begin
      config_pending <= kind == KIND_PROGRAM || kind == KIND_RULE;
    end else if (config_apply) begin
      config_pending <= 1'b0;
    end
  end

  logic config_clk;

  rxe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (accept && (kind == KIND_PROGRAM || kind == KIND_RULE)),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_rule <= kind == KIND_RULE;
    config_data <= desc_data[70:0];
  end

  // program words
  assign prog_we = config_apply && !config_rule;
  assign prog_addr = config_data[70:64];
  assign prog_wdata = config_data[63:0];

  // rule table
  logic       rule_write;
  logic [3:0] rule_index;

  assign rule_write = config_apply && config_rule;
  assign rule_index = config_data[67:64];

  // one gate for all sixteen bits; the bits not written keep their value
  logic valid_clk;

  rxe_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (rst_core || rule_write),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst_core) begin
      rule_valid <= '0;
    end else begin
      rule_valid[rule_index] <= config_data[8];
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_rule
    logic rule_clk;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (rule_write && rule_index == index),
      .test_enable (scan_en),
      .gated_clk   (rule_clk)
    );

    logic [6:0] entry;
    logic       anchored;

    always_ff @(posedge rule_clk) begin
      entry <= config_data[6:0];
      anchored <= config_data[7];
    end

    assign rule_entry[index] = entry;
    assign rule_anchored[index] = anchored;
  end

  // candidates are decoded on entry, which is safe because the rule table
  // can only be written while the queue is empty
  logic [7:0]  rule;
  logic [15:0] offset;
  logic [15:0] length;
  logic [16:0] window_end;
  logic        bad_range;
  logic        bad_rule;

  assign rule = desc_data[79:72];
  assign offset = desc_data[55:40];
  assign length = desc_data[71:56];
  assign window_end = {1'b0, offset} + {1'b0, length};
  assign bad_range = length == '0 || window_end > LAST_POSITION_END;
  // a candidate taken in the cycle that its rule is written sees the new entry
  logic       rule_forward;
  logic       rule_is_valid;
  logic [6:0] rule_entry_now;
  logic       rule_anchored_now;

  assign rule_forward = rule_write && rule_index == rule[3:0];
  assign rule_is_valid = rule_forward ? config_data[8] : rule_valid[rule[3:0]];
  assign rule_entry_now = rule_forward ? config_data[6:0] : rule_entry[rule[3:0]];
  assign rule_anchored_now = rule_forward ? config_data[7] : rule_anchored[rule[3:0]];
  assign bad_rule = rule[7:4] != '0 || !rule_is_valid;

  // candidate queue
  assign queue_push = accept && kind == KIND_CANDIDATE;
  assign queue_pop = cand_valid && cand_ready;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      handoff_last <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      queue_head <= queue_head ^ queue_pop;
      queue_tail <= queue_tail ^ queue_push;
      handoff_last <= queue_pop;
    end
  end

  // a candidate that breaks both rules reports the range
  logic [7:0] push_status;

  assign push_status = bad_range ? STATUS_BAD_RANGE : bad_rule ? STATUS_BAD_RULE : STATUS_RUN;

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic entry_clk;

    rxe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [23:0] slot_tag;
    logic [15:0] slot_offset;
    logic [15:0] slot_length;
    logic [6:0]  slot_entry;
    logic        slot_anchored;
    logic [7:0]  slot_status;

    always_ff @(posedge entry_clk) begin
      slot_tag <= desc_data[23:0];
      slot_offset <= offset;
      slot_length <= length;
      slot_entry <= rule_entry_now;
      slot_anchored <= rule_anchored_now;
      slot_status <= push_status;
    end

    assign queue_tag[slot] = slot_tag;
    assign queue_offset[slot] = slot_offset;
    assign queue_length[slot] = slot_length;
    assign queue_entry[slot] = slot_entry;
    assign queue_anchored[slot] = slot_anchored;
    assign queue_status[slot] = slot_status;
  end

  assign cand_valid = queue_count != 2'd0;
  assign cand_tag = queue_tag[queue_head];
  assign cand_offset = queue_offset[queue_head];
  assign cand_length = queue_length[queue_head];
  assign cand_entry = queue_entry[queue_head];
  assign cand_anchored = queue_anchored[queue_head];
  assign cand_status = queue_status[queue_head];

endmodule
