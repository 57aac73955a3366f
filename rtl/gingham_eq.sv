// Gingham-EQ top

module gingham_eq #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // West: samples
  input  logic        in_valid,
  input  logic [63:0] in_data,

  // East: soft symbols
  output logic        out_valid,
  output logic [31:0] out_data,

  // North: configuration stream
  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_last,
  output logic        cfg_in_ready,
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_last,
  input  logic        cfg_out_ready,

  // South: scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic                rst1_n;

  logic                i0_valid;
  logic                i2_valid;
  logic [63:0]         i2_data;

  logic [31:0]         theta;
  logic [41:0]         freq;
  logic [9:0]          cos_even;
  logic [9:0]          sin_even;
  logic [9:0]          cos_odd;
  logic [9:0]          sin_odd;

  logic                l4_valid;
  logic [63:0]         l4_data;
  logic                y_valid;
  logic [31:0]         y_data;
  logic                l8_valid;
  logic [31:0]         l8_decision;
  logic [31:0]         l8_error;
  logic                pd_valid;
  logic [14:0]         pd;

  logic                freeze_taps;
  logic                freeze_loop;
  logic [3:0]          kp;
  logic [4:0]          ki;
  logic [4:0]          mu;
  logic                preload;
  logic [192*TAPS-1:0] preload_taps;
  logic                readback_busy;

  logic [192*TAPS-1:0] active_taps;
  logic                commit;
  logic                shadow_we;
  logic [1:0]          shadow_k;
  logic [191:0]        shadow_taps;
  logic [31:0]         update_count;
  logic [6:0]          adapt_status;

  logic                cap_active;
  logic [3:0]          block_state;
  logic [31:0]         read_sample;
  logic [31:0]         read_error;
  logic                commit_pending;
  logic                walk_start;
  logic                walk_start_block;
  logic                walk_end;
  logic                walk_block;
  logic                read_fetch;
  logic                read_block;
  logic                read_bank;
  logic                read_zero;
  logic [9:0]          read_sample_index;
  logic [8:0]          read_error_word;
  logic                read_load;
  logic [1:0]          read_group;
  logic [1:0]          read_macro;
  logic                read_empty;
  logic [1:0]          read_error_macro;
  logic                select_half;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  eq_reset_pipe u_reset (
    .clk    (clk),
    .rst_n  (rst_n),
    .rst1_n (rst1_n)
  );

  eq_input_stage u_input (
    .clk      (clk),
    .rst1_n   (rst1_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .i0_valid (i0_valid),
    .i2_valid (i2_valid),
    .i2_data  (i2_data)
  );

  eq_phase_loop u_loop (
    .clk         (clk),
    .rst1_n      (rst1_n),
    .i0_valid    (i0_valid),
    .pd_valid    (pd_valid),
    .pd          (pd),
    .freeze_loop (freeze_loop),
    .kp          (kp),
    .ki          (ki),
    .theta       (theta),
    .freq        (freq)
  );

  eq_sincos u_sincos (
    .clk      (clk),
    .theta    (theta),
    .freq     (freq),
    .cos_even (cos_even),
    .sin_even (sin_even),
    .cos_odd  (cos_odd),
    .sin_odd  (sin_odd)
  );

  eq_rotator u_rotator (
    .clk      (clk),
    .rst1_n   (rst1_n),
    .i2_valid (i2_valid),
    .i2_data  (i2_data),
    .cos_even (cos_even),
    .sin_even (sin_even),
    .cos_odd  (cos_odd),
    .sin_odd  (sin_odd),
    .l4_valid (l4_valid),
    .l4_data  (l4_data)
  );

  eq_filter #(.TAPS(TAPS)) u_filter (
    .clk          (clk),
    .rst1_n       (rst1_n),
    .scan_en      (scan_en),
    .l4_valid     (l4_valid),
    .l4_data      (l4_data),
    .commit       (commit),
    .shadow_we    (shadow_we),
    .shadow_k     (shadow_k),
    .shadow_taps  (shadow_taps),
    .preload      (preload),
    .preload_taps (preload_taps),
    .active_taps  (active_taps),
    .y_valid      (y_valid),
    .y_data       (y_data)
  );

  eq_slicer u_slicer (
    .clk         (clk),
    .rst1_n      (rst1_n),
    .y_valid     (y_valid),
    .y_data      (y_data),
    .l8_valid    (l8_valid),
    .l8_decision (l8_decision),
    .l8_error    (l8_error)
  );

  eq_phase_detector u_detector (
    .clk         (clk),
    .rst1_n      (rst1_n),
    .l8_valid    (l8_valid),
    .l8_decision (l8_decision),
    .l8_error    (l8_error),
    .pd_valid    (pd_valid),
    .pd          (pd)
  );

  eq_output_stage u_output (
    .clk       (clk),
    .rst1_n    (rst1_n),
    .y_valid   (y_valid),
    .y_data    (y_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  eq_capture u_capture (
    .clk               (clk),
    .rst1_n            (rst1_n),
    .scan_en           (scan_en),
    .l4_valid          (l4_valid),
    .l4_data           (l4_data),
    .l8_valid          (l8_valid),
    .l8_error          (l8_error),
    .freeze_taps       (freeze_taps),
    .preload           (preload),
    .commit_pending    (commit_pending),
    .walk_start        (walk_start),
    .walk_start_block  (walk_start_block),
    .walk_end          (walk_end),
    .walk_block        (walk_block),
    .read_fetch        (read_fetch),
    .read_block        (read_block),
    .read_bank         (read_bank),
    .read_zero         (read_zero),
    .read_sample_index (read_sample_index),
    .read_error_word   (read_error_word),
    .read_load         (read_load),
    .read_group        (read_group),
    .read_macro        (read_macro),
    .read_empty        (read_empty),
    .read_error_macro  (read_error_macro),
    .select_half       (select_half),
    .cap_active        (cap_active),
    .block_state       (block_state),
    .read_sample       (read_sample),
    .read_error        (read_error)
  );

  eq_updater #(.TAPS(TAPS)) u_updater (
    .clk               (clk),
    .rst1_n            (rst1_n),
    .scan_en           (scan_en),
    .freeze_taps       (freeze_taps),
    .mu                (mu),
    .preload           (preload),
    .readback_busy     (readback_busy),
    .cap_active        (cap_active),
    .block_state       (block_state),
    .read_sample       (read_sample),
    .read_error        (read_error),
    .commit_pending    (commit_pending),
    .walk_start        (walk_start),
    .walk_start_block  (walk_start_block),
    .walk_end          (walk_end),
    .walk_block        (walk_block),
    .read_fetch        (read_fetch),
    .read_block        (read_block),
    .read_bank         (read_bank),
    .read_zero         (read_zero),
    .read_sample_index (read_sample_index),
    .read_error_word   (read_error_word),
    .read_load         (read_load),
    .read_group        (read_group),
    .read_macro        (read_macro),
    .read_empty        (read_empty),
    .read_error_macro  (read_error_macro),
    .select_half       (select_half),
    .active_taps       (active_taps),
    .commit            (commit),
    .shadow_we         (shadow_we),
    .shadow_k          (shadow_k),
    .shadow_taps       (shadow_taps),
    .update_count      (update_count),
    .adapt_status      (adapt_status)
  );

  eq_config #(.TAPS(TAPS)) u_config (
    .clk           (clk),
    .rst1_n        (rst1_n),
    .scan_en       (scan_en),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_ready (cfg_out_ready),
    .freeze_taps   (freeze_taps),
    .freeze_loop   (freeze_loop),
    .kp            (kp),
    .ki            (ki),
    .mu            (mu),
    .preload       (preload),
    .preload_taps  (preload_taps),
    .readback_busy (readback_busy),
    .active_taps   (active_taps),
    .theta         (theta),
    .freq          (freq),
    .update_count  (update_count),
    .adapt_status  (adapt_status)
  );

endmodule
