// Decision check on out_data
`timescale 1ns/1ps

module gingham_eq_decisions (
  input logic clk,
  input logic out_valid,
  input logic [31:0] out_data
);

  localparam int MAX_WINDOWS = 8;
  localparam int REPORT_LIMIT = 8;
  localparam int PROGRESS_OUTPUTS = 500;

  string test_name;
  string case_dir;
  int windows;
  int window_first [MAX_WINDOWS];
  int window_last [MAX_WINDOWS];
  int window_outputs [MAX_WINDOWS];
  logic [31:0] expected [int];

  // position in the run
  int edge_index = -1;
  int checked_edge = -1;
  int current;
  bit failed;

  // counts of the current window
  int wrong [2][4];
  int outputs;
  int missing;
  int unexpected;

  function automatic int level(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int slice(logic [7:0] value);
    int y;
    y = level(value);
    if (y < -64)
      return -96;
    if (y < 0)
      return -32;
    if (y < 64)
      return 32;
    return 96;
  endfunction

  task automatic fail(string message);
    failed = 1;
    $display("tb: decision check: %s", message);
  endtask

  // read the window count from meta.txt
  task automatic read_meta();
    int fd;
    int value;
    string line;
    string key;
    windows = -1;
    fd = $fopen({case_dir, "/meta.txt"}, "r");
    if (fd == 0)
      return;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2 && key == "decision_windows")
        windows = value;
    end
    $fclose(fd);
  endtask

  // read each window and the expected decisions of its outputs
  task automatic read_decisions();
    int fd;
    int count;
    int first;
    int last;
    int total;
    int cycle;
    logic [31:0] word;
    string line;
    string key;
    fd = $fopen({case_dir, "/decisions.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/decisions.txt for %0d windows", case_dir, windows));
      return;
    end
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%s %d %d %d", key, first, last, total) == 4 && key == "window") begin
        if (count < MAX_WINDOWS) begin
          window_first[count] = first;
          window_last[count] = last;
          window_outputs[count] = total;
        end
        count++;
      end else if (count > 0 && $sscanf(line, "%d %h", cycle, word) == 2) begin
        if (cycle < window_first[count-1] || cycle > window_last[count-1] || expected.exists(cycle))
          fail($sformatf("decisions.txt lists cycle %0d outside its window or twice", cycle));
        expected[cycle] = word;
      end else begin
        fail($sformatf("decisions.txt has an unreadable line: %s", line));
      end
    end
    $fclose(fd);
    if (count != windows || count > MAX_WINDOWS)
      fail($sformatf("decisions.txt holds %0d windows, meta.txt gives %0d", count, windows));
  endtask

  task automatic clear_counts();
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 4; t++)
        wrong[p][t] = 0;
    outputs = 0;
    missing = 0;
    unexpected = 0;
  endtask

  // count the wrong decisions of one output under each quarter turn
  task automatic compare(logic [31:0] want);
    int decided_i;
    int decided_q;
    int sent_i;
    int sent_q;
    int turned;
    for (int p = 0; p < 2; p++) begin
      decided_i = slice(out_data[16*p +: 8]);
      decided_q = slice(out_data[16*p+8 +: 8]);
      sent_i = level(want[16*p +: 8]);
      sent_q = level(want[16*p+8 +: 8]);
      for (int t = 0; t < 4; t++) begin
        if (decided_i != sent_i || decided_q != sent_q)
          wrong[p][t]++;
        turned = sent_i;
        sent_i = -sent_q;
        sent_q = turned;
      end
    end
  endtask

  function automatic int best_turn(int p);
    int best;
    best = 0;
    for (int t = 1; t < 4; t++)
      if (wrong[p][t] < wrong[p][best])
        best = t;
    return best;
  endfunction

  function automatic int misses();
    return wrong[0][best_turn(0)] + wrong[1][best_turn(1)];
  endfunction

  task automatic finish_window();
    int x_turn;
    int y_turn;
    x_turn = best_turn(0);
    y_turn = best_turn(1);
    $display("tb: decisions of cycles %0d to %0d: %0d symbols, %0d of %0d polarization decisions wrong (X turned %0d, Y %0d degrees)",
             window_first[current], window_last[current], outputs, misses(), 2 * outputs, 90 * x_turn, 90 * y_turn);
    if (misses() > 0)
      fail($sformatf("%0d wrong decisions under the best turn in cycles %0d to %0d",
                     misses(), window_first[current], window_last[current]));
    if (missing > 0 || unexpected > 0 || outputs != window_outputs[current])
      fail($sformatf("%0d outputs of %0d expected, %0d missing, %0d unexpected in cycles %0d to %0d",
                     outputs, window_outputs[current], missing, unexpected,
                     window_first[current], window_last[current]));
    current++;
    clear_counts();
  endtask

  task automatic check_output(int c);
    checked_edge = c;
    if (current >= windows || c < window_first[current])
      return;
    if (c == window_first[current])
      $display("tb: checking the decisions of cycles %0d to %0d", window_first[current], window_last[current]);
    if (expected.exists(c)) begin
      if (out_valid !== 1'b1) begin
        missing++;
        if (missing <= REPORT_LIMIT)
          $display("tb: decision check: no output at cycle %0d", c);
      end else begin
        compare(expected[c]);
        outputs++;
        if (outputs % PROGRESS_OUTPUTS == 0)
          $display("tb: decisions to cycle %0d: %0d symbols, %0d wrong under the best turn", c, outputs, misses());
      end
    end else if (out_valid !== 1'b0) begin
      unexpected++;
    end
    if (c == window_last[current])
      finish_window();
  endtask

  initial begin
    current = 0;
    failed = 0;
    clear_counts();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", test_name};
    read_meta();
    if (windows < 0) begin
      windows = 0;
      fail($sformatf("%s/meta.txt gives no decision_windows", case_dir));
    end else if (windows > 0) begin
      read_decisions();
    end
  end

  always @(posedge clk)
    edge_index <= edge_index + 1;

  always @(negedge clk)
    if (edge_index >= 0)
      check_output(edge_index);

  // The testbench may finish in the cycle of the last edge before this
  // block has checked it, so the last edge is checked here.
  final begin
    if (checked_edge < edge_index && edge_index >= 0)
      check_output(edge_index);
    if (current < windows)
      fail($sformatf("run ended at cycle %0d, before the window of cycles %0d to %0d ended",
                     edge_index, window_first[current], window_last[current]));
    if (failed)
      $display("BENCH FAIL");
  end

endmodule
