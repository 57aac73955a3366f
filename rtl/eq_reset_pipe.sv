// First reset stage

module eq_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst1_n
);

  always_ff @(posedge clk) begin
    rst1_n <= rst_n;
  end

endmodule
