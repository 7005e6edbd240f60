// Input side of the block. We register the three west streams, copy the configuration at every
// stripe sof, count rows and columns, and check each stripe line against the period T and the
// length L of its frame. Accepted stripe pixels go to the correlation array and the stripe delay,
// every line hands the selector the vector at each block's first column that it holds, and the 4th
// line of each block row gives the selector one entry per block at a fixed time.
// Reference rows are written to the strips only inside their window, and each window leaves a good
// bit for its slot when it closes.
module rpr_line_timing (
  input  logic        clk,
  input  logic        rst_n,

  // register bank
  input  logic        cfg_enable,
  input  logic [9:0]  cfg_line_length,
  input  logic [12:0] cfg_line_period,
  input  logic [11:0] cfg_frame_lines,
  input  logic [11:0] cfg_contrast_min,
  input  logic [3:0]  cfg_depth,
  input  logic [5:0]  cfg_vote_min,
  output logic [3:0]  status_set,

  // west streams
  input  logic        stripe_valid,
  input  logic        stripe_sof,
  input  logic        stripe_sol,
  input  logic [15:0] stripe_pixel,
  input  logic [19:0] stripe_vector,
  input  logic [4:0]  stripe_phase,
  input  logic        prev_valid,
  input  logic        prev_sof,
  input  logic        prev_sol,
  input  logic [15:0] prev_pixel,
  input  logic        next_valid,
  input  logic        next_sof,
  input  logic        next_sol,
  input  logic [15:0] next_pixel,

  // frame settings
  output logic [9:0]  line_length,
  output logic [11:0] frame_lines,
  output logic [11:0] contrast_min,
  output logic [3:0]  depth,
  output logic [5:0]  vote_min,
  output logic [4:0]  phase,
  output logic [14:0] line_delay,

  // correlation input
  output logic        corr_valid,
  output logic        corr_sol,
  output logic [7:0]  corr_luma,
  output logic [11:0] corr_tag,

  // block vectors and entries for the selector
  output logic        vector_valid,
  output logic [4:0]  vector_block,
  output logic [1:0]  vector_bank,
  output logic [19:0] vector_value,
  output logic        sweep_valid,
  output logic [4:0]  sweep_block,
  output logic [1:0]  sweep_bank,
  output logic        vec_valid,
  output logic [4:0]  vec_block,
  output logic [19:0] vec_vector,
  output logic        vec_ok,
  output logic [1:0]  vec_bank,

  // line starts for the output queue
  output logic        start_valid,
  output logic [11:0] start_row,
  output logic [2:0]  start_slot,
  output logic [1:0]  start_bank,
  output logic        start_sof,
  input  logic [7:0]  slot_waiting,
  input  logic        output_live,
  input  logic [2:0]  output_slot,
  input  logic [1:0]  output_quad,

  // memory write streams, one pixel a cycle
  output logic        stripe_wr_valid,
  output logic [2:0]  stripe_wr_slot,
  output logic [8:0]  stripe_wr_column,
  output logic [15:0] stripe_wr_pixel,
  output logic        prev_wr_valid,
  output logic [2:0]  prev_wr_slot,
  output logic [8:0]  prev_wr_column,
  output logic [15:0] prev_wr_pixel,
  output logic        next_wr_valid,
  output logic [2:0]  next_wr_slot,
  output logic [8:0]  next_wr_column,
  output logic [15:0] next_wr_pixel,

  // reference rows that arrived whole inside their window, by slot
  output logic [7:0]  prev_good,
  output logic [7:0]  next_good
);

  localparam logic [14:0] LATENCY_EXCESS = 15'd112;

  // port registers
  logic        stripe_valid_q;
  logic        stripe_sof_q;
  logic        stripe_sol_q;
  logic [15:0] stripe_pixel_q;
  logic [19:0] stripe_vector_q;
  logic        prev_valid_q;
  logic        prev_sof_q;
  logic        prev_sol_q;
  logic [15:0] prev_pixel_q;
  logic        next_valid_q;
  logic        next_sof_q;
  logic        next_sol_q;
  logic [15:0] next_pixel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_valid_q <= 1'b0;
      prev_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      stripe_valid_q <= stripe_valid;
      prev_valid_q <= prev_valid;
      next_valid_q <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    stripe_sof_q <= stripe_sof;
    stripe_sol_q <= stripe_sol;
    stripe_pixel_q <= stripe_pixel;
    stripe_vector_q <= stripe_vector;
    prev_sof_q <= prev_sof;
    prev_sol_q <= prev_sol;
    prev_pixel_q <= prev_pixel;
    next_sof_q <= next_sof;
    next_sol_q <= next_sol;
    next_pixel_q <= next_pixel;
  end

  // configuration copy
  // The copy is taken straight from the pins in the cycle of the sof, so the frame's values are in
  // place when its first pixel leaves the port register, where the correlation array samples them.
  logic        port_frame_start;
  logic        accepted;
  logic [12:0] line_period;

  assign port_frame_start = stripe_valid & stripe_sol & stripe_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      line_length <= '0;
      line_period <= '0;
      frame_lines <= '0;
      contrast_min <= '0;
      depth <= '0;
      vote_min <= '0;
      phase <= '0;
      line_delay <= '0;
    end else if (port_frame_start) begin
      accepted <= cfg_enable;
      line_length <= cfg_line_length;
      line_period <= cfg_line_period;
      frame_lines <= cfg_frame_lines;
      contrast_min <= cfg_contrast_min;
      depth <= cfg_depth;
      vote_min <= cfg_vote_min;
      phase <= stripe_phase;
      line_delay <= {cfg_line_period, 1'b0} + {2'b00, cfg_line_period} + LATENCY_EXCESS;
    end
  end

  // stripe line events
  logic        line_active;
  logic [8:0]  column;
  logic [11:0] row;
  logic [2:0]  row_slot;
  logic [1:0]  row_bank;
  logic [2:0]  last_slot;
  logic [13:0] since_sol;
  logic        row_broken;
  logic [8:0]  last_column;
  logic        sol_seen;
  logic        new_line;
  logic [11:0] new_row;
  logic [2:0]  new_slot;
  logic [1:0]  new_bank;
  logic        off_time;
  logic        pixel_seen;
  logic        line_done;
  logic        cut_short;
  logic        valid_dropped;
  logic        short_line;
  logic        row_broken_next;

  assign last_column = 9'(line_length - 10'd1);
  assign sol_seen = stripe_valid_q & stripe_sol_q;
  assign new_line = sol_seen & accepted;
  assign new_row = stripe_sof_q ? 12'd0 : row + 12'd1;
  assign new_slot = (stripe_sof_q || row_slot == last_slot) ? 3'd0 : row_slot + 3'd1;
  assign off_time = new_line & ~stripe_sof_q & (since_sol != {1'b0, line_period});
  assign pixel_seen = stripe_valid_q & ~stripe_sol_q & line_active;
  assign line_done = pixel_seen & (column == last_column);
  assign cut_short = sol_seen & line_active;
  assign valid_dropped = ~stripe_valid_q & line_active;
  assign short_line = cut_short | valid_dropped;

  // The slots share each stream's 3,072 pixels, so short lines get more of them.
  always_comb begin
    if (line_length <= 10'd384) begin
      last_slot = 3'd7;
    end else if (line_length <= 10'd432) begin
      last_slot = 3'd6;
    end else begin
      last_slot = 3'd5;
    end
  end

  // table bank by block row modulo 3
  always_comb begin
    if (stripe_sof_q) begin
      new_bank = 2'd0;
    end else if (new_row[1:0] != 2'd0) begin
      new_bank = row_bank;
    end else begin
      new_bank = (row_bank == 2'd2) ? 2'd0 : row_bank + 2'd1;
    end
  end

  // A block row is broken by a timing breach on any of its lines or a short line among its first
  // three. The flag starts again with each row's first line, whose own breach it takes.
  always_comb begin
    row_broken_next = row_broken;
    if (new_line && new_row[1:0] == 2'd0) begin
      row_broken_next = off_time;
    end else begin
      if (short_line && row[1:0] != 2'd3) begin
        row_broken_next = 1'b1;
      end
      if (off_time) begin
        row_broken_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      column <= '0;
      row <= '0;
      row_slot <= '0;
      row_bank <= '0;
      since_sol <= '0;
      row_broken <= 1'b0;
    end else begin
      row_broken <= row_broken_next;

      if (new_line) begin
        line_active <= 1'b1;
        column <= 9'd1;
        row <= new_row;
        row_slot <= new_slot;
        row_bank <= new_bank;
      end else if (line_done || short_line) begin
        line_active <= 1'b0;
      end else if (pixel_seen) begin
        column <= column + 9'd1;
      end

      // cycles since the last accepted sol, held at the top so it never wraps onto T
      if (new_line) begin
        since_sol <= 14'd1;
      end else if (since_sol != '1) begin
        since_sol <= since_sol + 14'd1;
      end
    end
  end

  // slot checks
  // A line is stored only where the lines of its own slot and of the next one have begun to
  // leave, so that the output reads each stripe word before the new line writes it, and no more
  // than seven lines wait. A line not stored never leaves. A row's references are written only
  // where a line of rows n-2 to n+1 can still be replaced. They overwrite row n-N, which the lines
  // of the slots from two before to the next one read at any column, so they are kept out while
  // such a line leaves with replacement. A line of the next slot that can still be replaced and
  // still waits loses its row above. Either loss sets OVERRUN.
  logic [2:0]  after_slot;
  logic [2:0]  before_slot;
  logic [2:0]  early_slot;
  logic [3:0]  row_clean;
  logic [1:0]  current_block;
  logic [3:0]  reader_row;
  logic        slot_free;
  logic        rows_wanted;
  logic        old_row_read;
  logic        reader_waits;
  logic        references_free;
  logic        line_stored;
  logic        window_stored;
  logic        window_store_next;

  assign after_slot = (new_slot == last_slot) ? 3'd0 : new_slot + 3'd1;
  assign before_slot = (new_slot == 3'd0) ? last_slot : new_slot - 3'd1;
  assign early_slot = (before_slot == 3'd0) ? last_slot : before_slot - 3'd1;
  assign slot_free = ~slot_waiting[new_slot] & ~slot_waiting[after_slot];

  // whether each of the last four block rows is still clean, by block row modulo 4
  assign current_block = new_line ? new_row[3:2] : row[3:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_clean <= '0;
    end else begin
      row_clean[current_block] <= ~row_broken_next;
    end
  end

  assign rows_wanted = (new_row[1:0] == 2'd3) | ~row_broken_next |
                       ((new_row[1:0] <= 2'd1) & (new_row[11:2] != 10'd0) & row_clean[new_row[3:2] - 2'd1]);

  assign old_row_read = output_live & row_clean[output_quad] &
                        ((output_slot == early_slot) | (output_slot == before_slot) |
                         (output_slot == new_slot) | (output_slot == after_slot));
  assign reader_row = new_row[3:0] - {1'b0, last_slot};
  assign reader_waits = slot_waiting[after_slot] & row_clean[reader_row[3:2]];

  assign references_free = slot_free & rows_wanted & ~old_row_read;
  assign window_store_next = new_line ? references_free : window_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_stored <= 1'b0;
      window_stored <= 1'b0;
    end else if (new_line) begin
      line_stored <= slot_free;
      window_stored <= references_free;
    end
  end

  // correlation input
  assign corr_valid = new_line | pixel_seen;
  assign corr_sol = new_line;
  assign corr_luma = stripe_pixel_q[7:0];
  assign corr_tag = new_row;

  // block vectors
  // Each block row's vectors go to its table bank. Only cycles with valid carry a
  // vector, so a block whose first column is missing from a line keeps the one of the last line
  // that held it.
  logic column_first;

  assign column_first = new_line | (pixel_seen & (column[3:0] == 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= column_first & (new_line ? slot_free : line_stored);
    end
  end

  always_ff @(posedge clk) begin
    vector_block <= new_line ? 5'd0 : column[8:4];
    vector_bank <= new_line ? new_bank : row_bank;
    vector_value <= stripe_vector_q;
  end

  // The row's first stored line starts each block's entry afresh as it passes the block's first
  // column, in step with its vector, and not all at its sol. The bank is the one that the row
  // three above used, and the last line of the row two above may still read those entries
  // further on as its upper neighbours. A lost line writes nothing into the table, so a row whose
  // lines are all lost leaves the entries of the row three above in its bank. A cycle count runs
  // on past a break, so every block is reached.
  logic       row_start;
  logic       sweep_due;
  logic       sweep_due_next;
  logic       sweep_active;
  logic [8:0] sweep_count;
  logic       sweeping;
  logic [8:0] sweep_now;

  assign sweep_due_next = (new_line && new_row[1:0] == 2'd0) ? 1'b1 : sweep_due;
  assign row_start = new_line & slot_free & sweep_due_next;
  assign sweeping = row_start | sweep_active;
  assign sweep_now = row_start ? 9'd0 : sweep_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_due <= 1'b0;
      sweep_active <= 1'b0;
      sweep_count <= '0;
      sweep_valid <= 1'b0;
      sweep_block <= '0;
      sweep_bank <= '0;
    end else begin
      sweep_due <= sweep_due_next & ~row_start;
      sweep_active <= sweeping & (sweep_now != last_column);
      if (sweeping) begin
        sweep_count <= sweep_now + 9'd1;
      end
      sweep_valid <= sweeping & (sweep_now[3:0] == 4'd0);
      sweep_block <= sweep_now[8:4];
      if (row_start) begin
        sweep_bank <= new_bank;
      end
    end
  end

  // selector entries from the 4th line
  // Entries run off a cycle count from the 4th line's sol, so every block gets one even when the
  // line breaks. The entry of block bx leaves 16 * bx + 17 cycles after that sol stood on the pins,
  // two cycles after the block's last column. A block is good only if all 16 of its columns came
  // in on that line.
  logic       vector_active;
  logic [8:0] vector_count;
  logic       vector_live;
  logic       vector_row_ok;
  logic       vector_row_stored;
  logic [1:0] vector_row_bank;
  logic       block_ok;
  logic [19:0] block_vector;
  logic       fourth_start;
  logic       counting;
  logic [8:0] count_now;
  logic       column_in;

  assign fourth_start = new_line & (new_row[1:0] == 2'd3);
  assign counting = fourth_start | vector_active;
  assign count_now = fourth_start ? 9'd0 : vector_count;
  assign column_in = fourth_start | (vector_live & pixel_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_active <= 1'b0;
      vector_count <= '0;
      vector_live <= 1'b0;
      vector_row_ok <= 1'b0;
      vector_row_stored <= 1'b0;
      vector_row_bank <= '0;
      block_ok <= 1'b0;
      vec_valid <= 1'b0;
      vec_block <= '0;
      vec_ok <= 1'b0;
    end else begin
      vector_active <= counting & (count_now != last_column);
      if (counting) begin
        vector_count <= count_now + 9'd1;
      end

      if (fourth_start) begin
        vector_live <= 1'b1;
        vector_row_ok <= ~row_broken_next;
        vector_row_stored <= ~(sweep_due_next & ~row_start);
        vector_row_bank <= new_bank;
      end else if (sol_seen || line_done || valid_dropped) begin
        vector_live <= 1'b0;
      end

      if (count_now[3:0] == 4'd0) begin
        block_ok <= column_in;
      end else begin
        block_ok <= block_ok & column_in;
      end

      vec_valid <= counting & (count_now[3:0] == 4'd15) & vector_row_stored;
      vec_block <= count_now[8:4];
      vec_ok <= vector_row_ok & block_ok & column_in;
    end
  end

  // Only a block whose first column is on the 4th line can be replaced, so only its entry needs
  // the vector, which it takes from that column. The others pass unchanged with the vector that
  // their row's bank holds.
  always_ff @(posedge clk) begin
    if (column_in && count_now[3:0] == 4'd0) begin
      block_vector <= stripe_vector_q;
    end
  end

  assign vec_vector = block_vector;
  assign vec_bank = vector_row_bank;

  // output queue entry and stripe delay write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      stripe_wr_valid <= 1'b0;
    end else begin
      start_valid <= new_line & slot_free;
      stripe_wr_valid <= (new_line & slot_free) | (pixel_seen & line_stored);
    end
  end

  always_ff @(posedge clk) begin
    start_row <= new_row;
    start_slot <= new_slot;
    start_bank <= new_bank;
    start_sof <= stripe_sof_q;
    stripe_wr_slot <= new_line ? new_slot : row_slot;
    stripe_wr_column <= new_line ? 9'd0 : column;
    stripe_wr_pixel <= stripe_pixel_q;
  end

  // reference windows
  // The window of row r opens with the stripe sol of row r and closes at the next stripe sol or T
  // cycles after its own, whichever comes first. A reference line still running then is cut off.
  logic        window_open;
  logic        window_close;
  logic        window_open_next;
  logic [11:0] window_row_next;
  logic [2:0]  window_slot_next;

  assign window_close = window_open & (sol_seen | (since_sol == {1'b0, line_period}));
  assign window_open_next = new_line | (window_open & ~window_close);
  assign window_row_next = new_line ? new_row : row;
  assign window_slot_next = new_line ? new_slot : row_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else begin
      window_open <= window_open_next;
    end
  end

  logic [1:0]  ref_valid;
  logic [1:0]  ref_sof;
  logic [1:0]  ref_sol;
  logic [15:0] ref_pixel [2];
  logic [1:0]  ref_write;
  logic [8:0]  ref_write_column [2];
  logic [1:0]  ref_late;
  logic [3:0]  closing_reader;
  logic        closing_reader_waits;
  logic [7:0]  ref_good [2];

  assign ref_valid = {next_valid_q, prev_valid_q};
  assign ref_sof = {next_sof_q, prev_sof_q};
  assign ref_sol = {next_sol_q, prev_sol_q};
  // A closing window's row is taken as good only while no line of the next slot that can still be
  // replaced waits, since that line would find the new row in the slot of the row above it.
  assign closing_reader = row[3:0] - {1'b0, last_slot};
  assign closing_reader_waits = slot_waiting[(row_slot == last_slot) ? 3'd0 : row_slot + 3'd1] &
                                row_clean[closing_reader[3:2]];

  assign ref_pixel[0] = prev_pixel_q;
  assign ref_pixel[1] = next_pixel_q;

  for (genvar k = 0; k < 2; k++) begin : g_reference
    logic        known;
    logic [11:0] ref_row;
    logic        active;
    logic [8:0]  ref_column;
    logic        matched;
    logic        arrived;
    logic [7:0]  good;
    logic        line_start;
    logic        known_now;
    logic [11:0] row_now;
    logic        match_start;
    logic        match_keep;
    logic        pixel_in;
    logic        done;
    logic        dropped;

    // Rows count from the stream's own sof, and none can match before the first sof after reset.
    // A line can only match the row whose window is open or has closed, and one that starts after
    // the close can no longer arrive in time.
    assign line_start = ref_valid[k] & ref_sol[k];
    assign known_now = ref_sof[k] | known;
    assign row_now = ref_sof[k] ? 12'd0 : ref_row + 12'd1;
    assign match_start = line_start & known_now & (row_now == window_row_next);
    assign match_keep = matched & ~window_close & ~new_line;
    assign pixel_in = ref_valid[k] & ~ref_sol[k] & active;
    assign done = pixel_in & (ref_column == last_column);
    assign dropped = ~ref_valid[k] & active;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        known <= 1'b0;
        ref_row <= '0;
        active <= 1'b0;
        ref_column <= '0;
        matched <= 1'b0;
        arrived <= 1'b0;
        good <= '0;
      end else begin
        if (line_start) begin
          known <= known_now;
          ref_row <= row_now;
        end

        if (line_start) begin
          active <= 1'b1;
          ref_column <= 9'd1;
          matched <= match_start;
        end else begin
          if (done || dropped) begin
            active <= 1'b0;
          end
          if (pixel_in) begin
            ref_column <= ref_column + 9'd1;
          end
          matched <= match_keep;
        end

        // the row must be whole one cycle before its window closes
        if (new_line) begin
          arrived <= 1'b0;
        end else if (done && match_keep) begin
          arrived <= 1'b1;
        end

        // a closing window writes its slot first, the row that opens clears its own
        if (window_close) begin
          good[row_slot] <= arrived & window_stored & ~closing_reader_waits;
        end
        if (new_line) begin
          good[new_slot] <= 1'b0;
        end
      end
    end

    assign ref_write[k] = (match_start | (pixel_in & match_keep)) & window_store_next;
    assign ref_write_column[k] = line_start ? 9'd0 : ref_column;
    assign ref_late[k] = window_close & ~arrived;
    assign ref_good[k] = good;
  end

  assign prev_good = ref_good[0];
  assign next_good = ref_good[1];

  // reference writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_wr_valid <= 1'b0;
      next_wr_valid <= 1'b0;
    end else begin
      prev_wr_valid <= ref_write[0];
      next_wr_valid <= ref_write[1];
    end
  end

  always_ff @(posedge clk) begin
    prev_wr_slot <= window_slot_next;
    prev_wr_column <= ref_write_column[0];
    prev_wr_pixel <= ref_pixel[0];
    next_wr_slot <= window_slot_next;
    next_wr_column <= ref_write_column[1];
    next_wr_pixel <= ref_pixel[1];
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_set <= '0;
    end else begin
      status_set[0] <= off_time | short_line;
      status_set[1] <= ref_late[0];
      status_set[2] <= ref_late[1];
      status_set[3] <= new_line & (~slot_free | (rows_wanted & old_row_read) | reader_waits);
    end
  end

endmodule
