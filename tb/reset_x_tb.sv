`timescale 1ns/1ps

// Control outputs known after reset, from a start where every register is x
module reset_x_tb;

  localparam real CLK_HIGH_NS = 6.060;
  localparam real CLK_LOW_NS = 6.061;
  localparam real REG_HALF_NS = 18.5185;
  localparam real REG_PHASE_NS = 5.3;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int ACK_TIMEOUT = 64;
  localparam int LAST_ADDRESS = 8'h06;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic        out_valid;
  logic        out_sof;
  logic        out_sol;
  logic [15:0] out_pixel;
  logic [19:0] out_vector;
  logic        out_replaced;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  // Functional mode with idle streams
  rpr dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_HALF_NS);
      reg_clk = 1'b1;
      #(REG_HALF_NS);
      reg_clk = 1'b0;
    end
  end

  // x monitor
  bit checking;
  bit read_done;
  int samples;
  int errors;
  int unknown_samples [string];
  real first_unknown [string];
  real last_unknown [string];
  string last_value [string];

  function automatic void watch(string name, logic [31:0] value, bit active);
    if (!active || !$isunknown(value)) begin
      return;
    end
    if (!unknown_samples.exists(name)) begin
      $display("ERROR: %s is %0b at %0.3f ns", name, value, $realtime);
      errors++;
      unknown_samples[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_samples[name]++;
    last_unknown[name] = $realtime;
    last_value[name] = $sformatf("%0b", value);
  endfunction

  function automatic void sample();
    if (!checking) begin
      return;
    end
    samples++;
    watch("out_valid", out_valid, 1'b1);
    watch("out_sof", out_sof, 1'b1);
    watch("out_sol", out_sol, 1'b1);
    watch("out_replaced", out_replaced, 1'b1);
    watch("reg_ack", reg_ack, 1'b1);
    watch("scan_out", scan_out, 1'b1);
    watch("reg_rdata", reg_rdata, read_done);
  endfunction

  always @(negedge clk) sample();
  always @(negedge reg_clk) sample();

  // One four-phase read; the data is taken while reg_ack is high
  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("ERROR: read of 0x%02h not acknowledged within %0d reg_clk cycles", address, ACK_TIMEOUT);
        errors++;
        reg_req = 1'b0;
        data = 'x;
        return;
      end
    end
    read_done = 1'b1;
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("ERROR: reg_ack still high %0d reg_clk cycles after the read of 0x%02h", ACK_TIMEOUT, address);
        errors++;
        return;
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    bit started_unknown;

    // The run is worth something only if the registers really start unknown
    #1;
    started_unknown = $isunknown(out_valid) && $isunknown(reg_ack);
    if (!started_unknown) begin
      $display("ERROR: out_valid %b and reg_ack %b are known before any reset", out_valid, reg_ack);
      errors++;
    end

    // both resets, then release
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    sample();

    // idle, then every register once
    repeat (IDLE_CYCLES) @(negedge clk);
    for (int address = 0; address <= LAST_ADDRESS; address++) begin
      read_register(8'(address), data);
      $display("read 0x%02h: %h", address, data);
      if (address == 0 && data[31:16] !== 16'h5250) begin
        $display("ERROR: ID reads %h, expected block code 5250 in bits 31:16", data);
        errors++;
      end
    end
    repeat (TAIL_CYCLES) @(negedge clk);

    foreach (unknown_samples[name]) begin
      $display("%s unknown in %0d of %0d samples, from %0.3f to %0.3f ns, last %s", name,
               unknown_samples[name], samples, first_unknown[name], last_unknown[name], last_value[name]);
    end
    if (errors == 0) begin
      $display("RESET X PASS: %0d samples after reset, control outputs and read data known", samples);
      $finish;
    end else begin
      $display("RESET X FAIL: %0d errors in %0d samples after reset", errors, samples);
      $fatal(1, "reset x check failed");
    end
  end

endmodule
