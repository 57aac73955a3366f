// Block LMS tap updater

module eq_updater #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst1_n,
  input  logic                 scan_en,

  // Configuration
  input  logic                 freeze_taps,
  input  logic [4:0]           mu,
  input  logic                 preload,
  input  logic                 readback_busy,

  // Capture state and read data
  input  logic                 cap_active,
  input  logic [3:0]           block_state,
  input  logic [31:0]          read_sample,
  input  logic [31:0]          read_error,

  // Walk control to the capture unit
  output logic                 commit_pending,
  output logic                 walk_start,
  output logic                 walk_start_block,
  output logic                 walk_end,
  output logic                 walk_block,

  // Macro read, fetched in the cycle before the walk's read j
  output logic                 read_fetch,
  output logic                 read_block,
  output logic                 read_bank,
  output logic                 read_zero,
  output logic [9:0]           read_sample_index,
  output logic [8:0]           read_error_word,

  // Macro select for the read registers, the cycle after read j
  output logic                 read_load,
  output logic [1:0]           read_group,
  output logic [1:0]           read_macro,
  output logic                 read_empty,
  output logic [1:0]           read_error_macro,

  // Error half select, two cycles after read j
  output logic                 select_half,

  // Taps
  input  logic [192*TAPS-1:0]  active_taps,
  output logic                 commit,
  output logic                 shadow_we,
  output logic [1:0]           shadow_k,
  output logic [191:0]         shadow_taps,

  // Status
  output logic [31:0]          update_count,
  output logic [6:0]           adapt_status
);

  localparam logic [11:0] LAST_READ = 12'(1024 * TAPS - 1);
  localparam logic [11:0] STALL_READ = 12'd1023;
  localparam logic [1:0] LAST_POSITION = 2'(TAPS - 1);
  localparam logic [1:0] FULL = 2'd2;

  // Add a halved step to a tap with saturation
  function automatic logic [11:0] update_tap(
    input logic [11:0] tap,
    input logic [13:0] halved,
    input logic        overflow,
    input logic        negative
  );
    logic signed [14:0] doubled;
    logic signed [13:0] total;
    doubled = $signed({tap[11], tap[11], tap, 1'b1}) + 15'($signed(halved));
    total = 14'(doubled >>> 1);
    if (overflow) begin
      return negative ? 12'h800 : 12'h7ff;
    end
    if (total[13:11] == {3{total[11]}}) begin
      return total[11:0];
    end
    return total[13] ? 12'h800 : 12'h7ff;
  endfunction

  // Unit reset
  logic rst2_n;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  logic flush;

  assign flush = freeze_taps || preload;

  // Pick the next block to walk
  logic block0_full;
  logic block1_full;
  logic full_exists;

  assign block0_full = block_state[1:0] == FULL;
  assign block1_full = block_state[3:2] == FULL;
  assign full_exists = block0_full || block1_full;

  // Walk registers
  logic        walk_active;
  logic [11:0] read_count;
  logic [4:0]  walk_mu;
  logic        shadow_done;

  // Issue read j, holding the last read of position 0 while a commit is pending
  logic [1:0] position;
  logic [9:0] symbol;
  logic [1:0] sample_macro;
  logic       stall;
  logic       read_issue;
  logic       last_read;

  assign position = read_count[11:10];
  assign symbol = read_count[9:0];
  assign sample_macro = position[1] && symbol[7:0] == 8'd0 ? symbol[9:8] - 2'd1 : symbol[9:8];
  assign stall = read_count == STALL_READ && commit_pending;
  assign read_issue = walk_active && !flush && !stall;
  assign last_read = read_issue && read_count == LAST_READ;

  assign walk_start = (!walk_active || last_read) && full_exists && !flush;
  assign walk_start_block = !block0_full;
  assign walk_end = last_read;

  // Commit when the shadow bank is whole and no capture or read-back runs
  assign commit = shadow_done && !cap_active && !readback_busy && !flush;

  // Fetch the macro words of the next cycle's read one cycle early, so the
  // shadow update gets two stages. The fetch assumes that the next cycle
  // brings no flush. A fetch that a flush cancels is never used, and a
  // flushed block is not written before its macros are idle again.
  logic        next_active;
  logic        next_block;
  logic [11:0] next_count;
  logic        next_pending;
  logic [1:0]  next_position;
  logic [9:0]  next_symbol;

  assign next_active = walk_start || (walk_active && !flush && !last_read);
  assign next_block = walk_start ? walk_start_block : walk_block;
  assign next_count = walk_start ? 12'd0 : read_count + 12'(read_issue);
  assign next_pending = !flush && (last_read || (commit_pending && !commit));
  assign next_position = next_count[11:10];
  assign next_symbol = next_count[9:0];

  assign read_fetch = next_active && !(next_count == STALL_READ && next_pending);
  assign read_block = next_block;
  assign read_bank = !next_position[0];
  assign read_zero = next_position[1] && next_symbol == 10'd0;
  assign read_sample_index = next_position[1] ? next_symbol - 10'd1 : next_symbol;
  assign read_error_word = next_symbol[9:1];

  // Read tags, stages 1 to 4 and done
  logic       tag1_valid;
  logic       tag1_first;
  logic       tag1_last;
  logic [1:0] tag1_position;
  logic       tag1_zero;
  logic       tag1_half;
  logic [4:0] tag1_mu;
  logic       tag1_block;
  logic       tag1_bank;
  logic [1:0] tag1_macro;
  logic       tag1_error_macro;

  logic       tag2_valid;
  logic       tag2_first;
  logic       tag2_last;
  logic [1:0] tag2_position;
  logic       tag2_half;
  logic [4:0] tag2_mu;

  logic       tag3_valid;
  logic       tag3_first;
  logic       tag3_last;
  logic [1:0] tag3_position;
  logic [4:0] tag3_mu;

  logic        tag4_valid;
  logic [1:0]  tag4_position;
  logic [4:0]  tag4_mu;
  logic [12:0] tag4_mask;

  logic        done;
  logic [1:0]  done_position;

  // Clock gate, open while a walk runs, drains or waits for its commit
  logic updater_enable;
  logic updater_clk;

  assign updater_enable = walk_active || full_exists || tag1_valid || tag2_valid || tag3_valid || tag4_valid || done || commit_pending || !rst2_n;

  eq_clock_gate u_updater_gate (
    .clk     (clk),
    .en      (updater_enable),
    .test_en (scan_en),
    .gclk    (updater_clk)
  );

  // Walk control
  always_ff @(posedge updater_clk) begin
    if (!rst2_n) begin
      walk_active <= 1'b0;
      walk_block <= 1'b0;
      read_count <= '0;
      walk_mu <= '0;
    end else begin
      walk_active <= next_active;
      walk_block <= next_block;
      read_count <= next_count;
      if (walk_start) begin
        walk_mu <= mu;
      end
    end
  end

  // Commit handshake
  always_ff @(posedge updater_clk) begin
    if (!rst2_n) begin
      commit_pending <= 1'b0;
      shadow_done <= 1'b0;
      update_count <= '0;
    end else begin
      commit_pending <= next_pending;
      if (flush || commit) begin
        shadow_done <= 1'b0;
      end else if (done && done_position == LAST_POSITION) begin
        shadow_done <= 1'b1;
      end
      if (commit) begin
        update_count <= update_count + 32'd1;
      end
    end
  end

  // Tag stage 1, read data on the macro outputs
  always_ff @(posedge updater_clk) begin
    if (!rst2_n) begin
      tag1_valid <= 1'b0;
      tag1_first <= 1'b0;
      tag1_last <= 1'b0;
      tag1_position <= '0;
      tag1_zero <= 1'b0;
      tag1_half <= 1'b0;
      tag1_mu <= '0;
      tag1_block <= 1'b0;
      tag1_bank <= 1'b0;
      tag1_macro <= '0;
      tag1_error_macro <= 1'b0;
    end else begin
      tag1_valid <= read_issue;
      tag1_first <= read_issue && symbol == 10'd0;
      tag1_last <= symbol == 10'd1023;
      tag1_position <= position;
      tag1_zero <= position[1] && symbol == 10'd0;
      tag1_half <= symbol[0];
      tag1_mu <= walk_mu;
      tag1_block <= walk_block;
      tag1_bank <= !position[0];
      tag1_macro <= sample_macro;
      tag1_error_macro <= symbol[9];
    end
  end

  // A flushed read loads zeros into the read registers
  assign read_load = tag1_valid && !flush;
  assign read_group = {tag1_block, tag1_bank};
  assign read_macro = tag1_macro;
  assign read_empty = tag1_zero;
  assign read_error_macro = {tag1_block, tag1_error_macro};

  // Tag stages 2 to 4 and done. Stage 4 is the scaling of a finished sum.
  always_ff @(posedge updater_clk) begin
    if (!rst2_n) begin
      tag2_valid <= 1'b0;
      tag2_first <= 1'b0;
      tag2_last <= 1'b0;
      tag2_position <= '0;
      tag2_half <= 1'b0;
      tag2_mu <= '0;
      tag3_valid <= 1'b0;
      tag3_first <= 1'b0;
      tag3_last <= 1'b0;
      tag3_position <= '0;
      tag3_mu <= '0;
      tag4_valid <= 1'b0;
      tag4_position <= '0;
      tag4_mu <= '0;
      tag4_mask <= '0;
      done <= 1'b0;
      done_position <= '0;
    end else begin
      tag2_valid <= read_load;
      tag2_first <= tag1_first;
      tag2_last <= tag1_last;
      tag2_position <= tag1_position;
      tag2_half <= tag1_half;
      tag2_mu <= tag1_mu;
      tag3_valid <= tag2_valid && !flush;
      tag3_first <= tag2_valid && tag2_first && !flush;
      tag3_last <= tag2_last;
      tag3_position <= tag2_position;
      tag3_mu <= tag2_mu;
      tag4_valid <= tag3_valid && tag3_last && !flush;
      tag4_position <= tag3_position;
      tag4_mu <= tag3_mu;
      for (int bit_index = 0; bit_index < 13; bit_index++) begin
        tag4_mask[bit_index] <= 5'(bit_index) >= tag3_mu;
      end
      done <= tag4_valid && !flush;
      done_position <= tag4_position;
    end
  end

  assign select_half = tag2_half;

  // Multiply errors by samples, split at the sample nibble to shorten the
  // product stage. The capture unit returns zeros when no read is in the
  // slot and the first flag is qualified by the valid bit, so the sums hold
  // through a stall.
  logic signed [11:0] product_low [4][4];
  logic signed [11:0] product_high [4][4];

  always_ff @(posedge updater_clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int i = 0; i < 4; i++) begin
        product_low[o][i] <= 12'($signed(read_error[8*o +: 8]) * $signed({1'b0, read_sample[8*i +: 4]}));
        product_high[o][i] <= 12'($signed(read_error[8*o +: 8]) * $signed(read_sample[8*i + 4 +: 4]));
      end
    end
  end

  // Accumulate over the 1024 symbols of a position
  logic signed [25:0] sum [4][4];

  always_ff @(posedge updater_clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int i = 0; i < 4; i++) begin
        sum[o][i] <= (tag3_first ? 26'sd0 : sum[o][i]) + 26'(product_low[o][i]) + 26'($signed({product_high[o][i], 4'd0}));
      end
    end
  end

  // Shift a finished sum by mu less one place, keeping the rounding bit and
  // 13 bits above it. A sum whose shifted value needs more bits saturates
  // the tap whatever its value, and only that fact is kept.
  logic signed [13:0] halved [4][4];
  logic               overflow [4][4];
  logic               negative [4][4];

  always_ff @(posedge updater_clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int i = 0; i < 4; i++) begin
        halved[o][i] <= 14'($signed({sum[o][i], 1'b0}) >>> tag4_mu);
        overflow[o][i] <= |((sum[o][i][24:12] ^ {13{sum[o][i][25]}}) & tag4_mask);
        negative[o][i] <= sum[o][i][25];
      end
    end
  end

  // Pick the active taps of the finished position
  logic [191:0] position_taps;

  always_comb begin
    position_taps = active_taps[191:0];
    for (int k = 1; k < TAPS; k++) begin
      if (done_position == 2'(k)) begin
        position_taps = active_taps[192*k +: 192];
      end
    end
  end

  // Add the rounded step to each tap with saturation. Twice the tap plus one
  // is added to the halved sum, so the rounding is a single carry-propagate
  // add.
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int i = 0; i < 4; i++) begin
        shadow_taps[12*(4*o + i) +: 12] = update_tap(position_taps[12*(4*o + i) +: 12], halved[o][i], overflow[o][i], negative[o][i]);
      end
    end
  end

  assign shadow_we = done;
  assign shadow_k = done_position;

  assign adapt_status = {cap_active, walk_active, commit_pending, block_state};

endmodule
