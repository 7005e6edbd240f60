// Period vote of every 16x4 block and its peak lag.
//
// Each line's periods are counted per block in LAGS bins of 5 bits, with the
// weights of the columns beside the stripe boundary. At the block's last
// column the counts are added, saturating at 63, to the block column's record
// that was read from the vote memory during the block. The sum is written back
// on lines 0 to 2, and on line 3 it is searched for the peak instead. The
// record register shifts one word a cycle, so one block's write and the next
// block's read share it without a multiplexer.
module rpr_vote #(
  parameter int LAGS = 32,
  parameter int TAG_WIDTH = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [8:0]           in_column,
  input  logic [5:0]           in_period,
  input  logic                 in_last,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [9:0]           line_length,
  input  logic [5:0]           vote_min,
  output logic                 peak_valid,
  output logic [4:0]           peak_block,
  output logic [5:0]           peak_lag,
  output logic [TAG_WIDTH-1:0] peak_tag
);

  localparam int WORDS = (6 * LAGS + 31) / 32;
  localparam int RECORD_BITS = 32 * WORDS;
  localparam int GROUPS = (LAGS + 7) / 8;
  localparam int FULL_FIRST = 8 + LAGS / 2;
  localparam int FULL_LAST_OFFSET = 8 + (LAGS + 1) / 2;
  localparam logic [4:0] WEIGHT_FIRST = 5'(FULL_FIRST - 15);
  localparam logic [4:0] WEIGHT_LAST = 5'(FULL_LAST_OFFSET - 16);
  // Where F and G are one column (L = 16 + LAGS, so L = 48 at LAGS 32), that
  // column stands once for the columns on both sides, 16 at LAGS 32.
  localparam logic [4:0] WEIGHT_BOTH = 5'(FULL_FIRST - 16 + FULL_LAST_OFFSET - 16);
  localparam logic [2:0] LAST_WORD = 3'(WORDS - 1);

  function automatic logic [5:0] add_saturated(input logic [5:0] stored, input logic [4:0] count);
    logic [6:0] sum;
    sum = {1'b0, stored} + {2'b00, count};
    return sum[6] ? 6'd63 : sum[5:0];
  endfunction

  // {count, lag}: the lower lag comes first and keeps a tie
  function automatic logic [11:0] higher_count(input logic [11:0] lower, input logic [11:0] upper);
    return (upper[11:6] > lower[11:6]) ? upper : lower;
  endfunction

  // line length figures
  logic       edge_weighting;
  logic [9:0] full_last;
  logic [9:0] overlap_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_weighting <= 1'b0;
      full_last <= 10'd0;
      overlap_first <= 10'd0;
    end else begin
      edge_weighting <= line_length >= 10'(16 + LAGS);
      full_last <= line_length - 10'(FULL_LAST_OFFSET);
      overlap_first <= line_length - 10'd16;
    end
  end

  // column weight
  logic       at_full_first;
  logic       at_full_last;
  logic       in_gap;
  logic [4:0] weight;

  always_comb begin
    at_full_first = in_column == 9'(FULL_FIRST);
    at_full_last = {1'b0, in_column} == full_last;
    in_gap = (in_column >= 9'd16 && in_column < 9'(FULL_FIRST))
             || ({1'b0, in_column} > full_last && {1'b0, in_column} < overlap_first);
    if (!edge_weighting) begin
      weight = 5'd1;
    end else if (at_full_first && at_full_last) begin
      weight = WEIGHT_BOTH;
    end else if (at_full_first) begin
      weight = WEIGHT_FIRST;
    end else if (at_full_last) begin
      weight = WEIGHT_LAST;
    end else if (in_gap) begin
      weight = 5'd0;
    end else begin
      weight = 5'd1;
    end
  end

  // input stage
  logic                 column_valid;
  logic                 column_first;
  logic                 column_last;
  logic [4:0]           column_block;
  logic [5:0]           column_period;
  logic [4:0]           column_weight;
  logic [TAG_WIDTH-1:0] column_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      column_first <= in_column[3:0] == 4'd0;
      column_last <= in_column[3:0] == 4'd15;
      column_block <= in_column[8:4];
      column_period <= in_period;
      column_weight <= weight;
      column_tag <= in_tag;
    end
  end

  // line histogram
  logic [4:0] count [LAGS];

  for (genvar k = 0; k < LAGS; k++) begin : g_bin
    logic       hit;
    logic       bin_clk;
    logic [4:0] bin_count;

    assign hit = column_period == 6'(k + 1);

    rpr_clock_gate u_bin_gate (
      .clk    (clk),
      .enable (column_valid && (column_first || hit)),
      .scan_en(scan_en),
      .gclk   (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      bin_count <= (column_first ? 5'd0 : bin_count) + (hit ? column_weight : 5'd0);
    end

    assign count[k] = bin_count;
  end

  // block end
  logic                 merge;
  logic [4:0]           merge_block;
  logic [1:0]           merge_line;
  logic [TAG_WIDTH-1:0] merge_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge <= 1'b0;
      merge_block <= 5'd0;
      merge_line <= 2'd0;
      merge_tag <= '0;
    end else begin
      merge <= column_valid && column_last;
      if (column_valid && column_last) begin
        merge_block <= column_block;
        merge_line <= column_tag[1:0];
        merge_tag <= column_tag;
      end
    end
  end

  // memory ports
  logic        read_next;
  logic [7:0]  read_address_next;
  logic        write_next;
  logic [7:0]  write_address_next;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        write_enable;
  logic [7:0]  write_address;
  logic        write_start;
  logic        write_go;
  logic        read_wait;
  logic        read_arrived;
  logic [31:0] read_data;
  logic [RECORD_BITS-1:0] record;

  always_comb begin
    read_next = in_valid && in_tag[1:0] != 2'd0 && in_column[3:0] != 4'd0 && in_column[3:0] <= 4'(WORDS);
    read_address_next = {in_column[8:4], in_column[2:0] - 3'd1};
    write_next = write_go || (write_enable && write_address[2:0] != LAST_WORD);
    if (write_go) begin
      write_address_next = {merge_block, 3'd0};
    end else if (write_enable) begin
      write_address_next = write_address + 8'd1;
    end else begin
      write_address_next = write_address;
    end
  end

  // Word i of a block is read at its column i + 1. The merged record goes out
  // one word a cycle while the next block's words come in, so reads and writes
  // stay on different blocks. Only a line cut short by a new one can put a read
  // on the word being written, and such a read is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= 8'd0;
      write_enable <= 1'b0;
      write_address <= 8'd0;
      write_start <= 1'b0;
      write_go <= 1'b0;
      read_wait <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_enable <= read_next && !(write_next && write_address_next == read_address_next);
      if (read_next) begin
        read_address <= read_address_next;
      end
      write_enable <= write_next;
      write_address <= write_address_next;
      write_start <= merge && merge_line != 2'd3;
      write_go <= write_start;
      read_wait <= read_enable;
      read_arrived <= read_wait;
    end
  end

  rpr_sram_256x32 u_vote_ram (
    .clk    (clk),
    .wr_en  (write_enable),
    .wr_addr(write_address),
    .wr_data(record[31:0]),
    .rd_en  (read_enable),
    .rd_addr(read_address),
    .rd_data(read_data)
  );

  // record merge
  logic [RECORD_BITS-1:0] merged;
  logic                   record_clk;

  always_comb begin
    merged = '0;
    for (int k = 0; k < LAGS; k++) begin
      merged[6*k +: 6] = add_saturated(merge_line == 2'd0 ? 6'd0 : record[6*k +: 6], count[k]);
    end
  end

  rpr_clock_gate u_record_gate (
    .clk    (clk),
    .enable (merge || write_enable || read_arrived),
    .scan_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (merge) begin
      record <= merged;
    end else begin
      record <= {read_data, record[RECORD_BITS-1:32]};
    end
  end

  // peak search, eight bins per group
  logic                search;
  logic                search_last;
  logic [11:0]         group_best [GROUPS];
  logic [11:0]         group_best_q [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [11:0] leaf [8];
    logic [11:0] pair [4];
    logic [11:0] quad [2];

    // Missing bins sit above the real ones with count 0, so they never win.
    for (genvar i = 0; i < 8; i++) begin : g_leaf
      if (8 * g + i < LAGS) begin : g_real
        assign leaf[i] = {record[48*g+6*i +: 6], 6'(8 * g + i + 1)};
      end else begin : g_missing
        assign leaf[i] = 12'd0;
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_pair
      assign pair[i] = higher_count(leaf[2*i], leaf[2*i+1]);
    end

    assign quad[0] = higher_count(pair[0], pair[1]);
    assign quad[1] = higher_count(pair[2], pair[3]);
    assign group_best[g] = higher_count(quad[0], quad[1]);
  end

  always_ff @(posedge clk) begin
    if (search) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_best_q[g] <= group_best[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search <= 1'b0;
      search_last <= 1'b0;
    end else begin
      search <= merge && merge_line == 2'd3;
      search_last <= search;
    end
  end

  // best group
  logic [11:0] final_leaf [8];
  logic [11:0] final_pair [4];
  logic [11:0] final_quad [2];
  logic [11:0] best;

  for (genvar i = 0; i < 8; i++) begin : g_final_leaf
    if (i < GROUPS) begin : g_real
      assign final_leaf[i] = group_best_q[i];
    end else begin : g_missing
      assign final_leaf[i] = 12'd0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_final_pair
    assign final_pair[i] = higher_count(final_leaf[2*i], final_leaf[2*i+1]);
  end

  assign final_quad[0] = higher_count(final_pair[0], final_pair[1]);
  assign final_quad[1] = higher_count(final_pair[2], final_pair[3]);
  assign best = higher_count(final_quad[0], final_quad[1]);

  // peak output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_block <= 5'd0;
      peak_lag <= 6'd0;
      peak_tag <= '0;
    end else begin
      peak_valid <= search_last;
      if (search_last) begin
        peak_block <= merge_block;
        // an empty histogram has no peak, also at VOTE_MIN 0
        peak_lag <= (best[11:6] >= vote_min && best[11:6] != 6'd0) ? best[5:0] : 6'd0;
        peak_tag <= merge_tag;
      end
    end
  end

endmodule
