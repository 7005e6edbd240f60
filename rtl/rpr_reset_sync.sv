// Reset synchronizer: asynchronous assert, release after two clk edges
module rpr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last <= stage_first;
    end
  end

  // The tester drives the reset pin directly in test mode, so scan can
  // control every asynchronous reset.
  assign rst_n_out = test_mode ? rst_n_in : stage_last;

endmodule
