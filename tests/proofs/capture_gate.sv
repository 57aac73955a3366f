// Capture clock gate proof

module capture_gate_proof #(
  parameter int MIN_RESET = 4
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

  // Model the unit reset of the other units
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst1_n;
  end

  // Hold every reset for its minimum length. A reset already running at
  // the start counts only its cycles in the trace.
  logic [2:0] low_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst1_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 3'd7) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  always_comb begin
    if (rst1_n && !unit_rst_n) begin
      assume (low_cycles >= 3'(MIN_RESET));
    end
  end

  // Note a unit reset from the second edge on, when every unit's own reset
  // register has loaded rst1_n
  logic started = 1'b0;
  logic reset_acts;
  logic reset_acted = 1'b0;
  logic reset_seen = 1'b0;
  logic first_reset_edge = 1'b0;
  logic reset_edge = 1'b0;

  assign reset_acts = started && !unit_rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_acted <= reset_acts;
    first_reset_edge <= reset_acts && !reset_acted;
    reset_edge <= !unit_rst_n;
    if (reset_acts) begin
      reset_seen <= 1'b1;
    end
  end

  // Take the updater, configuration and data path outputs low after every
  // edge of their reset
  always_comb begin
    if (reset_edge) begin
      assume (!commit_pending && !walk_start && !walk_end && !read_fetch && !read_load);
      assume (!freeze_taps && !preload);
      assume (!l4_valid && !l8_valid);
    end
  end

  // Carry l4_valid to L8 as the filter and the slicer do
  logic l5_valid;
  logic l6_valid;
  logic l7_valid;
  logic l8_expected;

  always_ff @(posedge clk) begin
    l5_valid <= unit_rst_n && l4_valid;
    l6_valid <= unit_rst_n && l5_valid;
    l7_valid <= unit_rst_n && l6_valid;
    l8_expected <= unit_rst_n && l7_valid;
  end

  always_comb begin
    if (reset_seen) begin
      assume (l8_valid == l8_expected);
    end
  end

  // Compare the ports and the macro requests from the first reset on
  always_comb begin
    if (reset_seen) begin
      assert (mutant_active == original_active);
      assert (mutant_state == original_state);
      assert (mutant_sample == original_sample);
      assert (mutant_error == original_error);
      for (int index = 0; index < 16; index++) begin
        assert (u_mutant.sample_ce[index] == u_original.sample_ce[index]);
        assert (u_mutant.sample_we[index] == u_original.sample_we[index]);
        if (u_original.sample_ce[index]) begin
          assert (u_mutant.sample_addr[index / 8] == u_original.sample_addr[index / 8]);
        end
        if (u_original.sample_we[index]) begin
          assert (u_mutant.sample_wdata[index / 8] == u_original.sample_wdata[index / 8]);
        end
      end
      for (int index = 0; index < 4; index++) begin
        assert (u_mutant.error_ce[index] == u_original.error_ce[index]);
        assert (u_mutant.error_we[index] == u_original.error_we[index]);
        if (u_original.error_ce[index]) begin
          assert (u_mutant.error_addr[index / 2] == u_original.error_addr[index / 2]);
        end
        if (u_original.error_we[index]) begin
          assert (u_mutant.error_wdata[index / 2] == u_original.error_wdata[index / 2]);
        end
      end
    end
  end

  // Strengthen the induction with the capture registers. The copies may
  // differ only after the first edge of a reset.
  logic [2:0] tags_in_flight;

  assign tags_in_flight = 3'(u_original.tag5) + 3'(u_original.tag6) + 3'(u_original.tag7) + 3'(u_original.tag8);

  always_comb begin
    if (!started) begin
      assert (low_cycles == 3'd0 && !reset_acted && !reset_seen && !first_reset_edge && !reset_edge);
    end
    if (started) begin
      assert ((low_cycles == 3'd0) == unit_rst_n);
      assert (u_original.rst2_n == unit_rst_n);
      assert (u_mutant.rst2_n == unit_rst_n);
    end
    if (reset_seen) begin
      assert (!u_original.tag5 || l5_valid);
      assert (!u_original.tag6 || l6_valid);
      assert (!u_original.tag7 || l7_valid);
      assert (!u_original.tag8 || l8_expected);
      assert (u_original.sample_count <= 11'd1024);
      if (u_original.cap_active) begin
        assert (u_original.sample_count == 11'(u_original.error_count) + 11'(tags_in_flight));
      end else begin
        assert (tags_in_flight == 3'd0);
      end
      assert (u_mutant.read_held == u_original.read_held);
      assert (u_mutant.error_read == u_original.error_read);
      for (int group = 0; group < 4; group++) begin
        assert (u_mutant.sample_read[group] == u_original.sample_read[group]);
      end
    end
    if (reset_seen && !first_reset_edge) begin
      assert (u_mutant.cap_active == u_original.cap_active);
      assert (u_mutant.cap_block == u_original.cap_block);
      assert (u_mutant.sample_count == u_original.sample_count);
      assert (u_mutant.error_count == u_original.error_count);
      assert (u_mutant.tag5 == u_original.tag5);
      assert (u_mutant.tag6 == u_original.tag6);
      assert (u_mutant.tag7 == u_original.tag7);
      assert (u_mutant.tag8 == u_original.tag8);
      if (u_original.error_count[0]) begin
        assert (u_mutant.error_hold == u_original.error_hold);
      end
    end
  end

endmodule
