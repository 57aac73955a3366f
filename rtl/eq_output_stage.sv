// Soft output pipeline

module eq_output_stage (
  input  logic        clk,
  input  logic        rst1_n,
  input  logic        y_valid,
  input  logic [31:0] y_data,
  output logic        out_valid,
  output logic [31:0] out_data
);

  // Register the unit reset
  logic rst2_n;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  // Delay to the port register O2, whose valid the first reset stage clears
  logic        o1_valid;
  logic [31:0] o1_data;

  always_ff @(posedge clk) begin
    if (!rst2_n) begin
      o1_valid <= 1'b0;
    end else begin
      o1_valid <= y_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst1_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= o1_valid;
    end
  end

  always_ff @(posedge clk) begin
    o1_data  <= y_data;
    out_data <= o1_data;
  end

endmodule
