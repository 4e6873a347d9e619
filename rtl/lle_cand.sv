// ----------------------------------------------------------------------------
// lle_cand.sv    Candidate table with update, sweep and clear
// ----------------------------------------------------------------------------

module lle_cand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cand_valid,
  input  logic        cand_abort,
  input  logic        cand_first,
  input  logic        cand_last,
  input  logic [8:0]  cand_pair,
  input  logic [1:0]  cand_hit,
  input  logic [8:0]  cand_strength0,
  input  logic [8:0]  cand_strength1,
  input  logic [14:0] cand_row0,
  input  logic [14:0] cand_row1,

  output logic        overflow,
  output logic        rank_start,

  input  logic        rank_read,
  input  logic [8:0]  rank_pair,
  output logic [95:0] rank_data
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic        gclk;
  logic        busy;

  logic [1:0]  s1_hit;
  logic [1:0]  s2_hit;
  logic [1:0]  s3_hit;
  logic        s1_last;
  logic        s2_last;
  logic        s3_last;
  logic        s1_abort;
  logic        s2_abort;
  logic        s3_abort;
  logic        write_q;
  logic        sweep_active;
  logic        update_write;
  logic [8:0]  pair3;

  assign busy = cand_valid | cand_abort | rank_read
              | s1_last | s2_last | s3_last
              | s1_abort | s2_abort | s3_abort
              | (|s1_hit) | (|s2_hit) | (|s3_hit)
              | write_q | sweep_active | overflow | rank_start;

  lle_clkgate u_clkgate (
    .clk     (clk),
    .enable  (~rst_n | busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Frame admission
  // --------------------------------------------------------------------------

  // A frame updates the table only when it is clean at the frame's first
  // window. The window that opens a frame is admitted on the same test.
  logic clean;
  logic updating;
  logic admit;
  logic window;

  assign window = cand_valid & ~cand_abort;
  assign admit  = window & (cand_first ? clean : updating);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      updating <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= window & cand_first & ~clean;
      if (cand_abort || (window && cand_last))
        updating <= 1'b0;
      else if (window && cand_first)
        updating <= clean;
    end
  end

  // --------------------------------------------------------------------------
  // Update pipeline
  // --------------------------------------------------------------------------

  logic        read_q;
  logic        collide;
  logic [8:0]  pair1;
  logic [8:0]  pair2;
  logic [8:0]  strength1 [2];
  logic [8:0]  strength2 [2];
  logic [8:0]  strength3 [2];
  logic [14:0] row1 [2];
  logic [14:0] row2 [2];
  logic [14:0] row3 [2];

  // With one lane the two columns of a pair arrive as two updates of the
  // same word. The macro has no conflict handling between its ports, so when
  // the second update would read the word in the cycle in which the first
  // one writes it, the read is left out. The read data then still hold the
  // word as the first update read it, and its other column is current.
  assign collide = admit & (|cand_hit) & update_write & (cand_pair == pair3);

  // Read enable, cleared on a clock edge like every SRAM enable
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= admit & (|cand_hit) & ~collide;
    end
  end

  // Stage valid bits
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_hit   <= 2'b00;
      s2_hit   <= 2'b00;
      s3_hit   <= 2'b00;
      s1_last  <= 1'b0;
      s2_last  <= 1'b0;
      s3_last  <= 1'b0;
      s1_abort <= 1'b0;
      s2_abort <= 1'b0;
      s3_abort <= 1'b0;
    end else begin
      s1_hit   <= admit ? cand_hit : 2'b00;
      s2_hit   <= s1_hit;
      s3_hit   <= s2_hit;
      s1_last  <= admit & cand_last;
      s2_last  <= s1_last;
      s3_last  <= s2_last;
      s1_abort <= cand_abort & updating;
      s2_abort <= s1_abort;
      s3_abort <= s2_abort;
    end
  end

  // Stage data
  always_ff @(posedge gclk) begin
    pair1        <= cand_pair;
    pair2        <= pair1;
    pair3        <= pair2;
    strength1[0] <= cand_strength0;
    strength1[1] <= cand_strength1;
    row1[0]      <= cand_row0;
    row1[1]      <= cand_row1;
    strength2    <= strength1;
    row2         <= row1;
    strength3    <= strength2;
    row3         <= row2;
  end

  // --------------------------------------------------------------------------
  // Table read port and capture
  // --------------------------------------------------------------------------

  // The ranking drives port A from its own registers, so its word comes back
  // two cycles after rank_read. The table updates and the ranking never
  // overlap, which leaves this select as the only gate before the port.
  logic        a_read;
  logic [8:0]  a_addr;
  logic [95:0] a_dout;
  logic [95:0] word_q;

  assign a_read = rank_read | read_q;
  assign a_addr = rank_read ? rank_pair : pair1;

  always_ff @(posedge gclk) begin
    word_q <= a_dout;
  end

  assign rank_data = word_q;

  // --------------------------------------------------------------------------
  // Slot update
  // --------------------------------------------------------------------------

  logic [95:0] word_new;

  always_comb begin
    word_new = word_q;
    for (int c = 0; c < 2; c++) begin
      logic [8:0] slot0_strength;
      logic [8:0] slot1_strength;
      logic [23:0] candidate;

      slot0_strength = word_q[48*c+15 +: 9];
      slot1_strength = word_q[48*c+39 +: 9];
      candidate      = {strength3[c], row3[c]};

      if (s3_hit[c]) begin
        if (strength3[c] > slot0_strength) begin
          word_new[48*c+24 +: 24] = word_q[48*c +: 24];
          word_new[48*c    +: 24] = candidate;
        end else if (strength3[c] > slot1_strength) begin
          word_new[48*c+24 +: 24] = candidate;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  // Reset and a dropped frame with updates both clear all 512 words. The
  // sweep yields port B to updates and clears, which cannot occur meanwhile.
  logic       clear_write;
  logic [8:0] sweep_pair;

  assign update_write = |s3_hit;
  assign clear_write  = rank_read;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_pair   <= 9'd0;
    end else if (s3_abort) begin
      sweep_active <= 1'b1;
      sweep_pair   <= 9'd0;
    end else if (sweep_active && !update_write && !clear_write) begin
      sweep_pair <= sweep_pair + 9'd1;
      if (sweep_pair == 9'd511)
        sweep_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  logic [8:0]  write_pair;
  logic [95:0] write_word;
  logic [1:0]  write_half;
  logic [95:0] write_mask;

  // Write enable, cleared on a clock edge like the read enable
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= update_write | clear_write | sweep_active;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rank_start <= 1'b0;
    end else begin
      rank_start <= s3_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (update_write) begin
      write_pair <= pair3;
      write_word <= word_new;
      write_half <= s3_hit;
    end else if (clear_write) begin
      write_pair <= rank_pair;
      write_word <= '0;
      write_half <= 2'b11;
    end else begin
      write_pair <= sweep_pair;
      write_word <= '0;
      write_half <= 2'b11;
    end
  end

  // An update writes only the columns it hit. With one lane the second
  // column of a pair can read the word before the first one has written it,
  // so the stale half must not be written back.
  assign write_mask = {{48{write_half[1]}}, {48{write_half[0]}}};

  // --------------------------------------------------------------------------
  // Table cleanliness
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      clean <= 1'b0;
    else if (admit && cand_first)
      clean <= 1'b0;
    else if (clear_write && !update_write && rank_pair == 9'd511)
      clean <= 1'b1;
    else if (sweep_active && !update_write && !clear_write && sweep_pair == 9'd511)
      clean <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Table banks
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 3; k++) begin : g_bank
    // verilator lint_off PINCONNECTEMPTY
    lle_sram_2p_512x32 u_ram (
      .clk     (gclk),
      .scan_en (scan_en),
      .a_men   (a_read),
      .a_wen   (1'b0),
      .a_ren   (a_read),
      .a_addr  (a_addr),
      .a_din   (32'd0),
      .a_bm    (32'd0),
      .a_dout  (a_dout[32*k +: 32]),
      .b_men   (write_q),
      .b_wen   (write_q),
      .b_ren   (1'b0),
      .b_addr  (write_pair),
      .b_din   (write_word[32*k +: 32]),
      .b_bm    (write_mask[32*k +: 32]),
      .b_dout  ()
    );
    // verilator lint_on PINCONNECTEMPTY
  end

endmodule
