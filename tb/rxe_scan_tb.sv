`timescale 1ns / 1ps

module rxe_scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 64;
  localparam real HALF_PERIOD = 5.0;

  // both clocks run in phase in shift mode
  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         desc_ready;
  logic         pay_tready;
  logic         res_valid;
  logic [287:0] res_data;

  always #HALF_PERIOD clk = ~clk;

  rxe_engine dut (
    .clk_core   (clk),
    .clk_pb     (clk),
    .rst_core_n (1'b1),
    .rst_pb_n   (1'b1),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  (96'b0),
    .pay_tvalid (1'b0),
    .pay_tready (pay_tready),
    .pay_tdata  (64'b0),
    .pay_tkeep  (8'b0),
    .pay_tlast  (1'b0),
    .pay_tuser  (16'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int lengths [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int checked [CHAINS];
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("ERROR no length for chain %0d (+length%0d=N)", chain, chain);
        $display("SCAN FAIL");
        $error("chain lengths missing");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), inverts[chain])) inverts[chain] = lengths[chain] % 2;
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    // a different phase of one maximal-length sequence for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      for (int index = 0; index < longest + EXTRA_BITS; index++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain].push_back(state[0]);
      end
    end

    // bit n enters before edge n+1 and shows at scan_out after edge n+length
    for (int edge_count = 0; edge_count < longest + EXTRA_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_count - lengths[chain];
        if (index >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][index] ^ inverts[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 4)
              $display("ERROR chain %0d after %0d edges: scan_out %b, expected %b (bit %0d)",
                       chain, edge_count, scan_out[chain], pattern[chain][index] ^ inverts[chain], index);
          end
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
      @(posedge clk);
      #(HALF_PERIOD);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, lengths[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0) failed++;
    end
    $display("FIGURE chains_failed %0d of %0d", failed, CHAINS);
    if (failed != 0) begin
      $display("SCAN FAIL");
      $error("scan chains do not shift");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
