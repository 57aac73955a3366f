// Carrier loop filter and phase accumulator

module eq_phase_loop (
  input  logic        clk,
  input  logic        rst1_n,
  input  logic        i0_valid,
  input  logic        pd_valid,
  input  logic [14:0] pd,
  input  logic        freeze_loop,
  input  logic [3:0]  kp,
  input  logic [4:0]  ki,
  output logic [31:0] theta,
  output logic [41:0] freq
);

  localparam logic signed [41:0] FREQ_MAX = {1'b0, {41{1'b1}}};
  localparam logic signed [41:0] FREQ_MIN = {1'b1, {41{1'b0}}};

  // Unit reset
  logic rst2_n;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  logic apply;

  assign apply = pd_valid && !freeze_loop;

  // Proportional path and phase advance
  logic [31:0] proportional;
  logic [31:0] advance;
  logic [31:0] theta_next;

  assign proportional = apply ? (32'(signed'(pd)) << kp) : '0;
  assign advance      = i0_valid ? freq[41:10] : '0;
  assign theta_next   = theta + advance + proportional;

  // Integral path, exact sum then clamp
  logic signed [46:0] integral;
  logic signed [46:0] freq_sum;
  logic signed [41:0] freq_next;

  assign integral = 47'(signed'(pd)) <<< ki;
  assign freq_sum = 47'(signed'(freq)) + integral;

  always_comb begin
    if (freq_sum[46:41] == {6{freq_sum[41]}}) begin
      freq_next = freq_sum[41:0];
    end else if (freq_sum[46]) begin
      freq_next = FREQ_MIN;
    end else begin
      freq_next = FREQ_MAX;
    end
  end

  // Loop registers (L0)
  always_ff @(posedge clk) begin
    if (!rst2_n) begin
      theta <= '0;
      freq  <= '0;
    end else begin
      theta <= theta_next;
      if (apply) begin
        freq <= freq_next;
      end
    end
  end

endmodule
