// Sample input and alignment

module eq_input_stage (
  input  logic        clk,
  input  logic        rst1_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        i0_valid,
  output logic        i2_valid,
  output logic [63:0] i2_data
);

  // Register the unit reset
  logic rst2_n;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  // Register the port (I0), valid cleared by the first reset stage
  logic [63:0] i0_data;

  always_ff @(posedge clk) begin
    if (!rst1_n) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    i0_data <= in_data;
  end

  // Delay to meet the phase at L3 (I1, I2)
  logic        i1_valid;
  logic [63:0] i1_data;

  always_ff @(posedge clk) begin
    if (!rst2_n) begin
      i1_valid <= 1'b0;
      i2_valid <= 1'b0;
    end else begin
      i1_valid <= i0_valid;
      i2_valid <= i1_valid;
    end
  end

  always_ff @(posedge clk) begin
    i1_data <= i0_data;
    i2_data <= i1_data;
  end

endmodule
