// Phase detector radial compare proof

module detector_radial_proof (
  input logic        clk,
  input logic        rst1_n,
  input logic        l8_valid,
  input logic [31:0] l8_decision,
  input logic [31:0] l8_error
);

  logic        original_valid;
  logic [14:0] original_pd;
  logic        mutant_valid;
  logic [14:0] mutant_pd;

  eq_phase_detector u_original (
    .clk         (clk),
    .rst1_n      (rst1_n),
    .l8_valid    (l8_valid),
    .l8_decision (l8_decision),
    .l8_error    (l8_error),
    .pd_valid    (original_valid),
    .pd          (original_pd)
  );

  eq_phase_detector_mutant u_mutant (
    .clk         (clk),
    .rst1_n      (rst1_n),
    .l8_valid    (l8_valid),
    .l8_decision (l8_decision),
    .l8_error    (l8_error),
    .pd_valid    (mutant_valid),
    .pd          (mutant_pd)
  );

  // Compare once both copies have loaded every register from the inputs.
  // The registers have no initial value, so the first two edges are left out.
  logic [1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges == 2'd2) begin
      assert (mutant_valid == original_valid);
      assert (mutant_pd == original_pd);
    end
  end

endmodule
