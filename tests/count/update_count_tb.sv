// Update count carry testbench

`timescale 1ns/1ps

module update_count_tb;

  parameter int TAPS = 3;

  localparam int RESET_CYCLES = 4;
  localparam int PLAIN_COMMITS = 3;
  localparam int CARRY_BITS = 32;
  localparam int WATCHDOG_CYCLES = 2 * 1024 * TAPS + 64;

  logic                clk = 1'b0;
  logic                rst1_n = 1'b0;
  logic [192*TAPS-1:0] active_taps;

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
  logic                commit;
  logic                shadow_we;
  logic [1:0]          shadow_k;
  logic [191:0]        shadow_taps;
  logic [31:0]         update_count;
  logic [6:0]          adapt_status;

  // Both blocks full, so the updater walks and commits back to back
  eq_updater #(
    .TAPS (TAPS)
  ) u_updater (
    .clk               (clk),
    .rst1_n            (rst1_n),
    .scan_en           (1'b0),
    .freeze_taps       (1'b0),
    .mu                (5'd14),
    .preload           (1'b0),
    .readback_busy     (1'b0),
    .cap_active        (1'b0),
    .block_state       (4'b1010),
    .read_sample       (32'd0),
    .read_error        (32'd0),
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

  always #0.5 clk = !clk;

  // Hold the read data at zero to keep the run short, because the count does
  // not depend on it. The active taps come from a fixed seed.
  integer seed = 5;

  initial begin
    for (int word = 0; word < 6 * TAPS; word++) begin
      active_taps[32*word +: 32] = $random(seed);
    end
  end

  logic [31:0] expected = '0;
  int          commits = 0;

  // Stop at the first mismatch
  task automatic fail(input string message);
    $display("update_count: FAIL at commit %0d, %s", commits, message);
    $fatal(1);
  endtask

  // Wait for the next commit, checking the count at every falling edge on the way
  task automatic next_commit();
    int    cycles;
    logic  seen;
    cycles = 0;
    do begin
      @(posedge clk);
      if (commit !== 1'b0 && commit !== 1'b1) begin
        fail("commit is unknown");
      end
      seen = commit;
      @(negedge clk);
      cycles++;
      if (!seen && update_count !== expected) begin
        fail($sformatf("got %h between commits, expected %h", update_count, expected));
      end
      if (!seen && cycles >= WATCHDOG_CYCLES) begin
        fail($sformatf("no commit in %0d cycles", cycles));
      end
    end while (!seen);
    commits++;
    expected = expected + 32'd1;
    if (update_count !== expected) begin
      fail($sformatf("got %h, expected %h", update_count, expected));
    end
  endtask

  // Place the count at a falling edge between commits, clear of the rising
  // edges on either side. The counter feeds no other register of the unit,
  // so every count value is reachable with any state of the rest, and the
  // register keeps the value after the release until the next commit.
  logic [31:0] start;

  task place_count();
    force u_updater.update_count = start;
    #0.25;
    release u_updater.update_count;
    expected = start;
  endtask

  initial begin
    $display("update_count: TAPS = %0d", TAPS);

    // Reset for the minimum length
    repeat (RESET_CYCLES) @(negedge clk);
    rst1_n = 1'b1;
    @(negedge clk);

    // Count up from reset
    for (int count = 1; count <= PLAIN_COMMITS; count++) begin
      next_commit();
      $display("update_count: commit %0d gave %h at %0t", commits, update_count, $time);
    end

    // Carry into each bit, and the wrap at 0xFFFFFFFF
    for (int k = 1; k <= CARRY_BITS; k++) begin
      start = 32'((64'd1 << k) - 64'd1);
      place_count();
      next_commit();
      $display("update_count: carry %0d, %h to %h at commit %0d", k, start, update_count, commits);
    end

    $display("update_count: PASS, %0d carries checked", CARRY_BITS);
    $finish;
  end

endmodule
