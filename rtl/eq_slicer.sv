// DP-16QAM slicer and error

module eq_slicer (
  input  logic        clk,
  input  logic        rst1_n,
  input  logic        y_valid,
  input  logic [31:0] y_data,
  output logic        l8_valid,
  output logic [31:0] l8_decision,
  output logic [31:0] l8_error
);

  // Pick the nearest level from the two upper bits, thresholds -64, 0 and 64
  function automatic logic [7:0] decide(input logic [1:0] upper);
    case (upper)
      2'b10: return -8'sd96;
      2'b11: return -8'sd32;
      2'b00: return 8'sd32;
      default: return 8'sd96;
    endcase
  endfunction

  // Register the unit reset
  logic rst2_n;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  always_ff @(posedge clk) begin
    if (!rst2_n) begin
      l8_valid <= 1'b0;
    end else begin
      l8_valid <= y_valid;
    end
  end

  // Slice and form the error d - y per rail (L8)
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      l8_decision[8*r +: 8] <= decide(y_data[8*r + 6 +: 2]);
      l8_error[8*r +: 8]    <= decide(y_data[8*r + 6 +: 2]) - y_data[8*r +: 8];
    end
  end

endmodule
