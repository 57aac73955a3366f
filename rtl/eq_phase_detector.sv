// Decision-directed phase detector

module eq_phase_detector (
  input  logic        clk,
  input  logic        rst1_n,
  input  logic        l8_valid,
  // Decisions are odd multiples of 32, so only bits [7:6] of each rail are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] l8_decision,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] l8_error,
  output logic        pd_valid,
  output logic [14:0] pd
);

  // Scale the error of a rail by the decision of another, in units of 32.
  // The level code (bits [7:5]) is -3, -1, 1 or 3; bit 5 is always 1, so the product is a
  // shift-add and a sign, which keeps a multiplier out of L9.
  function automatic logic signed [9:0] weighted_error(
    input logic [31:0] errors,
    input logic [31:0] decisions,
    input int          error_rail,
    input int          level_rail
  );
    logic signed [9:0] error;
    logic        [1:0] level;
    logic signed [9:0] magnitude;
    error = 10'(signed'(errors[8*error_rail +: 8]));
    level = decisions[8*level_rail + 6 +: 2];
    magnitude = (level[1] ^ level[0]) ? error + (error <<< 1) : error;
    return level[1] ? -magnitude : magnitude;
  endfunction

  // Weigh a polarization only for an inner decision, or for a corner
  // decision whose radial error eI*sign(dI) + eQ*sign(dQ) lies in -32 to 31.
  // Middle-ring decisions and corners taken from the middle ring are what
  // hold the loop at false lock points near 28 and 36 degrees.
  function automatic logic used(
    input logic [31:0] errors,
    input logic [31:0] decisions,
    input int          pol
  );
    logic        [1:0] level_i;
    logic        [1:0] level_q;
    logic signed [8:0] error_i;
    logic signed [8:0] error_q;
    logic signed [8:0] radial;
    level_i = decisions[16*pol + 6 +: 2];
    level_q = decisions[16*pol + 14 +: 2];
    error_i = 9'(signed'(errors[16*pol +: 8]));
    error_q = 9'(signed'(errors[16*pol + 8 +: 8]));
    radial  = (level_i[1] ? -error_i : error_i) + (level_q[1] ? -error_q : error_q);
    if (!(level_i[1] ^ level_i[0]) && !(level_q[1] ^ level_q[0])) begin
      return 1'b1;
    end
    return (level_i[1] ^ level_i[0]) && (level_q[1] ^ level_q[0]) && radial >= -9'sd32 && radial < 9'sd32;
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

  assign cross_x = used(l8_error, l8_decision, 0) ?
                   weighted_error(l8_error, l8_decision, 0, 1) - weighted_error(l8_error, l8_decision, 1, 0) : '0;
  assign cross_y = used(l8_error, l8_decision, 1) ?
                   weighted_error(l8_error, l8_decision, 2, 3) - weighted_error(l8_error, l8_decision, 3, 2) : '0;

  // Register the phase error (L9), |pd| <= 12096
  logic signed [9:0] pd_scaled;

  always_ff @(posedge clk) begin
    pd_scaled <= cross_x + cross_y;
  end

  assign pd = {pd_scaled, 5'b0};

endmodule
