// Widely linear tap filter

module eq_filter #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst1_n,
  input  logic                 scan_en,
  input  logic                 l4_valid,
  input  logic [63:0]          l4_data,
  input  logic                 commit,
  input  logic                 shadow_we,
  input  logic [1:0]           shadow_k,
  input  logic [191:0]         shadow_taps,
  input  logic                 preload,
  input  logic [192*TAPS-1:0]  preload_taps,
  output logic [192*TAPS-1:0]  active_taps,
  output logic                 y_valid,
  output logic [31:0]          y_data
);

  localparam int TAP_BITS = 192 * TAPS;

  // Build reset taps, gain 2.0 on the diagonal of position 1
  function automatic logic [TAP_BITS-1:0] identity_taps();
    logic [TAP_BITS-1:0] taps;
    taps = '0;
    for (int o = 0; o < 4; o++) begin
      taps[12*(16 + 5*o) +: 12] = 12'h400;
    end
    return taps;
  endfunction

  localparam logic [TAP_BITS-1:0] RESET_TAPS = identity_taps();

  // Clamp a rounded sum to 8 bits
  function automatic logic [7:0] saturate(input logic signed [14:0] rounded);
    if (rounded[14:7] == {8{rounded[7]}}) begin
      return rounded[7:0];
    end
    return rounded[14] ? 8'h80 : 8'h7f;
  endfunction

  // Register the unit reset
  logic rst2_n;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  // Hold the shadow taps, one gate per position
  logic [TAP_BITS-1:0] shadow;

  for (genvar k = 0; k < TAPS; k++) begin : g_shadow
    logic enable;
    logic gated_clk;
    logic [191:0] taps;

    assign enable = (shadow_we && shadow_k == 2'(k)) || !rst2_n;

    eq_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      taps <= shadow_taps;
    end

    assign shadow[192*k +: 192] = taps;
  end

  // Load the active taps
  logic active_enable;
  logic active_clk;

  assign active_enable = commit || preload || !rst2_n;

  eq_clock_gate u_active_gate (
    .clk     (clk),
    .en      (active_enable),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  // The gate opens only for reset, preload or commit, so the last branch is the commit.
  always_ff @(posedge active_clk) begin
    if (!rst2_n) begin
      active_taps <= RESET_TAPS;
    end else if (preload) begin
      active_taps <= preload_taps;
    end else begin
      active_taps <= shadow;
    end
  end

  // Select tap inputs, positions 0 and 1 from L4
  logic signed [7:0]  tap_input [TAPS][4];
  logic signed [11:0] weight [TAPS][4][4];

  for (genvar i = 0; i < 4; i++) begin : g_rail
    assign tap_input[0][i] = l4_data[32 + 8*i +: 8];
    assign tap_input[1][i] = l4_data[8*i +: 8];
  end

  // Delay the previous symbol for positions 2 and 3
  if (TAPS > 2) begin : g_delay
    localparam int DELAY_BITS = 32 * (TAPS - 2);

    // Keep only the samples that a position uses, the odd one at TAPS = 3.
    logic [DELAY_BITS-1:0] delay_line;

    always_ff @(posedge clk) begin
      if (!rst2_n) begin
        delay_line <= '0;
      end else if (l4_valid) begin
        delay_line <= l4_data[63 -: DELAY_BITS];
      end
    end

    for (genvar k = 2; k < TAPS; k++) begin : g_position
      for (genvar i = 0; i < 4; i++) begin : g_rail
        assign tap_input[k][i] = delay_line[32*(TAPS - 1 - k) + 8*i +: 8];
      end
    end
  end

  // Unpack the active taps
  for (genvar k = 0; k < TAPS; k++) begin : g_weight
    for (genvar o = 0; o < 4; o++) begin : g_output
      for (genvar i = 0; i < 4; i++) begin : g_rail
        assign weight[k][o][i] = active_taps[12*(16*k + 4*o + i) +: 12];
      end
    end
  end

  // Carry the valid bits L5 to L7
  logic l5_valid;
  logic l6_valid;

  always_ff @(posedge clk) begin
    if (!rst2_n) begin
      l5_valid <= 1'b0;
      l6_valid <= 1'b0;
      y_valid  <= 1'b0;
    end else begin
      l5_valid <= l4_valid;
      l6_valid <= l5_valid;
      y_valid  <= l6_valid;
    end
  end

  // Multiply taps by samples (L5)
  logic signed [19:0] product [TAPS][4][4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      for (int o = 0; o < 4; o++) begin
        for (int i = 0; i < 4; i++) begin
          product[k][o][i] <= weight[k][o][i] * tap_input[k][i];
        end
      end
    end
  end

  // Sum the four input rails of each position (L6)
  logic signed [21:0] partial [TAPS][4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      for (int o = 0; o < 4; o++) begin
        partial[k][o] <= (22'(product[k][o][0]) + 22'(product[k][o][1])) + (22'(product[k][o][2]) + 22'(product[k][o][3]));
      end
    end
  end

  // Add the positions and the rounding constant
  logic signed [23:0] total [4];

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      total[o] = 24'sd256;
      for (int k = 0; k < TAPS; k++) begin
        total[o] = total[o] + 24'(partial[k][o]);
      end
    end
  end

  // Round and saturate (L7)
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      y_data[8*o +: 8] <= saturate(total[o][23:9]);
    end
  end

endmodule
