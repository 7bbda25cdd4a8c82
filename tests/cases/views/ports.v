module newquay_bin (core_clk, prim_valid, irq);
  input core_clk;
  input prim_valid;
  output irq;
endmodule
