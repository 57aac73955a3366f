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

  // Read request, issued in cycle c
  output logic                 read_issue,
  output logic                 read_block,
  output logic                 read_bank,
  output logic                 read_zero,
  output logic [9:0]           read_sample_index,
  output logic [8:0]           read_error_word,

  // Macro select for the read registers, cycle c+2
  output logic                 read_load,
  output logic [1:0]           read_macro,
  output logic [1:0]           read_error_macro,

  // Word select for the products, cycle c+3
  output logic                 select_valid,
  output logic                 select_block,
  output logic                 select_bank,
  output logic                 select_zero,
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

  // Add the scaled gradient to a tap with saturation. The sum is shifted one
  // place less than mu, so the rounding bit becomes a carry-in. Only 13 bits
  // of the scaled sum reach the adder, because anything wider saturates the
  // tap whatever its value.
  function automatic logic [11:0] update_tap(
    input logic [11:0] tap,
    input logic [25:0] sum,
    input logic [4:0]  shift
  );
    logic signed [13:0] halved;
    logic               overflow;
    logic signed [13:0] total;
    halved = 14'($signed({sum, 1'b0}) >>> shift);
    overflow = 1'b0;
    for (int bit_index = 12; bit_index < 25; bit_index++) begin
      if (sum[bit_index] != sum[25] && bit_index >= 12 + int'(shift)) begin
        overflow = 1'b1;
      end
    end
    total = 14'($signed(tap)) + 14'($signed(halved[13:1])) + $signed({13'd0, halved[0]});
    if (overflow) begin
      return sum[25] ? 12'h800 : 12'h7ff;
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
  logic       tag2_zero;
  logic       tag2_half;
  logic [4:0] tag2_mu;
  logic       tag2_block;
  logic       tag2_bank;
  logic [1:0] tag2_macro;
  logic       tag2_error_macro;

  logic       tag3_valid;
  logic       tag3_first;
  logic       tag3_last;
  logic [1:0] tag3_position;
  logic       tag3_zero;
  logic       tag3_half;
  logic [4:0] tag3_mu;
  logic       tag3_block;
  logic       tag3_bank;

  logic       tag4_valid;
  logic       tag4_first;
  logic       tag4_last;
  logic [1:0] tag4_position;
  logic [4:0] tag4_mu;

  logic       done;
  logic [1:0] done_position;
  logic [4:0] done_mu;

  // Issue reads, holding the last read of position 0 while a commit is pending
  logic [1:0] position;
  logic [9:0] symbol;
  logic       stall;
  logic       last_read;

  assign position = read_count[11:10];
  assign symbol = read_count[9:0];
  assign stall = read_count == STALL_READ && commit_pending;
  assign read_issue = walk_active && !flush && !stall;
  assign last_read = read_issue && read_count == LAST_READ;

  assign walk_start = (!walk_active || last_read) && full_exists && !flush;
  assign walk_start_block = !block0_full;
  assign walk_end = last_read;

  // Decode the sample and error words of read j
  assign read_block = walk_block;
  assign read_bank = !position[0];
  assign read_zero = position[1] && symbol == 10'd0;
  assign read_sample_index = position[1] ? symbol - 10'd1 : symbol;
  assign read_error_word = symbol[9:1];

  // Commit when the shadow bank is whole and no capture or read-back runs
  assign commit = shadow_done && !cap_active && !readback_busy && !flush;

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
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_block <= walk_start_block;
      read_count <= '0;
      walk_mu <= mu;
    end else if (flush || last_read) begin
      walk_active <= 1'b0;
    end else if (read_issue) begin
      read_count <= read_count + 12'd1;
    end
  end

  // Commit handshake
  always_ff @(posedge updater_clk) begin
    if (!rst2_n) begin
      commit_pending <= 1'b0;
      shadow_done <= 1'b0;
      update_count <= '0;
    end else if (flush) begin
      commit_pending <= 1'b0;
      shadow_done <= 1'b0;
    end else if (commit) begin
      commit_pending <= 1'b0;
      shadow_done <= 1'b0;
      update_count <= update_count + 32'd1;
    end else begin
      if (last_read) begin
        commit_pending <= 1'b1;
      end
      if (done && done_position == LAST_POSITION) begin
        shadow_done <= 1'b1;
      end
    end
  end

  // Tag stage 1, request on the macro pins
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
      tag1_zero <= read_zero;
      tag1_half <= symbol[0];
      tag1_mu <= walk_mu;
      tag1_block <= read_block;
      tag1_bank <= read_bank;
      tag1_macro <= read_sample_index[9:8];
      tag1_error_macro <= read_error_word[8];
    end
  end

  // Tag stage 2, data on the macro outputs
  always_ff @(posedge updater_clk) begin
    if (!rst2_n) begin
      tag2_valid <= 1'b0;
      tag2_first <= 1'b0;
      tag2_last <= 1'b0;
      tag2_position <= '0;
      tag2_zero <= 1'b0;
      tag2_half <= 1'b0;
      tag2_mu <= '0;
      tag2_block <= 1'b0;
      tag2_bank <= 1'b0;
      tag2_macro <= '0;
      tag2_error_macro <= 1'b0;
    end else begin
      tag2_valid <= tag1_valid && !flush;
      tag2_first <= tag1_first;
      tag2_last <= tag1_last;
      tag2_position <= tag1_position;
      tag2_zero <= tag1_zero;
      tag2_half <= tag1_half;
      tag2_mu <= tag1_mu;
      tag2_block <= tag1_block;
      tag2_bank <= tag1_bank;
      tag2_macro <= tag1_macro;
      tag2_error_macro <= tag1_error_macro;
    end
  end

  assign read_load = tag2_valid;
  assign read_macro = tag2_macro;
  assign read_error_macro = {tag2_block, tag2_error_macro};

  // Tag stage 3, data in the read registers
  always_ff @(posedge updater_clk) begin
    if (!rst2_n) begin
      tag3_valid <= 1'b0;
      tag3_first <= 1'b0;
      tag3_last <= 1'b0;
      tag3_position <= '0;
      tag3_zero <= 1'b0;
      tag3_half <= 1'b0;
      tag3_mu <= '0;
      tag3_block <= 1'b0;
      tag3_bank <= 1'b0;
    end else begin
      tag3_valid <= tag2_valid && !flush;
      tag3_first <= tag2_first;
      tag3_last <= tag2_last;
      tag3_position <= tag2_position;
      tag3_zero <= tag2_zero;
      tag3_half <= tag2_half;
      tag3_mu <= tag2_mu;
      tag3_block <= tag2_block;
      tag3_bank <= tag2_bank;
    end
  end

  assign select_valid = tag3_valid;
  assign select_block = tag3_block;
  assign select_bank = tag3_bank;
  assign select_zero = tag3_zero;
  assign select_half = tag3_half;

  // Tag stage 4 and done
  always_ff @(posedge updater_clk) begin
    if (!rst2_n) begin
      tag4_valid <= 1'b0;
      tag4_first <= 1'b0;
      tag4_last <= 1'b0;
      tag4_position <= '0;
      tag4_mu <= '0;
      done <= 1'b0;
      done_position <= '0;
      done_mu <= '0;
    end else begin
      tag4_valid <= tag3_valid && !flush;
      tag4_first <= tag3_first;
      tag4_last <= tag3_last;
      tag4_position <= tag3_position;
      tag4_mu <= tag3_mu;
      done <= tag4_valid && tag4_last && !flush;
      done_position <= tag4_position;
      done_mu <= tag4_mu;
    end
  end

  // Multiply errors by samples. The capture unit returns zeros for an empty
  // slot and the first flag is qualified by the issue, so the sums hold
  // through a stall.
  logic signed [15:0] product [4][4];

  always_ff @(posedge updater_clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int i = 0; i < 4; i++) begin
        product[o][i] <= $signed(read_error[8*o +: 8]) * $signed(read_sample[8*i +: 8]);
      end
    end
  end

  // Accumulate over the 1024 symbols of a position
  logic signed [25:0] sum [4][4];

  always_ff @(posedge updater_clk) begin
    for (int o = 0; o < 4; o++) begin
      for (int i = 0; i < 4; i++) begin
        sum[o][i] <= (tag4_first ? 26'sd0 : sum[o][i]) + 26'(product[o][i]);
      end
    end
  end

  // Scale sums into the shadow bank of the finished position
  logic [191:0] position_taps;

  always_comb begin
    position_taps = active_taps[191:0];
    for (int k = 1; k < TAPS; k++) begin
      if (done_position == 2'(k)) begin
        position_taps = active_taps[192*k +: 192];
      end
    end
  end

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int i = 0; i < 4; i++) begin
        shadow_taps[12*(4*o + i) +: 12] = update_tap(position_taps[12*(4*o + i) +: 12], sum[o][i], done_mu);
      end
    end
  end

  assign shadow_we = done;
  assign shadow_k = done_position;

  assign adapt_status = {cap_active, walk_active, commit_pending, block_state};

endmodule
