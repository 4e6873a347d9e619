// ----------------------------------------------------------------------------
// lle_rank.sv    Profile ranking and previous profile
// ----------------------------------------------------------------------------

module lle_rank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ws,
  input  logic [7:0]  wp,
  input  logic [7:0]  wj,
  input  logic [9:0]  capp,
  input  logic [9:0]  capj,
  input  logic [20:0] minscore,
  input  logic        calmode,

  input  logic        rank_start,
  output logic        rank_read,
  output logic [8:0]  rank_pair,
  input  logic [95:0] rank_data,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic        beat_first,
  output logic        beat_last,
  output logic [1:0]  beat_point,
  output logic [29:0] beat_row,
  output logic        beat_calmode
);

  // One-hot choice of a column: slot 0, slot 1 or no point
  localparam int SLOT0 = 0;
  localparam int SLOT1 = 1;
  localparam int NONE  = 2;

  // Beats issued ahead of the output buffer. Eight covers the six cycles
  // from a read to its beat plus the return of a credit, so the pass keeps
  // one read per cycle while beat_ready is high.
  localparam int CREDITS = 8;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic       gclk;
  logic       busy;
  logic       sweep_active;
  logic       start_pending;
  logic       pass_active;
  logic [3:0] inflight;
  logic       prev_write_q;

  assign busy = rank_start | start_pending | sweep_active | pass_active
              | (|inflight) | prev_write_q;

  lle_clkgate u_clkgate (
    .clk     (clk),
    .enable  (~rst_n | busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  logic       v1;
  logic       v2;
  logic       v3;
  logic       v4;
  logic       v5;
  logic       go;
  logic       issue;
  logic       pop;
  logic [8:0] next_pair;

  // A start waits for the reset sweep and for the pipeline of an earlier pass.
  assign go    = (rank_start | start_pending) & ~sweep_active & ~pass_active
               & ~(v1 | v2 | v3 | v4 | v5);
  assign issue = (pass_active | go) & ~inflight[3];
  assign pop   = beat_valid & beat_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      pass_active   <= 1'b0;
      next_pair     <= 9'd0;
      inflight      <= 4'd0;
    end else begin
      start_pending <= (start_pending | rank_start) & ~go;
      if (go)
        pass_active <= 1'b1;
      if (issue) begin
        next_pair <= next_pair + 9'd1;
        if (next_pair == 9'd511)
          pass_active <= 1'b0;
      end
      inflight <= inflight + {3'd0, issue} - {3'd0, pop};
    end
  end

  // rank_read and rank_pair drive SRAM inputs here and in the candidate
  // table, so they change only on clock edges: the enable has a synchronous
  // clear, and the address needs no reset.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rank_read <= 1'b0;
    end else begin
      rank_read <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      rank_pair <= next_pair;
    end
  end

  // Pass configuration
  logic [7:0]  ws_q;
  logic [7:0]  wp_q;
  logic [7:0]  wj_q;
  logic [9:0]  capp_q;
  logic [9:0]  capj_q;
  logic [20:0] minscore_q;
  logic        calmode_q;

  always_ff @(posedge gclk) begin
    if (go) begin
      ws_q       <= ws;
      wp_q       <= wp;
      wj_q       <= wj;
      capp_q     <= capp;
      capj_q     <= capj;
      minscore_q <= minscore;
      calmode_q  <= calmode;
    end
  end

  // --------------------------------------------------------------------------
  // Previous profile read
  // --------------------------------------------------------------------------

  logic [31:0] prev_dout;
  logic [31:0] prev_q;
  logic [8:0]  pair1;
  logic [8:0]  pair2;

  always_ff @(posedge gclk) begin
    prev_q <= prev_dout;
    pair1  <= rank_pair;
    pair2  <= pair1;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      v4 <= 1'b0;
      v5 <= 1'b0;
    end else begin
      v1 <= rank_read;
      v2 <= v1;
      v3 <= v2;
      v4 <= v3;
      v5 <= v4;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: distances
  // --------------------------------------------------------------------------

  function automatic logic [9:0] capped_distance(logic [14:0] a, logic [14:0] b, logic [9:0] cap);
    logic [14:0] up;
    logic [14:0] down;
    logic [14:0] distance;
    up       = a - b;
    down     = b - a;
    distance = (a >= b) ? up : down;
    return (distance > {5'd0, cap}) ? cap : distance[9:0];
  endfunction

  logic [8:0]  strength [2][2];
  logic [14:0] row      [2][2];
  logic        prev_valid [2];
  logic [14:0] prev_row   [2];
  logic [14:0] left_row   [2][2];
  logic [14:0] left_q     [2];
  logic [1:0]  border;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 2; k++) begin
        strength[c][k] = rank_data[48*c+24*k+15 +: 9];
        row[c][k]      = rank_data[48*c+24*k    +: 15];
      end
      prev_valid[c] = prev_q[16*c+15];
      prev_row[c]   = prev_q[16*c +: 15];
    end
    left_row[0] = left_q;
    left_row[1] = row[0];
  end

  // Columns 0 to 2 and 1,021 to 1,023 never carry a point.
  assign border[0] = (pair2 == 9'd0) | (pair2 == 9'd1) | (pair2 == 9'd511);
  assign border[1] = (pair2 == 9'd0) | (pair2 == 9'd510) | (pair2 == 9'd511);

  logic [8:0]  strength3 [2][2];
  logic [14:0] row3      [2][2];
  logic [9:0]  prev_dist3 [2][2];
  logic [9:0]  jump_dist3 [2][2][2];
  logic [1:0]  border3;

  always_ff @(posedge gclk) begin
    if (v2) begin
      left_q <= row[1];
    end
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 2; k++) begin
        strength3[c][k]  <= strength[c][k];
        row3[c][k]       <= row[c][k];
        prev_dist3[c][k] <= prev_valid[c] ? capped_distance(row[c][k], prev_row[c], capp_q) : 10'd0;
        for (int l = 0; l < 2; l++)
          jump_dist3[c][k][l] <= capped_distance(row[c][k], left_row[c][l], capj_q);
      end
    end
    border3 <= border;
  end

  // --------------------------------------------------------------------------
  // Stage 3: weights
  // --------------------------------------------------------------------------

  logic [16:0] strength_term4 [2][2];
  logic [17:0] prev_term4     [2][2];
  logic [17:0] jump_term4     [2][2][2];
  logic [14:0] row4           [2][2];
  logic [1:0]  empty4         [2];
  logic [1:0]  border4;

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 2; k++) begin
        strength_term4[c][k] <= ws_q * strength3[c][k];
        prev_term4[c][k]     <= wp_q * prev_dist3[c][k];
        row4[c][k]           <= row3[c][k];
        empty4[c][k]         <= (strength3[c][k] == 9'd0);
        for (int l = 0; l < 2; l++)
          jump_term4[c][k][l] <= wj_q * jump_dist3[c][k][l];
      end
    end
    border4 <= border3;
  end

  // --------------------------------------------------------------------------
  // Stage 4: totals and the three choices per column
  // --------------------------------------------------------------------------

  logic [2:0]  choice [2][3];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [20:0] base [2];

      for (int k = 0; k < 2; k++)
        base[k] = $signed({4'd0, strength_term4[c][k]}) - $signed({3'd0, prev_term4[c][k]});

      for (int l = 0; l < 3; l++) begin
        logic signed [20:0] total [2];
        logic               below [2];
        logic               take1;
        logic               point;

        for (int k = 0; k < 2; k++) begin
          if (l == NONE)
            total[k] = base[k];
          else
            total[k] = base[k] - $signed({3'd0, jump_term4[c][k][l[0]]});
          below[k] = total[k] < $signed(minscore_q);
        end

        // Slot 0 wins a tie, and an empty slot 0 means an empty column.
        take1 = ~empty4[c][1] & (total[1] > total[0]);
        point = ~border4[c] & ~empty4[c][0] & ~(take1 ? below[1] : below[0]);

        choice[c][l]        = 3'b000;
        choice[c][l][NONE]  = ~point;
        choice[c][l][SLOT1] = point & take1;
        choice[c][l][SLOT0] = point & ~take1;
      end
    end
  end

  logic [2:0]  choice5 [2][3];
  logic [14:0] row5    [2][2];

  always_ff @(posedge gclk) begin
    choice5 <= choice;
    row5    <= row4;
  end

  // --------------------------------------------------------------------------
  // Stage 5: left-to-right selection
  // --------------------------------------------------------------------------

  // The recurrence holds the choice of the odd column for the next pair.
  logic [2:0]  left_choice;
  logic [2:0]  select [2];
  logic [14:0] chosen_row [2];
  logic [8:0]  write_pair;

  always_comb begin
    select[0] = ({3{left_choice[SLOT0]}} & choice5[0][SLOT0])
              | ({3{left_choice[SLOT1]}} & choice5[0][SLOT1])
              | ({3{left_choice[NONE]}}  & choice5[0][NONE]);
    select[1] = ({3{select[0][SLOT0]}} & choice5[1][SLOT0])
              | ({3{select[0][SLOT1]}} & choice5[1][SLOT1])
              | ({3{select[0][NONE]}}  & choice5[1][NONE]);
    for (int c = 0; c < 2; c++)
      chosen_row[c] = ({15{select[c][SLOT0]}} & row5[c][SLOT0])
                    | ({15{select[c][SLOT1]}} & row5[c][SLOT1]);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      left_choice <= 3'b100;
      write_pair  <= 9'd0;
    end else if (v5) begin
      left_choice <= select[1];
      write_pair  <= write_pair + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Previous profile write and reset sweep
  // --------------------------------------------------------------------------

  logic [8:0]  sweep_pair;
  logic [8:0]  prev_write_pair;
  logic [31:0] prev_write_word;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_pair   <= 9'd0;
    end else if (sweep_active) begin
      sweep_pair <= sweep_pair + 9'd1;
      if (sweep_pair == 9'd511)
        sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      prev_write_q <= 1'b0;
    end else begin
      prev_write_q <= v5 | sweep_active;
    end
  end

  always_ff @(posedge gclk) begin
    if (v5) begin
      prev_write_pair <= write_pair;
      prev_write_word <= {~select[1][NONE], chosen_row[1], ~select[0][NONE], chosen_row[0]};
    end else begin
      prev_write_pair <= sweep_pair;
      prev_write_word <= 32'd0;
    end
  end

  // verilator lint_off PINCONNECTEMPTY
  lle_sram_2p_512x32 u_prev (
    .clk     (gclk),
    .scan_en (scan_en),
    .a_men   (rank_read),
    .a_wen   (1'b0),
    .a_ren   (rank_read),
    .a_addr  (rank_pair),
    .a_din   (32'd0),
    .a_bm    (32'd0),
    .a_dout  (prev_dout),
    .b_men   (prev_write_q),
    .b_wen   (prev_write_q),
    .b_ren   (1'b0),
    .b_addr  (prev_write_pair),
    .b_din   (prev_write_word),
    .b_bm    ({32{1'b1}}),
    .b_dout  ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // --------------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------------

  logic [34:0] buffer [CREDITS];
  logic [3:0]  put;
  logic [3:0]  take;
  logic [34:0] head;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      put  <= 4'd0;
      take <= 4'd0;
    end else begin
      if (v5)
        put <= put + 4'd1;
      if (pop)
        take <= take + 4'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (v5)
      buffer[put[2:0]] <= {calmode_q, write_pair == 9'd0, write_pair == 9'd511,
                           ~select[1][NONE], ~select[0][NONE], chosen_row[1], chosen_row[0]};
  end

  assign head         = buffer[take[2:0]];
  assign beat_valid   = (put != take);
  assign beat_calmode = head[34];
  assign beat_first   = head[33];
  assign beat_last    = head[32];
  assign beat_point   = head[31:30];
  assign beat_row     = head[29:0];

endmodule
