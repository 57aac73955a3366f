// Capture unit with read_held stuck at 1 in the read gate enable

`define SAME(name) (original.name == mutant.name)
`define SAME_SRAM(name) (`SAME(name.ce_q) && `SAME(name.we_q) && `SAME(name.addr_q) && `SAME(name.wdata_q))

module capture_read_held;

  logic clk;

  proof_clock u_clock (.clk(clk));

  // Drive every input from a register loaded on the rising edge
  logic        rst1_n;
  logic        scan_en;
  logic        l4_valid;
  logic [63:0] l4_data;
  logic        l8_valid;
  logic [31:0] l8_error;
  logic        freeze_taps;
  logic        preload;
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

  localparam int INPUTS = 139;

  (* anyseq *) logic [INPUTS-1:0] drive;
  logic [INPUTS-1:0] held;

  always_ff @(posedge clk) begin
    held <= drive;
  end

  assign {rst1_n, scan_en, l4_valid, l4_data, l8_valid, l8_error, freeze_taps, preload,
          commit_pending, walk_start, walk_start_block, walk_end, walk_block,
          read_fetch, read_block, read_bank, read_zero, read_sample_index, read_error_word,
          read_load, read_group, read_macro, read_empty, read_error_macro, select_half} = held;

  // Reset rules
  logic [3:0] history;

  proof_reset #(.LENGTH(`RESET_CYCLES)) u_reset (.clk(clk), .rst1_n(rst1_n), .history(history));

  // The updater clears read_load from the second cycle of its reset
  always_comb begin
    if (!history[1]) begin
      assume (!read_load);
    end
  end

  // Original and mutant
  logic        cap_active [2];
  logic [3:0]  block_state [2];
  logic [31:0] read_sample [2];
  logic [31:0] read_error [2];

  eq_capture original (
    .clk(clk), .rst1_n(rst1_n), .scan_en(scan_en),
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
    .clk(clk), .rst1_n(rst1_n), .scan_en(scan_en),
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

  // Capture state and macro pins
  logic capture_same;
  logic pins_same;
  logic read_same;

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
                  && `SAME(sample_read[2]) && `SAME(sample_read[3]) && `SAME(error_read);

  // Start both copies from one arbitrary state in the first cycle of the
  // unit reset
  logic begun = 1'b0;

  always_ff @(posedge clk) begin
    begun <= 1'b1;
  end

  always_comb begin
    if (!begun) begin
      assume (capture_same && pins_same && read_same && !original.rst2_n);
    end
  end

  // Give both copies the same macro read data, which their equal pins justify
  always_comb begin
    assume (`SAME(u_sample_b0_even_m0.u_macro.rd_out) && `SAME(u_sample_b0_even_m1.u_macro.rd_out)
         && `SAME(u_sample_b0_even_m2.u_macro.rd_out) && `SAME(u_sample_b0_even_m3.u_macro.rd_out)
         && `SAME(u_sample_b0_odd_m0.u_macro.rd_out) && `SAME(u_sample_b0_odd_m1.u_macro.rd_out)
         && `SAME(u_sample_b0_odd_m2.u_macro.rd_out) && `SAME(u_sample_b0_odd_m3.u_macro.rd_out)
         && `SAME(u_sample_b1_even_m0.u_macro.rd_out) && `SAME(u_sample_b1_even_m1.u_macro.rd_out)
         && `SAME(u_sample_b1_even_m2.u_macro.rd_out) && `SAME(u_sample_b1_even_m3.u_macro.rd_out)
         && `SAME(u_sample_b1_odd_m0.u_macro.rd_out) && `SAME(u_sample_b1_odd_m1.u_macro.rd_out)
         && `SAME(u_sample_b1_odd_m2.u_macro.rd_out) && `SAME(u_sample_b1_odd_m3.u_macro.rd_out)
         && `SAME(u_error_b0_m0.u_macro.rd_out) && `SAME(u_error_b0_m1.u_macro.rd_out)
         && `SAME(u_error_b1_m0.u_macro.rd_out) && `SAME(u_error_b1_m1.u_macro.rd_out));
  end

  // Check the ports in every cycle
  always_comb begin
    assert (cap_active[0] == cap_active[1]);
    assert (block_state[0] == block_state[1]);
    assert (read_sample[0] == read_sample[1]);
    assert (read_error[0] == read_error[1]);
  end

  // Check the state in every cycle, and that the read registers of the
  // original hold zero outside its reset while read_held is low. A run that
  // is meant to fail checks only the ports.
`ifndef PORTS_ONLY
  always_comb begin
    assert (capture_same);
    assert (pins_same);
    assert (read_same);
    assert (original.rst2_n == history[0]);
    if (original.rst2_n && !original.read_held) begin
      assert (original.sample_read[0] == '0 && original.sample_read[1] == '0);
      assert (original.sample_read[2] == '0 && original.sample_read[3] == '0);
      assert (original.error_read == '0);
    end
  end
`endif

endmodule
