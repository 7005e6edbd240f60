// Output side of the block: the stripe delay, both reference strips and the refetch. Every accepted
// stripe line leaves a start time (its sol plus D) in a small queue, and the line is replayed from
// the stripe delay when that time comes, so every pixel leaves exactly D cycles after it came in.
// Ahead of each block the output path reads the block table, turns the chosen vector and the phase
// into column and row offsets for both strips, and replaces the block's pixels by the rounded mean
// of the two references where the block and the line's reference rows allow it.
module rpr_regather (
  input  logic        clk,
  input  logic        rst_n,

  // frame settings
  input  logic [9:0]  line_length,
  input  logic [11:0] frame_lines,
  input  logic [4:0]  phase,
  input  logic [14:0] line_delay,

  // line starts
  input  logic        start_valid,
  input  logic [11:0] start_row,
  input  logic [2:0]  start_slot,
  input  logic [1:0]  start_bank,
  input  logic        start_sof,
  output logic [7:0]  slot_waiting,
  output logic        output_live,
  output logic [2:0]  output_slot,
  output logic [1:0]  output_quad,

  // memory write streams
  input  logic        stripe_wr_valid,
  input  logic [2:0]  stripe_wr_slot,
  input  logic [8:0]  stripe_wr_column,
  input  logic [15:0] stripe_wr_pixel,
  input  logic        prev_wr_valid,
  input  logic [2:0]  prev_wr_slot,
  input  logic [8:0]  prev_wr_column,
  input  logic [15:0] prev_wr_pixel,
  input  logic        next_wr_valid,
  input  logic [2:0]  next_wr_slot,
  input  logic [8:0]  next_wr_column,
  input  logic [15:0] next_wr_pixel,
  input  logic [7:0]  prev_good,
  input  logic [7:0]  next_good,

  // block table
  output logic [4:0]  table_block,
  output logic [1:0]  table_bank,
  input  logic [19:0] table_incoming,
  input  logic [19:0] table_corrected,
  input  logic        table_replaced,

  // east stream
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_sol,
  output logic [15:0] out_pixel,
  output logic [19:0] out_vector,
  output logic        out_replaced
);

  // A line is launched 13 cycles before its first pixel leaves. Its entry is pushed 3 cycles
  // after its sol, so the launch is due D - 16 cycles after the push.
  localparam logic [14:0] LAUNCH_AHEAD = 15'd16;
  localparam int QUEUE_DEPTH = 8;

  // slot + offset modulo the slot count, for offsets of -4 to 3
  function automatic logic [2:0] slot_step(input logic [2:0] slot, input logic [2:0] offset,
                                           input logic [2:0] last);
    logic signed [4:0] sum;
    sum = $signed({2'b00, slot}) + $signed({{2{offset[2]}}, offset});
    if (sum < 0) begin
      return 3'(sum + $signed({2'b00, last}) + 5'sd1);
    end
    if (sum > $signed({2'b00, last})) begin
      return 3'(sum - $signed({2'b00, last}) - 5'sd1);
    end
    return sum[2:0];
  endfunction

  // first word of a slot: 256, 216 or 192 words a slot for six, seven or eight slots
  function automatic logic [10:0] slot_base(input logic [2:0] slot, input logic [2:0] last);
    logic [10:0] wide;
    wide = {8'd0, slot};
    if (last == 3'd5) begin
      return wide << 8;
    end
    if (last == 3'd6) begin
      return (wide << 7) + (wide << 6) + (wide << 4) + (wide << 3);
    end
    return (wide << 7) + (wide << 6);
  endfunction

  // frame settings
  // A local copy takes the long wire from the line timing out of the offset and queue arithmetic.
  // New settings reach the copy two cycles after the stripe sof and due_now one cycle later, just
  // in time for the entry of the frame's first line.
  logic [9:0]  frame_length;
  logic [11:0] frame_rows;
  logic [4:0]  frame_phase;
  logic [14:0] frame_lead;
  logic [8:0]  last_column;
  logic [2:0]  last_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_length <= '0;
      frame_rows <= '0;
      frame_phase <= '0;
      frame_lead <= '0;
    end else begin
      frame_length <= line_length;
      frame_rows <= frame_lines;
      frame_phase <= phase;
      frame_lead <= line_delay - LAUNCH_AHEAD;
    end
  end

  assign last_column = 9'(frame_length - 10'd1);

  always_comb begin
    if (frame_length <= 10'd384) begin
      last_slot = 3'd7;
    end else if (frame_length <= 10'd432) begin
      last_slot = 3'd6;
    end else begin
      last_slot = 3'd5;
    end
  end

  // cycle count for the start times
  // due_now runs frame_lead ahead of now, so an entry only copies it.
  logic [14:0] now;
  logic [14:0] due_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      due_now <= '0;
    end else begin
      now <= now + 15'd1;
      due_now <= now + frame_lead + 15'd1;
    end
  end

  // output timestamp queue
  // need holds which of rows y-1, y, y+1 and y+2 lie inside the frame, since only those must
  // have arrived whole in both references for the line to be replaced. The line timing stores a
  // line only where the lines of its slot and the next have begun to leave, so no more than seven
  // lines wait and the queue never fills.
  logic [14:0] entry_due [QUEUE_DEPTH];
  logic [2:0]  entry_slot [QUEUE_DEPTH];
  logic        entry_sof [QUEUE_DEPTH];
  logic [3:0]  entry_need [QUEUE_DEPTH];
  logic [3:0]  entry_row [QUEUE_DEPTH];
  logic [1:0]  entry_bank [QUEUE_DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic        launch;
  logic        arrival;
  logic [11:0] arrival_row;
  logic [2:0]  arrival_slot;
  logic [1:0]  arrival_bank;
  logic        arrival_sof;
  logic [12:0] row_wide;
  logic [3:0]  need;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_row <= start_row;
    arrival_slot <= start_slot;
    arrival_bank <= start_bank;
    arrival_sof <= start_sof;
  end

  assign launch = (count != 4'd0) & (entry_due[head] == now);
  assign row_wide = {1'b0, arrival_row};
  assign need[0] = arrival_row != 12'd0;
  assign need[1] = row_wide < {1'b0, frame_rows};
  assign need[2] = row_wide + 13'd1 < {1'b0, frame_rows};
  assign need[3] = row_wide + 13'd2 < {1'b0, frame_rows};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (arrival) begin
        tail <= tail + 3'd1;
      end
      if (launch) begin
        head <= head + 3'd1;
      end
      if (arrival && !launch) begin
        count <= count + 4'd1;
      end else if (launch && !arrival) begin
        count <= count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      entry_due[tail] <= due_now;
      entry_slot[tail] <= arrival_slot;
      entry_sof[tail] <= arrival_sof;
      entry_need[tail] <= need;
      entry_row[tail] <= arrival_row[3:0];
      entry_bank[tail] <= arrival_bank;
    end
  end

  // line launch
  // A line is replaced only where rows y-1 to y+2 of both references that lie inside the frame
  // arrived whole.
  logic [7:0]  both_good;
  logic [3:0]  rows_ok;
  logic [2:0]  line_slot;
  logic [3:0]  line_row;
  logic        line_sof;
  logic        line_ok;
  logic [4:0]  launch_delay;

  assign both_good = prev_good & next_good;

  for (genvar k = 0; k < 4; k++) begin : g_rows
    assign rows_ok[k] = ~entry_need[head][k] | both_good[slot_step(entry_slot[head], 3'(k - 1), last_slot)];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_slot <= '0;
      line_row <= '0;
      line_sof <= 1'b0;
      line_ok <= 1'b0;
      launch_delay <= '0;
    end else begin
      if (launch) begin
        line_slot <= entry_slot[head];
        line_row <= entry_row[head];
        line_sof <= entry_sof[head];
        line_ok <= &rows_ok;
      end
      launch_delay <= {launch_delay[3:0], launch};
    end
  end

  // Each launch carries its slot, row, sof flag and replacement along the delay to the pixel
  // counter, because the next line can be launched within those five cycles.
  logic [2:0]  delay_slot [4];
  logic [3:0]  delay_row [4];
  logic [3:0]  delay_sof;
  logic [3:0]  delay_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_slot <= '{default: '0};
      delay_row <= '{default: '0};
      delay_sof <= '0;
      delay_ok <= '0;
    end else begin
      delay_slot[0] <= line_slot;
      delay_row[0] <= line_row;
      for (int k = 1; k < 4; k++) begin
        delay_slot[k] <= delay_slot[k-1];
        delay_row[k] <= delay_row[k-1];
      end
      delay_sof <= {delay_sof[2:0], line_sof};
      delay_ok <= {delay_ok[2:0], line_ok};
    end
  end

  // block table reads, 12 cycles ahead of each block's first pixel
  logic       front_active;
  logic [8:0] front_column;
  logic       front_ok;
  logic       read_done;
  logic [4:0] read_block;

  assign table_block = front_column[8:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      front_column <= '0;
      front_ok <= 1'b0;
      table_bank <= '0;
      read_done <= 1'b0;
      read_block <= '0;
    end else begin
      if (launch) begin
        front_active <= 1'b1;
        front_column <= '0;
        table_bank <= entry_bank[head];
      end else if (front_active) begin
        front_active <= front_column != last_column;
        front_column <= front_column + 9'd1;
      end
      if (launch_delay[0]) begin
        front_ok <= line_ok;
      end
      read_done <= front_active & (front_column[3:0] == 4'd0);
      read_block <= front_column[8:4];
    end
  end

  // block decisions, kept for the output stage
  // The output takes the decisions in the order they were read, one at each block start, ten
  // cycles after the read. Lines cut short can put several block starts into those cycles, so
  // the store holds eight decisions in that order rather than one per line and block parity.
  // No more than seven lines wait, so no more than eight decisions do.
  logic        block_replaced;
  logic [19:0] block_vector;
  logic [20:0] vector_store [8];
  logic [2:0]  store_write;

  assign block_replaced = table_replaced & front_ok;
  assign block_vector = block_replaced ? table_corrected : table_incoming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= '0;
    end else if (read_done) begin
      store_write <= store_write + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      vector_store[store_write] <= {block_replaced, block_vector};
    end
  end

  // offsets, round(n) = (phase * n + 15) >>> 5
  logic              first_replaced;
  logic [4:0]        first_block;
  logic signed [11:0] first_x;
  logic signed [7:0]  first_y;
  logic signed [16:0] wide_x;
  logic signed [12:0] wide_y;
  logic signed [16:0] sum_x_low;
  logic signed [16:0] sum_x_high;
  logic signed [12:0] sum_y_low;
  logic signed [12:0] sum_y_high;

  always_ff @(posedge clk) begin
    first_replaced <= block_replaced;
    first_block <= read_block;
    first_x <= table_corrected[11:0];
    first_y <= table_corrected[19:12];
  end

  assign wide_x = {{5{first_x[11]}}, first_x};
  assign wide_y = {{5{first_y[7]}}, first_y};

  always_comb begin
    sum_x_low = '0;
    sum_x_high = 17'sd15;
    sum_y_low = '0;
    sum_y_high = 13'sd15;
    for (int i = 0; i < 3; i++) begin
      if (frame_phase[i]) begin
        sum_x_low = sum_x_low + (wide_x <<< i);
        sum_y_low = sum_y_low + (wide_y <<< i);
      end
    end
    for (int i = 3; i < 5; i++) begin
      if (frame_phase[i]) begin
        sum_x_high = sum_x_high + (wide_x <<< i);
        sum_y_high = sum_y_high + (wide_y <<< i);
      end
    end
  end

  logic              second_replaced;
  logic [4:0]        second_block;
  logic signed [11:0] second_x;
  logic signed [7:0]  second_y;
  logic signed [16:0] product_x_low;
  logic signed [16:0] product_x_high;
  logic signed [12:0] product_y_low;
  logic signed [12:0] product_y_high;
  logic signed [16:0] product_x;
  logic signed [12:0] product_y;

  always_ff @(posedge clk) begin
    second_replaced <= first_replaced;
    second_block <= first_block;
    second_x <= first_x;
    second_y <= first_y;
    product_x_low <= sum_x_low;
    product_x_high <= sum_x_high;
    product_y_low <= sum_y_low;
    product_y_high <= sum_y_high;
  end

  assign product_x = product_x_low + product_x_high;
  assign product_y = product_y_low + product_y_high;

  logic              third_replaced;
  logic [4:0]        third_block;
  logic signed [11:0] third_x;
  logic signed [7:0]  third_y;
  logic signed [11:0] round_x;
  logic signed [7:0]  round_y;

  always_ff @(posedge clk) begin
    third_replaced <= second_replaced;
    third_block <= second_block;
    third_x <= second_x;
    third_y <= second_y;
    round_x <= 12'(product_x >>> 5);
    round_y <= 8'(product_y >>> 5);
  end

  // previous sample at -round(v), next sample at v - round(v)
  logic [8:0]  offset_x_prev;
  logic [8:0]  offset_x_next;
  logic [2:0]  offset_y_prev;
  logic [2:0]  offset_y_next;
  logic        fourth_replaced;
  logic [8:0]  start_column_prev;
  logic [8:0]  start_column_next;
  logic [2:0]  row_offset_prev;
  logic [2:0]  row_offset_next;
  logic        odd_offset_prev;
  logic        odd_offset_next;

  // Only the low bits count: the selector replaces a block only where both columns lie in the
  // line and both rows in y-1 to y+2.
  assign offset_x_prev = 9'(-round_x);
  assign offset_x_next = 9'(third_x - round_x);
  assign offset_y_prev = 3'(-round_y);
  assign offset_y_next = 3'(third_y - round_y);

  always_ff @(posedge clk) begin
    fourth_replaced <= third_replaced;
    start_column_prev <= {third_block + offset_x_prev[8:4], offset_x_prev[3:0]};
    start_column_next <= {third_block + offset_x_next[8:4], offset_x_next[3:0]};
    row_offset_prev <= offset_y_prev;
    row_offset_next <= offset_y_next;
    odd_offset_prev <= offset_x_prev[0];
    odd_offset_next <= offset_x_next[0];
  end

  // pixel counter, 7 cycles ahead of the output
  logic        pixel_active;
  logic [8:0]  pixel_column;
  logic [2:0]  pixel_slot;
  logic [10:0] pixel_base;
  logic [3:0]  pixel_row;
  logic        pixel_sof;
  logic        pixel_ok;
  logic        block_start;

  assign block_start = pixel_active & (pixel_column[3:0] == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_active <= 1'b0;
      pixel_column <= '0;
      pixel_slot <= '0;
      pixel_base <= '0;
      pixel_row <= '0;
      pixel_sof <= 1'b0;
      pixel_ok <= 1'b0;
    end else begin
      if (launch_delay[4]) begin
        pixel_active <= 1'b1;
        pixel_column <= '0;
        pixel_slot <= delay_slot[3];
        pixel_base <= slot_base(delay_slot[3], last_slot);
        pixel_row <= delay_row[3];
        pixel_sof <= delay_sof[3];
        pixel_ok <= delay_ok[3];
      end else if (pixel_active) begin
        pixel_active <= pixel_column != last_column;
        pixel_column <= pixel_column + 9'd1;
      end
    end
  end

  // slots in use
  // A slot waits from its line's entry until the pixel counter passes the line's first column.
  // While the counter runs a line that can be replaced, the line reads the references of the
  // slots around its own. The memory reads trail the counter by two cycles, and a line admitted
  // on these flags writes from three cycles after its sol, so no write overtakes a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_waiting <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (arrival && arrival_slot == 3'(k)) begin
          slot_waiting[k] <= 1'b1;
        end else if (pixel_active && pixel_column == 9'd0 && pixel_slot == 3'(k)) begin
          slot_waiting[k] <= 1'b0;
        end
      end
    end
  end

  assign output_live = pixel_active & pixel_ok;
  assign output_slot = pixel_slot;
  assign output_quad = pixel_row[3:2];

  // read addresses
  // The reference columns run on from the block's start column. A block's rows and banks are
  // fixed for its 16 pixels.
  logic        address_valid;
  logic [8:0]  address_column;
  logic [10:0] address_base;
  logic        address_sof;
  logic        address_replaced;
  logic [10:0] address_base_prev;
  logic [10:0] address_base_next;
  logic [8:0]  address_column_prev;
  logic [8:0]  address_column_next;
  logic        address_odd_prev;
  logic        address_odd_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_replaced <= 1'b0;
    end else begin
      address_valid <= pixel_active;
      if (block_start) begin
        address_replaced <= fourth_replaced;
      end
    end
  end

  always_ff @(posedge clk) begin
    address_column <= pixel_column;
    address_base <= pixel_base;
    address_sof <= pixel_sof;
    if (block_start) begin
      address_base_prev <= slot_base(slot_step(pixel_slot, row_offset_prev, last_slot), last_slot);
      address_base_next <= slot_base(slot_step(pixel_slot, row_offset_next, last_slot), last_slot);
      address_column_prev <= start_column_prev;
      address_column_next <= start_column_next;
      address_odd_prev <= odd_offset_prev;
      address_odd_next <= odd_offset_next;
    end else if (pixel_active) begin
      address_column_prev <= address_column_prev + 9'd1;
      address_column_next <= address_column_next + 9'd1;
    end
  end

  // macro read ports
  // Stripe words are read at even columns and hold for the odd one. A stream's three macros
  // are one space of 1,536 words, and a slot can run from one macro into the next.
  logic [2:0]  stripe_rd_en;
  logic [8:0]  stripe_rd_addr;
  logic [2:0]  prev_rd_en;
  logic [8:0]  prev_rd_addr;
  logic [2:0]  next_rd_en;
  logic [8:0]  next_rd_addr;
  logic [10:0] stripe_word;
  logic [10:0] prev_word;
  logic [10:0] next_word;

  assign stripe_word = address_base + {3'd0, address_column[8:1]};
  assign prev_word = address_base_prev + {3'd0, address_column_prev[8:1]};
  assign next_word = address_base_next + {3'd0, address_column_next[8:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_rd_en <= '0;
      prev_rd_en <= '0;
      next_rd_en <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        stripe_rd_en[m] <= address_valid & ~address_column[0] & (stripe_word[10:9] == 2'(m));
        prev_rd_en[m] <= address_valid & address_replaced & (prev_word[10:9] == 2'(m));
        next_rd_en[m] <= address_valid & address_replaced & (next_word[10:9] == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    stripe_rd_addr <= stripe_word[8:0];
    prev_rd_addr <= prev_word[8:0];
    next_rd_addr <= next_word[8:0];
  end

  // pixel pipeline across the read
  localparam int STAGES = 4;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_sol;
  logic [STAGES-1:0] stage_sof;
  logic [STAGES-1:0] stage_start;
  logic [STAGES-1:0] stage_half;
  logic [STAGES-1:0] stage_odd_column_prev;
  logic [STAGES-1:0] stage_odd_offset_prev;
  logic [STAGES-1:0] stage_odd_column_next;
  logic [STAGES-1:0] stage_odd_offset_next;
  logic [1:0]        stage_bank_stripe [3];
  logic [1:0]        stage_bank_prev [3];
  logic [1:0]        stage_bank_next [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], address_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_sol <= {stage_sol[STAGES-2:0], address_column == 9'd0};
    stage_sof <= {stage_sof[STAGES-2:0], address_sof & (address_column == 9'd0)};
    stage_start <= {stage_start[STAGES-2:0], address_column[3:0] == 4'd0};
    stage_half <= {stage_half[STAGES-2:0], address_column[0]};
    stage_odd_column_prev <= {stage_odd_column_prev[STAGES-2:0], address_column_prev[0]};
    stage_odd_offset_prev <= {stage_odd_offset_prev[STAGES-2:0], address_odd_prev};
    stage_odd_column_next <= {stage_odd_column_next[STAGES-2:0], address_column_next[0]};
    stage_odd_offset_next <= {stage_odd_offset_next[STAGES-2:0], address_odd_next};
    stage_bank_stripe[0] <= stripe_word[10:9];
    stage_bank_prev[0] <= prev_word[10:9];
    stage_bank_next[0] <= next_word[10:9];
    for (int s = 1; s < 3; s++) begin
      stage_bank_stripe[s] <= stage_bank_stripe[s-1];
      stage_bank_prev[s] <= stage_bank_prev[s-1];
      stage_bank_next[s] <= stage_bank_next[s-1];
    end
  end

  // memories
  // Writes arrive one pixel a cycle. The even pixel waits beside its macro and the word is written
  // in the next cycle with the odd one. The write goes ahead even if no odd pixel comes, so the
  // last pixel of a short line is kept.
  logic [2:0]  stripe_wr_en;
  logic [2:0]  prev_wr_en;
  logic [2:0]  next_wr_en;
  logic [15:0] stripe_hold [3];
  logic [15:0] prev_hold [3];
  logic [15:0] next_hold [3];
  logic        stripe_pending;
  logic        prev_pending;
  logic        next_pending;
  logic [1:0]  stripe_pending_bank;
  logic [1:0]  prev_pending_bank;
  logic [1:0]  next_pending_bank;
  logic [8:0]  stripe_wr_addr;
  logic [8:0]  prev_wr_addr;
  logic [8:0]  next_wr_addr;
  logic [10:0] stripe_wr_word;
  logic [10:0] prev_wr_word;
  logic [10:0] next_wr_word;
  logic [31:0] stripe_rd_data [3];
  logic [31:0] prev_rd_data [3];
  logic [31:0] next_rd_data [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_pending <= 1'b0;
      prev_pending <= 1'b0;
      next_pending <= 1'b0;
    end else begin
      stripe_pending <= stripe_wr_valid & ~stripe_wr_column[0];
      prev_pending <= prev_wr_valid & ~prev_wr_column[0];
      next_pending <= next_wr_valid & ~next_wr_column[0];
    end
  end

  assign stripe_wr_word = slot_base(stripe_wr_slot, last_slot) + {3'd0, stripe_wr_column[8:1]};
  assign prev_wr_word = slot_base(prev_wr_slot, last_slot) + {3'd0, prev_wr_column[8:1]};
  assign next_wr_word = slot_base(next_wr_slot, last_slot) + {3'd0, next_wr_column[8:1]};

  always_ff @(posedge clk) begin
    stripe_pending_bank <= stripe_wr_word[10:9];
    prev_pending_bank <= prev_wr_word[10:9];
    next_pending_bank <= next_wr_word[10:9];
    stripe_wr_addr <= stripe_wr_word[8:0];
    prev_wr_addr <= prev_wr_word[8:0];
    next_wr_addr <= next_wr_word[8:0];
  end

  for (genvar m = 0; m < 3; m++) begin : g_write
    assign stripe_wr_en[m] = stripe_pending & (stripe_pending_bank == 2'(m));
    assign prev_wr_en[m] = prev_pending & (prev_pending_bank == 2'(m));
    assign next_wr_en[m] = next_pending & (next_pending_bank == 2'(m));

    always_ff @(posedge clk) begin
      if (stripe_wr_valid && !stripe_wr_column[0] && stripe_wr_word[10:9] == 2'(m)) begin
        stripe_hold[m] <= stripe_wr_pixel;
      end
      if (prev_wr_valid && !prev_wr_column[0] && prev_wr_word[10:9] == 2'(m)) begin
        prev_hold[m] <= prev_wr_pixel;
      end
      if (next_wr_valid && !next_wr_column[0] && next_wr_word[10:9] == 2'(m)) begin
        next_hold[m] <= next_wr_pixel;
      end
    end
  end

  rpr_sram_512x32 u_stripe_ram0 (
    .clk    (clk),
    .wr_en  (stripe_wr_en[0]),
    .wr_addr(stripe_wr_addr),
    .wr_data({stripe_wr_pixel, stripe_hold[0]}),
    .rd_en  (stripe_rd_en[0]),
    .rd_addr(stripe_rd_addr),
    .rd_data(stripe_rd_data[0])
  );

  rpr_sram_512x32 u_stripe_ram1 (
    .clk    (clk),
    .wr_en  (stripe_wr_en[1]),
    .wr_addr(stripe_wr_addr),
    .wr_data({stripe_wr_pixel, stripe_hold[1]}),
    .rd_en  (stripe_rd_en[1]),
    .rd_addr(stripe_rd_addr),
    .rd_data(stripe_rd_data[1])
  );

  rpr_sram_512x32 u_stripe_ram2 (
    .clk    (clk),
    .wr_en  (stripe_wr_en[2]),
    .wr_addr(stripe_wr_addr),
    .wr_data({stripe_wr_pixel, stripe_hold[2]}),
    .rd_en  (stripe_rd_en[2]),
    .rd_addr(stripe_rd_addr),
    .rd_data(stripe_rd_data[2])
  );

  rpr_sram_512x32 u_prev_ram0 (
    .clk    (clk),
    .wr_en  (prev_wr_en[0]),
    .wr_addr(prev_wr_addr),
    .wr_data({prev_wr_pixel, prev_hold[0]}),
    .rd_en  (prev_rd_en[0]),
    .rd_addr(prev_rd_addr),
    .rd_data(prev_rd_data[0])
  );

  rpr_sram_512x32 u_prev_ram1 (
    .clk    (clk),
    .wr_en  (prev_wr_en[1]),
    .wr_addr(prev_wr_addr),
    .wr_data({prev_wr_pixel, prev_hold[1]}),
    .rd_en  (prev_rd_en[1]),
    .rd_addr(prev_rd_addr),
    .rd_data(prev_rd_data[1])
  );

  rpr_sram_512x32 u_prev_ram2 (
    .clk    (clk),
    .wr_en  (prev_wr_en[2]),
    .wr_addr(prev_wr_addr),
    .wr_data({prev_wr_pixel, prev_hold[2]}),
    .rd_en  (prev_rd_en[2]),
    .rd_addr(prev_rd_addr),
    .rd_data(prev_rd_data[2])
  );

  rpr_sram_512x32 u_next_ram0 (
    .clk    (clk),
    .wr_en  (next_wr_en[0]),
    .wr_addr(next_wr_addr),
    .wr_data({next_wr_pixel, next_hold[0]}),
    .rd_en  (next_rd_en[0]),
    .rd_addr(next_rd_addr),
    .rd_data(next_rd_data[0])
  );

  rpr_sram_512x32 u_next_ram1 (
    .clk    (clk),
    .wr_en  (next_wr_en[1]),
    .wr_addr(next_wr_addr),
    .wr_data({next_wr_pixel, next_hold[1]}),
    .rd_en  (next_rd_en[1]),
    .rd_addr(next_rd_addr),
    .rd_data(next_rd_data[1])
  );

  rpr_sram_512x32 u_next_ram2 (
    .clk    (clk),
    .wr_en  (next_wr_en[2]),
    .wr_addr(next_wr_addr),
    .wr_data({next_wr_pixel, next_hold[2]}),
    .rd_en  (next_rd_en[2]),
    .rd_addr(next_rd_addr),
    .rd_data(next_rd_data[2])
  );

  // sample select beside each macro, then the bank select
  // Only the chosen samples travel on along the read channels: the stripe's half word, and of a
  // reference word its luma, its chroma and the high chroma byte that an odd offset takes one
  // column later. Selecting after the bank multiplexer sent whole words from all three columns.
  logic [15:0] stripe_part;
  logic [23:0] prev_part;
  logic [23:0] next_part;
  logic [7:0]  prev_chroma_last;
  logic [7:0]  next_chroma_last;

  function automatic logic [15:0] half_word(input logic high, input logic [31:0] word);
    return high ? word[31:16] : word[15:0];
  endfunction

  function automatic logic [23:0] reference_part(input logic odd_column, input logic odd_offset,
                                                 input logic [31:0] word);
    logic [7:0] luma;
    logic [7:0] chroma;
    luma = odd_column ? word[23:16] : word[7:0];
    chroma = odd_column ? word[31:24] : word[15:8];
    if (odd_offset) begin
      chroma = word[15:8];
    end
    return {word[31:24], chroma, luma};
  endfunction

  function automatic logic [23:0] bank_part(input logic [1:0] bank, input logic [23:0] part0,
                                            input logic [23:0] part1, input logic [23:0] part2);
    if (bank == 2'd2) begin
      return part2;
    end
    if (bank == 2'd1) begin
      return part1;
    end
    return part0;
  endfunction

  always_ff @(posedge clk) begin
    stripe_part <= 16'(bank_part(stage_bank_stripe[2],
                                 24'(half_word(stage_half[2], stripe_rd_data[0])),
                                 24'(half_word(stage_half[2], stripe_rd_data[1])),
                                 24'(half_word(stage_half[2], stripe_rd_data[2]))));
    prev_part <= bank_part(stage_bank_prev[2],
                           reference_part(stage_odd_column_prev[2], stage_odd_offset_prev[2], prev_rd_data[0]),
                           reference_part(stage_odd_column_prev[2], stage_odd_offset_prev[2], prev_rd_data[1]),
                           reference_part(stage_odd_column_prev[2], stage_odd_offset_prev[2], prev_rd_data[2]));
    next_part <= bank_part(stage_bank_next[2],
                           reference_part(stage_odd_column_next[2], stage_odd_offset_next[2], next_rd_data[0]),
                           reference_part(stage_odd_column_next[2], stage_odd_offset_next[2], next_rd_data[1]),
                           reference_part(stage_odd_column_next[2], stage_odd_offset_next[2], next_rd_data[2]));
    prev_chroma_last <= prev_part[23:16];
    next_chroma_last <= next_part[23:16];
  end

  // sample average
  // Chroma comes from column x + (dx & ~1). With an odd offset that is the column left of the
  // luma one, which for an even luma column is the high half of the word read one cycle earlier.
  logic [15:0] stripe_sample;
  logic [7:0]  prev_luma;
  logic [7:0]  prev_chroma;
  logic [7:0]  next_luma;
  logic [7:0]  next_chroma;
  logic [7:0]  luma_mean;
  logic [7:0]  chroma_mean;
  logic [15:0] held_sample;
  logic [15:0] mean_sample;

  assign stripe_sample = stripe_part;

  always_comb begin
    prev_luma = prev_part[7:0];
    prev_chroma = prev_part[15:8];
    if (stage_odd_offset_prev[STAGES-1] && !stage_odd_column_prev[STAGES-1]) begin
      prev_chroma = prev_chroma_last;
    end
    next_luma = next_part[7:0];
    next_chroma = next_part[15:8];
    if (stage_odd_offset_next[STAGES-1] && !stage_odd_column_next[STAGES-1]) begin
      next_chroma = next_chroma_last;
    end
  end

  assign luma_mean = 8'(({1'b0, prev_luma} + {1'b0, next_luma} + 9'd1) >> 1);
  assign chroma_mean = 8'(({1'b0, prev_chroma} + {1'b0, next_chroma} + 9'd1) >> 1);

  logic output_valid;
  logic output_sol;
  logic output_sof;
  logic output_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    output_sol <= stage_sol[STAGES-1];
    output_sof <= stage_sof[STAGES-1];
    output_start <= stage_start[STAGES-1];
    held_sample <= stripe_sample;
    mean_sample <= {chroma_mean, luma_mean};
  end

  // east stream, zero between pixels
  // Each block start takes the next decision from the store, and the block's other pixels keep
  // the one on the outputs, since a line leaves without gaps.
  logic [20:0] output_block;
  logic [2:0]  store_read;

  assign output_block = output_start ? vector_store[store_read] : {out_replaced, out_vector};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read <= '0;
    end else if (output_valid && output_start) begin
      store_read <= store_read + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_sol <= 1'b0;
      out_pixel <= '0;
      out_vector <= '0;
      out_replaced <= 1'b0;
    end else begin
      out_valid <= output_valid;
      out_sof <= output_valid & output_sof;
      out_sol <= output_valid & output_sol;
      out_pixel <= '0;
      out_vector <= '0;
      out_replaced <= 1'b0;
      if (output_valid) begin
        out_pixel <= output_block[20] ? mean_sample : held_sample;
        out_vector <= output_block[19:0];
        out_replaced <= output_block[20];
      end
    end
  end

endmodule
