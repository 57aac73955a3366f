// Configuration clock gate proof

module config_gate_proof #(
  parameter int MIN_RESET = 4,
  parameter int TAPS = 2
) (
  input logic                rst1_n,
  input logic                cfg_in_valid,
  input logic [31:0]         cfg_in_data,
  input logic                cfg_in_last,
  input logic                cfg_out_ready,
  input logic [192*TAPS-1:0] active_taps,
  input logic [31:0]         theta,
  input logic [41:0]         freq,
  input logic [31:0]         update_count,
  input logic [6:0]          adapt_status
);

  logic clk;

  proof_clock u_clock (.clk(clk));

  typedef struct packed {
    logic                cfg_in_ready;
    logic                cfg_out_valid;
    logic [31:0]         cfg_out_data;
    logic                cfg_out_last;
    logic                freeze_taps;
    logic                freeze_loop;
    logic [3:0]          kp;
    logic [4:0]          ki;
    logic [4:0]          mu;
    logic                preload;
    logic [192*TAPS-1:0] preload_taps;
    logic                readback_busy;
    logic                freq_load;
    logic [31:0]         freq_value;
  } ports_t;

  ports_t original;
  ports_t mutant;

  eq_config #(.TAPS(TAPS)) u_original (
    .clk (clk), .rst1_n (rst1_n), .scan_en (1'b0),
    .cfg_in_valid (cfg_in_valid), .cfg_in_data (cfg_in_data), .cfg_in_last (cfg_in_last),
    .cfg_in_ready (original.cfg_in_ready),
    .cfg_out_valid (original.cfg_out_valid), .cfg_out_data (original.cfg_out_data),
    .cfg_out_last (original.cfg_out_last), .cfg_out_ready (cfg_out_ready),
    .freeze_taps (original.freeze_taps), .freeze_loop (original.freeze_loop),
    .kp (original.kp), .ki (original.ki), .mu (original.mu),
    .preload (original.preload), .preload_taps (original.preload_taps),
    .readback_busy (original.readback_busy), .active_taps (active_taps),
    .freq_load (original.freq_load), .freq_value (original.freq_value),
    .theta (theta), .freq (freq), .update_count (update_count), .adapt_status (adapt_status)
  );

  eq_config_mutant #(.TAPS(TAPS)) u_mutant (
    .clk (clk), .rst1_n (rst1_n), .scan_en (1'b0),
    .cfg_in_valid (cfg_in_valid), .cfg_in_data (cfg_in_data), .cfg_in_last (cfg_in_last),
    .cfg_in_ready (mutant.cfg_in_ready),
    .cfg_out_valid (mutant.cfg_out_valid), .cfg_out_data (mutant.cfg_out_data),
    .cfg_out_last (mutant.cfg_out_last), .cfg_out_ready (cfg_out_ready),
    .freeze_taps (mutant.freeze_taps), .freeze_loop (mutant.freeze_loop),
    .kp (mutant.kp), .ki (mutant.ki), .mu (mutant.mu),
    .preload (mutant.preload), .preload_taps (mutant.preload_taps),
    .readback_busy (mutant.readback_busy), .active_taps (active_taps),
    .freq_load (mutant.freq_load), .freq_value (mutant.freq_value),
    .theta (theta), .freq (freq), .update_count (update_count), .adapt_status (adapt_status)
  );

  // Model the unit reset register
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

  // Compare from the end of the first reset on, as the bench does
  logic started = 1'b0;
  logic reset_seen = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started && !unit_rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && unit_rst_n) begin
      checking <= 1'b1;
    end
  end

  always_comb begin
    if (checking) begin
      assert (mutant.cfg_in_ready == original.cfg_in_ready);
      assert (mutant.cfg_out_valid == original.cfg_out_valid);
      if (original.cfg_out_valid) begin
        assert (mutant.cfg_out_data == original.cfg_out_data);
        assert (mutant.cfg_out_last == original.cfg_out_last);
      end
      assert (mutant.freeze_taps == original.freeze_taps);
      assert (mutant.freeze_loop == original.freeze_loop);
      assert (mutant.kp == original.kp);
      assert (mutant.ki == original.ki);
      assert (mutant.mu == original.mu);
      assert (mutant.preload == original.preload);
      assert (mutant.preload_taps == original.preload_taps);
      assert (mutant.readback_busy == original.readback_busy);
      assert (mutant.freq_load == original.freq_load);
      assert (mutant.freq_value == original.freq_value);
    end
  end

  // Strengthen the induction with the registers behind the ports. A word
  // stays on cfg_out only while its response is busy.
  always_comb begin
    if (!started) begin
      assert (low_cycles == 3'd0 && !reset_seen && !checking);
    end
    if (started) begin
      assert ((low_cycles == 3'd0) == unit_rst_n);
      assert (u_original.rst2_n == unit_rst_n);
      assert (u_mutant.rst2_n == unit_rst_n);
    end
    if (checking) begin
      assert (!u_original.cfg_out_valid || u_original.response_busy);
      if (u_original.cfg_out_valid) begin
        assert (u_original.response_word != 7'd0);
        assert (u_original.cfg_out_last == (u_original.response_word == u_original.response_count + 7'd1));
      end
      if (u_original.response_busy) begin
        assert (u_original.response_word <= u_original.response_count + 7'd1);
      end
      assert (u_mutant.port_header == u_original.port_header);
      assert (u_mutant.port_read == u_original.port_read);
      assert (u_mutant.word_valid == u_original.word_valid);
      assert (u_mutant.word == u_original.word);
      assert (u_mutant.word_last == u_original.word_last);
      assert (u_mutant.word_header == u_original.word_header);
      assert (u_mutant.packet_control == u_original.packet_control);
      assert (u_mutant.packet_preload == u_original.packet_preload);
      assert (u_mutant.packet_freq == u_original.packet_freq);
      assert (u_mutant.packet_bad == u_original.packet_bad);
      assert (u_mutant.packet_words == u_original.packet_words);
      assert (u_mutant.packet_required == u_original.packet_required);
      assert (u_mutant.reject_count == u_original.reject_count);
      assert (u_mutant.response_busy == u_original.response_busy);
      assert (u_mutant.response_type == u_original.response_type);
      assert (u_mutant.response_index == u_original.response_index);
      assert (u_mutant.response_word == u_original.response_word);
      assert (u_mutant.snapshot0 == u_original.snapshot0);
      assert (u_mutant.snapshot1 == u_original.snapshot1);
    end
  end

endmodule
