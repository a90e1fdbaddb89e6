// Register ring node with the shadow registers and the handshakes to the filter clock domain.
module dbf_ring
  import dbf_pkg::*;
#(
  parameter int TAPS = 21
) (
  input  logic                                            ring_clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic                                            ring_in_valid,
  input  logic [31:0]                                     ring_in_data,
  output logic                                            ring_out_valid,
  output logic [31:0]                                     ring_out_data,
  output logic [COL_W-1:0]                                shadow_width,
  output logic [ROW_W-1:0]                                shadow_height,
  output logic [DEPTH_W-1:0]                              shadow_edge_threshold,
  output logic [MASS_W-1:0]                               shadow_mass_floor,
  output logic [3:0]                                      shadow_range_shift,
  output logic [3:0]                                      shadow_amp_shift,
  output logic [TABLE_SIZE-1:0][WA_W-1:0]                 shadow_amp_table,
  output logic [CLASS_MAX-1:0][TABLE_SIZE-1:0][WR_W-1:0]  shadow_range_table,   // rows past the last class tie to 0
  output logic                                            commit_req,           // PENDING, low in reset
  input  logic                                            commit_ack,
  output logic                                            bist_req,             // START, low in reset
  input  logic                                            bist_ack,
  output logic                                            bist_done,            // BIST_DONE, low in reset
  input  logic [7:0]                                      bist_result,
  input  logic [3:0]                                      stream_errors
);

  localparam int         CLASSES     = class_count(TAPS);
  localparam logic [2:0] CLASS_LIMIT = 3'(CLASSES);
  localparam int         AMP_WORDS   = TABLE_SIZE / 2;
  localparam int         RANGE_WORDS = TABLE_SIZE / 2;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_STATUS         = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h01;
  localparam logic [7:0] ADDR_WIDTH          = 8'h02;
  localparam logic [7:0] ADDR_HEIGHT         = 8'h03;
  localparam logic [7:0] ADDR_EDGE_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_MASS_FLOOR     = 8'h05;
  localparam logic [7:0] ADDR_SHIFTS         = 8'h06;
  localparam logic [7:0] ADDR_BIST_RESULT    = 8'h07;
  localparam logic [4:0] AMP_BASE            = 5'b00010;    // 0x10 to 0x17
  localparam logic [1:0] RANGE_BASE          = 2'b01;       // 0x40 to 0x6F

  // RESPONSE CODES
  localparam logic [1:0] RESP_NONE        = 2'd0;
  localparam logic [1:0] RESP_DONE        = 2'd1;
  localparam logic [1:0] RESP_REFUSED     = 2'd2;
  localparam logic [1:0] RESP_NO_REGISTER = 2'd3;

  // PACKET FIELDS
  logic [3:0]  packet_node;
  logic        packet_write;
  logic [1:0]  packet_resp;
  logic [7:0]  packet_addr;
  logic [15:0] packet_data;
  logic        addressed;
  logic        write_request;

  assign packet_node  = ring_in_data[31:28];
  assign packet_write = ring_in_data[27];
  assign packet_resp  = ring_in_data[25:24];
  assign packet_addr  = ring_in_data[23:16];
  assign packet_data  = ring_in_data[15:0];

  assign addressed     = ring_in_valid & (packet_node == RING_NODE) & (packet_resp == RESP_NONE);
  assign write_request = addressed & packet_write;

  // ADDRESS DECODE
  logic       hit_status;
  logic       hit_control;
  logic       hit_width;
  logic       hit_height;
  logic       hit_edge_threshold;
  logic       hit_mass_floor;
  logic       hit_shifts;
  logic       hit_bist_result;
  logic       hit_amp;
  logic       hit_range;
  logic       hit_shadow;
  logic       hit_read_only;
  logic [2:0] word_index;
  logic [2:0] class_index;

  assign hit_status         = packet_addr == ADDR_STATUS;
  assign hit_control        = packet_addr == ADDR_CONTROL;
  assign hit_width          = packet_addr == ADDR_WIDTH;
  assign hit_height         = packet_addr == ADDR_HEIGHT;
  assign hit_edge_threshold = packet_addr == ADDR_EDGE_THRESHOLD;
  assign hit_mass_floor     = packet_addr == ADDR_MASS_FLOOR;
  assign hit_shifts         = packet_addr == ADDR_SHIFTS;
  assign hit_bist_result    = packet_addr == ADDR_BIST_RESULT;
  assign hit_amp            = packet_addr[7:3] == AMP_BASE;
  assign hit_range          = (packet_addr[7:6] == RANGE_BASE) & (packet_addr[5:3] < CLASS_LIMIT);

  assign hit_shadow    = hit_width | hit_height | hit_edge_threshold | hit_mass_floor | hit_shifts | hit_amp | hit_range;
  assign hit_read_only = hit_status | hit_bist_result;

  assign word_index  = packet_addr[2:0];
  assign class_index = packet_addr[5:3];

  // HANDSHAKE SYNCHRONIZERS
  // The commit acknowledge resets to 1, so after a ring reset the node stays busy
  // until it has seen the filter domain's real level, and its edge register resets
  // to 1 as well, so the reset value is never taken for a rising edge. The BIST
  // acknowledge and its edge register reset to 0 instead: the filter domain holds
  // that acknowledge until BIST_DONE comes back, so a level still high after a ring
  // reset belongs to a run whose result has not been captured.
  logic       commit_ack_sync;
  logic       commit_ack_last;
  logic       commit_ack_rise;
  logic       bist_ack_sync;
  logic       bist_ack_last;
  logic       bist_ack_rise;
  logic [3:0] stream_errors_sync;

  dbf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_commit_ack (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .async_in (commit_ack),
    .sync_out (commit_ack_sync)
  );

  dbf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_bist_ack (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .async_in (bist_ack),
    .sync_out (bist_ack_sync)
  );

  dbf_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0000)
  ) u_sync_errors (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .async_in (stream_errors),
    .sync_out (stream_errors_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      commit_ack_last <= 1'b1;
      bist_ack_last   <= 1'b0;
    end else begin
      commit_ack_last <= commit_ack_sync;
      bist_ack_last   <= bist_ack_sync;
    end
  end

  assign commit_ack_rise = commit_ack_sync & ~commit_ack_last;
  assign bist_ack_rise   = bist_ack_sync & ~bist_ack_last;

  // SETTLE AFTER A REQUEST FALLS
  // A clk reset inside the handshake can drop the acknowledge while the filter
  // still sees the request, and the filter then takes it again. That second
  // acknowledge reaches this domain within two cycles of the request falling,
  // so the node stays busy for three cycles after each request falls.
  logic [1:0] commit_settle;
  logic [1:0] bist_settle;

  // The BIST settle count resets to 2 and stands in for the synchronizer's reset
  // value, so BIST_BUSY still reads 1 until the acknowledge has been resampled.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      commit_settle <= '0;
      bist_settle   <= 2'd2;
    end else begin
      if (commit_ack_rise) begin
        commit_settle <= 2'd3;
      end else if (commit_settle != 2'd0) begin
        commit_settle <= commit_settle - 2'd1;
      end

      if (bist_ack_rise) begin
        bist_settle <= 2'd3;
      end else if (bist_settle != 2'd0) begin
        bist_settle <= bist_settle - 2'd1;
      end
    end
  end

  // WRITE DECISIONS
  logic pending;
  logic start_pending;
  logic bist_captured;
  logic busy;
  logic bist_busy;
  logic geometry_bad;
  logic control_write;
  logic commit_action;
  logic start_action;
  logic clear_action;
  logic commit_refused;
  logic start_refused;
  logic shadow_refused;
  logic write_refused;
  logic shadow_write;

  assign busy      = pending | commit_ack_sync | (commit_settle != 2'd0);
  assign bist_busy = start_pending | bist_ack_sync | (bist_settle != 2'd0);

  assign geometry_bad = shadow_width[0]
                      | (shadow_width < COL_W'(WIDTH_MIN))
                      | (shadow_width > COL_W'(WIDTH_MAX))
                      | (shadow_height < ROW_W'(HEIGHT_MIN))
                      | (shadow_height > ROW_W'(HEIGHT_MAX));

  assign control_write = write_request & hit_control;
  assign commit_action = control_write & packet_data[0];
  assign start_action  = control_write & packet_data[1];
  assign clear_action  = control_write & packet_data[2];

  assign commit_refused = commit_action & (busy | geometry_bad);
  assign start_refused  = start_action & bist_busy;
  assign shadow_refused = write_request & hit_shadow & busy;
  assign write_refused  = commit_refused | start_refused | shadow_refused;
  // The reset term keeps a write sampled by the reset's first edge, whose packet is lost, out
  // of the shadow words: rst_n falls with ring_rst_n, and busy only clears at that edge.
  assign shadow_write   = write_request & hit_shadow & ~busy & rst_n;

  // HANDSHAKE LEVELS AND STICKY BITS
  // A refusal in the same write as CLEAR wins, so the write that was refused
  // always leaves REFUSED set.
  logic       refused;
  logic       geometry_error;
  logic [7:0] bist_result_held;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      pending          <= 1'b0;
      start_pending    <= 1'b0;
      bist_captured    <= 1'b0;
      bist_result_held <= '0;
      refused          <= 1'b0;
      geometry_error   <= 1'b0;
    end else begin
      if (commit_action & ~commit_refused) begin
        pending <= 1'b1;
      end else if (commit_ack_rise) begin
        pending <= 1'b0;
      end

      if (start_action & ~start_refused) begin
        start_pending <= 1'b1;
        bist_captured <= 1'b0;
      end else if (bist_ack_rise) begin
        start_pending <= 1'b0;
        bist_captured <= 1'b1;
      end

      // The result has held still since before the acknowledge rose.
      if (bist_ack_rise) begin
        bist_result_held <= bist_result;
      end

      if (write_refused) begin
        refused <= 1'b1;
      end else if (clear_action) begin
        refused <= 1'b0;
      end

      if (commit_action & geometry_bad) begin
        geometry_error <= 1'b1;
      end else if (clear_action) begin
        geometry_error <= 1'b0;
      end
    end
  end

  // STATUS
  logic [15:0] status;

  assign status = {
    4'b0000,
    stream_errors_sync,
    1'b0,
    geometry_error,
    refused,
    ~bist_busy & (|bist_result_held),
    ~bist_busy & bist_captured,
    bist_busy,
    busy,
    pending
  };

  // LEVELS TO THE FILTER DOMAIN
  // The flops clear only on a ring_clk edge, up to a ring period after ring_rst_n falls, and
  // a filter domain reset at its minimum ends well before that. The levels are therefore
  // forced low by rst_n, which asserts at once, so no request from before the reset is taken.
  assign commit_req = pending & rst_n;
  assign bist_req   = start_pending & rst_n;
  assign bist_done  = bist_captured & rst_n;

  // SHADOW REGISTERS
  // Each word loads through its own clock gate, opened by its write strobe.
  // The data has no reset.
  logic width_clock;
  logic height_clock;
  logic edge_threshold_clock;
  logic mass_floor_clock;
  logic shifts_clock;

  dbf_clock_gate u_width_gate (
    .clk         (ring_clk),
    .enable      (shadow_write & hit_width),
    .test_enable (scan_en),
    .gated_clk   (width_clock)
  );

  dbf_clock_gate u_height_gate (
    .clk         (ring_clk),
    .enable      (shadow_write & hit_height),
    .test_enable (scan_en),
    .gated_clk   (height_clock)
  );

  dbf_clock_gate u_edge_threshold_gate (
    .clk         (ring_clk),
    .enable      (shadow_write & hit_edge_threshold),
    .test_enable (scan_en),
    .gated_clk   (edge_threshold_clock)
  );

  dbf_clock_gate u_mass_floor_gate (
    .clk         (ring_clk),
    .enable      (shadow_write & hit_mass_floor),
    .test_enable (scan_en),
    .gated_clk   (mass_floor_clock)
  );

  dbf_clock_gate u_shifts_gate (
    .clk         (ring_clk),
    .enable      (shadow_write & hit_shifts),
    .test_enable (scan_en),
    .gated_clk   (shifts_clock)
  );

  always_ff @(posedge width_clock) begin
    shadow_width <= packet_data[COL_W-1:0];
  end

  always_ff @(posedge height_clock) begin
    shadow_height <= packet_data[ROW_W-1:0];
  end

  always_ff @(posedge edge_threshold_clock) begin
    shadow_edge_threshold <= packet_data[DEPTH_W-1:0];
  end

  always_ff @(posedge mass_floor_clock) begin
    shadow_mass_floor <= packet_data[MASS_W-1:0];
  end

  always_ff @(posedge shifts_clock) begin
    shadow_range_shift <= packet_data[3:0];
    shadow_amp_shift   <= packet_data[7:4];
  end

  // AMPLITUDE TABLE
  logic [AMP_WORDS-1:0][15:0] amp_words;

  for (genvar word = 0; word < AMP_WORDS; word++) begin : g_amp
    logic        word_clock;
    logic [15:0] entries;

    dbf_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (shadow_write & hit_amp & (word_index == 3'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      entries <= packet_data;
    end

    assign amp_words[word]              = entries;
    assign shadow_amp_table[2*word]     = entries[7:0];
    assign shadow_amp_table[2*word + 1] = entries[15:8];
  end

  // RANGE TABLE
  logic [CLASS_MAX*RANGE_WORDS-1:0][15:0] range_words;

  for (genvar row = 0; row < CLASS_MAX; row++) begin : g_class
    if (row < CLASSES) begin : g_used
      for (genvar word = 0; word < RANGE_WORDS; word++) begin : g_word
        logic        word_clock;
        logic [15:0] entries;

        dbf_clock_gate u_gate (
          .clk         (ring_clk),
          .enable      (shadow_write & hit_range & (class_index == 3'(row)) & (word_index == 3'(word))),
          .test_enable (scan_en),
          .gated_clk   (word_clock)
        );

        always_ff @(posedge word_clock) begin
          entries <= packet_data;
        end

        assign range_words[RANGE_WORDS*row + word] = entries;
        assign shadow_range_table[row][2*word]     = entries[7:0];
        assign shadow_range_table[row][2*word + 1] = entries[15:8];
      end
    end else begin : g_unused
      assign range_words[RANGE_WORDS*row +: RANGE_WORDS] = '0;
      assign shadow_range_table[row]                     = '0;
    end
  end

  // READ DATA
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    if (hit_amp) begin
      read_data = amp_words[word_index];
    end else if (hit_range) begin
      read_data = range_words[{class_index, word_index}];
    end else if (hit_status) begin
      read_data = status;
    end else if (hit_width) begin
      read_data = 16'(shadow_width);
    end else if (hit_height) begin
      read_data = 16'(shadow_height);
    end else if (hit_edge_threshold) begin
      read_data = 16'(shadow_edge_threshold);
    end else if (hit_mass_floor) begin
      read_data = 16'(shadow_mass_floor);
    end else if (hit_shifts) begin
      read_data = {8'h00, shadow_amp_shift, shadow_range_shift};
    end else if (hit_bist_result) begin
      read_data = {8'h00, bist_result_held};
    end
  end

  // ANSWER
  // CONTROL is write-only and reads as 0 with RESP 1.
  logic [1:0]  answer_resp;
  logic [15:0] answer_data;

  always_comb begin
    answer_resp = RESP_DONE;
    answer_data = packet_data;
    if (!packet_write) begin
      if (hit_shadow | hit_read_only | hit_control) begin
        answer_data = read_data;
      end else begin
        answer_resp = RESP_NO_REGISTER;
        answer_data = '0;
      end
    end else if (!(hit_shadow | hit_control)) begin
      answer_resp = RESP_NO_REGISTER;
    end else if (write_refused) begin
      answer_resp = RESP_REFUSED;
    end
  end

  // RING REGISTER
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (addressed) begin
        ring_out_data <= {ring_in_data[31:26], answer_resp, ring_in_data[23:16], answer_data};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
