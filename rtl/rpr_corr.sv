// Luma period detector. For every pixel we keep a running sum of absolute differences for each lag 1 to
// LAGS over a 16-pixel window, each lag's sample pair centred on the window, fed from one luma shift
// register that is cleared as a line takes over the array, so that columns outside the line count as luma 0.
// The peak search then takes the contrast maximum over the lags whose window lies inside the line, its
// threshold (C * DEPTH) >> 4 and the smallest deep local minimum, gated by CONTRAST_MIN.
// The period of column x leaves CORR_LATENCY = 13 + ceil(LAGS / 2) cycles after the cycle that brought
// its luma (33 at LAGS 40). A line that starts while the last one's look-ahead still runs waits, with its
// luma taken as 0, until the last one's final column has its sums, and its periods then follow the last
// one's in column order.
module rpr_corr #(
  parameter int LAGS = 32,
  parameter int TAG_WIDTH = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_sol,
  input  logic [7:0]           in_luma,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [9:0]           line_length,
  input  logic [11:0]          contrast_min,
  input  logic [3:0]           depth,
  output logic                 out_valid,
  output logic [8:0]           out_column,
  output logic [5:0]           out_period,
  output logic                 out_last,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int HALF = (LAGS + 1) / 2;
  localparam int LEAD = 7 + HALF;
  localparam int TAPS = LAGS + 17;
  localparam int CORR_LATENCY = LEAD + 6;
  localparam int FIRST_OUT_STEP = CORR_LATENCY - 1;
  localparam int OCTETS = (LAGS + 7) / 8;

  // line sequencing
  // Two lines can be in flight. The older one's periods are leaving, and it owns the array until its last
  // column has had its sums. A newer line that starts before then feeds zeros, so that the older one sees
  // luma 0 past its cut, and takes over the array (launch) in the cycle of the older one's last sum. Its own
  // columns up to then count as luma 0 for its periods, which changes no decision: a line that early breaks
  // the timing rule, so its block row passes unchanged, and frames never overlap. A start that finds two
  // lines in flight is left out of the array and gets no periods, and the newer line's columns run on as
  // luma 0 up to the next line that is taken, or to L - 1.
  logic                 start;
  logic                 take_older;
  logic                 take_newer;
  logic                 feeding;
  logic                 older_active;
  logic [9:0]           older_step;
  logic [TAG_WIDTH-1:0] older_tag;
  logic                 older_ending;
  logic                 older_done;
  logic                 newer_active;
  logic                 newer_launched;
  logic                 newer_waiting;
  logic [9:0]           newer_step;
  logic [TAG_WIDTH-1:0] newer_tag;
  logic                 handover;
  logic                 move_up;
  logic                 start_delayed;
  logic                 launch_newer;
  logic                 launch;
  logic                 clear_sums;
  logic                 emit;
  logic                 emit_last;
  logic                 array_clk;

  // The older line's columns end at L - 1, or where the newer line's column 0 follows them.
  assign start = in_valid & in_sol;
  assign emit = older_active & (older_step >= 10'(FIRST_OUT_STEP));
  assign older_done = older_active & (older_step == line_length + 10'(FIRST_OUT_STEP - 1));
  assign handover = newer_active & (newer_step == 10'(FIRST_OUT_STEP - 1));
  assign emit_last = older_done | handover;
  assign move_up = newer_active & emit_last;
  assign take_older = start & (~older_active | (older_done & ~newer_active));
  assign take_newer = start & ~take_older & ~newer_active;
  assign newer_waiting = newer_active & ~newer_launched;

  // from the cycle before the older line's last sum on
  assign older_ending = (older_step >= line_length + 10'(LEAD)) | (newer_active & (newer_step >= 10'(LEAD)));
  assign launch = start_delayed | launch_newer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      launch_newer <= 1'b0;
      clear_sums <= 1'b0;
      feeding <= 1'b0;
      older_active <= 1'b0;
      older_step <= '0;
      newer_active <= 1'b0;
      newer_launched <= 1'b0;
      newer_step <= '0;
    end else begin
      start_delayed <= take_older;
      launch_newer <= (take_newer | (newer_waiting & ~launch_newer)) & older_ending;
      clear_sums <= launch;
      if (start) begin
        feeding <= take_older | take_newer;
      end

      // The newer line moves up as the older one's last column leaves.
      if (take_older) begin
        older_active <= 1'b1;
        older_step <= 10'd1;
      end else if (move_up) begin
        older_step <= newer_step + 10'd1;
      end else if (older_active) begin
        older_active <= !older_done;
        older_step <= older_step + 10'd1;
      end

      if (take_newer) begin
        newer_active <= 1'b1;
        newer_launched <= 1'b0;
        newer_step <= 10'd1;
      end else if (move_up) begin
        newer_active <= 1'b0;
      end else if (newer_active) begin
        newer_launched <= newer_launched | launch_newer;
        newer_step <= newer_step + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_older) begin
      older_tag <= in_tag;
    end else if (move_up) begin
      older_tag <= newer_tag;
    end
    if (take_newer) begin
      newer_tag <= in_tag;
    end
  end

  rpr_clock_gate u_array_gate (
    .clk    (clk),
    .enable (older_active | newer_active),
    .scan_en(scan_en),
    .gclk   (array_clk)
  );

  // luma input
  // A short line feeds zeros from its first missing column on, as does a line that waits.
  logic [7:0] sample;
  logic       sample_taken;

  assign sample_taken = start ? (take_older | (take_newer & older_ending))
                              : (feeding & ~(newer_waiting & ~older_ending));

  always_ff @(posedge clk) begin
    sample <= (in_valid & sample_taken) ? in_luma : 8'd0;
  end

  // luma shift register
  // Cleared as a line's first taken column enters, so that it sees luma 0 to its left. The sums restart
  // one cycle later, from differences of the cleared taps.
  logic [7:0] taps [TAPS];

  always_ff @(posedge array_clk) begin
    taps[0] <= sample;
    for (int p = 1; p < TAPS; p++) begin
      taps[p] <= launch ? 8'd0 : taps[p-1];
    end
  end

  // running sums
  // Tap 0 holds column x + LEAD while the sums move from x - 1 to x. Each lag takes the difference
  // entering its window and the one leaving it, 16 taps further on.
  logic [11:0] sums [1:LAGS];

  for (genvar k = 1; k <= LAGS; k++) begin : lag
    localparam int NEAR = HALF - (k + 1) / 2;

    logic [8:0]  enter_difference;
    logic [8:0]  leave_difference;
    logic        enter_sign;
    logic        leave_sign;
    logic [7:0]  enter_ones;
    logic [7:0]  leave_inverse;
    logic [11:0] base;
    logic [11:0] sum;

    assign enter_difference = {1'b0, taps[NEAR]} - {1'b0, taps[NEAR+k]};
    assign leave_difference = {1'b0, taps[NEAR+16]} - {1'b0, taps[NEAR+k+16]};
    assign enter_sign = enter_difference[8];
    assign leave_sign = leave_difference[8];

    // |enter| is added as its ones' complement form plus the sign as a carry, and -|leave| as the
    // inverse of that plus the inverted sign, so the sum needs no separate increments.
    assign enter_ones = enter_difference[7:0] ^ {8{enter_sign}};
    assign leave_inverse = leave_difference[7:0] ^ {8{~leave_sign}};
    assign base = clear_sums ? 12'd0 : sum;

    always_ff @(posedge array_clk) begin
      sum <= base + {4'h0, enter_ones} + {4'hf, leave_inverse} + {11'd0, enter_sign} + {11'd0, ~leave_sign};
    end

    assign sums[k] = sum;
  end

  // valid lags
  // Computed a cycle ahead for the column that the sums will hold next. Column and reaches are two's
  // complement, so bit 12 is the sign.
  logic [9:0]  array_step;
  logic [11:0] next_column;
  logic [11:0] right_room;
  logic [12:0] left_reach;
  logic [12:0] right_reach;
  logic [5:0]  left_lags;
  logic [5:0]  right_lags;
  logic [5:0]  valid_lags;

  assign array_step = (newer_active & newer_launched) ? newer_step : older_step;
  assign next_column = 12'(array_step) - 12'(LEAD + 2);
  assign right_room = 12'(line_length) - 12'd8 - next_column;
  assign left_reach = {next_column, 1'b0} - 13'd15;
  assign right_reach = {right_room, 1'b0};

  always_comb begin
    if (left_reach[12]) begin
      left_lags = 6'd0;
    end else if (left_reach[11:0] > 12'(LAGS)) begin
      left_lags = 6'(LAGS);
    end else begin
      left_lags = left_reach[5:0];
    end
    if (right_reach[12]) begin
      right_lags = 6'd0;
    end else if (right_reach[11:0] > 12'(LAGS)) begin
      right_lags = 6'(LAGS);
    end else begin
      right_lags = right_reach[5:0];
    end
  end

  always_ff @(posedge array_clk) begin
    valid_lags <= (left_lags < right_lags) ? left_lags : right_lags;
  end

  // contrast, levels 1 to 3
  // Valid lags are a prefix, so a node whose right half has any valid lag has an all-valid left half.
  logic [11:0] lag_work [LAGS];
  logic        lag_valid [LAGS];
  logic [11:0] octet_max [OCTETS];
  logic        octet_valid [OCTETS];
  logic [11:0] sums_first [1:LAGS];
  logic [5:0]  valid_lags_first;

  always_comb begin
    for (int i = 0; i < LAGS; i++) begin
      lag_work[i] = sums[i+1];
      lag_valid[i] = valid_lags > 6'(i);
    end
    for (int span = 1; span < 8; span = span * 2) begin
      for (int i = 0; i + span < LAGS; i = i + 2 * span) begin
        if (lag_valid[i+span] && lag_work[i+span] > lag_work[i]) begin
          lag_work[i] = lag_work[i+span];
        end
      end
    end
  end

  always_ff @(posedge array_clk) begin
    for (int j = 0; j < OCTETS; j++) begin
      octet_max[j] <= lag_work[8*j];
      octet_valid[j] <= lag_valid[8*j];
    end
    for (int k = 1; k <= LAGS; k++) begin
      sums_first[k] <= sums[k];
    end
    valid_lags_first <= valid_lags;
  end

  // contrast and threshold
  // Scaling by DEPTH keeps the order, so each octet's threshold rides along with its maximum.
  logic [11:0] octet_work [OCTETS];
  logic [15:0] octet_scaled [OCTETS];
  logic [11:0] threshold_work [OCTETS];
  logic [11:0] contrast;
  logic [11:0] threshold;
  logic [11:0] sums_second [1:LAGS];
  logic [5:0]  valid_lags_second;

  always_comb begin
    for (int j = 0; j < OCTETS; j++) begin
      octet_work[j] = octet_max[j];
      octet_scaled[j] = octet_max[j] * depth;
      threshold_work[j] = octet_scaled[j][15:4];
    end
    for (int span = 1; span < OCTETS; span = span * 2) begin
      for (int j = 0; j + span < OCTETS; j = j + 2 * span) begin
        if (octet_valid[j+span] && octet_work[j+span] > octet_work[j]) begin
          octet_work[j] = octet_work[j+span];
          threshold_work[j] = threshold_work[j+span];
        end
      end
    end
  end

  always_ff @(posedge array_clk) begin
    contrast <= octet_work[0];
    threshold <= threshold_work[0];
    for (int k = 1; k <= LAGS; k++) begin
      sums_second[k] <= sums_first[k];
    end
    valid_lags_second <= valid_lags_first;
  end

  // deep candidates
  // The search runs over all lags and the winner is checked against the valid range afterwards. A
  // candidate below the limit depends on valid lags alone, so this picks the same lag.
  logic        falling [2:LAGS];
  logic [5:0]  first_deep;
  logic        found;
  logic [5:0]  period;

  always_comb begin
    for (int k = 2; k <= LAGS; k++) begin
      falling[k] = sums_second[k] < sums_second[k-1];
    end
    first_deep = 6'd0;
    for (int k = LAGS - 1; k >= 2; k--) begin
      if (falling[k] && !falling[k+1] && sums_second[k] <= threshold) begin
        first_deep = 6'(k);
      end
    end
  end

  assign found = first_deep != 6'd0 && first_deep < valid_lags_second;
  assign period = (found && contrast >= contrast_min) ? first_deep : 6'd0;

  // output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_column <= '0;
      out_period <= '0;
      out_last <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= emit;
      out_column <= emit ? 9'(older_step - 10'(FIRST_OUT_STEP)) : 9'd0;
      out_period <= emit ? period : 6'd0;
      out_last <= emit_last;
      out_tag <= emit ? older_tag : '0;
    end
  end

endmodule
