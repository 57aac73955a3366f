// Rotator reset proof

module rotator_proof #(
  parameter int MIN_RESET = 4
) (
  input logic        clk,
  input logic        rst1_n,
  input logic        i2_valid,
  input logic [63:0] i2_data,
  input logic [9:0]  cos_even,
  input logic [9:0]  sin_even,
  input logic [9:0]  cos_odd,
  input logic [9:0]  sin_odd
);

  logic        original_valid;
  logic [63:0] original_data;
  logic        mutant_valid;
  logic [63:0] mutant_data;

  eq_rotator u_original (
    .clk      (clk),
    .rst1_n   (rst1_n),
    .i2_valid (i2_valid),
    .i2_data  (i2_data),
    .cos_even (cos_even),
    .sin_even (sin_even),
    .cos_odd  (cos_odd),
    .sin_odd  (sin_odd),
    .l4_valid (original_valid),
    .l4_data  (original_data)
  );

  eq_rotator_mutant u_mutant (
    .clk      (clk),
    .rst1_n   (rst1_n),
    .i2_valid (i2_valid),
    .i2_data  (i2_data),
    .cos_even (cos_even),
    .sin_even (sin_even),
    .cos_odd  (cos_odd),
    .sin_odd  (sin_odd),
    .l4_valid (mutant_valid),
    .l4_data  (mutant_data)
  );

  // Model the unit reset of the input stage, the filter and the capture unit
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

  // Take i2_valid low after every edge at which the input stage was in reset
  logic input_reset = 1'b0;

  always_ff @(posedge clk) begin
    input_reset <= !unit_rst_n;
  end

  always_comb begin
    if (input_reset) begin
      assume (!i2_valid);
    end
  end

  // Compare from the first unit reset on. The filter and the capture unit
  // read l4_valid only at edges where they are out of reset, and l4_data
  // only with l4_valid.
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
      assert (mutant_data == original_data);
    end
  end

endmodule
