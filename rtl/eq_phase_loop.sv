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

  // Register the unit reset
  logic rst2_n;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  // Take pd only while the loop runs
  logic apply;

  assign apply = pd_valid && !freeze_loop;

  // Advance the phase by freq and the proportional term
  logic [31:0] proportional;
  logic [31:0] advance;
  logic [31:0] theta_next;

  assign proportional = apply ? (32'(signed'(pd)) << kp) : '0;
  assign advance      = i0_valid ? freq[41:10] : '0;
  assign theta_next   = theta + advance + proportional;

  // Add the integral term exactly, then clamp
  // The top six bits are summed for both carries out of bit 40, so the clamp
  // decision waits only for that carry and not for a compare after the sum.
  logic signed [46:0] integral;
  logic [40:0]        low_sum;
  logic               low_carry;
  logic [5:0]         top_plain;
  logic [5:0]         top_carried;
  logic [5:0]         top_sum;
  logic signed [41:0] freq_next;

  assign integral             = 47'(signed'(pd)) <<< ki;
  assign {low_carry, low_sum} = {1'b0, freq[40:0]} + {1'b0, integral[40:0]};
  assign top_plain            = {{5{freq[41]}}, freq[41]} + integral[46:41];
  assign top_carried          = {{5{freq[41]}}, freq[41]} + integral[46:41] + 6'd1;
  assign top_sum              = low_carry ? top_carried : top_plain;

  always_comb begin
    if (top_sum == 6'h00 || top_sum == 6'h3f) begin
      freq_next = {top_sum[0], low_sum};
    end else if (top_sum[5]) begin
      freq_next = FREQ_MIN;
    end else begin
      freq_next = FREQ_MAX;
    end
  end

  // Update theta and freq (L0)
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
