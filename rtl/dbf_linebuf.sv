// Line buffer of four line slots in eight single-port SRAMs, with a one-word prefetch per slot.
module dbf_linebuf
  import dbf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           fwd_valid,
  input  logic [STORED_W-1:0]            fwd_pixel,
  input  logic [COL_W-2:0]               fwd_column,     // columns 0 to 1023
  input  logic [1:0]                     fwd_line,
  input  logic                           consume,        // the window takes one column this cycle
  input  logic [1:0]                     read_base,      // line number of the window's newest row
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COL_W-1:0]               line_width,     // width of the line being consumed, always even
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0][STORED_W-1:0]       rows,           // row 0 oldest
  output logic                           idle,
  input  logic                           bist_active,
  input  logic                           bist_ce,
  input  logic                           bist_we,
  input  logic [7:0]                     bist_addr,
  input  logic [63:0]                    bist_wdata,
  output logic [7:0][63:0]               bist_rdata
);

  localparam int WORD_W = COL_W - 2;      // word index, column / 2
  localparam int SLOTS  = 4;
  localparam int BANKS  = 8;
  localparam int PAIR_W = 2 * STORED_W;

  // PAIR AND WRITE REGISTER
  logic [STORED_W-1:0] even_pixel;
  logic                pair_done;
  logic                write_pending;
  logic                write_go;
  logic [1:0]          write_slot;
  logic [WORD_W-1:0]   write_word;
  logic [PAIR_W-1:0]   write_data;

  assign pair_done = fwd_valid & fwd_column[0];

  always_ff @(posedge clk) begin
    if (fwd_valid && !fwd_column[0]) begin
      even_pixel <= fwd_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      write_slot <= fwd_line;
      write_word <= fwd_column[WORD_W:1];
      write_data <= {fwd_pixel, even_pixel};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= pair_done | (write_pending & ~write_go);
    end
  end

  // PREFETCH CONTROL
  // Every slot is read at the same column, so one head pointer and one pair of
  // word tags serve all four. Entry head holds the word being consumed and the
  // other entry the next one.
  logic [1:0][WORD_W-1:0] tag;
  logic                   head;
  logic                   half;
  logic                   pop;
  logic [WORD_W:0]        tag_step;
  logic [WORD_W-1:0]      next_tag;
  logic                   read_issue;
  logic                   read_entry;
  logic [WORD_W-1:0]      read_word;
  logic                   return_valid;
  logic                   return_entry;
  logic                   return_high;
  logic [WORD_W:0]        line_words;

  // Two words past a line's last word wraps to word 0 or 1 of the next line.
  assign pop        = consume & half;
  assign line_words = line_width[COL_W-1:1];
  assign tag_step   = {1'b0, tag[head]} + (WORD_W + 1)'(2);

  always_comb begin
    if (tag_step == line_words) begin
      next_tag = WORD_W'(0);
    end else if (tag_step == line_words + (WORD_W + 1)'(1)) begin
      next_tag = WORD_W'(1);
    end else begin
      next_tag = tag_step[WORD_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag[0]       <= WORD_W'(0);
      tag[1]       <= WORD_W'(1);
      head         <= 1'b0;
      half         <= 1'b0;
      read_issue   <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      if (pop) begin
        tag[head] <= next_tag;
        head      <= ~head;
      end
      half         <= half ^ consume;
      read_issue   <= pop;
      return_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      read_entry <= head;
      read_word  <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    return_entry <= read_entry;
    return_high  <= read_word[WORD_W-1];
  end

  // BANK ARBITRATION
  // The prefetch read wins. A write that meets a read of its bank waits one
  // cycle, which is always free because reads of one bank are two cycles apart.
  assign write_go = write_pending & ~(read_issue & (read_word[WORD_W-1] == write_word[WORD_W-1]));

  logic [BANKS-1:0]       bank_ce;
  logic [BANKS-1:0]       bank_we;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [63:0]            bank_wdata;

  assign bank_wdata = {4'b0000, write_data[PAIR_W-1:STORED_W], 4'b0000, write_data[STORED_W-1:0]};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int         SLOT = bank / 2;
    localparam logic       HIGH = 1'(bank % 2);

    logic read_here;
    logic write_here;

    assign read_here       = read_issue & (read_word[WORD_W-1] == HIGH);
    assign write_here      = write_go & (write_slot == 2'(SLOT)) & (write_word[WORD_W-1] == HIGH);
    assign bank_ce[bank]   = read_here | write_here;
    assign bank_we[bank]   = write_here;
    assign bank_addr[bank] = read_here ? read_word[7:0] : write_word[7:0];

    dbf_sram u_sram (
      .clk         (clk),
      .bist_active (bist_active),
      .ce          (bank_ce[bank]),
      .we          (bank_we[bank]),
      .addr        (bank_addr[bank]),
      .wdata       (bank_wdata),
      .rdata       (bank_rdata[bank]),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(read_here && write_here));
      end
    end
  end

  assign bist_rdata = bank_rdata;

  // PREFETCH REGISTERS
  // A write to a word that an entry already holds, or is reading, also goes
  // into the entry. This keeps words 0 and 1 of the next line correct when the
  // next frame's first rows are written after the prefetch read them.
  logic [SLOTS-1:0][STORED_W-1:0] slot_pixel;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [1:0][PAIR_W-1:0] word;
    logic [PAIR_W-1:0]      returned;
    logic [PAIR_W-1:0]      head_word;

    assign returned = return_high ? {bank_rdata[2*slot+1][59:32], bank_rdata[2*slot+1][27:0]}
                                  : {bank_rdata[2*slot][59:32], bank_rdata[2*slot][27:0]};

    for (genvar index = 0; index < 2; index++) begin : g_entry
      logic              match;
      logic              snoop;
      logic              capture;
      logic              entry_clock;
      logic [PAIR_W-1:0] stored;

      // The data select leaves out the late pop. An entry popped in this cycle is not
      // captured in it, so where the pop blocks a snoop the gate stays closed.
      assign match   = write_go & (write_slot == 2'(slot)) & (tag[index] == write_word);
      assign snoop   = match & ~(pop & (head == 1'(index)));
      assign capture = return_valid & (return_entry == 1'(index));

      dbf_clock_gate u_gate (
        .clk         (clk),
        .enable      (snoop | capture),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= match ? write_data : returned;
      end

      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(capture && pop && head == 1'(index)));
        end
      end

      assign word[index] = stored;
    end

    assign head_word        = word[head];
    assign slot_pixel[slot] = half ? head_word[PAIR_W-1:STORED_W] : head_word[STORED_W-1:0];
  end

  // SLOT ROTATION
  // Window row i of line v comes from slot (v + i) mod 4, which holds line v - 4 + i.
  for (genvar index = 0; index < 4; index++) begin : g_row
    assign rows[index] = slot_pixel[read_base + 2'(index)];
  end

  assign idle = ~write_pending & ~read_issue & ~return_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pair_done && write_pending && !write_go));
      assert (!(read_issue && pop));
    end
  end

endmodule
