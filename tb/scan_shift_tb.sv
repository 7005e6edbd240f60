`timescale 1ns/1ps

// Shift through every scan chain of the placed netlist
module scan_shift_tb;

  localparam real HALF_NS = 20.0;
  localparam real START_NS = 100.0;
  localparam real REG_DELAY_NS = 30.0;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic        out_sof;
  logic        out_sol;
  logic [15:0] out_pixel;
  logic [19:0] out_vector;
  logic        out_replaced;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Shift mode: both resets released, every functional input at 0
  rpr dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .stripe_valid  (1'b0),
    .stripe_sof    (1'b0),
    .stripe_sol    (1'b0),
    .stripe_pixel  (16'h0),
    .stripe_vector (20'h0),
    .stripe_phase  (5'h0),
    .prev_valid    (1'b0),
    .prev_sof      (1'b0),
    .prev_sol      (1'b0),
    .prev_pixel    (16'h0),
    .next_valid    (1'b0),
    .next_sof      (1'b0),
    .next_sol      (1'b0),
    .next_pixel    (16'h0),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_sol       (out_sol),
    .out_pixel     (out_pixel),
    .out_vector    (out_vector),
    .out_replaced  (out_replaced),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'h0),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chains, from the layout's chain file
  `include "scan_chains.svh"

  // Every chain is loaded and then unloaded in full
  localparam int EDGES = 2 * LONGEST;

  bit pattern [CHAINS][EDGES + 2];
  int edges [2];
  int compared [CHAINS];
  int out_errors [CHAINS];
  int flop_errors [CHAINS];
  int flop_checks;
  int errors;

  // Each chain gets a seed of its own, so that two chains crossed at their pins differ
  initial begin
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1 + 32'h9E37_79B9 * (chain + 1);
      for (int bit_index = 0; bit_index < EDGES + 2; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
      end
    end
  end

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // After a clock's edge n, place k of a chain holds the bit shifted in at edge n - k
  function automatic void check_flop(int chain, int place, logic value);
    int source;
    source = edges[ON_REG_CLK[chain]] - place;
    if (source < 1) begin
      return;
    end
    flop_checks++;
    if (value !== pattern[chain][source]) begin
      flop_errors[chain]++;
      report($sformatf("chain %0d, flop %0d holds %b, expected %b (bit %0d)",
                       CHAIN_NUMBER[chain], place, value, pattern[chain][source], source));
    end
  endfunction

  // compare and drive, at the falling edge of the chain's clock
  function automatic void shift_step(bit on_reg_clk);
    int source;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_REG_CLK[chain] != on_reg_clk) begin
        continue;
      end
      source = edges[on_reg_clk] - LENGTH[chain] + 1;
      if (source >= 1) begin
        compared[chain]++;
        if (scan_out[OUT_BIT[chain]] !== pattern[chain][source]) begin
          out_errors[chain]++;
          report($sformatf("chain %0d: scan_out[%0d] is %b after %0d edges, expected %b (bit %0d)",
                           CHAIN_NUMBER[chain], OUT_BIT[chain], scan_out[OUT_BIT[chain]],
                           edges[on_reg_clk], pattern[chain][source], source));
        end
      end
      scan_in[IN_BIT[chain]] = pattern[chain][edges[on_reg_clk] + 1];
    end
  endfunction

  // clocks
  // reg_clk rises 30 ns after clk, so that at the falling edge of clk the two
  // have shifted different counts and a flop on the wrong clock shows.
  initial begin
    #(START_NS);
    repeat (EDGES) begin
      clk = 1'b1;
      #(HALF_NS);
      clk = 1'b0;
      #(HALF_NS);
    end
  end

  initial begin
    #(START_NS + REG_DELAY_NS);
    repeat (EDGES) begin
      reg_clk = 1'b1;
      #(HALF_NS);
      reg_clk = 1'b0;
      #(HALF_NS);
    end
  end

  always @(posedge clk) edges[0]++;
  always @(posedge reg_clk) edges[1]++;

  always @(negedge clk) begin
    shift_step(1'b0);
    check_flops();
  end

  always @(negedge reg_clk) shift_step(1'b1);

  // first bits before the first edges
  initial begin
    #(START_NS / 2.0);
    shift_step(1'b0);
    shift_step(1'b1);
  end

  // result
  initial begin
    int bits;
    int flops;
    #(START_NS + REG_DELAY_NS + 2.0 * HALF_NS * EDGES + HALF_NS);
    bits = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits += compared[chain];
      flops += LENGTH[chain];
      if (compared[chain] != EDGES - LENGTH[chain] + 1) begin
        report($sformatf("chain %0d: %0d bits compared at scan_out, expected %0d",
                         CHAIN_NUMBER[chain], compared[chain], EDGES - LENGTH[chain] + 1));
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d edges a clock, %0d bits compared at scan_out, %0d flop states checked",
               CHAINS, flops, EDGES, bits, flop_checks);
      $finish;
    end else begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (out_errors[chain] != 0 || flop_errors[chain] != 0) begin
          $display("chain %0d: %0d of %0d bits wrong at scan_out, %0d flop states wrong",
                   CHAIN_NUMBER[chain], out_errors[chain], compared[chain], flop_errors[chain]);
        end
      end
      $display("SCAN SHIFT FAIL: %0d errors, %0d bits compared at scan_out, %0d flop states checked",
               errors, bits, flop_checks);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
