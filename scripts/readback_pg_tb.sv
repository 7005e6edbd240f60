// The bench on the netlist with supply pins, which it leaves open: both supplies are driven here
module readback_pg_tb;

  rpr_tb bench ();

  initial begin
    force bench.dut.VPWR = 1'b1;
    force bench.dut.VGND = 1'b0;
  end

endmodule
