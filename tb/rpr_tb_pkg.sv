`timescale 1ns/1ps

// Register map, case records and the error log of the RPR testbench
package rpr_tb_pkg;

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_LINE_LENGTH = 8'h02;
  localparam logic [7:0] ADDR_LINE_PERIOD = 8'h03;
  localparam logic [7:0] ADDR_FRAME_LINES = 8'h04;
  localparam logic [7:0] ADDR_DETECT = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;

  // bits that read back
  localparam logic [31:0] MASK_CTRL = 32'h0000_0001;
  localparam logic [31:0] MASK_LINE_LENGTH = 32'h0000_03f0;
  localparam logic [31:0] MASK_LINE_PERIOD = 32'h0000_1fff;
  localparam logic [31:0] MASK_FRAME_LINES = 32'h0000_0fff;
  localparam logic [31:0] MASK_DETECT = 32'h3f0f_0fff;
  localparam logic [31:0] MASK_STATUS = 32'h8000_000f;
  localparam logic [31:0] ALL_BITS = 32'hffff_ffff;

  // reset values
  localparam logic [31:0] RESET_CTRL = 32'h0000_0000;
  localparam logic [31:0] RESET_LINE_LENGTH = 32'h0000_0200;
  localparam logic [31:0] RESET_LINE_PERIOD = 32'd611;
  localparam logic [31:0] RESET_FRAME_LINES = 32'd1080;
  localparam logic [31:0] RESET_DETECT = 32'h1004_0080;

  // STATUS bits
  localparam logic [31:0] STATUS_STRIPE_TIMING = 32'h0000_0001;
  localparam logic [31:0] STATUS_PREV_TIMING = 32'h0000_0002;
  localparam logic [31:0] STATUS_NEXT_TIMING = 32'h0000_0004;
  localparam logic [31:0] STATUS_OVERRUN = 32'h0000_0008;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h8000_0000;

  localparam int P_CYCLES = 112;

  // one valid cycle of each stream, and one expected output cycle
  typedef struct packed {
    int          cycle;
    logic        sof;
    logic        sol;
    logic [15:0] pixel;
    logic [19:0] vector;
    logic [4:0]  phase;
  } stripe_beat_t;

  typedef struct packed {
    int          cycle;
    logic        sof;
    logic        sol;
    logic [15:0] pixel;
  } reference_beat_t;

  typedef struct packed {
    int          out_cycle;
    int          in_cycle;
    logic        sof;
    logic        sol;
    logic [15:0] pixel;
    logic [19:0] vector;
    logic        replaced;
    logic [3:0]  mask;
  } expect_beat_t;

  function automatic logic [31:0] id_value(int lags);
    return {16'h5250, lags[7:0], 8'h01};
  endfunction

  function automatic logic [31:0] detect_value(int contrast_min, int depth, int vote_min);
    logic [31:0] value;
    value = 32'h0;
    value[11:0] = contrast_min[11:0];
    value[19:16] = depth[3:0];
    value[29:24] = vote_min[5:0];
    return value;
  endfunction

  // error log
  localparam int SHOWN = 12;
  int mismatches = 0;
  int errors = 0;

  function automatic void log_mismatch(string text);
    mismatches++;
    if (mismatches <= SHOWN) begin
      $display("MISMATCH at %0.3f ns: %s", $realtime, text);
    end
    if (mismatches == SHOWN) begin
      $display("MISMATCH further mismatches are counted, not shown");
    end
  endfunction

  function automatic void log_error(string text);
    errors++;
    if (errors <= SHOWN) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
    if (errors == SHOWN) begin
      $display("ERROR further errors are counted, not shown");
    end
  endfunction

  function automatic void log_note(string text);
    $display("NOTE at %0.3f ns: %s", $realtime, text);
  endfunction

endpackage
