// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 4;
  localparam logic [31:0] READ_STATUS = 32'h1200_0000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic [63:0] in_data;
  logic        out_valid;
  logic [31:0] out_data;
  logic        cfg_in_valid;
  logic [31:0] cfg_in_data;
  logic        cfg_in_last;
  logic        cfg_in_ready;
  logic        cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic        cfg_out_last;
  logic        cfg_out_ready;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  gingham_eq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  // Count unknown control outputs from the edge after the first reset edge
  logic   checking = 1'b0;
  integer checked = 0;
  integer unknown = 0;
  integer out_valid_cycles = 0;
  integer response_words = 0;

  // Icarus 13 gives $isunknown of a concatenation as 1 even when every bit
  // is known, so the XOR reduction is compared with x instead.
  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if ((^{cfg_in_ready, cfg_out_valid, out_valid}) === 1'bx || (cfg_out_valid === 1'b1 && cfg_out_last !== 1'b0 && cfg_out_last !== 1'b1)) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("unknown at %0t: cfg_in_ready %b cfg_out_valid %b cfg_out_last %b out_valid %b",
                   $time, cfg_in_ready, cfg_out_valid, cfg_out_last, out_valid);
        end
      end
      if (out_valid === 1'b1) begin
        out_valid_cycles = out_valid_cycles + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (checking && cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) begin
      response_words = response_words + 1;
    end
  end

  task automatic drive_unknown();
    in_valid = 1'bx;
    in_data = 'x;
    cfg_in_valid = 1'bx;
    cfg_in_data = 'x;
    cfg_in_last = 1'bx;
    cfg_out_ready = 1'bx;
    scan_in = 'x;
  endtask

  task automatic drive_random();
    in_valid = 1'($urandom);
    in_data = {$urandom, $urandom};
    cfg_in_valid = 1'($urandom);
    cfg_in_data = $urandom;
    cfg_in_last = 1'($urandom);
    cfg_out_ready = 1'($urandom);
    scan_in = 8'($urandom);
  endtask

  initial begin
    // Start from unknown state and inputs, then random inputs
    rst_n = 1'bx;
    drive_unknown();
    repeat (8) @(negedge clk);
    $display("unknown inputs for 8 cycles, random inputs for 8");
    rst_n = 1'b1;
    repeat (8) begin
      drive_random();
      @(negedge clk);
    end

    // Hold reset for the minimum length with the inputs unknown
    $display("reset for %0d cycles", RESET_CYCLES);
    rst_n = 1'b0;
    drive_unknown();
    @(negedge clk);
    @(negedge clk);
    $display("control outputs checked from here");
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(negedge clk);
    rst_n = 1'b1;

    // Known inputs from the first cycle after reset, with the response
    // port stalled, then one READ_STATUS request
    @(negedge clk);
    $display("reset released, samples in with cfg_out_ready low");
    in_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_in_last = 1'b0;
    cfg_out_ready = 1'b0;
    scan_in = '0;
    repeat (24) begin
      in_valid = 1'($urandom);
      in_data = {$urandom, $urandom};
      @(negedge clk);
    end
    $display("READ_STATUS request");
    cfg_in_valid = 1'b1;
    cfg_in_data = READ_STATUS;
    cfg_in_last = 1'b1;
    @(posedge clk);
    while (cfg_in_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
    repeat (8) @(negedge clk);
    $display("response port released");
    cfg_out_ready = 1'b1;
    repeat (40) begin
      in_valid = 1'($urandom);
      in_data = {$urandom, $urandom};
      @(negedge clk);
    end

    $display("RESULT checked %0d unknown %0d out_valid %0d response_words %0d",
             checked, unknown, out_valid_cycles, response_words);
    $finish;
  end

  // Stop a run that hangs on a request that is never taken
  initial begin
    #5000;
    $display("time-out");
    $finish;
  end

endmodule
