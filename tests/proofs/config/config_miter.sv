// Configuration unit against a mutant

`define SAME(name) (original.name == mutant.name)

// MITER_TAPS sets the unit's TAPS: 2 for release 1.1 and the ECO, 3 for
// the three-tap derivative
`ifndef MITER_TAPS
`define MITER_TAPS 2
`endif

module config_miter;

  localparam int TAPS = `MITER_TAPS;
  localparam int TAP_WORDS = 16 * TAPS;

  logic clk;

  proof_clock u_clock (.clk(clk));

  // Drive every input from a register loaded on the rising edge
  logic                rst1_n;
  logic                scan_en;
  logic                cfg_in_valid;
  logic [31:0]         cfg_in_data;
  logic                cfg_in_last;
  logic                cfg_out_ready;
  logic [192*TAPS-1:0] active_taps;
  logic [31:0]         theta;
  logic [41:0]         freq;
  logic [31:0]         update_count;
  logic [6:0]          adapt_status;

  localparam int INPUTS = 5 + 32 + 192*TAPS + 32 + 42 + 32 + 7;

  (* anyseq *) logic [INPUTS-1:0] drive;
  logic [INPUTS-1:0] held;

  always_ff @(posedge clk) begin
    held <= drive;
  end

  assign {rst1_n, scan_en, cfg_in_valid, cfg_in_data, cfg_in_last, cfg_out_ready,
          active_taps, theta, freq, update_count, adapt_status} = held;

  // Reset rules
  logic [3:0] history;

  proof_reset #(.LENGTH(`RESET_CYCLES)) u_reset (.clk(clk), .rst1_n(rst1_n), .history(history));

  // Original and mutant
  logic                cfg_in_ready [2];
  logic                cfg_out_valid [2];
  logic [31:0]         cfg_out_data [2];
  logic                cfg_out_last [2];
  logic                freeze_taps [2];
  logic                freeze_loop [2];
  logic [3:0]          kp [2];
  logic [4:0]          ki [2];
  logic [4:0]          mu [2];
  logic                preload [2];
  logic [192*TAPS-1:0] preload_taps [2];
  logic                readback_busy [2];
  logic                freq_load [2];
  logic [31:0]         freq_value [2];

  eq_config #(.TAPS(TAPS)) original (
    .clk(clk), .rst1_n(rst1_n), .scan_en(scan_en),
    .cfg_in_valid(cfg_in_valid), .cfg_in_data(cfg_in_data), .cfg_in_last(cfg_in_last),
    .cfg_in_ready(cfg_in_ready[0]),
    .cfg_out_valid(cfg_out_valid[0]), .cfg_out_data(cfg_out_data[0]), .cfg_out_last(cfg_out_last[0]),
    .cfg_out_ready(cfg_out_ready),
    .freeze_taps(freeze_taps[0]), .freeze_loop(freeze_loop[0]), .kp(kp[0]), .ki(ki[0]), .mu(mu[0]),
    .preload(preload[0]), .preload_taps(preload_taps[0]), .readback_busy(readback_busy[0]),
`ifdef FREQ
    .freq_load(freq_load[0]), .freq_value(freq_value[0]),
`endif
    .active_taps(active_taps), .theta(theta), .freq(freq), .update_count(update_count),
    .adapt_status(adapt_status)
  );

  eq_config_mutant #(.TAPS(TAPS)) mutant (
    .clk(clk), .rst1_n(rst1_n), .scan_en(scan_en),
    .cfg_in_valid(cfg_in_valid), .cfg_in_data(cfg_in_data), .cfg_in_last(cfg_in_last),
    .cfg_in_ready(cfg_in_ready[1]),
    .cfg_out_valid(cfg_out_valid[1]), .cfg_out_data(cfg_out_data[1]), .cfg_out_last(cfg_out_last[1]),
    .cfg_out_ready(cfg_out_ready),
    .freeze_taps(freeze_taps[1]), .freeze_loop(freeze_loop[1]), .kp(kp[1]), .ki(ki[1]), .mu(mu[1]),
    .preload(preload[1]), .preload_taps(preload_taps[1]), .readback_busy(readback_busy[1]),
`ifdef FREQ
    .freq_load(freq_load[1]), .freq_value(freq_value[1]),
`endif
    .active_taps(active_taps), .theta(theta), .freq(freq), .update_count(update_count),
    .adapt_status(adapt_status)
  );

  // Unit state apart from the staging bank
  logic state_same;

  assign state_same = `SAME(rst2_n) && `SAME(port_header) && `SAME(port_read)
                   && `SAME(word_valid) && `SAME(word) && `SAME(word_last) && `SAME(word_header)
                   && `SAME(packet_control) && `SAME(packet_preload) && `SAME(packet_bad)
                   && `SAME(packet_words) && `SAME(packet_required)
                   && `SAME(freeze_taps) && `SAME(freeze_loop) && `SAME(kp) && `SAME(ki) && `SAME(mu)
                   && `SAME(preload) && `SAME(reject_count) && `SAME(snapshot0) && `SAME(snapshot1)
                   && `SAME(response_busy) && `SAME(response_type) && `SAME(response_index)
                   && `SAME(response_word) && `SAME(cfg_out_valid) && `SAME(cfg_out_data)
                   && `SAME(cfg_out_last) && `SAME(cfg_in_ready)
`ifdef FREQ
                   && `SAME(packet_freq)
`endif
                   ;

  // Staging words that agree
  logic [TAP_WORDS-1:0] tap_same;

  for (genvar j = 0; j < TAP_WORDS; j++) begin : g_tap
    assign tap_same[j] = `SAME(g_staging[j].tap);
  end

  // Start both copies from one arbitrary state in the first cycle of the
  // unit reset. Before the reset reaches the unit its state is undefined,
  // and a count above 63 could then act for a cycle.
  logic begun = 1'b0;

  always_ff @(posedge clk) begin
    begun <= 1'b1;
  end

`ifdef EARLY_TAP
  // The mutant's early word takes, at the falling edge, the value that the
  // original takes at the next rising edge. A proof starts after a falling
  // edge, so the early load of its first cycle has been made.
  logic early_same;

  assign early_same = original.g_staging[`EARLY_TAP].enable ? mutant.g_staging[`EARLY_TAP].tap == original.word[11:0]
                                                           : tap_same[`EARLY_TAP];

  always_comb begin
    if (!begun) begin
      assume (state_same && !original.rst2_n && (tap_same | (1 << `EARLY_TAP)) == '1 && early_same);
      assume (mutant.g_staging[`EARLY_TAP].u_gate.u_icg.enable == original.g_staging[`EARLY_TAP].enable);
    end
  end
`else
  always_comb begin
    if (!begun) begin
      assume (state_same && tap_same == '1 && !original.rst2_n);
    end
  end
`endif

  // Check the ports in every cycle. With TAPS_AT_LOAD, preload_taps is
  // checked only where the filter loads it, at a rising edge with preload
  // high and its rst2_n, which comes from the same rst1_n, high.
  always_comb begin
    assert (cfg_in_ready[0] == cfg_in_ready[1]);
    assert (cfg_out_valid[0] == cfg_out_valid[1]);
    assert (cfg_out_data[0] == cfg_out_data[1]);
    assert (cfg_out_last[0] == cfg_out_last[1]);
    assert (freeze_taps[0] == freeze_taps[1]);
    assert (freeze_loop[0] == freeze_loop[1]);
    assert (kp[0] == kp[1]);
    assert (ki[0] == ki[1]);
    assert (mu[0] == mu[1]);
    assert (preload[0] == preload[1]);
    assert (readback_busy[0] == readback_busy[1]);
`ifdef FREQ
    // The phase loop's own rst2_n takes priority over the load
    if (original.rst2_n) begin
      assert (freq_load[0] == freq_load[1]);
    end
    assert (freq_value[0] == freq_value[1]);
`endif
`ifdef TAPS_AT_LOAD
    if (!clk && preload[0] && original.rst2_n) begin
      assert (preload_taps[0] == preload_taps[1]);
    end
`else
    assert (preload_taps[0] == preload_taps[1]);
`endif
  end

`ifdef EARLY_TAP
  // Hold scan shift off, as in functional mode. A gate whose test pin rises
  // is outside the draw.
  always_comb begin
    assume (!scan_en);
  end
`endif

  // Check the state in every cycle and the invariants of the original
  // outside its reset. A run that is meant to fail checks only the ports.
`ifndef PORTS_ONLY
  always_comb begin
    assert (state_same);
`ifdef EARLY_TAP
    for (int j = 0; j < TAP_WORDS; j++) begin
      if (j != `EARLY_TAP) begin
        assert (tap_same[j]);
      end
    end
    if (clk) begin
      assert (tap_same[`EARLY_TAP]);
    end else begin
      assert (early_same);
    end
`elsif STAGING_HEADER
    // The mutant may write a header into the staging word after a short
    // preload. A preload packet rewrites the words in order before it loads.
    for (int j = 0; j < TAP_WORDS; j++) begin
      if (original.rst2_n && original.packet_preload && 7'(j) < original.packet_words) begin
        assert (tap_same[j]);
      end
    end
`else
    assert (tap_same == '1);
`endif
    assert (original.rst2_n == history[0]);
    if (original.rst2_n) begin
      assert (original.packet_required == 7'd0 || original.packet_required == 7'd1
              || original.packet_required == 7'(TAP_WORDS));
      assert (original.packet_words <= original.packet_required);
      assert (!(original.packet_control && original.packet_preload));
      if (original.packet_control) begin
        assert (original.packet_required == 7'd1);
      end
      if (original.packet_preload) begin
        assert (original.packet_required == 7'(TAP_WORDS));
      end
`ifdef FREQ
      assert (!(original.packet_freq && (original.packet_control || original.packet_preload)));
      if (original.packet_freq) begin
        assert (original.packet_required == 7'd1);
      end
`endif
      if (original.preload) begin
        assert (original.packet_preload && original.packet_words == 7'(TAP_WORDS));
      end
      assert (original.response_word <= original.response_count + 7'd1);
      if (original.cfg_out_valid) begin
        assert (original.response_busy);
        assert (original.response_word != 7'd0);
        assert (original.cfg_out_last == (original.response_word == original.response_count + 7'd1));
      end
    end
  end
`endif

endmodule
