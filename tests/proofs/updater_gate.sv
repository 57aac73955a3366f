// Updater clock gate proof

module updater_gate_proof #(
  parameter bit EVERY_CYCLE = 1'b0,
  parameter int TAPS = 2
) (
  input logic         rst1_n,
  input logic         freeze_taps,
  input logic [4:0]   mu,
  input logic         preload,
  input logic         readback_busy,
  input logic         cap_active,
  input logic [3:0]   block_state,
  input logic [31:0]  read_sample,
  input logic [31:0]  read_error,
  input logic [192*TAPS-1:0] active_taps
);

  logic clk;

  proof_clock u_clock (.clk(clk));

  // Copy outputs
  logic         original_pending;
  logic         original_start;
  logic         original_start_block;
  logic         original_end;
  logic         original_block;
  logic         original_fetch;
  logic         original_read_block;
  logic         original_bank;
  logic         original_zero;
  logic [9:0]   original_index;
  logic [8:0]   original_word;
  logic         original_load;
  logic [1:0]   original_group;
  logic [1:0]   original_macro;
  logic         original_empty;
  logic [1:0]   original_error_macro;
  logic         original_half;
  logic         original_commit;
  logic         original_we;
  logic [1:0]   original_k;
  logic [31:0]  original_count;
  logic [6:0]   original_status;

  logic         mutant_pending;
  logic         mutant_start;
  logic         mutant_start_block;
  logic         mutant_end;
  logic         mutant_block;
  logic         mutant_fetch;
  logic         mutant_read_block;
  logic         mutant_bank;
  logic         mutant_zero;
  logic [9:0]   mutant_index;
  logic [8:0]   mutant_word;
  logic         mutant_load;
  logic [1:0]   mutant_group;
  logic [1:0]   mutant_macro;
  logic         mutant_empty;
  logic [1:0]   mutant_error_macro;
  logic         mutant_half;
  logic         mutant_commit;
  logic         mutant_we;
  logic [1:0]   mutant_k;
  logic [31:0]  mutant_count;
  logic [6:0]   mutant_status;

  eq_updater #(.TAPS(TAPS)) u_original (
    .clk (clk), .rst1_n (rst1_n), .scan_en (1'b0),
    .freeze_taps (freeze_taps), .mu (mu), .preload (preload), .readback_busy (readback_busy),
    .cap_active (cap_active), .block_state (block_state),
    .read_sample (read_sample), .read_error (read_error),
    .commit_pending (original_pending), .walk_start (original_start), .walk_start_block (original_start_block),
    .walk_end (original_end), .walk_block (original_block),
    .read_fetch (original_fetch), .read_block (original_read_block), .read_bank (original_bank),
    .read_zero (original_zero), .read_sample_index (original_index), .read_error_word (original_word),
    .read_load (original_load), .read_group (original_group), .read_macro (original_macro),
    .read_empty (original_empty), .read_error_macro (original_error_macro), .select_half (original_half),
    .active_taps (active_taps), .commit (original_commit), .shadow_we (original_we),
    .shadow_k (original_k), .shadow_taps (),
    .update_count (original_count), .adapt_status (original_status)
  );

  eq_updater_mutant #(.TAPS(TAPS)) u_mutant (
    .clk (clk), .rst1_n (rst1_n), .scan_en (1'b0),
    .freeze_taps (freeze_taps), .mu (mu), .preload (preload), .readback_busy (readback_busy),
    .cap_active (cap_active), .block_state (block_state),
    .read_sample (read_sample), .read_error (read_error),
    .commit_pending (mutant_pending), .walk_start (mutant_start), .walk_start_block (mutant_start_block),
    .walk_end (mutant_end), .walk_block (mutant_block),
    .read_fetch (mutant_fetch), .read_block (mutant_read_block), .read_bank (mutant_bank),
    .read_zero (mutant_zero), .read_sample_index (mutant_index), .read_error_word (mutant_word),
    .read_load (mutant_load), .read_group (mutant_group), .read_macro (mutant_macro),
    .read_empty (mutant_empty), .read_error_macro (mutant_error_macro), .select_half (mutant_half),
    .active_taps (active_taps), .commit (mutant_commit), .shadow_we (mutant_we),
    .shadow_k (mutant_k), .shadow_taps (),
    .update_count (mutant_count), .adapt_status (mutant_status)
  );

  // Note the first unit reset and the cycle after each reset edge
  logic unit_rst_n;
  logic started = 1'b0;
  logic reset_seen = 1'b0;
  logic reset_edge = 1'b0;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst1_n;
    started <= 1'b1;
    reset_edge <= started && !unit_rst_n;
    if (started && !unit_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Track which data registers the mutant has loaded only at edges that
  // also clock the original
  logic original_enable;
  logic products_same = 1'b0;
  logic sum_same = 1'b0;

  assign original_enable = u_original.updater_enable;

  always_ff @(posedge clk) begin
    products_same <= original_enable;
    sum_same <= reset_seen && original_enable && products_same && (u_original.tag3_first || sum_same);
  end

  // Compare the ports from the first reset on. The capture unit uses the
  // read selects only with read_load, and the filter the shadow taps only
  // with shadow_we. The shadow taps are compared through halved, overflow
  // and negative below, as both copies add them to the same active taps
  // with one function, and a direct compare of the updated taps takes
  // minutes of solver time.
  always_comb begin
    if (reset_seen) begin
      assert (mutant_pending == original_pending);
      assert (mutant_start == original_start);
      assert (mutant_start_block == original_start_block);
      assert (mutant_end == original_end);
      assert (mutant_block == original_block);
      assert (mutant_fetch == original_fetch);
      assert (mutant_read_block == original_read_block);
      assert (mutant_bank == original_bank);
      assert (mutant_zero == original_zero);
      assert (mutant_index == original_index);
      assert (mutant_word == original_word);
      assert (mutant_load == original_load);
      assert (mutant_commit == original_commit);
      assert (mutant_we == original_we);
      assert (mutant_count == original_count);
      assert (mutant_status == original_status);
      if (EVERY_CYCLE || original_load) begin
        assert (mutant_group == original_group);
        assert (mutant_macro == original_macro);
        assert (mutant_empty == original_empty);
        assert (mutant_error_macro == original_error_macro);
      end
      if (EVERY_CYCLE || u_original.tag2_valid || reset_edge) begin
        assert (mutant_half == original_half);
      end
      if (EVERY_CYCLE || original_we) begin
        assert (mutant_k == original_k);
      end
    end
  end

  // Relate the original's walk, tags and commit handshake
  localparam logic [1:0] LAST_POSITION = 2'(TAPS - 1);
  localparam logic [11:0] WALK_READS = 12'(1024 * TAPS);

  logic position_end;
  logic summing;

  assign position_end = (u_original.tag1_valid && u_original.tag1_last && u_original.tag1_position == LAST_POSITION)
                     || (u_original.tag2_valid && u_original.tag2_last && u_original.tag2_position == LAST_POSITION)
                     || (u_original.tag3_valid && u_original.tag3_last && u_original.tag3_position == LAST_POSITION)
                     || (u_original.tag4_valid && u_original.tag4_position == LAST_POSITION)
                     || (u_original.done && u_original.done_position == LAST_POSITION);

  // Note a sum that a later tag still needs, from the first read of a
  // position until its last read leaves stage 3
  assign summing = (u_original.tag3_valid && !u_original.tag3_first)
                || (!u_original.tag3_first && u_original.tag2_valid && !u_original.tag2_first)
                || (!u_original.tag3_first && !(u_original.tag2_valid && u_original.tag2_first)
                    && !u_original.tag1_first
                    && (u_original.tag1_valid || (u_original.walk_active && u_original.symbol != 10'd0)));

  // Follow the read index of each tag stage, stage 5 being done. Valid
  // reads in the stages are consecutive reads of one walk, in order.
  logic [11:0] stage_count [1:5];
  logic        stage_valid [1:5];

  always_ff @(posedge clk) begin
    if (original_enable) begin
      stage_count[1] <= u_original.read_count;
      for (int k = 2; k <= 5; k++) begin
        stage_count[k] <= stage_count[k - 1];
      end
    end
  end

  assign stage_valid[1] = u_original.tag1_valid;
  assign stage_valid[2] = u_original.tag2_valid;
  assign stage_valid[3] = u_original.tag3_valid;
  assign stage_valid[4] = u_original.tag4_valid;
  assign stage_valid[5] = u_original.done;

  // Count reads from one index to a later one, across a walk restart
  function automatic logic [11:0] reads_between(input logic [11:0] earlier, input logic [11:0] later);
    return later >= earlier ? later - earlier : later + WALK_READS - earlier;
  endfunction

  // Check the tag stages against the walk and the commit handshake
  always_comb begin
    if (reset_seen) begin
      for (int k = 1; k <= 5; k++) begin
        if (stage_valid[k]) begin
          assert (stage_count[k] <= WALK_READS - 12'd1);
          if (u_original.walk_active) begin
            assert (reads_between(stage_count[k], u_original.read_count) >= 12'd1);
            assert (reads_between(stage_count[k], u_original.read_count) <= 12'(k));
          end else begin
            assert (u_original.read_count == WALK_READS);
            assert (stage_count[k] >= WALK_READS - 12'(k));
          end
        end
        for (int j = k + 1; j <= 5; j++) begin
          if (stage_valid[k] && stage_valid[j]) begin
            assert (reads_between(stage_count[j], stage_count[k]) >= 12'd1);
            assert (reads_between(stage_count[j], stage_count[k]) <= 12'(j - k));
          end
        end
      end
      if (u_original.tag1_valid) begin
        assert (u_original.tag1_position == stage_count[1][11:10]);
        assert (u_original.tag1_last == (stage_count[1][9:0] == 10'd1023));
        assert (u_original.tag1_first == (stage_count[1][9:0] == 10'd0));
      end
      if (u_original.tag2_valid) begin
        assert (u_original.tag2_position == stage_count[2][11:10]);
        assert (u_original.tag2_last == (stage_count[2][9:0] == 10'd1023));
        assert (u_original.tag2_first == (stage_count[2][9:0] == 10'd0));
      end
      if (u_original.tag3_valid) begin
        assert (u_original.tag3_position == stage_count[3][11:10]);
        assert (u_original.tag3_last == (stage_count[3][9:0] == 10'd1023));
        assert (u_original.tag3_first == (stage_count[3][9:0] == 10'd0));
      end
      if (u_original.tag4_valid) begin
        assert (u_original.tag4_position == stage_count[4][11:10]);
        assert (stage_count[4][9:0] == 10'd1023);
      end
      if (u_original.done) begin
        assert (u_original.done_position == stage_count[5][11:10]);
        assert (stage_count[5][9:0] == 10'd1023);
      end
      assert (!u_original.commit_pending || u_original.shadow_done || position_end);
      assert (!u_original.tag1_first || u_original.tag1_valid);
      assert (!u_original.tag3_first || u_original.tag3_valid);
      assert (!u_original.shadow_done || u_original.commit_pending);
      assert (!position_end || (u_original.commit_pending && !u_original.shadow_done));
      assert (!u_original.walk_active || u_original.read_count <= WALK_READS - 12'd1);
      assert (!(u_original.walk_active && u_original.read_count >= 12'd1024) || !u_original.commit_pending);
    end
  end

  // Strengthen the induction with the copies' registers
  always_comb begin
    if (started) begin
      assert (u_original.rst2_n == unit_rst_n);
      assert (u_mutant.rst2_n == unit_rst_n);
    end
    if (reset_seen) begin
      assert (u_mutant.walk_active == u_original.walk_active);
      assert (u_mutant.walk_block == u_original.walk_block);
      assert (u_mutant.read_count == u_original.read_count);
      assert (u_mutant.walk_mu == u_original.walk_mu);
      assert (u_mutant.commit_pending == u_original.commit_pending);
      assert (u_mutant.shadow_done == u_original.shadow_done);
      assert (u_mutant.update_count == u_original.update_count);
      assert (u_mutant.tag1_valid == u_original.tag1_valid);
      assert (u_mutant.tag1_first == u_original.tag1_first);
      assert (u_mutant.tag2_valid == u_original.tag2_valid);
      assert (u_mutant.tag3_valid == u_original.tag3_valid);
      assert (u_mutant.tag3_first == u_original.tag3_first);
      assert (u_mutant.tag4_valid == u_original.tag4_valid);
      assert (u_mutant.done == u_original.done);
      if (u_original.tag1_valid) begin
        assert (u_mutant.tag1_last == u_original.tag1_last);
        assert (u_mutant.tag1_position == u_original.tag1_position);
        assert (u_mutant.tag1_zero == u_original.tag1_zero);
        assert (u_mutant.tag1_half == u_original.tag1_half);
        assert (u_mutant.tag1_mu == u_original.tag1_mu);
        assert (u_mutant.tag1_block == u_original.tag1_block);
        assert (u_mutant.tag1_bank == u_original.tag1_bank);
        assert (u_mutant.tag1_macro == u_original.tag1_macro);
        assert (u_mutant.tag1_error_macro == u_original.tag1_error_macro);
      end
      if (u_original.tag2_valid) begin
        assert (u_mutant.tag2_first == u_original.tag2_first);
        assert (u_mutant.tag2_last == u_original.tag2_last);
        assert (u_mutant.tag2_position == u_original.tag2_position);
        assert (u_mutant.tag2_half == u_original.tag2_half);
        assert (u_mutant.tag2_mu == u_original.tag2_mu);
      end
      if (u_original.tag3_valid) begin
        assert (u_mutant.tag3_last == u_original.tag3_last);
        assert (u_mutant.tag3_position == u_original.tag3_position);
        assert (u_mutant.tag3_mu == u_original.tag3_mu);
        assert (products_same);
      end
      if (u_original.tag4_valid) begin
        assert (u_mutant.tag4_position == u_original.tag4_position);
        assert (u_mutant.tag4_mu == u_original.tag4_mu);
        assert (u_mutant.tag4_mask == u_original.tag4_mask);
        assert (sum_same);
      end
      if (u_original.done) begin
        assert (u_mutant.done_position == u_original.done_position);
      end
      if (summing) begin
        assert (sum_same);
      end
    end
    for (int o = 0; o < 4; o++) begin
      for (int i = 0; i < 4; i++) begin
        if (products_same) begin
          assert (u_mutant.product_low[o][i] == u_original.product_low[o][i]);
          assert (u_mutant.product_high[o][i] == u_original.product_high[o][i]);
        end
        if (sum_same) begin
          assert (u_mutant.sum[o][i] == u_original.sum[o][i]);
        end
        if (reset_seen && u_original.done) begin
          assert (u_mutant.halved[o][i] == u_original.halved[o][i]);
          assert (u_mutant.overflow[o][i] == u_original.overflow[o][i]);
          assert (u_mutant.negative[o][i] == u_original.negative[o][i]);
        end
      end
    end
  end

endmodule
