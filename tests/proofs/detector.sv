// Phase detector reset proof

module detector_proof #(
  parameter int MIN_RESET = 4
) (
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

  // Model the unit reset of the slicer and the carrier loop
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst1_n;
  end

  // Hold every reset for its minimum length. A reset already running at
  // the start counts only its cycles in the trace.
  logic [2:0] low_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst1_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 3'd7) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  always_comb begin
    if (rst1_n && !unit_rst_n) begin
      assume (low_cycles >= 3'(MIN_RESET));
    end
  end

  // Take l8_valid low after every edge at which the slicer was in reset
  logic slicer_reset = 1'b0;

  always_ff @(posedge clk) begin
    slicer_reset <= !unit_rst_n;
  end

  always_comb begin
    if (slicer_reset) begin
      assume (!l8_valid);
    end
  end

  // Compare from the first unit reset on. The carrier loop reads pd_valid
  // only at edges where it is out of reset, and pd only with pd_valid.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      checking <= 1'b1;
    end
  end

  always_comb begin
    if (checking && unit_rst_n) begin
      assert (mutant_valid == original_valid);
    end
    if (checking && unit_rst_n && original_valid) begin
      assert (mutant_pd == original_pd);
    end
  end

endmodule
