// Stuck write enable of one sample macro

`define SAME(name) (original.name == mutant.name)
`define SAME_SRAM(name) (`SAME(name.ce_q) && `SAME(name.we_q) && `SAME(name.addr_q) && `SAME(name.wdata_q))
`define SAME_READ(name) `SAME(name.u_macro.rd_out)

module sample_write_enable #(
  parameter int TAPS = 2
) ();

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] CAPT = 2'd1;
  localparam logic [1:0] WALK = 2'd3;
  localparam logic [11:0] LAST_READ = 12'(1024 * TAPS - 1);

  logic clk;

  proof_clock u_clock (.clk(clk));

  // Drive every input from a register loaded on the rising edge
  logic        rst1_n;
  logic        l4_valid;
  logic [63:0] l4_data;
  logic        l8_valid;
  logic [31:0] l8_error;
  logic        freeze_taps;
  logic        preload;
  logic        readback_busy;
  logic [4:0]  mu;

  localparam int INPUTS = 107;

  (* anyseq *) logic [INPUTS-1:0] drive;
  logic [INPUTS-1:0] held;

  always_ff @(posedge clk) begin
    held <= drive;
  end

  assign {rst1_n, l4_valid, l4_data, l8_valid, l8_error, freeze_taps, preload, readback_busy, mu} = held;

  // Reset rules
  logic [3:0] history;

`ifdef FROM_INVARIANTS
  assign history = 4'hf;

  always_comb begin
    assume (rst1_n);
  end
`else
  proof_reset #(.LENGTH(4)) u_reset (.clk(clk), .rst1_n(rst1_n), .history(history));
`endif

  // Original and mutant, both walked by one updater
  logic        cap_active [2];
  logic [3:0]  block_state [2];
  logic [31:0] read_sample [2];
  logic [31:0] read_error [2];

  logic        commit_pending;
  logic        walk_start;
  logic        walk_start_block;
  logic        walk_end;
  logic        walk_block;
  logic        read_fetch;
  logic        read_block;
  logic        read_bank;
  logic        read_zero;
  logic [9:0]  read_sample_index;
  logic [8:0]  read_error_word;
  logic        read_load;
  logic [1:0]  read_group;
  logic [1:0]  read_macro;
  logic        read_empty;
  logic [1:0]  read_error_macro;
  logic        select_half;

  eq_capture original (
    .clk(clk), .rst1_n(rst1_n), .scan_en(1'b0),
    .l4_valid(l4_valid), .l4_data(l4_data), .l8_valid(l8_valid), .l8_error(l8_error),
    .freeze_taps(freeze_taps), .preload(preload),
    .commit_pending(commit_pending), .walk_start(walk_start), .walk_start_block(walk_start_block),
    .walk_end(walk_end), .walk_block(walk_block),
    .read_fetch(read_fetch), .read_block(read_block), .read_bank(read_bank), .read_zero(read_zero),
    .read_sample_index(read_sample_index), .read_error_word(read_error_word),
    .read_load(read_load), .read_group(read_group), .read_macro(read_macro), .read_empty(read_empty),
    .read_error_macro(read_error_macro), .select_half(select_half),
    .cap_active(cap_active[0]), .block_state(block_state[0]),
    .read_sample(read_sample[0]), .read_error(read_error[0])
  );

  eq_capture_mutant mutant (
    .clk(clk), .rst1_n(rst1_n), .scan_en(1'b0),
    .l4_valid(l4_valid), .l4_data(l4_data), .l8_valid(l8_valid), .l8_error(l8_error),
    .freeze_taps(freeze_taps), .preload(preload),
    .commit_pending(commit_pending), .walk_start(walk_start), .walk_start_block(walk_start_block),
    .walk_end(walk_end), .walk_block(walk_block),
    .read_fetch(read_fetch), .read_block(read_block), .read_bank(read_bank), .read_zero(read_zero),
    .read_sample_index(read_sample_index), .read_error_word(read_error_word),
    .read_load(read_load), .read_group(read_group), .read_macro(read_macro), .read_empty(read_empty),
    .read_error_macro(read_error_macro), .select_half(select_half),
    .cap_active(cap_active[1]), .block_state(block_state[1]),
    .read_sample(read_sample[1]), .read_error(read_error[1])
  );

  eq_updater #(.TAPS(TAPS)) updater (
    .clk(clk), .rst1_n(rst1_n), .scan_en(1'b0),
    .freeze_taps(freeze_taps), .mu(mu), .preload(preload), .readback_busy(readback_busy),
    .cap_active(cap_active[0]), .block_state(block_state[0]),
    .read_sample(read_sample[0]), .read_error(read_error[0]),
    .commit_pending(commit_pending), .walk_start(walk_start), .walk_start_block(walk_start_block),
    .walk_end(walk_end), .walk_block(walk_block),
    .read_fetch(read_fetch), .read_block(read_block), .read_bank(read_bank), .read_zero(read_zero),
    .read_sample_index(read_sample_index), .read_error_word(read_error_word),
    .read_load(read_load), .read_group(read_group), .read_macro(read_macro), .read_empty(read_empty),
    .read_error_macro(read_error_macro), .select_half(select_half),
    .active_taps('0), .commit(), .shadow_we(), .shadow_k(), .shadow_taps(),
    .update_count(), .adapt_status()
  );

  // Mark a word of the mutated macro stale when the mutant writes it at a
  // read, and clean when a capture writes it. The macro returns the old
  // word at a write, so its read data is the original's after an access to
  // a clean word.
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [255:0] stale;
  logic        clean;

  assign access = original.u_sample_b1_odd_m2.ce_q;
  assign access_write = original.u_sample_b1_odd_m2.we_q;
  assign access_address = original.u_sample_b1_odd_m2.addr_q;

  always_ff @(posedge clk) begin
    if (access) begin
      stale[access_address] <= !access_write;
    end
    clean <= access && !stale[access_address];
  end

  // Capture state and macro pins. The mutated macro's own we_q register is
  // kept in the mutant but no longer drives its pin.
  logic capture_same;
  logic pins_same;
  logic read_same;
  logic macro_read_same;

  assign capture_same = `SAME(rst2_n) && `SAME(block_state) && `SAME(cap_active) && `SAME(cap_block)
                     && `SAME(sample_count) && `SAME(error_count) && `SAME(error_hold)
                     && `SAME(tag5) && `SAME(tag6) && `SAME(tag7) && `SAME(tag8)
                     && `SAME(u_capture_gate.u_icg.enable);

  assign pins_same = `SAME_SRAM(u_sample_b0_even_m0) && `SAME_SRAM(u_sample_b0_even_m1)
                  && `SAME_SRAM(u_sample_b0_even_m2) && `SAME_SRAM(u_sample_b0_even_m3)
                  && `SAME_SRAM(u_sample_b0_odd_m0) && `SAME_SRAM(u_sample_b0_odd_m1)
                  && `SAME_SRAM(u_sample_b0_odd_m2) && `SAME_SRAM(u_sample_b0_odd_m3)
                  && `SAME_SRAM(u_sample_b1_even_m0) && `SAME_SRAM(u_sample_b1_even_m1)
                  && `SAME_SRAM(u_sample_b1_even_m2) && `SAME_SRAM(u_sample_b1_even_m3)
                  && `SAME_SRAM(u_sample_b1_odd_m0) && `SAME_SRAM(u_sample_b1_odd_m1)
                  && `SAME_SRAM(u_sample_b1_odd_m2) && `SAME_SRAM(u_sample_b1_odd_m3)
                  && `SAME_SRAM(u_error_b0_m0) && `SAME_SRAM(u_error_b0_m1)
                  && `SAME_SRAM(u_error_b1_m0) && `SAME_SRAM(u_error_b1_m1);

  assign read_same = `SAME(read_held) && `SAME(sample_read[0]) && `SAME(sample_read[1])
                  && `SAME(sample_read[2]) && `SAME(sample_read[3]) && `SAME(error_read)
                  && `SAME(u_read_gate.u_icg.enable);

  assign macro_read_same = `SAME_READ(u_sample_b0_even_m0) && `SAME_READ(u_sample_b0_even_m1)
                        && `SAME_READ(u_sample_b0_even_m2) && `SAME_READ(u_sample_b0_even_m3)
                        && `SAME_READ(u_sample_b0_odd_m0) && `SAME_READ(u_sample_b0_odd_m1)
                        && `SAME_READ(u_sample_b0_odd_m2) && `SAME_READ(u_sample_b0_odd_m3)
                        && `SAME_READ(u_sample_b1_even_m0) && `SAME_READ(u_sample_b1_even_m1)
                        && `SAME_READ(u_sample_b1_even_m2) && `SAME_READ(u_sample_b1_even_m3)
                        && `SAME_READ(u_sample_b1_odd_m0) && `SAME_READ(u_sample_b1_odd_m1)
                        && `SAME_READ(u_sample_b1_odd_m3)
                        && `SAME_READ(u_error_b0_m0) && `SAME_READ(u_error_b0_m1)
                        && `SAME_READ(u_error_b1_m0) && `SAME_READ(u_error_b1_m1);

  // Give both copies the same read data, except from the mutated macro
  // after a cycle without a clean access
  logic begun = 1'b0;

  always_ff @(posedge clk) begin
    begun <= 1'b1;
  end

  always_comb begin
    assume (macro_read_same);
    if (clean || !begun) begin
      assume (`SAME_READ(u_sample_b1_odd_m2));
    end
  end

  // Capture invariants
  logic [1:0]  block1;
  logic [10:0] tags_in_flight;
  logic        capture_ok;

  assign block1 = original.block_state[3:2];
  assign tags_in_flight = 11'(original.tag5) + 11'(original.tag6) + 11'(original.tag7) + 11'(original.tag8);

  always_comb begin
    capture_ok = original.sample_count <= 11'd1024;
    for (int b = 0; b < 2; b++) begin
      capture_ok &= (original.block_state[2*b +: 2] == CAPT) == (original.cap_active && original.cap_block == 1'(b));
    end
    if (original.cap_active) begin
      capture_ok &= 11'(original.error_count) + tags_in_flight <= original.sample_count;
    end else begin
      capture_ok &= tags_in_flight == '0;
    end
  end

  // Walk invariants
  logic walk_ok;

  always_comb begin
    walk_ok = !updater.walk_active || updater.read_count <= LAST_READ;
    for (int b = 0; b < 2; b++) begin
      walk_ok &= (original.block_state[2*b +: 2] == WALK) == (updater.walk_active && updater.walk_block == 1'(b));
    end
  end

  // Tie each access of the mutated macro to the capture or walk step that
  // made it, and each select of its read data to a clean access. The walk
  // address follows the updater's fetch, which takes sample n - 1 from
  // position 2 on.
  logic [1:0] walk_position;
  logic [9:0] walk_symbol;
  logic [9:0] walk_index;
  logic       walking_macro;
  logic       selected;
  logic       access_ok;

  assign walk_position = updater.read_count[11:10];
  assign walk_symbol = updater.read_count[9:0];
  assign walk_index = walk_position[1] ? walk_symbol - 10'd1 : walk_symbol;
  assign walking_macro = updater.walk_active && updater.walk_block && !walk_position[0]
                      && !(walk_position[1] && walk_symbol == '0) && walk_index[9:8] == 2'd2;
  assign selected = updater.tag1_valid && updater.tag1_block && updater.tag1_bank
                 && updater.tag1_macro == 2'd2 && !updater.tag1_zero;

  always_comb begin
    access_ok = 1'b1;
    if (access && access_write) begin
      access_ok &= original.cap_active && original.cap_block
                && original.sample_count == 11'(access_address) + 11'd513;
    end
    if (access && !access_write) begin
      access_ok &= walking_macro && walk_index[7:0] == access_address;
    end
    if (walking_macro) begin
      access_ok &= access && !access_write;
    end
    if (selected) begin
      access_ok &= clean;
    end
  end

  // A word may be stale only while its block is free, before the capture
  // rewrites it, or after the walk has read it
  logic stale_ok;

  always_comb begin
    stale_ok = 1'b1;
    for (int a = 0; a < 256; a++) begin
      if (stale[a]) begin
        stale_ok &= block1 == FREE
                 || (block1 == CAPT && (original.sample_count <= 11'(512 + a)
                                        || (access && access_write && access_address == 8'(a))))
                 || (block1 == WALK && updater.read_count > 12'(512 + a));
      end
    end
  end

  // Start both copies from one state. The main proof starts it in the first
  // cycle of a unit reset, with any stale words.
  always_comb begin
    if (!begun) begin
      assume (capture_same && pins_same && read_same);
`ifdef FROM_INVARIANTS
      assume (capture_ok && walk_ok && access_ok && stale_ok);
      assume (original.rst2_n && updater.rst2_n);
`else
      assume (!original.rst2_n && !updater.rst2_n);
`endif
    end
  end

  // Check the ports in every cycle
  always_comb begin
    assert (cap_active[0] == cap_active[1]);
    assert (block_state[0] == block_state[1]);
    assert (read_sample[0] == read_sample[1]);
    assert (read_error[0] == read_error[1]);
  end

  // Check the state and that no read returns a stale word. A run that is
  // meant to fail checks only the ports.
`ifndef PORTS_ONLY
  always_comb begin
    assert (capture_same);
    assert (pins_same);
    assert (read_same);
    if (begun) begin
      assert (original.rst2_n == history[0]);
      assert (updater.rst2_n == history[0]);
      assert (capture_ok);
      assert (walk_ok);
      assert (access_ok);
      assert (stale_ok);
      assert (!(access && !access_write && stale[access_address]));
    end
  end
`endif

endmodule
