// Alias selection of every block on the fourth line of a block row, and the block table.
//
// Each block's vector waits in a slot until its peak comes. The pair then runs
// through five stages: neighbour read, neighbour sums with the rounding
// products, choice among the candidates 0, +1, -1, +2, -2 periods (the first
// least cost wins), the chosen vector's rounded offset, and the reach check,
// and the decision is written a cycle later. The table has a bank for each
// block row modulo 3, which every line of the row fills with the vectors at the
// blocks' first columns and the decisions then join, so each line of a block
// row reads its own row's bank and the row below reads it as the upper neighbour.
module rpr_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        peak_valid,
  input  logic [4:0]  peak_block,
  input  logic [5:0]  peak_lag,
  input  logic [11:0] peak_row,
  input  logic        vec_valid,
  input  logic [4:0]  vec_block,
  input  logic [19:0] vec_vector,
  input  logic        vec_ok,
  input  logic [1:0]  vec_bank,
  input  logic        vector_valid,
  input  logic [4:0]  vector_block,
  input  logic [1:0]  vector_bank,
  input  logic [19:0] vector_value,
  input  logic        sweep_valid,
  input  logic [4:0]  sweep_block,
  input  logic [1:0]  sweep_bank,
  input  logic [9:0]  line_length,
  input  logic [11:0] frame_lines,
  input  logic [4:0]  phase,
  input  logic [4:0]  table_block,
  input  logic [1:0]  table_bank,
  output logic [19:0] table_incoming,
  output logic [19:0] table_corrected,
  output logic        table_replaced
);

  // candidate m = 0, +1, -1, +2, -2 in trial order
  localparam int CANDIDATES = 5;

  // flag of the candidate pair (i, j), i < j
  function automatic int pair_index(input int i, input int j);
    return 4 * i + j - 1 - i * (i + 1) / 2;
  endfunction

  function automatic logic [13:0] magnitude(input logic signed [14:0] value);
    return value[14] ? 14'(-value) : value[13:0];
  endfunction

  // the row offset of one reference
  function automatic logic row_fits(input logic signed [9:0] dy, input logic has_row_above,
                                    input logic signed [12:0] room_below);
    return dy >= -10'sd1 && dy <= 10'sd2 && (has_row_above || dy >= 10'sd0) && 13'(dy) <= room_below;
  endfunction

  // one of three banks' values
  function automatic logic [27:0] bank_entry(input logic [1:0] bank, input logic [27:0] entry0,
                                             input logic [27:0] entry1, input logic [27:0] entry2);
    if (bank == 2'd2) begin
      return entry2;
    end
    if (bank == 2'd1) begin
      return entry1;
    end
    return entry0;
  endfunction

  // The column offset of one reference. 16bx is even, so the chroma column
  // (dx & ~1) passes the left edge whenever the luma column does.
  function automatic logic column_fits(input logic signed [13:0] dx, input logic [4:0] block,
                                       input logic signed [10:0] block_room);
    return 15'(dx) >= -$signed({6'b000000, block, 4'b0000}) && 15'(dx) <= 15'(block_room);
  endfunction

  // Table, one bank per block row modulo 3. A row's first line clears each
  // entry's seen and decided flags as it passes, so a block reads 0 until one of
  // the row's lines holds its first column, and a decision counts only for the
  // row that made it.
  logic [19:0] entry_incoming [3][32];
  logic [31:0] entry_seen [3];
  logic [31:0] entry_decided [3];
  logic [7:0]  entry_step [3][32];
  logic [11:0] left_x;

  // Waiting vectors, one slot per block modulo 4. A row's first vector clears
  // the other slots, and a peak pairs only with its own block, so a vector or
  // peak lost on a broken line never pairs across blocks or rows.
  logic        waiting_valid [4];
  logic [4:0]  waiting_block [4];
  logic [19:0] waiting_vector [4];
  logic        waiting_ok [4];
  logic [1:0]  waiting_bank [4];
  logic [1:0]  waiting_upper [4];
  logic [1:0]  slot;
  logic        paired;
  logic [1:0]  upper_bank;
  logic [27:0] upper_entry [3];
  logic [19:0] upper_vector;
  logic [7:0]  upper_step;

  assign slot = peak_block[1:0];
  assign paired = peak_valid && waiting_valid[slot] && waiting_block[slot] == peak_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        waiting_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (vec_valid && vec_block[1:0] == 2'(i)) begin
          waiting_valid[i] <= 1'b1;
        end else if (paired && slot == 2'(i)) begin
          waiting_valid[i] <= 1'b0;
        end else if (vec_valid && vec_block == 5'd0) begin
          waiting_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (vec_valid && vec_block[1:0] == 2'(i)) begin
        waiting_block[i] <= vec_block;
        waiting_vector[i] <= vec_vector;
        waiting_ok[i] <= vec_ok;
        waiting_bank[i] <= vec_bank;
        waiting_upper[i] <= (vec_bank == 2'd0) ? 2'd2 : vec_bank - 2'd1;
      end
    end
  end

  // neighbour read
  assign upper_bank = waiting_upper[slot];

  for (genvar p = 0; p < 3; p++) begin : g_upper
    assign upper_entry[p] = {entry_seen[p][peak_block] ? entry_incoming[p][peak_block] : 20'd0,
                             entry_decided[p][peak_block] ? entry_step[p][peak_block] : 8'd0};
  end

  assign {upper_vector, upper_step} = bank_entry(upper_bank, upper_entry[0], upper_entry[1], upper_entry[2]);

  logic        pair_valid;
  logic [4:0]  pair_block;
  logic [19:0] pair_vector;
  logic        pair_ok;
  logic [5:0]  pair_lag;
  logic [11:0] pair_up_x;
  logic [11:0] pair_left_x;
  logic        pair_has_up;
  logic        pair_has_left;
  logic [9:0]  pair_block_row;
  logic [1:0]  pair_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= paired;
    end
  end

  always_ff @(posedge clk) begin
    if (paired) begin
      pair_block <= peak_block;
      pair_vector <= waiting_vector[slot];
      pair_ok <= waiting_ok[slot];
      pair_lag <= peak_lag;
      pair_up_x <= upper_vector[11:0] + {{4{upper_step[7]}}, upper_step};
      pair_left_x <= left_x;
      pair_has_up <= peak_row[11:2] != 10'd0;
      pair_has_left <= peak_block != 5'd0;
      pair_block_row <= peak_row[11:2];
      pair_bank <= waiting_bank[slot];
    end
  end

  // Neighbour sums. With neighbours a and b, |c - a| + |c - b| equals
  // max(|a - b|, |2c - a - b|), so each candidate needs one difference. A single
  // neighbour stands in for both, which doubles every cost and keeps the order.
  logic signed [12:0] incoming_x;
  logic signed [12:0] first_neighbour;
  logic signed [12:0] second_neighbour;
  logic signed [13:0] neighbour_spread;

  always_comb begin
    incoming_x = $signed({pair_vector[11], pair_vector[11:0]});
    first_neighbour = pair_has_left ? $signed({pair_left_x[11], pair_left_x})
                                    : $signed({pair_up_x[11], pair_up_x});
    second_neighbour = pair_has_up ? $signed({pair_up_x[11], pair_up_x})
                                   : $signed({pair_left_x[11], pair_left_x});
    neighbour_spread = 14'(first_neighbour) - 14'(second_neighbour);
  end

  logic               sum_valid;
  logic [4:0]         sum_block;
  logic [19:0]        sum_vector;
  logic               sum_ok;
  logic [5:0]         sum_lag;
  logic               sum_has_neighbour;
  logic               sum_has_up;
  logic [9:0]         sum_block_row;
  logic [1:0]         sum_bank;
  logic signed [13:0] sum_offset;
  logic [11:0]        sum_spread;
  logic signed [17:0] sum_phase_x;
  logic signed [13:0] sum_phase_y;
  logic [10:0]        sum_phase_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sum_block <= pair_block;
      sum_vector <= pair_vector;
      sum_ok <= pair_ok;
      sum_lag <= pair_lag;
      sum_has_neighbour <= pair_has_left || pair_has_up;
      sum_has_up <= pair_has_up;
      sum_block_row <= pair_block_row;
      sum_bank <= pair_bank;
      sum_offset <= (14'(incoming_x) - 14'(first_neighbour)) + (14'(incoming_x) - 14'(second_neighbour));
      sum_spread <= neighbour_spread[13] ? 12'(-neighbour_spread) : neighbour_spread[11:0];
      sum_phase_x <= $signed({1'b0, phase}) * $signed(pair_vector[11:0]) + 18'sd15;
      sum_phase_y <= $signed({1'b0, phase}) * $signed(pair_vector[19:12]) + 14'sd15;
      sum_phase_lag <= {1'b0, phase} * {4'd0, pair_lag};
    end
  end

  // Choice. Candidates outside -2048..2047 are kept: all five lie within 80 of
  // vx, so when one leaves the range none can pass the column reach
  // (|cx| <= L - 16) and the block keeps v whichever of them wins.
  logic signed [14:0] lag_twice;
  logic signed [14:0] centre [CANDIDATES];
  logic [13:0]        distance [CANDIDATES];
  logic [9:0]         undercut;
  logic [CANDIDATES-1:0] wins;
  logic signed [8:0]  round_y;
  logic signed [9:0]  dy_previous;
  logic signed [9:0]  dy_next;
  logic signed [12:0] room_below;

  always_comb begin
    lag_twice = $signed({8'd0, sum_lag, 1'b0});
    centre[0] = 15'(sum_offset);
    centre[1] = 15'(sum_offset) + lag_twice;
    centre[2] = 15'(sum_offset) - lag_twice;
    centre[3] = 15'(sum_offset) + (lag_twice <<< 1);
    centre[4] = 15'(sum_offset) - (lag_twice <<< 1);
    for (int m = 0; m < CANDIDATES; m++) begin
      distance[m] = magnitude(centre[m]);
    end

    // a flag is set where the later candidate of the pair costs less
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j > i) begin
          undercut[pair_index(i, j)] = sum_has_neighbour && distance[j] < distance[i]
                                       && {2'b00, sum_spread} < distance[i];
        end
      end
    end

    for (int m = 0; m < CANDIDATES; m++) begin
      wins[m] = 1'b1;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (i < m && !undercut[pair_index(i, m)]) begin
          wins[m] = 1'b0;
        end
        if (i > m && undercut[pair_index(m, i)]) begin
          wins[m] = 1'b0;
        end
      end
    end

    round_y = sum_phase_y[13:5];
    dy_previous = -10'(round_y);
    dy_next = $signed({sum_vector[19], sum_vector[19:12]}) - 10'(round_y);
    room_below = $signed({1'b0, frame_lines}) - $signed({1'b0, sum_block_row, 2'b00}) - 13'sd4;
  end

  logic               choice_valid;
  logic [4:0]         choice_block;
  logic [1:0]         choice_bank;
  logic [19:0]        choice_vector;
  logic               choice_ok;
  logic [5:0]         choice_lag;
  logic               choice_alias;
  logic               choice_negative;
  logic               choice_double;
  logic               choice_rows_fit;
  logic signed [17:0] choice_phase_x;
  logic [10:0]        choice_phase_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      choice_block <= sum_block;
      choice_bank <= sum_bank;
      choice_vector <= sum_vector;
      choice_ok <= sum_ok;
      choice_lag <= sum_lag;
      choice_alias <= !wins[0];
      choice_negative <= wins[2] || wins[4];
      choice_double <= wins[3] || wins[4];
      choice_rows_fit <= row_fits(dy_previous, sum_has_up, room_below)
                         && row_fits(dy_next, sum_has_up, room_below);
      choice_phase_x <= sum_phase_x;
      choice_phase_lag <= sum_phase_lag;
    end
  end

  // chosen vector and its rounded offset
  logic signed [12:0] step_x;
  logic signed [17:0] step_phase;
  logic signed [17:0] phase_chosen;

  always_comb begin
    step_x = $signed({7'd0, choice_lag});
    step_phase = $signed({7'd0, choice_phase_lag});
    if (choice_double) begin
      step_x = step_x <<< 1;
      step_phase = step_phase <<< 1;
    end
    if (choice_negative) begin
      step_x = -step_x;
      step_phase = -step_phase;
    end
    if (!choice_alias) begin
      step_x = 13'sd0;
      step_phase = 18'sd0;
    end
    phase_chosen = choice_phase_x + step_phase;
  end

  logic               reach_valid;
  logic [4:0]         reach_block;
  logic [1:0]         reach_bank;
  logic [19:0]        reach_vector;
  logic               reach_wanted;
  logic signed [12:0] reach_x;
  logic [7:0]         reach_step;
  logic signed [12:0] reach_round;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_valid <= 1'b0;
    end else begin
      reach_valid <= choice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      reach_block <= choice_block;
      reach_bank <= choice_bank;
      reach_vector <= choice_vector;
      reach_wanted <= choice_ok && choice_alias && choice_rows_fit;
      reach_x <= $signed({choice_vector[11], choice_vector[11:0]}) + step_x;
      reach_step <= 8'(step_x);
      reach_round <= phase_chosen[17:5];
    end
  end

  // column reach and the corrected vector
  logic signed [13:0] dx_previous;
  logic signed [13:0] dx_next;
  logic signed [10:0] block_room;
  logic               replace;
  logic [11:0]        corrected_x;

  always_comb begin
    dx_previous = -14'(reach_round);
    dx_next = 14'(reach_x) - 14'(reach_round);
    block_room = $signed({1'b0, line_length}) - 11'sd16 - $signed({2'b00, reach_block, 4'b0000});
    replace = reach_wanted
              && column_fits(dx_previous, reach_block, block_room)
              && column_fits(dx_next, reach_block, block_room);
    corrected_x = replace ? reach_x[11:0] : reach_vector[11:0];
  end

  always_ff @(posedge clk) begin
    if (reach_valid) begin
      left_x <= corrected_x;
    end
  end

  // The decision is written a cycle later, so that the reach check drives no table entries. It is
  // the chosen alias's step from v, within 80 either way, and 0 where the block is not replaced.
  logic        write_valid;
  logic [4:0]  write_block;
  logic [1:0]  write_bank;
  logic [7:0]  write_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= reach_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reach_valid) begin
      write_block <= reach_block;
      write_bank <= reach_bank;
      write_step <= replace ? reach_step : 8'd0;
    end
  end

  // Table writes. Every entry has one gated clock for the vector that the lines
  // bring and one for the decision. Their flops need no reset, since the seen
  // and decided flags stand for them until they are written.
  for (genvar p = 0; p < 3; p++) begin : g_bank
    for (genvar i = 0; i < 32; i++) begin : g_entry
      logic        vector_clk;
      logic        decision_clk;
      logic [19:0] incoming;
      logic [7:0]  step;

      rpr_clock_gate u_vector_gate (
        .clk    (clk),
        .enable (vector_valid && vector_bank == 2'(p) && vector_block == 5'(i)),
        .scan_en(scan_en),
        .gclk   (vector_clk)
      );

      rpr_clock_gate u_decision_gate (
        .clk    (clk),
        .enable (write_valid && write_bank == 2'(p) && write_block == 5'(i)),
        .scan_en(scan_en),
        .gclk   (decision_clk)
      );

      always_ff @(posedge vector_clk) begin
        incoming <= vector_value;
      end

      always_ff @(posedge decision_clk) begin
        step <= write_step;
      end

      assign entry_incoming[p][i] = incoming;
      assign entry_step[p][i] = step;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_seen[p] <= '0;
        entry_decided[p] <= '0;
      end else begin
        for (int i = 0; i < 32; i++) begin
          if (sweep_valid && sweep_bank == 2'(p) && sweep_block == 5'(i)) begin
            entry_seen[p][i] <= 1'b0;
            entry_decided[p][i] <= 1'b0;
          end
          if (vector_valid && vector_bank == 2'(p) && vector_block == 5'(i)) begin
            entry_seen[p][i] <= 1'b1;
          end
          if (write_valid && write_bank == 2'(p) && write_block == 5'(i)) begin
            entry_decided[p][i] <= 1'b1;
          end
        end
      end
    end
  end

  // table read port
  logic [27:0] read_entry [3];
  logic [19:0] read_vector;
  logic [7:0]  read_step;

  for (genvar p = 0; p < 3; p++) begin : g_read
    assign read_entry[p] = {entry_seen[p][table_block] ? entry_incoming[p][table_block] : 20'd0,
                            entry_decided[p][table_block] ? entry_step[p][table_block] : 8'd0};
  end

  assign {read_vector, read_step} = bank_entry(table_bank, read_entry[0], read_entry[1], read_entry[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_incoming <= 20'd0;
      table_corrected <= 20'd0;
      table_replaced <= 1'b0;
    end else begin
      table_incoming <= read_vector;
      table_corrected <= {read_vector[19:12], read_vector[11:0] + {{4{read_step[7]}}, read_step}};
      table_replaced <= read_step != 8'd0;
    end
  end

endmodule
