// Test netlist for the calibrated test model: its ports tied to one instance
module arcs (clk, a, se, q);
  input clk, a, se;
  output q;
  calibrate_case u_model (.clk(clk), .a(a), .se(se), .q(q));
endmodule
