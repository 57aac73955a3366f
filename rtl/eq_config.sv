// Configuration unit

module eq_config #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst1_n,
  input  logic                 scan_en,

  // Request stream
  input  logic                 cfg_in_valid,
  input  logic [31:0]          cfg_in_data,
  input  logic                 cfg_in_last,
  output logic                 cfg_in_ready,

  // Response stream
  output logic                 cfg_out_valid,
  output logic [31:0]          cfg_out_data,
  output logic                 cfg_out_last,
  input  logic                 cfg_out_ready,

  // Control register
  output logic                 freeze_taps,
  output logic                 freeze_loop,
  output logic [3:0]           kp,
  output logic [4:0]           ki,
  output logic [4:0]           mu,

  // Taps
  output logic                 preload,
  output logic [192*TAPS-1:0]  preload_taps,
  output logic                 readback_busy,
  input  logic [192*TAPS-1:0]  active_taps,

  // Read-back sources, only the upper half of theta is reported
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          theta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [41:0]          freq,
  input  logic [31:0]          update_count,
  input  logic [6:0]           adapt_status
);

  localparam int TAP_WORDS = 16 * TAPS;

  localparam logic [7:0] OP_WRITE_CONTROL = 8'h01;
  localparam logic [7:0] OP_PRELOAD_TAPS = 8'h02;
  localparam logic [7:0] OP_READ_TAPS = 8'h10;
  localparam logic [7:0] OP_READ_OFFSET = 8'h11;
  localparam logic [7:0] OP_READ_STATUS = 8'h12;

  localparam logic [3:0] KP_RESET = 4'd9;
  localparam logic [4:0] KI_RESET = 5'd11;
  localparam logic [4:0] MU_RESET = 5'd14;

  // Unit reset
  logic rst2_n;

  always_ff @(posedge clk) begin
    rst2_n <= rst1_n;
  end

  // Request port. The opcode of a packet is taken from its header word as it
  // transfers, so ready can drop at the edge that takes a read's last word.
  logic       port_header;
  logic       port_read;
  logic       header_read;
  logic       packet_read;
  logic       transfer;
  logic       read_end;

  assign transfer = cfg_in_valid && cfg_in_ready;
  assign header_read = cfg_in_data[31:24] == OP_READ_TAPS || cfg_in_data[31:24] == OP_READ_OFFSET || cfg_in_data[31:24] == OP_READ_STATUS;
  assign packet_read = port_header ? header_read : port_read;
  assign read_end = transfer && cfg_in_last && packet_read;

  always_ff @(posedge clk) begin
    if (!rst2_n) begin
      port_header <= 1'b1;
      port_read <= 1'b0;
    end else if (transfer) begin
      port_header <= cfg_in_last;
      port_read <= packet_read;
    end
  end

  // Register the word for the parser
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic        word_header;

  always_ff @(posedge clk) begin
    if (!rst2_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    word <= cfg_in_data;
    word_last <= cfg_in_last;
    word_header <= port_header;
  end

  // Decode a header word
  logic [7:0] opcode;
  logic       op_control;
  logic       op_preload;
  logic       op_taps;
  logic       op_offset;
  logic       op_status;
  logic [6:0] op_words;
  logic       header_ok;

  assign opcode = word[31:24];
  assign op_control = opcode == OP_WRITE_CONTROL;
  assign op_preload = opcode == OP_PRELOAD_TAPS;
  assign op_taps = opcode == OP_READ_TAPS;
  assign op_offset = opcode == OP_READ_OFFSET;
  assign op_status = opcode == OP_READ_STATUS;

  always_comb begin
    if (op_control) begin
      op_words = 7'd1;
    end else if (op_preload) begin
      op_words = 7'(TAP_WORDS);
    end else begin
      op_words = 7'd0;
    end
  end

  assign header_ok = (op_control || op_preload || op_taps || op_offset || op_status) && word[15:0] == 16'(op_words);

  // Packet state
  logic       packet_control;
  logic       packet_preload;
  logic       packet_bad;
  logic [6:0] packet_words;
  logic [6:0] packet_required;

  // Judge a packet at its last word
  logic packet_end;
  logic packet_ok;
  logic execute_control;
  logic execute_preload;
  logic execute_read;
  logic reject;

  assign packet_end = word_valid && word_last;

  always_comb begin
    if (word_header) begin
      packet_ok = header_ok && op_words == 7'd0;
    end else begin
      packet_ok = !packet_bad && packet_words + 7'd1 == packet_required;
    end
  end

  assign execute_control = packet_end && !word_header && packet_control && packet_ok;
  assign execute_preload = packet_end && !word_header && packet_preload && packet_ok;
  assign execute_read = packet_end && word_header && packet_ok;
  assign reject = packet_end && !packet_ok;

  // Response state, the read opcode is 0x10 plus its type
  logic       response_busy;
  logic [1:0] response_type;
  logic       response_taps;
  logic       response_offset;
  logic [7:0] response_index;
  logic [6:0] response_word;
  logic [6:0] response_count;
  logic       response_load;
  logic       response_send;
  logic       response_done;

  assign response_taps = response_type == 2'd0;
  assign response_offset = response_type == 2'd1;
  assign response_load = !cfg_out_valid || cfg_out_ready;
  assign response_send = response_busy && response_load && response_word <= response_count;
  assign response_done = cfg_out_valid && cfg_out_ready && cfg_out_last;

  // Drop ready from a read's last word until its response has gone
  always_ff @(posedge clk) begin
    if (!rst1_n) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= !read_end && !execute_read && !(response_busy && !response_done);
    end
  end

  // Clock gate, open while a word is parsed or a response is sent
  logic config_enable;
  logic config_clk;

  assign config_enable = word_valid || preload || response_busy || !rst1_n || !rst2_n;

  eq_clock_gate u_config_gate (
    .clk     (clk),
    .en      (config_enable),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  // Follow the packet, stopping the count at the required length
  always_ff @(posedge config_clk) begin
    if (!rst2_n) begin
      packet_control <= 1'b0;
      packet_preload <= 1'b0;
      packet_bad <= 1'b0;
      packet_words <= '0;
      packet_required <= '0;
    end else if (word_valid && word_header) begin
      packet_control <= op_control;
      packet_preload <= op_preload;
      packet_bad <= !header_ok;
      packet_words <= '0;
      packet_required <= op_words;
    end else if (word_valid) begin
      if (packet_words == packet_required) begin
        packet_bad <= 1'b1;
      end else begin
        packet_words <= packet_words + 7'd1;
      end
    end
  end

  // Control register, preload strobe and reject count
  logic [15:0] reject_count;

  always_ff @(posedge config_clk) begin
    if (!rst2_n) begin
      freeze_taps <= 1'b0;
      freeze_loop <= 1'b0;
      kp <= KP_RESET;
      ki <= KI_RESET;
      mu <= MU_RESET;
      preload <= 1'b0;
      reject_count <= '0;
    end else begin
      if (execute_control) begin
        freeze_taps <= word[0];
        freeze_loop <= word[1];
        kp <= word[11:8];
        ki <= word[20:16];
        mu <= word[28:24];
      end
      preload <= execute_preload;
      if (reject) begin
        reject_count <= reject_count + 16'd1;
      end
    end
  end

  // Staging bank, one clock gate per word
  logic staging_write;

  assign staging_write = word_valid && !word_header && packet_preload && packet_words != 7'(TAP_WORDS);

  for (genvar j = 0; j < TAP_WORDS; j++) begin : g_staging
    logic        enable;
    logic        gated_clk;
    logic [11:0] tap;

    assign enable = (staging_write && packet_words == 7'(j)) || !rst2_n;

    eq_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tap <= word[11:0];
    end

    assign preload_taps[12*j +: 12] = tap;
  end

  // Snapshot of the offset or status words at the read's last word
  logic [31:0] control_word;
  logic [31:0] status_word;
  logic [31:0] snapshot0;
  logic [31:0] snapshot1;
  logic        snapshot_enable;
  logic        snapshot_clk;

  assign control_word = {3'b0, mu, 3'b0, ki, 4'b0, kp, 6'b0, freeze_loop, freeze_taps};
  assign status_word = {reject_count, 8'b0, adapt_status[6:4], freeze_taps, adapt_status[3:0]};
  assign snapshot_enable = execute_read || !rst2_n;

  eq_clock_gate u_snapshot_gate (
    .clk     (clk),
    .en      (snapshot_enable),
    .test_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (op_offset) begin
      snapshot0 <= freq[41:10];
      snapshot1 <= {theta[31:16], 6'b0, freq[9:0]};
    end else begin
      snapshot0 <= update_count;
      snapshot1 <= status_word;
    end
  end

  // Response sequence, header first
  always_comb begin
    if (response_taps) begin
      response_count = 7'(TAP_WORDS);
    end else if (response_offset) begin
      response_count = 7'd2;
    end else begin
      response_count = 7'd3;
    end
  end

  logic [11:0] tap_word;
  logic [31:0] response_data;

  // Select the tap of the current word by index, word j + 1 holding tap j.
  // An indexed select maps to a balanced mux tree, where a chain of
  // comparisons placed at -133 ps on the way to cfg_out_data.
  logic [12*128-1:0] tap_table;

  assign tap_table = {{(12*(127-TAP_WORDS)){1'b0}}, active_taps, 12'd0};
  assign tap_word = tap_table[12*response_word +: 12];

  always_comb begin
    if (response_word == 7'd0) begin
      response_data = {6'b000100, response_type, response_index, 9'b0, response_count};
    end else if (response_taps) begin
      response_data = {{20{tap_word[11]}}, tap_word};
    end else if (response_word == 7'd1) begin
      response_data = snapshot0;
    end else if (response_word == 7'd2) begin
      response_data = snapshot1;
    end else begin
      response_data = control_word;
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst2_n) begin
      response_busy <= 1'b0;
      response_type <= '0;
      response_index <= '0;
      response_word <= '0;
    end else if (execute_read) begin
      response_busy <= 1'b1;
      response_type <= opcode[1:0];
      response_index <= word[23:16];
      response_word <= '0;
    end else begin
      if (response_done) begin
        response_busy <= 1'b0;
      end
      if (response_send) begin
        response_word <= response_word + 7'd1;
      end
    end
  end

  // Response port
  always_ff @(posedge config_clk) begin
    if (!rst1_n) begin
      cfg_out_valid <= 1'b0;
    end else if (response_load) begin
      cfg_out_valid <= response_send;
    end
  end

  always_ff @(posedge config_clk) begin
    if (response_send) begin
      cfg_out_data <= response_data;
      cfg_out_last <= response_word == response_count;
    end
  end

  assign readback_busy = response_busy && response_taps;

endmodule
