// Gingham-EQ bench top
`timescale 1ns/1ps

module gingham_eq_bench;

  gingham_eq_tb tb ();

  gingham_eq_decisions decisions (
    .clk(tb.clk),
    .out_valid(tb.out_valid),
    .out_data(tb.out_data)
  );

endmodule
