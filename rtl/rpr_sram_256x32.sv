// 256x32 SRAM, write on port 0, read on port 1, read data registered beside the macro
module rpr_sram_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_data;
  logic        read_pending;

  // Power pins are left to the layout.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0  (clk),
    .csb0  (~wr_en),
    .web0  (1'b0),
    .wmask0(4'hf),
    .addr0 (wr_addr),
    .din0  (wr_data),
    .dout0 (),
    .clk1  (clk),
    .csb1  (~rd_en),
    .addr1 (rd_addr),
    .dout1 (macro_data)
  );

  // Capture one cycle after the macro sampled the read. The macro drives
  // dout1 only from the falling edge on, so this path has half a period.
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_data;
    end
  end

endmodule
