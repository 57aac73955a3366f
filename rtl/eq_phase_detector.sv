// Decision-directed phase detector

module eq_phase_detector (
  input  logic        clk,
  input  logic        rst1_n,
  input  logic        l8_valid,
  // Decisions are odd multiples of 32, so only bits [7:5] of each rail are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] l8_decision,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] l8_error,
  output logic        pd_valid,
  output logic [14:0] pd
);

  // Take the decision of a rail as a multiple of 32 (-3, -1, 1 or 3)
  function automatic logic signed [9:0] rail_level(input logic [31:0] decisions, input int rail);
    return 10'(signed'(decisions[8*rail + 5 +: 3]));
  endfunction

  // Take the error of a rail
  function automatic logic signed [9:0] rail_error(input logic [31:0] errors, input int rail);
    return 10'(signed'(errors[8*rail +: 8]));
  endfunction

  // Register the unit reset
  logic rst2_n;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  always_ff @(posedge clk) begin
    if (!rst2_n) begin
      pd_valid <= 1'b0;
    end else begin
      pd_valid <= l8_valid;
    end
  end

  // Sum eI*dQ - eQ*dI over X (rails 0, 1) and Y (rails 2, 3), in units of 32
  logic signed [9:0] cross_x;
  logic signed [9:0] cross_y;

  assign cross_x = rail_error(l8_error, 0) * rail_level(l8_decision, 1) - rail_error(l8_error, 1) * rail_level(l8_decision, 0);
  assign cross_y = rail_error(l8_error, 2) * rail_level(l8_decision, 3) - rail_error(l8_error, 3) * rail_level(l8_decision, 2);

  // Register the phase error (L9), |pd| <= 12288
  logic signed [9:0] pd_scaled;

  always_ff @(posedge clk) begin
    pd_scaled <= cross_x + cross_y;
  end

  assign pd = {pd_scaled, 5'b0};

endmodule
