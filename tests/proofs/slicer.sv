// Slicer reset proof

module slicer_proof #(
  parameter int MIN_RESET = 4
) (
  input logic        clk,
  input logic        rst1_n,
  input logic        y_valid,
  input logic [31:0] y_data
);

  logic        original_valid;
  logic [31:0] original_decision;
  logic [31:0] original_error;
  logic        mutant_valid;
  logic [31:0] mutant_decision;
  logic [31:0] mutant_error;

  eq_slicer u_original (
    .clk         (clk),
    .rst1_n      (rst1_n),
    .y_valid     (y_valid),
    .y_data      (y_data),
    .l8_valid    (original_valid),
    .l8_decision (original_decision),
    .l8_error    (original_error)
  );

  eq_slicer_mutant u_mutant (
    .clk         (clk),
    .rst1_n      (rst1_n),
    .y_valid     (y_valid),
    .y_data      (y_data),
    .l8_valid    (mutant_valid),
    .l8_decision (mutant_decision),
    .l8_error    (mutant_error)
  );

  // Model the unit reset of the filter, the detector and the capture unit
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

  // Take y_valid low after every edge at which the filter was in reset
  logic filter_reset = 1'b0;

  always_ff @(posedge clk) begin
    filter_reset <= !unit_rst_n;
  end

  always_comb begin
    if (filter_reset) begin
      assume (!y_valid);
    end
  end

  // Compare from the first unit reset on. The detector and the capture unit
  // read l8_valid only at edges where they are out of reset.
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
    if (checking) begin
      assert (mutant_decision == original_decision);
      assert (mutant_error == original_error);
    end
  end

endmodule
