// RPR, the repeated-pattern resolver of one stripe engine
module rpr #(
  parameter int LAGS = 40
) (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        out_valid,
  output logic        out_sof,
  output logic        out_sol,
  output logic [15:0] out_pixel,
  output logic [19:0] out_vector,
  output logic        out_replaced,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The chains are stitched in the layout.
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic port_rst_n;

  rpr_reset_sync u_clk_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  rpr_reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_rst_n)
  );

  // register bank
  logic        cfg_enable;
  logic [9:0]  cfg_line_length;
  logic [12:0] cfg_line_period;
  logic [11:0] cfg_frame_lines;
  logic [11:0] cfg_contrast_min;
  logic [3:0]  cfg_depth;
  logic [5:0]  cfg_vote_min;
  logic [3:0]  status_set;

  rpr_regs #(
    .LAGS(LAGS)
  ) u_regs (
    .reg_clk         (reg_clk),
    .port_rst_n      (port_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_line_length (cfg_line_length),
    .cfg_line_period (cfg_line_period),
    .cfg_frame_lines (cfg_frame_lines),
    .cfg_contrast_min(cfg_contrast_min),
    .cfg_depth       (cfg_depth),
    .cfg_vote_min    (cfg_vote_min),
    .status_set      (status_set)
  );

  // line timing
  logic [9:0]  line_length;
  logic [11:0] frame_lines;
  logic [11:0] contrast_min;
  logic [3:0]  depth;
  logic [5:0]  vote_min;
  logic [4:0]  phase;
  logic [14:0] line_delay;
  logic        corr_valid;
  logic        corr_sol;
  logic [7:0]  corr_luma;
  logic [11:0] corr_tag;
  logic        vector_valid;
  logic [4:0]  vector_block;
  logic [1:0]  vector_bank;
  logic [19:0] vector_value;
  logic        sweep_valid;
  logic [4:0]  sweep_block;
  logic [1:0]  sweep_bank;
  logic        vec_valid;
  logic [4:0]  vec_block;
  logic [19:0] vec_vector;
  logic        vec_ok;
  logic [1:0]  vec_bank;
  logic        start_valid;
  logic [11:0] start_row;
  logic [2:0]  start_slot;
  logic [1:0]  start_bank;
  logic        start_sof;
  logic [7:0]  slot_waiting;
  logic        output_live;
  logic [2:0]  output_slot;
  logic [1:0]  output_quad;
  logic        stripe_wr_valid;
  logic [2:0]  stripe_wr_slot;
  logic [8:0]  stripe_wr_column;
  logic [15:0] stripe_wr_pixel;
  logic        prev_wr_valid;
  logic [2:0]  prev_wr_slot;
  logic [8:0]  prev_wr_column;
  logic [15:0] prev_wr_pixel;
  logic        next_wr_valid;
  logic [2:0]  next_wr_slot;
  logic [8:0]  next_wr_column;
  logic [15:0] next_wr_pixel;
  logic [7:0]  prev_good;
  logic [7:0]  next_good;

  rpr_line_timing u_line_timing (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_line_length (cfg_line_length),
    .cfg_line_period (cfg_line_period),
    .cfg_frame_lines (cfg_frame_lines),
    .cfg_contrast_min(cfg_contrast_min),
    .cfg_depth       (cfg_depth),
    .cfg_vote_min    (cfg_vote_min),
    .status_set      (status_set),
    .stripe_valid    (stripe_valid),
    .stripe_sof      (stripe_sof),
    .stripe_sol      (stripe_sol),
    .stripe_pixel    (stripe_pixel),
    .stripe_vector   (stripe_vector),
    .stripe_phase    (stripe_phase),
    .prev_valid      (prev_valid),
    .prev_sof        (prev_sof),
    .prev_sol        (prev_sol),
    .prev_pixel      (prev_pixel),
    .next_valid      (next_valid),
    .next_sof        (next_sof),
    .next_sol        (next_sol),
    .next_pixel      (next_pixel),
    .line_length     (line_length),
    .frame_lines     (frame_lines),
    .contrast_min    (contrast_min),
    .depth           (depth),
    .vote_min        (vote_min),
    .phase           (phase),
    .line_delay      (line_delay),
    .corr_valid      (corr_valid),
    .corr_sol        (corr_sol),
    .corr_luma       (corr_luma),
    .corr_tag        (corr_tag),
    .vector_valid    (vector_valid),
    .vector_block    (vector_block),
    .vector_bank     (vector_bank),
    .vector_value    (vector_value),
    .sweep_valid     (sweep_valid),
    .sweep_block     (sweep_block),
    .sweep_bank      (sweep_bank),
    .vec_valid       (vec_valid),
    .vec_block       (vec_block),
    .vec_vector      (vec_vector),
    .vec_ok          (vec_ok),
    .vec_bank          (vec_bank),
    .start_valid     (start_valid),
    .start_row       (start_row),
    .start_slot      (start_slot),
    .start_bank      (start_bank),
    .start_sof       (start_sof),
    .slot_waiting    (slot_waiting),
    .output_live     (output_live),
    .output_slot     (output_slot),
    .output_quad     (output_quad),
    .stripe_wr_valid (stripe_wr_valid),
    .stripe_wr_slot  (stripe_wr_slot),
    .stripe_wr_column(stripe_wr_column),
    .stripe_wr_pixel (stripe_wr_pixel),
    .prev_wr_valid   (prev_wr_valid),
    .prev_wr_slot    (prev_wr_slot),
    .prev_wr_column  (prev_wr_column),
    .prev_wr_pixel   (prev_wr_pixel),
    .next_wr_valid   (next_wr_valid),
    .next_wr_slot    (next_wr_slot),
    .next_wr_column  (next_wr_column),
    .next_wr_pixel   (next_wr_pixel),
    .prev_good       (prev_good),
    .next_good       (next_good)
  );

  // correlation
  logic        period_valid;
  logic [8:0]  period_column;
  logic [5:0]  period;
  logic        period_last;
  logic [11:0] period_tag;

  rpr_corr #(
    .LAGS     (LAGS),
    .TAG_WIDTH(12)
  ) u_corr (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (corr_valid),
    .in_sol      (corr_sol),
    .in_luma     (corr_luma),
    .in_tag      (corr_tag),
    .line_length (line_length),
    .contrast_min(contrast_min),
    .depth       (depth),
    .out_valid   (period_valid),
    .out_column  (period_column),
    .out_period  (period),
    .out_last    (period_last),
    .out_tag     (period_tag)
  );

  // vote
  logic        peak_valid;
  logic [4:0]  peak_block;
  logic [5:0]  peak_lag;
  logic [11:0] peak_tag;

  rpr_vote #(
    .LAGS     (LAGS),
    .TAG_WIDTH(12)
  ) u_vote (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (period_valid),
    .in_column  (period_column),
    .in_period  (period),
    .in_last    (period_last),
    .in_tag     (period_tag),
    .line_length(line_length),
    .vote_min   (vote_min),
    .peak_valid (peak_valid),
    .peak_block (peak_block),
    .peak_lag   (peak_lag),
    .peak_tag   (peak_tag)
  );

  // selection
  logic [4:0]  table_block;
  logic [1:0]  table_bank;
  logic [19:0] table_incoming;
  logic [19:0] table_corrected;
  logic        table_replaced;

  rpr_select u_select (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .peak_valid     (peak_valid),
    .peak_block     (peak_block),
    .peak_lag       (peak_lag),
    .peak_row       (peak_tag),
    .vec_valid      (vec_valid),
    .vec_block      (vec_block),
    .vec_vector     (vec_vector),
    .vec_ok         (vec_ok),
    .vec_bank         (vec_bank),
    .vector_valid   (vector_valid),
    .vector_block   (vector_block),
    .vector_bank    (vector_bank),
    .vector_value   (vector_value),
    .sweep_valid    (sweep_valid),
    .sweep_block    (sweep_block),
    .sweep_bank     (sweep_bank),
    .line_length    (line_length),
    .frame_lines    (frame_lines),
    .phase          (phase),
    .table_block    (table_block),
    .table_bank     (table_bank),
    .table_incoming (table_incoming),
    .table_corrected(table_corrected),
    .table_replaced (table_replaced)
  );

  // re-gather and output
  rpr_regather u_regather (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .line_length     (line_length),
    .frame_lines     (frame_lines),
    .phase           (phase),
    .line_delay      (line_delay),
    .start_valid     (start_valid),
    .start_row       (start_row),
    .start_slot      (start_slot),
    .start_bank      (start_bank),
    .start_sof       (start_sof),
    .slot_waiting    (slot_waiting),
    .output_live     (output_live),
    .output_slot     (output_slot),
    .output_quad     (output_quad),
    .stripe_wr_valid (stripe_wr_valid),
    .stripe_wr_slot  (stripe_wr_slot),
    .stripe_wr_column(stripe_wr_column),
    .stripe_wr_pixel (stripe_wr_pixel),
    .prev_wr_valid   (prev_wr_valid),
    .prev_wr_slot    (prev_wr_slot),
    .prev_wr_column  (prev_wr_column),
    .prev_wr_pixel   (prev_wr_pixel),
    .next_wr_valid   (next_wr_valid),
    .next_wr_slot    (next_wr_slot),
    .next_wr_column  (next_wr_column),
    .next_wr_pixel   (next_wr_pixel),
    .prev_good       (prev_good),
    .next_good       (next_good),
    .table_block     (table_block),
    .table_bank      (table_bank),
    .table_incoming  (table_incoming),
    .table_corrected (table_corrected),
    .table_replaced  (table_replaced),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_sol         (out_sol),
    .out_pixel       (out_pixel),
    .out_vector      (out_vector),
    .out_replaced    (out_replaced)
  );

endmodule
