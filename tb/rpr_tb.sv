`timescale 1ns/1ps

// Self-checking top-level testbench of RPR
module rpr_tb;
  import rpr_tb_pkg::*;

  localparam real REG_PERIOD_NS = 37.037;
  localparam real REG_PHASE_NS = 5.3;
  localparam int RESET_HOLD = 8;

  // clocks and resets
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  real period_ns = 12.121;
  real deadline_ns = 500_000.0;
  string test = "";

  // streams
  logic        stripe_valid;
  logic        stripe_sof;
  logic        stripe_sol;
  logic [15:0] stripe_pixel;
  logic [19:0] stripe_vector;
  logic [4:0]  stripe_phase;
  logic        prev_valid;
  logic        prev_sof;
  logic        prev_sol;
  logic [15:0] prev_pixel;
  logic        next_valid;
  logic        next_sof;
  logic        next_sol;
  logic [15:0] next_pixel;
  logic        out_valid;
  logic        out_sof;
  logic        out_sol;
  logic [15:0] out_pixel;
  logic [19:0] out_vector;
  logic        out_replaced;

  // register port
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // test
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rpr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .stripe_valid  (stripe_valid),
    .stripe_sof    (stripe_sof),
    .stripe_sol    (stripe_sol),
    .stripe_pixel  (stripe_pixel),
    .stripe_vector (stripe_vector),
    .stripe_phase  (stripe_phase),
    .prev_valid    (prev_valid),
    .prev_sof      (prev_sof),
    .prev_sol      (prev_sol),
    .prev_pixel    (prev_pixel),
    .next_valid    (next_valid),
    .next_sof      (next_sof),
    .next_sol      (next_sol),
    .next_pixel    (next_pixel),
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
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rpr_tb_stream u_stream (
    .clk           (clk),
    .stripe_valid  (stripe_valid),
    .stripe_sof    (stripe_sof),
    .stripe_sol    (stripe_sol),
    .stripe_pixel  (stripe_pixel),
    .stripe_vector (stripe_vector),
    .stripe_phase  (stripe_phase),
    .prev_valid    (prev_valid),
    .prev_sof      (prev_sof),
    .prev_sol      (prev_sol),
    .prev_pixel    (prev_pixel),
    .next_valid    (next_valid),
    .next_sof      (next_sof),
    .next_sol      (next_sol),
    .next_pixel    (next_pixel),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_sol       (out_sol),
    .out_pixel     (out_pixel),
    .out_vector    (out_vector),
    .out_replaced  (out_replaced)
  );

  rpr_tb_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // clk, split into whole picoseconds so that the period is exact
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.121;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // reg_clk, asynchronous to clk
  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b1;
      #(REG_PERIOD_NS - REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
    end
  end

  // global watchdog
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns) begin
        log_error($sformatf("watchdog: test %s still running at %0.1f ns", test, $realtime));
        finish_run();
      end
    end
  end

  function automatic void allow_cycles(int cycles);
    deadline_ns = $realtime + 400_000.0 + real'(cycles) * period_ns;
  endfunction

  // Both resets start high and then fall, so that asynchronous resets see an
  // edge also in a simulator whose variables start at 0.
  task automatic power_up();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    u_stream.drive_idle();
    u_host.idle();
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);

    // the port leaves reset first and sees the core still in reset
    reg_rst_n = 1'b1;
    u_host.monitor_on = 1;
    repeat (4) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    u_stream.idle_check = 1;
    u_host.check_reg(ADDR_STATUS, STATUS_CORE_RESET, ALL_BITS, "STATUS after power-up");
  endtask

  // Asserted just after a clk edge, so the handshake phase seen on the last
  // reg_clk falling edge still holds.
  task automatic assert_core_reset(logic ack_expected, string what);
    @(posedge clk);
    #1;
    if (reg_ack !== ack_expected) begin
      log_error($sformatf("%s: reg_ack is %b at the reset, the phase was missed", what, reg_ack));
    end
    rst_n = 1'b0;
    u_stream.note_core_reset();
    $display("%s: rst_n asserted at case cycle %0d, stripe_valid %b, out_valid %b", what, u_stream.case_cycle,
             stripe_valid, out_valid);
  endtask

  // Released on a reg_clk falling edge with a read raised in the same step.
  task automatic release_core_reset(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    if (reg_ack !== 1'b0) begin
      log_note($sformatf("%s: reg_ack still high at the end of the reset, the first access waits for it", what));
    end
    u_host.wait_idle();
    rst_n = 1'b1;
    u_host.raise(0, addr, 32'h0);
    @(negedge reg_clk);
    u_host.finish_read(expected, mask, what);
  endtask

  task automatic port_reset(logic ack_expected, string what);
    #2;
    if (reg_ack !== ack_expected) begin
      log_error($sformatf("%s: reg_ack is %b at the reset, the phase was missed", what, reg_ack));
    end
    reg_rst_n = 1'b0;
    u_host.abandon();
    $display("%s: reg_rst_n asserted at case cycle %0d", what, u_stream.case_cycle);
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    u_host.raise(0, ADDR_ID, 32'h0);
    @(negedge reg_clk);
    u_host.finish_read(id_value(u_stream.cfg_lags), ALL_BITS, {what, ": first access after release"});
    u_host.check_reg(ADDR_STATUS, 32'h0, STATUS_CORE_RESET, {what, ": CORE_RESET after a port reset"});
  endtask

  // register programming
  task automatic program_case();
    u_host.write_reg(ADDR_LINE_LENGTH, u_stream.cfg_line_length);
    u_host.write_reg(ADDR_LINE_PERIOD, u_stream.cfg_line_period);
    u_host.write_reg(ADDR_FRAME_LINES, u_stream.cfg_frame_lines);
    u_host.write_reg(ADDR_DETECT, detect_value(u_stream.cfg_contrast_min, u_stream.cfg_depth, u_stream.cfg_vote_min));
    u_host.check_reg(ADDR_LINE_LENGTH, u_stream.cfg_line_length & MASK_LINE_LENGTH, ALL_BITS, "LINE_LENGTH");
    u_host.check_reg(ADDR_LINE_PERIOD, u_stream.cfg_line_period & MASK_LINE_PERIOD, ALL_BITS, "LINE_PERIOD");
    u_host.check_reg(ADDR_FRAME_LINES, u_stream.cfg_frame_lines & MASK_FRAME_LINES, ALL_BITS, "FRAME_LINES");
    u_host.check_reg(ADDR_DETECT, detect_value(u_stream.cfg_contrast_min, u_stream.cfg_depth, u_stream.cfg_vote_min),
                     ALL_BITS, "DETECT");
    u_host.check_reg(ADDR_ID, id_value(u_stream.cfg_lags), ALL_BITS, "ID");

    // clear CORE_RESET and anything the core has flagged, then enable
    u_host.write_reg(ADDR_STATUS, MASK_STATUS);
    u_host.check_reg(ADDR_STATUS, 32'h0, ALL_BITS, "STATUS after clearing");
    u_host.write_reg(ADDR_CTRL, 32'h1);
    u_host.check_reg(ADDR_CTRL, 32'h1, ALL_BITS, "CTRL");
  endtask

  task automatic check_reset_values(string what);
    u_host.check_reg(ADDR_ID, id_value(u_stream.cfg_lags), ALL_BITS, {what, ": ID"});
    u_host.check_reg(ADDR_CTRL, RESET_CTRL, ALL_BITS, {what, ": CTRL"});
    u_host.check_reg(ADDR_LINE_LENGTH, RESET_LINE_LENGTH, ALL_BITS, {what, ": LINE_LENGTH"});
    u_host.check_reg(ADDR_LINE_PERIOD, RESET_LINE_PERIOD, ALL_BITS, {what, ": LINE_PERIOD"});
    u_host.check_reg(ADDR_FRAME_LINES, RESET_FRAME_LINES, ALL_BITS, {what, ": FRAME_LINES"});
    u_host.check_reg(ADDR_DETECT, RESET_DETECT, ALL_BITS, {what, ": DETECT"});
  endtask

  task automatic check_core_reset_flag(string what);
    u_host.check_reg(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, {what, ": CORE_RESET set"});
    u_host.write_reg(ADDR_STATUS, STATUS_CORE_RESET);
    u_host.check_reg(ADDR_STATUS, 32'h0, STATUS_CORE_RESET, {what, ": CORE_RESET after W1C"});
  endtask

  task automatic wait_case_cycle(int cycle);
    while (u_stream.case_cycle < cycle) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic show_status();
    logic [31:0] status;
    u_host.read_reg(ADDR_STATUS, status);
    $display("STATUS after case %s: %h", u_stream.case_name, status);
  endtask

  // OVERRUN is set where a line was lost or passed unchanged, and clear where no line was at risk.
  // Lines at risk that all left as expected leave it open, because a row's references can be lost
  // without a visible change.
  task automatic check_overrun();
    logic [31:0] expected;
    if (u_stream.lost == 0 && u_stream.at_risk > 0) begin
      return;
    end
    expected = (u_stream.lost > 0) ? STATUS_OVERRUN : 32'h0;
    u_host.check_reg(ADDR_STATUS, expected, STATUS_OVERRUN, $sformatf("case %s: STATUS.OVERRUN", u_stream.case_name));
  endtask

  function automatic bit load(string name);
    bit ok;
    ok = u_stream.load_case(name);
    allow_cycles(u_stream.cfg_cycles);
    return ok;
  endfunction

  // plain case runs, the cases after the first played on without a reset
  task automatic test_cases(string names[$]);
    foreach (names[i]) begin
      if (!load(names[i])) begin
        return;
      end
      if (i == 0) begin
        power_up();
      end
      program_case();
      u_stream.run_case();
      check_overrun();
      show_status();
    end
  endtask

  // core reset alone, in mid-traffic and in each handshake phase
  task automatic core_reset_sequence(int reset_cycle);
    logic [31:0] data;
    bit ok;

    // traffic ahead of the reset
    u_host.check_reg(ADDR_ID, id_value(u_stream.cfg_lags), ALL_BITS, "ID before the core reset");
    u_host.check_reg(ADDR_LINE_PERIOD, u_stream.cfg_line_period, ALL_BITS, "LINE_PERIOD before the core reset");

    // a read waiting, in mid-traffic
    wait_case_cycle(reset_cycle - 8);
    @(negedge reg_clk);
    u_host.raise(0, ADDR_LINE_PERIOD, 32'h0);
    @(negedge reg_clk);
    assert_core_reset(1'b0, "core reset 1, read waiting");
    repeat (RESET_HOLD) @(negedge reg_clk);
    rst_n = 1'b1;

    // The read is made again once the core is out of reset, so it sees the reset value.
    u_host.finish_read(RESET_LINE_PERIOD, ALL_BITS, "core reset 1: read caught waiting");
    check_core_reset_flag("core reset 1");
    check_reset_values("after core reset 1");

    // a write acknowledged, its request still high
    @(negedge reg_clk);
    u_host.raise(1, ADDR_FRAME_LINES, 32'd8);
    @(negedge reg_clk);
    u_host.wait_ack(data, ok);
    if (ok) begin
      assert_core_reset(1'b1, "core reset 2, acknowledge high");
      repeat (2) @(negedge reg_clk);
      u_host.drop();
      repeat (RESET_HOLD) @(negedge reg_clk);

      // the write was counted, so the reset has cleared it
      release_core_reset(ADDR_FRAME_LINES, RESET_FRAME_LINES, ALL_BITS, "core reset 2: first access");
      check_core_reset_flag("core reset 2");
    end

    // a read acknowledged and its request dropped
    @(negedge reg_clk);
    u_host.raise(0, ADDR_ID, 32'h0);
    @(negedge reg_clk);
    u_host.wait_ack(data, ok);
    if (ok) begin
      if (data !== id_value(u_stream.cfg_lags)) begin
        log_error($sformatf("core reset 3: ID read %h", data));
      end
      u_host.drop();
      assert_core_reset(1'b1, "core reset 3, request dropped");
      repeat (RESET_HOLD) @(negedge reg_clk);
      release_core_reset(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "core reset 3: first access");
      check_core_reset_flag("core reset 3");
    end
    check_reset_values("after core reset 3");
  endtask

  // In test mode rst_n reaches the core without its synchronizer, so a pulse
  // can assert and release between two rising clk edges. A flop without its
  // asynchronous reset then keeps what it held.
  task automatic pulse_core_reset(string what);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    u_stream.note_core_reset();
    $display("%s: rst_n pulsed at case cycle %0d, stripe_valid %b, out_valid %b", what, u_stream.case_cycle,
             stripe_valid, out_valid);
    #(period_ns / 2.0);
    rst_n = 1'b1;
  endtask

  // The outputs are checked quiet in every cycle up to the end of the drain,
  // which covers every pixel that was inside the pipeline at the pulse.
  task automatic mode_reset_sequence(int pulse_cycle);
    int drain_cycles;
    int drain_end;
    wait_case_cycle(pulse_cycle);
    pulse_core_reset("test-mode reset pulse");
    drain_cycles = u_stream.cfg_d + u_stream.cfg_line_period;
    drain_end = u_stream.clk_cycle + drain_cycles;

    // registers after the pulse
    check_core_reset_flag("test-mode reset pulse");
    check_reset_values("after the test-mode reset pulse");

    // drain
    while (u_stream.clk_cycle < drain_end) begin
      @(negedge clk);
    end
    $display("test-mode reset pulse: outputs checked quiet for %0d clk cycles after the pulse", drain_cycles);
  endtask

  // Case reset_a with a core reset amid traffic, then case reset_b. In test
  // mode the reset is a pulse between two clk edges.
  task automatic reset_case_pair(bit in_test_mode);
    int reset_cycle;
    if (!load("reset_a")) begin
      return;
    end
    if (in_test_mode) begin
      test_mode = 1'b1;
    end else begin
      power_up();
    end
    program_case();
    reset_cycle = u_stream.busy_cycle(16, 16);
    fork
      u_stream.run_case();
      if (in_test_mode) begin
        mode_reset_sequence(reset_cycle);
      end else begin
        core_reset_sequence(reset_cycle);
      end
    join

    // a fresh frame after reprogramming
    if (!load("reset_b")) begin
      return;
    end
    program_case();
    u_stream.run_case();
    show_status();
    test_mode = 1'b0;
  endtask

  // port reset alone, in each handshake phase, while the video runs on
  task automatic port_traffic(string what);
    u_host.check_reg(ADDR_ID, id_value(u_stream.cfg_lags), ALL_BITS, {what, ": ID"});
    u_host.write_reg(ADDR_CTRL, 32'h1);
    u_host.write_reg(ADDR_LINE_PERIOD, u_stream.cfg_line_period);
    u_host.check_reg(ADDR_LINE_PERIOD, u_stream.cfg_line_period, ALL_BITS, {what, ": LINE_PERIOD"});
    u_host.check_reg(ADDR_STATUS, 32'h0, STATUS_CORE_RESET, {what, ": CORE_RESET"});
    u_host.write_reg(ADDR_STATUS, 32'h0);
  endtask

  task automatic port_reset_sequence();
    logic [31:0] data;
    bit ok;
    int quarter;
    quarter = u_stream.cfg_cycles / 4;

    // a read waiting
    wait_case_cycle(quarter);
    port_traffic("before port reset 1");
    @(negedge reg_clk);
    u_host.raise(0, ADDR_LINE_PERIOD, 32'h0);
    @(negedge reg_clk);
    port_reset(1'b0, "port reset 1, read waiting");
    port_traffic("after port reset 1");

    // a write acknowledged, its request still high
    wait_case_cycle(2 * quarter);
    @(negedge reg_clk);
    u_host.raise(1, ADDR_DETECT, detect_value(u_stream.cfg_contrast_min, u_stream.cfg_depth, u_stream.cfg_vote_min));
    @(negedge reg_clk);
    u_host.wait_ack(data, ok);
    if (ok) begin
      port_reset(1'b1, "port reset 2, acknowledge high");
    end
    port_traffic("after port reset 2");

    // a read acknowledged and its request dropped
    wait_case_cycle(3 * quarter);
    @(negedge reg_clk);
    u_host.raise(0, ADDR_LINE_PERIOD, 32'h0);
    @(negedge reg_clk);
    u_host.wait_ack(data, ok);
    if (ok) begin
      if (data !== u_stream.cfg_line_period) begin
        log_error($sformatf("port reset 3: LINE_PERIOD read %h", data));
      end
      u_host.drop();
      port_reset(1'b1, "port reset 3, request dropped");
    end
    port_traffic("after port reset 3");
  endtask

  task automatic test_port_reset();
    if (!load("reset_a")) begin
      return;
    end
    power_up();
    program_case();
    fork
      u_stream.run_case();
      port_reset_sequence();
    join
    show_status();
  endtask

  // The register port's reset hazards need a reset tree whose clears arrive
  // at different times, or a look at the write enable, so these runs reach
  // inside the block. They build only with RPR_TB_RESET_PROBES and are not in
  // sign-off's bench, which also runs on netlists.
`ifdef RPR_TB_RESET_PROBES
  localparam logic [31:0] READ_VALUE = 32'd1100;
  localparam logic [31:0] NEW_FRAME_LINES = 32'd540;
  localparam logic [31:0] STATUS_TIMING_BITS = STATUS_STRIPE_TIMING | STATUS_PREV_TIMING | STATUS_NEXT_TIMING;

  // We hold back the clears of core_ready and of the request synchronizer,
  // the synchronizer last, as a reset tree may. The pulse ends before the
  // reg_clk side takes the read data, because the handshake monitor counts an
  // acknowledge that rises while rst_n is asserted.
  localparam real CORE_READY_LAG_NS = 1.5;
  localparam real REQUEST_LAG_NS = 3.0;
  localparam real READ_RESET_NS = 20.0;

  // A write control that moves this close before a clk edge, and not on an
  // edge, is taken as unresolved at that edge.
  localparam real WRITE_SETUP_NS = 0.5;

  // write enable watch
  bit write_watch = 0;
  int write_hazards = 0;
  real edge_ns = 0.0;
  real access_moved_ns = -1.0;

  always @(posedge clk) begin
    if (write_watch && access_moved_ns >= 0.0 && $realtime - access_moved_ns < WRITE_SETUP_NS) begin
      write_hazards++;
      log_error($sformatf("port reset: the write enable changed %0.2f ns before a clk edge, between edges, so the write can be half made",
                          $realtime - access_moved_ns));
    end
    access_moved_ns = -1.0;
    edge_ns = $realtime;
  end

  always @(dut.u_regs.access) begin
    if ($realtime != edge_ns) begin
      access_moved_ns = $realtime;
    end
  end

  // core reset with a skewed tree
  task automatic skewed_core_reset(string what);
    if (dut.u_regs.core_ready !== 1'b1 || dut.u_regs.request_synced !== 1'b1) begin
      log_error($sformatf("%s: core_ready %b and request_synced %b at the reset, the phase was missed", what,
                          dut.u_regs.core_ready, dut.u_regs.request_synced));
    end
    force dut.u_regs.core_ready = 1'b1;
    force dut.u_regs.u_request_sync.stage_last = 1'b1;
    rst_n = 1'b0;

    #(CORE_READY_LAG_NS);
    force dut.u_regs.core_ready = 1'b0;
    release dut.u_regs.core_ready;

    #(REQUEST_LAG_NS - CORE_READY_LAG_NS);
    force dut.u_regs.u_request_sync.stage_last = 1'b0;
    release dut.u_regs.u_request_sync.stage_last;

    #(READ_RESET_NS - REQUEST_LAG_NS);
    rst_n = 1'b1;
  endtask

  // A read of LINE_PERIOD is acknowledged by the core and the reg_clk side has
  // seen it, and the core reset falls lead_ns before the next clk edge but one.
  task automatic test_core_reset_read();
    string what;
    real lead_ns;
    int errors_before;
    int wrong;
    int points;
    u_stream.case_name = "workload";
    if (!u_stream.read_config()) begin
      return;
    end
    allow_cycles(100_000);
    power_up();
    u_host.write_reg(ADDR_STATUS, STATUS_CORE_RESET);

    wrong = 0;
    points = 40;
    for (int step = 0; step < points; step++) begin
      lead_ns = 0.05 + 0.1 * real'(step);
      what = $sformatf("core reset %0.2f ns before a clk edge after a read", lead_ns);
      errors_before = errors;
      u_host.write_reg(ADDR_LINE_PERIOD, READ_VALUE);
      @(negedge reg_clk);
      u_host.raise(0, ADDR_LINE_PERIOD, 32'h0);
      @(posedge dut.u_regs.acknowledge);
      @(posedge reg_clk);
      @(posedge clk);
      #(period_ns - lead_ns);
      skewed_core_reset(what);
      u_host.finish_read(READ_VALUE, ALL_BITS, what);
      if (errors != errors_before) begin
        wrong++;
      end
      check_core_reset_flag(what);
    end
    $display("core_reset_read: %0d of %0d reset times failed", wrong, points);
  endtask

  // reg_rst_n falls lead_ns before the clk edge that ends the cycle in which
  // the core makes the write
  task automatic port_reset_in_write(real lead_ns, logic [7:0] addr, logic [31:0] data);
    @(negedge reg_clk);
    u_host.raise(1, addr, data);
    @(posedge dut.u_regs.access);
    #(period_ns - lead_ns);
    reg_rst_n = 1'b0;
    u_host.abandon();
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic set_status_bits();
    u_stream.build_status_frame(u_stream.cfg_lags);
    allow_cycles(u_stream.cfg_cycles);
    program_case();
    u_stream.run_case();
    u_host.check_reg(ADDR_STATUS, STATUS_TIMING_BITS, ALL_BITS, "STATUS after the broken frame");
  endtask

  task automatic test_port_reset_write();
    logic [31:0] data;
    string what;
    real lead_ns;
    real status_leads[$];
    int points;
    u_stream.case_name = "workload";
    if (!u_stream.read_config()) begin
      return;
    end
    allow_cycles(100_000);
    power_up();
    u_host.write_reg(ADDR_STATUS, STATUS_CORE_RESET);
    write_watch = 1;

    // FRAME_LINES from 1080 to 540, over the whole cycle
    points = 61;
    for (int step = 0; step < points; step++) begin
      lead_ns = 0.05 + 0.2 * real'(step);
      what = $sformatf("port reset %0.2f ns before a clk edge in a write of FRAME_LINES", lead_ns);
      u_host.write_reg(ADDR_FRAME_LINES, RESET_FRAME_LINES);
      port_reset_in_write(lead_ns, ADDR_FRAME_LINES, NEW_FRAME_LINES);
      u_host.raise(0, ADDR_FRAME_LINES, 32'h0);
      @(negedge reg_clk);
      u_host.finish_read_either(RESET_FRAME_LINES, NEW_FRAME_LINES, ALL_BITS, what, data);
    end
    $display("port_reset_write: FRAME_LINES, %0d reset times, %0d with the write enable inside the setup window",
             points, write_hazards);

    // W1C of the three timing bits, close to the edge and then across the cycle
    set_status_bits();
    allow_cycles(100_000);
    status_leads = '{0.05, 0.15, 0.25, 0.35, 0.45, 0.55, 0.65, 0.85, 1.05, 2.05, 4.05, 6.05, 8.05, 10.05, 12.05};
    write_hazards = 0;
    foreach (status_leads[i]) begin
      what = $sformatf("port reset %0.2f ns before a clk edge in a W1C of STATUS", status_leads[i]);
      port_reset_in_write(status_leads[i], ADDR_STATUS, STATUS_TIMING_BITS);
      u_host.raise(0, ADDR_STATUS, 32'h0);
      @(negedge reg_clk);
      u_host.finish_read_either(STATUS_TIMING_BITS, 32'h0, MASK_STATUS, what, data);
      if ((data & MASK_STATUS) !== STATUS_TIMING_BITS) begin
        set_status_bits();
        allow_cycles(100_000);
      end
    end
    $display("port_reset_write: STATUS, %0d reset times, %0d with the write enable inside the setup window",
             status_leads.size(), write_hazards);
    write_watch = 0;
  endtask
`endif

  // register bank
  task automatic check_pattern(logic [7:0] addr, logic [31:0] mask, string name);
    logic [31:0] patterns[4];
    patterns[0] = ALL_BITS;
    patterns[1] = 32'h0;
    patterns[2] = 32'h5555_5555;
    patterns[3] = 32'haaaa_aaaa;
    foreach (patterns[i]) begin
      u_host.write_reg(addr, patterns[i]);
      u_host.check_reg(addr, patterns[i] & mask, ALL_BITS, $sformatf("%s read-back of %h", name, patterns[i]));
    end
  endtask

  task automatic test_registers();
    logic [7:0] reserved[16];
    logic [31:0] id;
    logic [31:0] detect;

    // LAGS as the cases were generated
    u_stream.case_name = "workload";
    if (!u_stream.read_config()) begin
      return;
    end
    id = id_value(u_stream.cfg_lags);
    allow_cycles(100_000);
    power_up();

    // reset values
    check_reset_values("reset value");
    u_host.check_reg(ADDR_STATUS, STATUS_CORE_RESET, ALL_BITS, "STATUS reset value");

    // CORE_RESET clears only on a 1
    u_host.write_reg(ADDR_STATUS, 32'h0);
    u_host.check_reg(ADDR_STATUS, STATUS_CORE_RESET, ALL_BITS, "STATUS after writing 0");
    u_host.write_reg(ADDR_STATUS, STATUS_CORE_RESET);
    u_host.check_reg(ADDR_STATUS, 32'h0, ALL_BITS, "STATUS after W1C of CORE_RESET");

    // read-back of every writable bit
    check_pattern(ADDR_CTRL, MASK_CTRL, "CTRL");
    check_pattern(ADDR_LINE_LENGTH, MASK_LINE_LENGTH, "LINE_LENGTH");
    check_pattern(ADDR_LINE_PERIOD, MASK_LINE_PERIOD, "LINE_PERIOD");
    check_pattern(ADDR_FRAME_LINES, MASK_FRAME_LINES, "FRAME_LINES");
    check_pattern(ADDR_DETECT, MASK_DETECT, "DETECT");

    // read-only bits
    u_host.write_reg(ADDR_ID, ALL_BITS);
    u_host.check_reg(ADDR_ID, id, ALL_BITS, "ID after writing ones");
    u_host.write_reg(ADDR_ID, 32'h0);
    u_host.check_reg(ADDR_ID, id, ALL_BITS, "ID after writing zeros");
    u_host.write_reg(ADDR_STATUS, 32'h7fff_fff0);
    u_host.check_reg(ADDR_STATUS, 32'h0, ALL_BITS, "STATUS after writing its unused bits");

    // LINE_LENGTH in pixels
    u_host.write_reg(ADDR_LINE_LENGTH, 32'd16);
    u_host.check_reg(ADDR_LINE_LENGTH, 32'd16, ALL_BITS, "LINE_LENGTH 16");
    u_host.write_reg(ADDR_LINE_LENGTH, 32'd480);
    u_host.check_reg(ADDR_LINE_LENGTH, 32'd480, ALL_BITS, "LINE_LENGTH 480");
    u_host.write_reg(ADDR_LINE_LENGTH, 32'd512);
    u_host.check_reg(ADDR_LINE_LENGTH, 32'd512, ALL_BITS, "LINE_LENGTH 512");
    u_host.write_reg(ADDR_LINE_LENGTH, 32'd31);
    u_host.check_reg(ADDR_LINE_LENGTH, 32'd16, ALL_BITS, "LINE_LENGTH 31");

    // reserved addresses read 0 and change nothing
    reserved = '{8'h07, 8'h08, 8'h0f, 8'h10, 8'h20, 8'h40, 8'h80, 8'h81,
                 8'h82, 8'h83, 8'h84, 8'h85, 8'h86, 8'hc1, 8'hfe, 8'hff};
    detect = detect_value(300, 9, 33);
    u_host.write_reg(ADDR_CTRL, 32'h0);
    u_host.write_reg(ADDR_LINE_LENGTH, 32'd240);
    u_host.write_reg(ADDR_LINE_PERIOD, 32'd1234);
    u_host.write_reg(ADDR_FRAME_LINES, 32'd2044);
    u_host.write_reg(ADDR_DETECT, detect);
    foreach (reserved[i]) begin
      u_host.write_reg(reserved[i], ALL_BITS);
      u_host.check_reg(reserved[i], 32'h0, ALL_BITS, $sformatf("reserved address %h", reserved[i]));
    end
    u_host.check_reg(ADDR_ID, id, ALL_BITS, "ID after reserved writes");
    u_host.check_reg(ADDR_CTRL, 32'h0, ALL_BITS, "CTRL after reserved writes");
    u_host.check_reg(ADDR_LINE_LENGTH, 32'd240, ALL_BITS, "LINE_LENGTH after reserved writes");
    u_host.check_reg(ADDR_LINE_PERIOD, 32'd1234, ALL_BITS, "LINE_PERIOD after reserved writes");
    u_host.check_reg(ADDR_FRAME_LINES, 32'd2044, ALL_BITS, "FRAME_LINES after reserved writes");
    u_host.check_reg(ADDR_DETECT, detect, ALL_BITS, "DETECT after reserved writes");
    u_host.check_reg(ADDR_STATUS, 32'h0, ALL_BITS, "STATUS after reserved writes");

    // the core's STATUS bits, set by a frame that breaks its rules
    u_stream.build_status_frame(u_stream.cfg_lags);
    allow_cycles(u_stream.cfg_cycles);
    program_case();
    u_stream.run_case();
    u_host.check_reg(ADDR_STATUS, STATUS_STRIPE_TIMING | STATUS_PREV_TIMING | STATUS_NEXT_TIMING, ALL_BITS,
                     "STATUS after the broken frame");

    // W1C of each core bit
    u_host.write_reg(ADDR_STATUS, 32'h0);
    u_host.check_reg(ADDR_STATUS, 32'h7, ALL_BITS, "STATUS after writing 0");
    u_host.write_reg(ADDR_STATUS, STATUS_STRIPE_TIMING);
    u_host.check_reg(ADDR_STATUS, 32'h6, ALL_BITS, "STATUS after W1C of STRIPE_TIMING");
    u_host.write_reg(ADDR_STATUS, STATUS_CORE_RESET | STATUS_OVERRUN);
    u_host.check_reg(ADDR_STATUS, 32'h6, ALL_BITS, "STATUS after W1C of clear bits");
    u_host.write_reg(ADDR_STATUS, STATUS_PREV_TIMING);
    u_host.check_reg(ADDR_STATUS, 32'h4, ALL_BITS, "STATUS after W1C of PREV_TIMING");
    u_host.write_reg(ADDR_STATUS, STATUS_NEXT_TIMING);
    u_host.check_reg(ADDR_STATUS, 32'h0, ALL_BITS, "STATUS after W1C of NEXT_TIMING");
  endtask

  // verdict
  function automatic void finish_run();
    u_stream.report_figures(test == "workload");
    $display("test %s: simulated time %0.3f ns", test, $realtime);
    if (mismatches == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d output mismatches, %0d other errors", mismatches, errors);
    end
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.121;
    end
    $display("test %s, clk period %0.3f ns, reg_clk period %0.3f ns", test, period_ns, REG_PERIOD_NS);
    case (test)
      "workload", "edges", "phase", "one_pixel_line", "fourth_line_cut", "boundary_48", "late_fourth_line",
      "short_fourth_vector", "few_pixel_cut", "early_fourth_cut", "early_after_fourth", "early_lines", "overrun_cut",
      "overrun_early", "frame_4092": begin
        test_cases('{test});
      end
      "boundary": begin
        test_cases('{"boundary", "fourth_line_cut", "early_fourth_cut", "early_after_fourth"});
      end
      "line_timing": begin
        test_cases('{"line_timing", "double_cut", "block_cut", "one_pixel_line", "few_pixel_cut", "late_fourth_line",
                     "early_lines", "early_lines_176", "early_five", "early_five_144", "early_run", "early_run_400"});
      end
      "short_line": begin
        test_cases('{"short_line", "short_line_32", "short_fourth_vector", "unseen_blocks", "edge_periods",
                     "late_last_pixel", "early_reference"});
      end
      "reference": begin
        test_cases('{"reference", "reference_gaps", "overrun_cut", "overrun_early"});
      end
      "saturate": begin
        test_cases('{"saturate", "vote_ties", "detect_edge", "vote_empty"});
      end
      "frame_edge": begin
        test_cases('{"frame_edge", "tall_frame", "frame_4092", "far_blocks", "upper_step"});
      end
      "early_lines_176", "early_five", "early_five_144", "early_run", "early_run_400": begin
        test_cases('{test});
      end
      "core_reset": begin
        reset_case_pair(1'b0);
        reset_case_pair(1'b1);
      end
      "test_mode_reset": begin
        power_up();
        reset_case_pair(1'b1);
      end
      "port_reset": begin
        test_port_reset();
      end
      "registers": begin
        test_registers();
      end
`ifdef RPR_TB_RESET_PROBES
      "core_reset_read": begin
        test_core_reset_read();
      end
      "port_reset_write": begin
        test_port_reset_write();
      end
`else
      "core_reset_read", "port_reset_write": begin
        log_error($sformatf("test %s reaches inside the block and builds only with RPR_TB_RESET_PROBES", test));
      end
`endif
      default: begin
        log_error($sformatf("unknown test %s", test));
      end
    endcase
    repeat (4) @(negedge reg_clk);
    finish_run();
  end

endmodule
