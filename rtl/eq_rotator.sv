// Derotator

module eq_rotator (
  input  logic        clk,
  input  logic        rst1_n,
  input  logic        i2_valid,
  input  logic [63:0] i2_data,
  input  logic [9:0]  cos_even,
  input  logic [9:0]  sin_even,
  input  logic [9:0]  cos_odd,
  input  logic [9:0]  sin_odd,
  output logic        l4_valid,
  output logic [63:0] l4_data
);

  // Round a 19-bit sum by 2^9 and clamp to 8 bits
  function automatic logic [7:0] round_saturate(input logic signed [18:0] sum);
    logic signed [9:0] rounded;
    rounded = 10'((sum + 19'sd256) >>> 9);
    if (rounded[9:7] == {3{rounded[7]}}) begin
      return rounded[7:0];
    end
    return rounded[9] ? 8'h80 : 8'h7f;
  endfunction

  // Register the unit reset
  logic rst2_n;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  // Carry the valid bits L3 and L4
  logic l3_valid;

  always_ff @(posedge clk) begin
    if (!rst2_n) begin
      l3_valid <= 1'b0;
      l4_valid <= 1'b0;
    end else begin
      l3_valid <= i2_valid;
      l4_valid <= l3_valid;
    end
  end

  // Pick the phase of each sample, 0 even and 1 odd
  logic signed [9:0] cosine [2];
  logic signed [9:0] sine [2];

  assign cosine[0] = cos_even;
  assign sine[0]   = sin_even;
  assign cosine[1] = cos_odd;
  assign sine[1]   = sin_odd;

  // Multiply by cos and sin (L3), index [sample][polarization]
  logic signed [17:0] in_phase_cos [2][2];
  logic signed [17:0] quadrature_sin [2][2];
  logic signed [17:0] quadrature_cos [2][2];
  logic signed [17:0] in_phase_sin [2][2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 2; p++) begin
        in_phase_cos[s][p]   <= signed'(i2_data[32*s + 16*p +: 8]) * cosine[s];
        quadrature_sin[s][p] <= signed'(i2_data[32*s + 16*p + 8 +: 8]) * sine[s];
        quadrature_cos[s][p] <= signed'(i2_data[32*s + 16*p + 8 +: 8]) * cosine[s];
        in_phase_sin[s][p]   <= signed'(i2_data[32*s + 16*p +: 8]) * sine[s];
      end
    end
  end

  // Add, round and saturate (L4)
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 2; p++) begin
        l4_data[32*s + 16*p +: 8]     <= round_saturate(19'(in_phase_cos[s][p]) + 19'(quadrature_sin[s][p]));
        l4_data[32*s + 16*p + 8 +: 8] <= round_saturate(19'(quadrature_cos[s][p]) - 19'(in_phase_sin[s][p]));
      end
    end
  end

endmodule
