// Unit clock for the proofs

// Toggle the clock on every solver step. This file is read by the Yosys
// Verilog reader, which knows the global clock of the formal flow.
module proof_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
