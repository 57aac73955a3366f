// Capture read register proof

module capture_read_proof #(
  parameter bit FROM_RESET = 1'b0
) (
  input logic        rst1_n,
  input logic        l4_valid,
  input logic [63:0] l4_data,
  input logic        l8_valid,
  input logic [31:0] l8_error,
  input logic        freeze_taps,
  input logic        preload,
  input logic        commit_pending,
  input logic        walk_start,
  input logic        walk_start_block,
  input logic        walk_end,
  input logic        walk_block,
  input logic        read_fetch,
  input logic        read_block,
  input logic        read_bank,
  input logic        read_zero,
  input logic [9:0]  read_sample_index,
  input logic [8:0]  read_error_word,
  input logic        read_load,
  input logic [1:0]  read_group,
  input logic [1:0]  read_macro,
  input logic        read_empty,
  input logic [1:0]  read_error_macro,
  input logic        select_half
);

  logic clk;

  proof_clock u_clock (.clk(clk));

  logic        original_active;
  logic [3:0]  original_state;
  logic [31:0] original_sample;
  logic [31:0] original_error;
  logic        mutant_active;
  logic [3:0]  mutant_state;
  logic [31:0] mutant_sample;
  logic [31:0] mutant_error;

  eq_capture u_original (
    .clk (clk), .rst1_n (rst1_n), .scan_en (1'b0),
    .l4_valid (l4_valid), .l4_data (l4_data), .l8_valid (l8_valid), .l8_error (l8_error),
    .freeze_taps (freeze_taps), .preload (preload),
    .commit_pending (commit_pending), .walk_start (walk_start), .walk_start_block (walk_start_block),
    .walk_end (walk_end), .walk_block (walk_block),
    .read_fetch (read_fetch), .read_block (read_block), .read_bank (read_bank), .read_zero (read_zero),
    .read_sample_index (read_sample_index), .read_error_word (read_error_word),
    .read_load (read_load), .read_group (read_group), .read_macro (read_macro), .read_empty (read_empty),
    .read_error_macro (read_error_macro), .select_half (select_half),
    .cap_active (original_active), .block_state (original_state),
    .read_sample (original_sample), .read_error (original_error)
  );

  eq_capture_mutant u_mutant (
    .clk (clk), .rst1_n (rst1_n), .scan_en (1'b0),
    .l4_valid (l4_valid), .l4_data (l4_data), .l8_valid (l8_valid), .l8_error (l8_error),
    .freeze_taps (freeze_taps), .preload (preload),
    .commit_pending (commit_pending), .walk_start (walk_start), .walk_start_block (walk_start_block),
    .walk_end (walk_end), .walk_block (walk_block),
    .read_fetch (read_fetch), .read_block (read_block), .read_bank (read_bank), .read_zero (read_zero),
    .read_sample_index (read_sample_index), .read_error_word (read_error_word),
    .read_load (read_load), .read_group (read_group), .read_macro (read_macro), .read_empty (read_empty),
    .read_error_macro (read_error_macro), .select_half (select_half),
    .cap_active (mutant_active), .block_state (mutant_state),
    .read_sample (mutant_sample), .read_error (mutant_error)
  );

  // Give both copies the same macro read data
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      assume (u_mutant.sample_rdata[index] == u_original.sample_rdata[index]);
    end
    for (int index = 0; index < 4; index++) begin
      assume (u_mutant.error_rdata[index] == u_original.error_rdata[index]);
    end
  end

  // Model the unit reset of the updater
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst1_n;
  end

  // Note a unit reset from the second edge on, when every unit's own reset
  // register has loaded rst1_n
  logic started = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started && !unit_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Compare the read registers from the first read load after a reset on.
  // The first read of a walk restarts every sum of the updater, so a product
  // of older read data never reaches a tap.
  logic read_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_seen <= 1'b0;
    end else if (reset_seen && (read_load || FROM_RESET)) begin
      read_seen <= 1'b1;
    end
  end

  always_comb begin
    if (read_seen) begin
      assert (mutant_sample == original_sample);
      assert (mutant_error == original_error);
    end
  end

  // Strengthen the induction with the registers behind the ports
  always_comb begin
    if (started) begin
      assert (u_original.rst2_n == unit_rst_n);
      assert (u_mutant.rst2_n == unit_rst_n);
    end
    if (read_seen) begin
      assert (u_mutant.read_held == u_original.read_held);
      assert (u_mutant.error_read == u_original.error_read);
      for (int group = 0; group < 4; group++) begin
        assert (u_mutant.sample_read[group] == u_original.sample_read[group]);
      end
    end
  end

endmodule
