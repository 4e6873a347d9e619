// ----------------------------------------------------------------------------
// lle_linebuf.sv    Six-row circular line buffer
// ----------------------------------------------------------------------------

module lle_linebuf #(
  parameter  int LANES  = 2,
  localparam int PAIR_W = (LANES == 2) ? 9 : 10,
  localparam int PIX_W  = 8 * LANES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       px_valid,
  input  logic [PIX_W-1:0]           px_data,
  input  logic [PAIR_W-1:0]          px_pair,
  input  logic [9:0]                 px_row,
  input  logic [2:0]                 px_bank,
  input  logic                       px_last,
  input  logic                       px_abort,
  input  logic                       px_purge,

  output logic                       lb_valid,
  output logic [5:0][PIX_W-1:0]      lb_stored,
  output logic [PIX_W-1:0]           lb_new,
  output logic [PAIR_W-1:0]          lb_pair,
  output logic [9:0]                 lb_row,
  output logic [2:0]                 lb_bank,
  output logic                       lb_last,
  output logic                       lb_abort,
  output logic                       lb_purge
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gclk;
  logic s1_valid;
  logic s1_abort;
  logic s2_valid;
  logic s2_abort;
  logic busy;

  assign busy = px_valid | px_abort | s1_valid | s1_abort |
                s2_valid | s2_abort | lb_valid | lb_abort;

  lle_clkgate u_clkgate (
    .clk     (clk),
    .enable  (~rst_n | busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: read of the six stored rows
  // --------------------------------------------------------------------------

  // Rows 0 to 5 of a frame are never read. The write of a pair follows its
  // read by one cycle, so a read never meets a write to the same address.
  logic              read_needed;
  logic              rd_en;
  logic [8:0]        rd_addr;
  logic              s1_purge;
  logic              s1_last;
  logic [PIX_W-1:0]  s1_data;
  logic [PAIR_W-1:0] s1_pair;
  logic [9:0]        s1_row;
  logic [2:0]        s1_bank;

  if (LANES == 2) begin : g_read2
    assign read_needed = 1'b1;
  end else begin : g_read1
    assign read_needed = ~px_pair[0];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_abort <= 1'b0;
    end else begin
      s1_valid <= px_valid;
      s1_abort <= px_abort;
    end
  end

  // The memory enables have a synchronous clear, as every register on an
  // SRAM input must change only on a clock edge.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= px_valid & (px_row >= 10'd6) & read_needed;
    end
  end

  always_ff @(posedge gclk) begin
    rd_addr  <= px_pair[PAIR_W-1 -: 9];
    s1_purge <= px_purge;
    s1_last  <= px_last;
    s1_data  <= px_data;
    s1_pair  <= px_pair;
    s1_row   <= px_row;
    s1_bank  <= px_bank;
  end

  // --------------------------------------------------------------------------
  // Stage 2: write of the incoming pair
  // --------------------------------------------------------------------------

  logic [5:0]        wr_en;
  logic [8:0]        wr_addr;
  logic [15:0]       wr_data;
  logic              write_ready;
  logic [15:0]       write_word;
  logic              s2_purge;
  logic              s2_last;
  logic [PIX_W-1:0]  s2_data;
  logic [PAIR_W-1:0] s2_pair;
  logic [9:0]        s2_row;
  logic [2:0]        s2_bank;

  // One lane: the even pixel is held and written with the odd one as a word.
  if (LANES == 2) begin : g_write2
    assign write_ready = 1'b1;
    assign write_word  = s1_data;
  end else begin : g_write1
    logic [7:0] even_pixel;

    always_ff @(posedge gclk) begin
      if (s1_valid & ~s1_pair[0])
        even_pixel <= s1_data;
    end

    assign write_ready = s1_pair[0];
    assign write_word  = {s1_data, even_pixel};
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_abort <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_abort <= s1_abort;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      for (int b = 0; b < 6; b++)
        wr_en[b] <= s1_valid & write_ready & (s1_bank == 3'(b));
    end
  end

  always_ff @(posedge gclk) begin
    wr_addr  <= rd_addr;
    wr_data  <= write_word;
    s2_purge <= s1_purge;
    s2_last  <= s1_last;
    s2_data  <= s1_data;
    s2_pair  <= s1_pair;
    s2_row   <= s1_row;
    s2_bank  <= s1_bank;
  end

  // --------------------------------------------------------------------------
  // Row memories
  // --------------------------------------------------------------------------

  logic [5:0][15:0] rd_data;

  for (genvar b = 0; b < 6; b++) begin : g_row
    lle_sram_2p_512x16 u_ram (
      .clk     (gclk),
      .scan_en (scan_en),
      .a_men   (wr_en[b]),
      .a_wen   (wr_en[b]),
      .a_ren   (1'b0),
      .a_addr  (wr_addr),
      .a_din   (wr_data),
      .a_bm    (16'hFFFF),
      .a_dout  (),
      .b_men   (rd_en),
      .b_wen   (1'b0),
      .b_ren   (rd_en),
      .b_addr  (rd_addr),
      .b_din   (16'h0000),
      .b_bm    (16'h0000),
      .b_dout  (rd_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 3: capture
  // --------------------------------------------------------------------------

  // The memories hold their read data until the next read, so the capture
  // registers load in every enabled cycle and need no enable.
  logic [5:0][15:0] captured;

  always_ff @(posedge gclk) begin
    captured <= rd_data;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lb_valid <= 1'b0;
      lb_abort <= 1'b0;
    end else begin
      lb_valid <= s2_valid;
      lb_abort <= s2_abort;
    end
  end

  always_ff @(posedge gclk) begin
    lb_purge <= s2_purge;
    lb_last  <= s2_last;
    lb_new   <= s2_data;
    lb_pair  <= s2_pair;
    lb_row   <= s2_row;
    lb_bank  <= s2_bank;
  end

  if (LANES == 2) begin : g_out2
    assign lb_stored = captured;
  end else begin : g_out1
    for (genvar b = 0; b < 6; b++) begin : g_bank
      assign lb_stored[b] = lb_pair[0] ? captured[b][15:8] : captured[b][7:0];
    end
  end

endmodule
