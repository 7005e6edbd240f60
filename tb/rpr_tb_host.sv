`timescale 1ns/1ps

// Register-port host and handshake monitor
module rpr_tb_host
  import rpr_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int WAIT_LIMIT = 256;

  // request bookkeeping
  bit monitor_on = 0;
  bit pending = 0;
  bit last_write = 0;
  int ack_rises = 0;
  int rises_at_raise = 0;
  logic ack_before = 1'b0;
  logic [7:0] pending_addr = 8'h0;

  // Address, data and direction are junk while no request is up, because the
  // port must work from what it captured.
  function automatic void drive_junk();
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
  endfunction

  function automatic void idle();
    reg_req = 1'b0;
    drive_junk();
  endfunction

  // handshake phases
  function automatic void raise(bit write, logic [7:0] addr, logic [31:0] data);
    if (reg_ack !== 1'b0) begin
      log_error($sformatf("host: request to %h raised while reg_ack is %b", addr, reg_ack));
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    pending = 1;
    last_write = write;
    pending_addr = addr;
    rises_at_raise = ack_rises;
  endfunction

  task automatic wait_ack(output logic [31:0] data, output bit ok);
    int count;
    count = 0;
    while (reg_ack !== 1'b1 && count < WAIT_LIMIT) begin
      @(negedge reg_clk);
      count++;
    end
    ok = (reg_ack === 1'b1);
    data = reg_rdata;
    if (!ok) begin
      log_error($sformatf("host: no acknowledge for %s of %h in %0d reg_clk cycles",
                          last_write ? "write" : "read", pending_addr, WAIT_LIMIT));
    end
  endtask

  function automatic void drop();
    reg_req = 1'b0;
    drive_junk();
  endfunction

  task automatic wait_idle();
    int count;
    count = 0;
    while (reg_ack !== 1'b0 && count < WAIT_LIMIT) begin
      @(negedge reg_clk);
      count++;
    end
    if (reg_ack !== 1'b0) begin
      log_error($sformatf("host: reg_ack still %b %0d reg_clk cycles after the request dropped", reg_ack, WAIT_LIMIT));
    end
    if (ack_rises - rises_at_raise != 1) begin
      log_error($sformatf("host: %s of %h got %0d acknowledges", last_write ? "write" : "read", pending_addr,
                          ack_rises - rises_at_raise));
    end
    pending = 0;
  endtask

  // A port reset drops the request without an acknowledge.
  function automatic void abandon();
    reg_req = 1'b0;
    pending = 0;
    drive_junk();
  endfunction

  // whole accesses
  task automatic access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] read_data);
    bit ok;
    @(negedge reg_clk);
    raise(write, addr, data);
    @(negedge reg_clk);
    wait_ack(read_data, ok);
    drop();
    if (!ok) begin
      pending = 0;
      return;
    end
    @(negedge reg_clk);
    wait_idle();
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, data, unused);
  endtask

  task automatic read_reg(logic [7:0] addr, output logic [31:0] data);
    access(0, addr, 32'h0, data);
  endtask

  task automatic check_reg(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    access(0, addr, 32'h0, data);
    if ((data & mask) !== (expected & mask)) begin
      log_error($sformatf("%s: register %h read %h, expected %h under mask %h", what, addr, data, expected, mask));
    end
  endtask

  // Completes a request whose acknowledge may come only after a reset, and checks its read data.
  task automatic finish_read(logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    bit ok;
    wait_ack(data, ok);
    drop();
    if (!ok) begin
      pending = 0;
      return;
    end
    if ((data & mask) !== (expected & mask)) begin
      log_error($sformatf("%s: register %h read %h, expected %h under mask %h", what, pending_addr, data, expected, mask));
    end
    @(negedge reg_clk);
    wait_idle();
  endtask

  // Completes a read that may return either of two values, as after a write
  // that a reset may have cut off, and hands back the value read.
  task automatic finish_read_either(logic [31:0] first, logic [31:0] second, logic [31:0] mask, string what,
                                    output logic [31:0] data);
    bit ok;
    wait_ack(data, ok);
    drop();
    if (!ok) begin
      pending = 0;
      return;
    end
    if ((data & mask) !== (first & mask) && (data & mask) !== (second & mask)) begin
      log_error($sformatf("%s: register %h read %h, neither %h nor %h under mask %h", what, pending_addr, data,
                          first, second, mask));
    end
    @(negedge reg_clk);
    wait_idle();
  endtask

  // The acknowledge must not rise while the core is in reset.
  always @(posedge reg_ack) begin
    if (monitor_on && rst_n === 1'b0) begin
      log_error("monitor: reg_ack rose while rst_n is asserted");
    end
  end

  // handshake rules, sampled where the port's flops are stable
  always @(negedge reg_clk) begin
    if (monitor_on) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        log_error($sformatf("monitor: reg_ack is %b", reg_ack));
      end
      if (ack_before === 1'b0 && reg_ack === 1'b1) begin
        ack_rises++;
        if (!pending) begin
          log_error("monitor: reg_ack rose with no request outstanding");
        end
      end
      if (ack_before === 1'b1 && reg_ack === 1'b0 && reg_req === 1'b1 && reg_rst_n === 1'b1) begin
        log_error("monitor: reg_ack fell while reg_req is high");
      end
      if (reg_rst_n === 1'b0 && reg_ack !== 1'b0) begin
        log_error("monitor: reg_ack high while reg_rst_n is asserted");
      end
      if ((reg_ack !== 1'b1 || last_write) && reg_rdata !== 32'h0) begin
        log_error($sformatf("monitor: reg_rdata is %h with no read acknowledged", reg_rdata));
      end
    end
    ack_before = reg_ack;
  end

endmodule
