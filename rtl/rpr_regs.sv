// Register port and bank. A host request is captured in reg_clk flops and its
// level crosses into clk, where the bank is read or written and an acknowledge
// level is raised that crosses back; read data comes from a clk-side copy that
// only reads load. A core-ready level, low during and after a core reset, lets
// the reg_clk side count only acknowledges of requests that no core reset
// caught, and withdraw and reissue the others.
module rpr_regs #(
  parameter int LAGS = 32
) (
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        cfg_enable,
  output logic [9:0]  cfg_line_length,
  output logic [12:0] cfg_line_period,
  output logic [11:0] cfg_frame_lines,
  output logic [11:0] cfg_contrast_min,
  output logic [3:0]  cfg_depth,
  output logic [5:0]  cfg_vote_min,
  input  logic [3:0]  status_set
);

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_LINE_LENGTH = 8'h02;
  localparam logic [7:0] ADDR_LINE_PERIOD = 8'h03;
  localparam logic [7:0] ADDR_FRAME_LINES = 8'h04;
  localparam logic [7:0] ADDR_DETECT = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;

  localparam logic [31:0] ID_VALUE = {16'h5250, 8'(LAGS), 8'h01};

  // Core-ready is held low for at least this many clk cycles after a core
  // reset (about 2.6 reg_clk periods), so that the reg_clk side sees even
  // the shortest reset and sets CORE_RESET.
  localparam int READY_DELAY = 8;
  localparam logic [2:0] READY_LAST = 3'(READY_DELAY - 1);

  // reg_clk side
  logic        request_seen;
  logic        request;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [12:0] held_data;
  logic [3:0]  held_depth;
  logic [5:0]  held_vote_min;
  logic        held_core_reset;
  logic        ack_synced;
  logic        ready_synced;
  logic [1:0]  sync_filled;
  logic        core_reset_flag;
  logic        issue;
  logic        accept;
  logic        withdraw;
  logic        clear_core_reset;

  // clk side
  logic        request_synced;
  logic        acknowledge;
  logic        core_ready;
  logic [2:0]  ready_count;
  logic        access_armed;
  logic        access;
  logic        bank_write;
  logic        bank_clk;
  logic [31:0] read_value;
  logic [30:0] read_hold;
  logic [3:0]  status_clear;
  logic [3:0]  status;

  // bank
  logic        ctrl_enable;
  logic [5:0]  line_blocks;
  logic [12:0] line_period;
  logic [11:0] frame_lines;
  logic [11:0] contrast_min;
  logic [3:0]  depth;
  logic [5:0]  vote_min;

  // host request capture
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // acknowledge and core-ready from clk
  rpr_sync u_ack_sync (
    .clk  (reg_clk),
    .rst_n(port_rst_n),
    .d    (acknowledge),
    .q    (ack_synced)
  );

  rpr_sync u_ready_sync (
    .clk  (reg_clk),
    .rst_n(port_rst_n),
    .d    (core_ready),
    .q    (ready_synced)
  );

  // A new request waits until the previous acknowledge has dropped, which
  // also covers one left over from before a port reset.
  assign issue = request_seen & ~request & ~reg_ack & ~ack_synced & ready_synced;
  assign accept = request & ack_synced & ready_synced;
  assign withdraw = request & ~ready_synced;

  // handshake state
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (issue) begin
        request <= 1'b1;
      end else if (accept || withdraw) begin
        request <= 1'b0;
      end
      if (accept) begin
        reg_ack <= 1'b1;
      end else if (!request_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held request, only the write data bits that some register takes
  always_ff @(posedge reg_clk) begin
    if (issue) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_data <= reg_wdata[12:0];
      held_depth <= reg_wdata[19:16];
      held_vote_min <= reg_wdata[29:24];
      held_core_reset <= reg_wdata[31];
    end
  end

  // read data, zero unless acknowledging a read
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_rdata <= '0;
    end else if (accept && !held_write) begin
      reg_rdata <= {core_reset_flag && held_addr == ADDR_STATUS, read_hold};
    end else if (!request_seen) begin
      reg_rdata <= '0;
    end
  end

  // The synchronizers read 0 for two cycles after a port reset, which must
  // not set CORE_RESET.
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      sync_filled <= 2'b00;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  // STATUS.CORE_RESET
  assign clear_core_reset = accept & held_write & held_addr == ADDR_STATUS & held_core_reset;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      core_reset_flag <= 1'b0;
    end else if (sync_filled[1] && !ready_synced) begin
      core_reset_flag <= 1'b1;
    end else if (clear_core_reset) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Request into clk. We keep the port reset out of the clk side, where it
  // would clear flops between clk edges. It clears the request flop instead,
  // whose fall reaches clk within three clk edges. The next request waits at
  // least two reg_clk periods after the release, until the synchronized
  // core-ready that the port reset cleared is high again, so a request cut off
  // by a port reset is never taken with the held fields of the next one.
  rpr_sync u_request_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_synced)
  );

  // Core-ready rises only while no request is seen, so a request caught by
  // the reset is always withdrawn before the core takes a new one.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else begin
      if (ready_count != READY_LAST) begin
        ready_count <= ready_count + 3'd1;
      end
      if (ready_count == READY_LAST && !request_synced) begin
        core_ready <= 1'b1;
      end
    end
  end

  // One access per request. Access is an AND of flops that the core reset
  // clears, none of them inverted, so the reset can only lower it in whatever
  // order it reaches them. Otherwise a reset after a read's acknowledge could
  // reload read_hold from a bank that is being cleared.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_armed <= 1'b0;
    end else if (access) begin
      access_armed <= 1'b0;
    end else if (core_ready && !request_synced) begin
      access_armed <= 1'b1;
    end
  end

  // access and acknowledge
  assign access = request_synced & access_armed;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // read
  always_comb begin
    case (held_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'b0, ctrl_enable};
      ADDR_LINE_LENGTH: read_value = {22'b0, line_blocks, 4'b0};
      ADDR_LINE_PERIOD: read_value = {19'b0, line_period};
      ADDR_FRAME_LINES: read_value = {20'b0, frame_lines};
      ADDR_DETECT: read_value = {2'b0, vote_min, 4'b0, depth, 4'b0, contrast_min};
      ADDR_STATUS: read_value = {28'b0, status};
      default: read_value = '0;
    endcase
  end

  // No reset clears the copy, so a core reset cannot change read data that
  // is already on its way to the host.
  always_ff @(posedge clk) begin
    if (access && !held_write) begin
      read_hold <= read_value[30:0];
    end
  end

  // Bank writes. The gate is also open during reset, because a simulation
  // that starts with the reset already low sees no reset edge, and these
  // flops would otherwise keep their start values until the first write.
  assign bank_write = (access & held_write) | ~core_rst_n;

  rpr_clock_gate u_bank_gate (
    .clk    (clk),
    .enable (bank_write),
    .scan_en(scan_en),
    .gclk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_enable <= 1'b0;
      line_blocks <= 6'h20;
      line_period <= 13'd611;
      frame_lines <= 12'd1080;
      contrast_min <= 12'd128;
      depth <= 4'd4;
      vote_min <= 6'd16;
    end else begin
      if (held_addr == ADDR_CTRL) begin
        ctrl_enable <= held_data[0];
      end
      if (held_addr == ADDR_LINE_LENGTH) begin
        line_blocks <= held_data[9:4];
      end
      if (held_addr == ADDR_LINE_PERIOD) begin
        line_period <= held_data;
      end
      if (held_addr == ADDR_FRAME_LINES) begin
        frame_lines <= held_data[11:0];
      end
      if (held_addr == ADDR_DETECT) begin
        contrast_min <= held_data[11:0];
        depth <= held_depth;
        vote_min <= held_vote_min;
      end
    end
  end

  // status events win over a clear in the same cycle
  assign status_clear = (access && held_write && held_addr == ADDR_STATUS) ? held_data[3:0] : 4'b0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= 4'b0;
    end else begin
      status <= status_set | (status & ~status_clear);
    end
  end

  // configuration
  assign cfg_enable = ctrl_enable;
  assign cfg_line_length = {line_blocks, 4'b0};
  assign cfg_line_period = line_period;
  assign cfg_frame_lines = frame_lines;
  assign cfg_contrast_min = contrast_min;
  assign cfg_depth = depth;
  assign cfg_vote_min = vote_min;

endmodule
