// Reset rules for the proofs

// Hold rst1_n low for at least LENGTH cycles at every reset, LENGTH being 1
// to 4. A proof starts in the first cycle of a unit reset, so rst1_n was low
// in the cycle before. Bit i of history is rst1_n of i + 1 cycles ago, which
// makes bit 0 the units' rst2_n.
module proof_reset #(
  parameter int LENGTH = 4
) (
  input  logic       clk,
  input  logic       rst1_n,
  output logic [3:0] history
);

  logic [2:0] low_run = 3'd1;

  initial history = '0;

  always_ff @(posedge clk) begin
    history <= {history[2:0], rst1_n};
    if (rst1_n) begin
      low_run <= 3'd0;
    end else if (low_run < 3'(LENGTH)) begin
      low_run <= low_run + 3'd1;
    end
  end

  // Assume the rule
  always_comb begin
    if (low_run != 3'd0 && low_run < 3'(LENGTH)) begin
      assume (!rst1_n);
    end
  end

  // Check that the run count and the history agree
  always_comb begin
    assert (history[0] == (low_run == 3'd0));
    assert (low_run <= 3'(LENGTH));
    for (int i = 0; i < LENGTH; i++) begin
      if (low_run > 3'(i)) begin
        assert (!history[i]);
      end
    end
  end

endmodule
