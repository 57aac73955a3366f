// Sample and error capture

module eq_capture (
  input  logic        clk,
  input  logic        rst1_n,
  input  logic        scan_en,

  // Data path
  input  logic        l4_valid,
  input  logic [63:0] l4_data,
  input  logic        l8_valid,
  input  logic [31:0] l8_error,

  // Configuration
  input  logic        freeze_taps,
  input  logic        preload,

  // Walk control from the updater
  input  logic        commit_pending,
  input  logic        walk_start,
  input  logic        walk_start_block,
  input  logic        walk_end,
  input  logic        walk_block,

  // Macro read, fetched in the cycle before the walk's read j
  input  logic        read_fetch,
  input  logic        read_block,
  input  logic        read_bank,
  input  logic        read_zero,
  input  logic [9:0]  read_sample_index,
  input  logic [8:0]  read_error_word,

  // Macro select for the read registers, the cycle after read j
  input  logic        read_load,
  input  logic [1:0]  read_group,
  input  logic [1:0]  read_macro,
  input  logic        read_empty,
  input  logic [1:0]  read_error_macro,

  // Error half select, two cycles after read j
  input  logic        select_half,

  output logic        cap_active,
  output logic [3:0]  block_state,
  output logic [31:0] read_sample,
  output logic [31:0] read_error
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] CAPT = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] WALK = 2'd3;

  // Unit reset
  logic rst2_n;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  logic flush;

  assign flush = freeze_taps || preload;

  // Capture registers
  logic        cap_block;
  logic [10:0] sample_count;
  logic [9:0]  error_count;
  logic [31:0] error_hold;
  logic        tag5;
  logic        tag6;
  logic        tag7;
  logic        tag8;

  // Start a capture in the lowest free block once the last update is committed
  logic free_exists;
  logic start_block;
  logic cap_start;

  assign free_exists = block_state[1:0] == FREE || block_state[3:2] == FREE;
  assign start_block = block_state[1:0] != FREE;
  assign cap_start = !cap_active && !commit_pending && !flush && free_exists;

  // Write samples from L4 and errors from L8
  logic sample_write;
  logic error_write;
  logic error_store;
  logic cap_end;

  assign sample_write = cap_active && l4_valid && !sample_count[10] && !flush;
  assign error_write = l8_valid && tag8 && !flush;
  assign error_store = error_write && error_count[0];
  assign cap_end = error_write && error_count == 10'd1023;

  // Block states
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst2_n || flush) begin
        block_state[2*b +: 2] <= FREE;
      end else if (cap_start && start_block == 1'(b)) begin
        block_state[2*b +: 2] <= CAPT;
      end else if (cap_end && cap_block == 1'(b)) begin
        block_state[2*b +: 2] <= FULL;
      end else if (walk_start && walk_start_block == 1'(b)) begin
        block_state[2*b +: 2] <= WALK;
      end else if (walk_end && walk_block == 1'(b)) begin
        block_state[2*b +: 2] <= FREE;
      end
    end
  end

  // Clock gate, open while a capture runs or starts
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = cap_active || cap_start || !rst2_n;

  eq_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture_enable),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  // Capture control and symbol tags L5 to L8
  always_ff @(posedge capture_clk) begin
    if (!rst2_n) begin
      cap_active <= 1'b0;
      cap_block <= 1'b0;
      sample_count <= '0;
      error_count <= '0;
      tag5 <= 1'b0;
      tag6 <= 1'b0;
      tag7 <= 1'b0;
      tag8 <= 1'b0;
    end else begin
      if (cap_start) begin
        cap_active <= 1'b1;
        cap_block <= start_block;
        sample_count <= '0;
        error_count <= '0;
      end else begin
        if (flush || cap_end) begin
          cap_active <= 1'b0;
        end
        if (sample_write) begin
          sample_count <= sample_count + 11'd1;
        end
        if (error_write) begin
          error_count <= error_count + 10'd1;
        end
      end
      tag5 <= sample_write;
      tag6 <= tag5 && !flush;
      tag7 <= tag6 && !flush;
      tag8 <= tag7 && !flush;
    end
  end

  // Hold the even error until its odd partner arrives
  always_ff @(posedge capture_clk) begin
    if (error_write && !error_count[0]) begin
      error_hold <= l8_error;
    end
  end

  // Macro requests, macro index 8*block + 4*bank + m for samples and
  // 2*block + m for errors
  logic        sample_ce [16];
  logic        sample_we [16];
  logic [7:0]  sample_addr [2];
  logic [63:0] sample_wdata [2];
  logic [31:0] sample_rdata [16];
  logic        error_ce [4];
  logic        error_we [4];
  logic [7:0]  error_addr [2];
  logic [63:0] error_wdata [2];
  logic [63:0] error_rdata [4];

  // Address the capturing block from the capture counters and the other
  // from the walk. Write data is zero for a block that is not capturing, so
  // its wrapper registers stay still.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (cap_active && cap_block == 1'(b)) begin
        sample_addr[b] = sample_count[7:0];
        error_addr[b] = error_count[8:1];
        sample_wdata[b] = l4_data;
        error_wdata[b] = {l8_error, error_hold};
      end else begin
        sample_addr[b] = read_sample_index[7:0];
        error_addr[b] = read_error_word[7:0];
        sample_wdata[b] = '0;
        error_wdata[b] = '0;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      sample_we[index] = sample_write && cap_block == 1'(index / 8) && sample_count[9:8] == 2'(index % 4);
      sample_ce[index] = sample_we[index] || (read_fetch && !read_zero && read_block == 1'(index / 8) && read_bank == 1'((index / 4) % 2) && read_sample_index[9:8] == 2'(index % 4));
    end
    for (int index = 0; index < 4; index++) begin
      error_we[index] = error_store && cap_block == 1'(index / 2) && error_count[9] == 1'(index % 2);
      error_ce[index] = error_we[index] || (read_fetch && read_block == 1'(index / 2) && read_error_word[8] == 1'(index % 2));
    end
  end

  // Check that a block is never read and written in one cycle
  always_ff @(posedge clk) begin
    if (rst2_n) begin
      assert (!(read_fetch && cap_active && read_block == cap_block));
    end
  end

  // Sample store, block 0
  eq_sram_256x32 u_sample_b0_even_m0 (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[0]), .we(sample_we[0]), .addr(sample_addr[0]), .wdata(sample_wdata[0][31:0]), .rdata(sample_rdata[0]));
  eq_sram_256x32 u_sample_b0_even_m1 (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[1]), .we(sample_we[1]), .addr(sample_addr[0]), .wdata(sample_wdata[0][31:0]), .rdata(sample_rdata[1]));
  eq_sram_256x32 u_sample_b0_even_m2 (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[2]), .we(sample_we[2]), .addr(sample_addr[0]), .wdata(sample_wdata[0][31:0]), .rdata(sample_rdata[2]));
  eq_sram_256x32 u_sample_b0_even_m3 (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[3]), .we(sample_we[3]), .addr(sample_addr[0]), .wdata(sample_wdata[0][31:0]), .rdata(sample_rdata[3]));
  eq_sram_256x32 u_sample_b0_odd_m0  (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[4]), .we(sample_we[4]), .addr(sample_addr[0]), .wdata(sample_wdata[0][63:32]), .rdata(sample_rdata[4]));
  eq_sram_256x32 u_sample_b0_odd_m1  (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[5]), .we(sample_we[5]), .addr(sample_addr[0]), .wdata(sample_wdata[0][63:32]), .rdata(sample_rdata[5]));
  eq_sram_256x32 u_sample_b0_odd_m2  (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[6]), .we(sample_we[6]), .addr(sample_addr[0]), .wdata(sample_wdata[0][63:32]), .rdata(sample_rdata[6]));
  eq_sram_256x32 u_sample_b0_odd_m3  (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[7]), .we(sample_we[7]), .addr(sample_addr[0]), .wdata(sample_wdata[0][63:32]), .rdata(sample_rdata[7]));

  // Sample store, block 1
  eq_sram_256x32 u_sample_b1_even_m0 (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[8]), .we(sample_we[8]), .addr(sample_addr[1]), .wdata(sample_wdata[1][31:0]), .rdata(sample_rdata[8]));
  eq_sram_256x32 u_sample_b1_even_m1 (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[9]), .we(sample_we[9]), .addr(sample_addr[1]), .wdata(sample_wdata[1][31:0]), .rdata(sample_rdata[9]));
  eq_sram_256x32 u_sample_b1_even_m2 (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[10]), .we(sample_we[10]), .addr(sample_addr[1]), .wdata(sample_wdata[1][31:0]), .rdata(sample_rdata[10]));
  eq_sram_256x32 u_sample_b1_even_m3 (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[11]), .we(sample_we[11]), .addr(sample_addr[1]), .wdata(sample_wdata[1][31:0]), .rdata(sample_rdata[11]));
  eq_sram_256x32 u_sample_b1_odd_m0  (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[12]), .we(sample_we[12]), .addr(sample_addr[1]), .wdata(sample_wdata[1][63:32]), .rdata(sample_rdata[12]));
  eq_sram_256x32 u_sample_b1_odd_m1  (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[13]), .we(sample_we[13]), .addr(sample_addr[1]), .wdata(sample_wdata[1][63:32]), .rdata(sample_rdata[13]));
  eq_sram_256x32 u_sample_b1_odd_m2  (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[14]), .we(sample_we[14]), .addr(sample_addr[1]), .wdata(sample_wdata[1][63:32]), .rdata(sample_rdata[14]));
  eq_sram_256x32 u_sample_b1_odd_m3  (.clk(clk), .rst_n(rst2_n), .ce(sample_ce[15]), .we(sample_we[15]), .addr(sample_addr[1]), .wdata(sample_wdata[1][63:32]), .rdata(sample_rdata[15]));

  // Error store
  eq_sram_256x64 u_error_b0_m0 (.clk(clk), .rst_n(rst2_n), .ce(error_ce[0]), .we(error_we[0]), .addr(error_addr[0]), .wdata(error_wdata[0]), .rdata(error_rdata[0]));
  eq_sram_256x64 u_error_b0_m1 (.clk(clk), .rst_n(rst2_n), .ce(error_ce[1]), .we(error_we[1]), .addr(error_addr[0]), .wdata(error_wdata[0]), .rdata(error_rdata[1]));
  eq_sram_256x64 u_error_b1_m0 (.clk(clk), .rst_n(rst2_n), .ce(error_ce[2]), .we(error_we[2]), .addr(error_addr[1]), .wdata(error_wdata[1]), .rdata(error_rdata[2]));
  eq_sram_256x64 u_error_b1_m1 (.clk(clk), .rst_n(rst2_n), .ce(error_ce[3]), .we(error_we[3]), .addr(error_addr[1]), .wdata(error_wdata[1]), .rdata(error_rdata[3]));

  // Clock gate for the read registers, open for a read and the cycle after
  // it, which clears them
  logic read_held;
  logic read_enable;
  logic read_clk;

  assign read_enable = read_load || read_held || !rst2_n;

  eq_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_enable),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // Decode the macro that drives each read register
  logic sample_select [16];
  logic error_select [4];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      sample_select[index] = read_load && !read_empty && read_group == 2'(index / 4) && read_macro == 2'(index % 4);
    end
    for (int index = 0; index < 4; index++) begin
      error_select[index] = read_load && read_error_macro == 2'(index);
    end
  end

  // Register the macro outputs after an AND-OR select of the four macros of
  // a block and bank. A register whose macros were not read takes zero, so
  // the product stage needs only an OR of the four sample registers.
  logic [31:0] sample_read [4];
  logic [63:0] error_read;

  always_ff @(posedge read_clk) begin
    if (!rst2_n) begin
      read_held <= 1'b0;
    end else begin
      read_held <= read_load;
    end
  end

  always_ff @(posedge read_clk) begin
    for (int group = 0; group < 4; group++) begin
      sample_read[group] <= (sample_rdata[4*group] & {32{sample_select[4*group]}})
                          | (sample_rdata[4*group + 1] & {32{sample_select[4*group + 1]}})
                          | (sample_rdata[4*group + 2] & {32{sample_select[4*group + 2]}})
                          | (sample_rdata[4*group + 3] & {32{sample_select[4*group + 3]}});
    end
    error_read <= (error_rdata[0] & {64{error_select[0]}})
                | (error_rdata[1] & {64{error_select[1]}})
                | (error_rdata[2] & {64{error_select[2]}})
                | (error_rdata[3] & {64{error_select[3]}});
  end

  // Merge the sample registers and pick the error half
  assign read_sample = sample_read[0] | sample_read[1] | sample_read[2] | sample_read[3];
  assign read_error = select_half ? error_read[63:32] : error_read[31:0];

endmodule
