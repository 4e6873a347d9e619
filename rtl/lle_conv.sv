// ----------------------------------------------------------------------------
// lle_conv.sv    Separable 7x7 gradient and Hessian filters
// ----------------------------------------------------------------------------

module lle_conv #(
  parameter  int LANES  = 2,
  localparam int PAIR_W = (LANES == 2) ? 9 : 10,
  localparam int PIX_W  = 8 * LANES
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          lb_valid,
  input  logic [5:0][PIX_W-1:0]         lb_stored,
  input  logic [PIX_W-1:0]              lb_new,
  input  logic [PAIR_W-1:0]             lb_pair,
  input  logic [9:0]                    lb_row,
  input  logic [2:0]                    lb_bank,
  input  logic                          lb_last,
  input  logic                          lb_abort,
  input  logic                          lb_purge,

  input  logic signed [11:0]            kg0,
  input  logic signed [11:0]            kg1,
  input  logic signed [11:0]            kg2,
  input  logic signed [11:0]            kg3,
  input  logic signed [11:0]            kd1,
  input  logic signed [11:0]            kd2,
  input  logic signed [11:0]            kd3,
  input  logic signed [11:0]            ke0,
  input  logic signed [11:0]            ke1,
  input  logic signed [11:0]            ke2,
  input  logic signed [11:0]            ke3,

  output logic                          win_valid,
  output logic                          win_first,
  output logic                          win_last,
  output logic                          win_abort,
  output logic [PAIR_W-1:0]             win_pair,
  output logic [9:0]                    win_row,
  output logic [LANES-1:0][15:0]        win_gx,
  output logic [LANES-1:0][15:0]        win_gy,
  output logic [LANES-1:0][15:0]        win_gxx,
  output logic [LANES-1:0][15:0]        win_gxy,
  output logic [LANES-1:0][15:0]        win_gyy
);

  // Pairs pushed after a window's centre pair before it is complete
  localparam int AHEAD = (LANES == 2) ? 2 : 3;
  localparam int NCOL  = LANES * (2 * AHEAD + 1);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic       gclk;
  logic [3:1] v_valid;
  logic [3:1] v_abort;
  logic [3:0] h_valid;
  logic [3:0] h_abort;
  logic [1:0] flush;
  logic       busy;

  assign busy = lb_valid | lb_abort | (|v_valid) | (|v_abort) | (flush != 2'd0) |
                (|h_valid) | (|h_abort) | win_valid | win_abort;

  lle_clkgate u_clkgate (
    .clk     (clk),
    .enable  (~rst_n | busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Kernel copy
  // --------------------------------------------------------------------------

  // The active set is copied next to the multipliers to keep the long route
  // from the register file off the multiplier paths. It changes only at a
  // pix_sof, at least six rows ahead of the first window that uses it.
  logic signed [11:0] coef_g [0:3];
  logic signed [11:0] coef_d [1:3];
  logic signed [11:0] coef_e [0:3];

  always_ff @(posedge gclk) begin
    coef_g[0] <= kg0;
    coef_g[1] <= kg1;
    coef_g[2] <= kg2;
    coef_g[3] <= kg3;
    coef_d[1] <= kd1;
    coef_d[2] <= kd2;
    coef_d[3] <= kd3;
    coef_e[0] <= ke0;
    coef_e[1] <= ke1;
    coef_e[2] <= ke2;
    coef_e[3] <= ke3;
  end

  // --------------------------------------------------------------------------
  // Column tags
  // --------------------------------------------------------------------------

  logic [3:1]             v_purge;
  logic [3:1]             v_last;
  logic [3:1]             v_whole;
  logic [3:1]             v_first;
  logic [3:1][PAIR_W-1:0] v_pair;
  logic [3:1][9:0]        v_row;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= '0;
      v_abort <= '0;
    end else begin
      v_valid <= {v_valid[2:1], lb_valid};
      v_abort <= {v_abort[2:1], lb_abort};
    end
  end

  // The column of row y completes the window of centre row y-3.
  always_ff @(posedge gclk) begin
    v_purge <= {v_purge[2:1], lb_purge};
    v_last  <= {v_last[2:1], lb_last};
    v_whole <= {v_whole[2:1], lb_row >= 10'd6};
    v_first <= {v_first[2:1], (lb_row == 10'd6) && (lb_pair == '0)};
    v_pair  <= {v_pair[2:1], lb_pair};
    v_row   <= {v_row[2:1], lb_row - 10'd3};
  end

  // --------------------------------------------------------------------------
  // Vertical filters
  // --------------------------------------------------------------------------

  logic [LANES-1:0][15:0] vert_g;
  logic [LANES-1:0][15:0] vert_d;
  logic [LANES-1:0][15:0] vert_e;

  for (genvar l = 0; l < LANES; l++) begin : g_vert

    // Row rotation: stored row k is y-6+k, in bank (bank + k) mod 6
    logic [5:0][7:0] tap;

    always_comb begin
      for (int k = 0; k < 6; k++) begin
        tap[k] = lb_stored[0][8*l +: 8];
        for (int b = 0; b < 6; b++) begin
          if (lb_bank == 3'((b + 6 - k) % 6))
            tap[k] = lb_stored[b][8*l +: 8];
        end
      end
    end

    // Mirrored taps
    logic        [7:0] centre;
    logic        [8:0] sum1;
    logic        [8:0] sum2;
    logic        [8:0] sum3;
    logic signed [8:0] diff1;
    logic signed [8:0] diff2;
    logic signed [8:0] diff3;

    always_ff @(posedge gclk) begin
      centre <= tap[3];
      sum1   <= {1'b0, tap[4]} + {1'b0, tap[2]};
      sum2   <= {1'b0, tap[5]} + {1'b0, tap[1]};
      sum3   <= {1'b0, lb_new[8*l +: 8]} + {1'b0, tap[0]};
      diff1  <= $signed({1'b0, tap[4]}) - $signed({1'b0, tap[2]});
      diff2  <= $signed({1'b0, tap[5]}) - $signed({1'b0, tap[1]});
      diff3  <= $signed({1'b0, lb_new[8*l +: 8]}) - $signed({1'b0, tap[0]});
    end

    // Products
    logic signed [19:0] prod_g0;
    logic signed [20:0] prod_g1;
    logic signed [20:0] prod_g2;
    logic signed [20:0] prod_g3;
    logic signed [19:0] prod_d1;
    logic signed [19:0] prod_d2;
    logic signed [19:0] prod_d3;
    logic signed [19:0] prod_e0;
    logic signed [20:0] prod_e1;
    logic signed [20:0] prod_e2;
    logic signed [20:0] prod_e3;

    always_ff @(posedge gclk) begin
      prod_g0 <= 20'(coef_g[0] * $signed({1'b0, centre}));
      prod_g1 <= 21'(coef_g[1] * $signed({1'b0, sum1}));
      prod_g2 <= 21'(coef_g[2] * $signed({1'b0, sum2}));
      prod_g3 <= 21'(coef_g[3] * $signed({1'b0, sum3}));
      prod_d1 <= 20'(coef_d[1] * diff1);
      prod_d2 <= 20'(coef_d[2] * diff2);
      prod_d3 <= 20'(coef_d[3] * diff3);
      prod_e0 <= 20'(coef_e[0] * $signed({1'b0, centre}));
      prod_e1 <= 21'(coef_e[1] * $signed({1'b0, sum1}));
      prod_e2 <= 21'(coef_e[2] * $signed({1'b0, sum2}));
      prod_e3 <= 21'(coef_e[3] * $signed({1'b0, sum3}));
    end

    // Sums, s16.4 after the shift
    logic signed [22:0] total_g;
    logic signed [21:0] total_d;
    logic signed [22:0] total_e;

    assign total_g = 23'(prod_g0) + 23'(prod_g1) + 23'(prod_g2) + 23'(prod_g3);
    assign total_d = 22'(prod_d1) + 22'(prod_d2) + 22'(prod_d3);
    assign total_e = 23'(prod_e0) + 23'(prod_e1) + 23'(prod_e2) + 23'(prod_e3);

    always_ff @(posedge gclk) begin
      vert_g[l] <= 16'(total_g >>> 7);
      vert_d[l] <= 16'(total_d >>> 7);
      vert_e[l] <= 16'(total_e >>> 7);
    end

  end

  // --------------------------------------------------------------------------
  // Horizontal window
  // --------------------------------------------------------------------------

  // A window is complete once AHEAD further pairs have been pushed. After the
  // last pair of a frame the columns are pushed with blank pairs instead.
  logic                   push;
  logic [NCOL-1:0][15:0]  col_g;
  logic [NCOL-1:0][15:0]  col_d;
  logic [NCOL-1:0][15:0]  col_e;

  assign push = v_valid[3] | (flush != 2'd0);

  always_ff @(posedge gclk) begin
    if (push) begin
      for (int c = 0; c < NCOL - LANES; c++) begin
        col_g[c] <= col_g[c + LANES];
        col_d[c] <= col_d[c + LANES];
        col_e[c] <= col_e[c + LANES];
      end
      for (int l = 0; l < LANES; l++) begin
        col_g[NCOL - LANES + l] <= vert_g[l];
        col_d[NCOL - LANES + l] <= vert_d[l];
        col_e[NCOL - LANES + l] <= vert_e[l];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      flush <= 2'd0;
    else if (v_valid[3] & v_last[3])
      flush <= 2'(AHEAD);
    else if (push && flush != 2'd0)
      flush <= flush - 2'd1;
  end

  // Tags of the pairs whose windows are still open. An abort purges them,
  // because they belong to the dropped frame.
  logic [AHEAD:1]             open_whole;
  logic [AHEAD:1]             open_first;
  logic [AHEAD:1]             open_last;
  logic [AHEAD:1][PAIR_W-1:0] open_pair;
  logic [AHEAD:1][9:0]        open_row;
  logic [AHEAD:1]             kept;

  assign kept = (v_abort[3] & v_purge[3]) ? '0 : open_whole;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      open_whole <= '0;
    else if (push)
      open_whole <= {v_valid[3] & v_whole[3], kept[AHEAD:2]};
    else
      open_whole <= kept;
  end

  always_ff @(posedge gclk) begin
    if (push) begin
      open_first <= {v_first[3], open_first[AHEAD:2]};
      open_last  <= {v_last[3], open_last[AHEAD:2]};
      open_pair  <= {v_pair[3], open_pair[AHEAD:2]};
      open_row   <= {v_row[3], open_row[AHEAD:2]};
    end
  end

  // --------------------------------------------------------------------------
  // Window tags
  // --------------------------------------------------------------------------

  logic [3:0]             h_first;
  logic [3:0]             h_last;
  logic [3:0][PAIR_W-1:0] h_pair;
  logic [3:0][9:0]        h_row;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= '0;
      h_abort <= '0;
    end else begin
      h_valid <= {h_valid[2:0], push & kept[1]};
      h_abort <= {h_abort[2:0], v_abort[3]};
    end
  end

  always_ff @(posedge gclk) begin
    h_first <= {h_first[2:0], open_first[1]};
    h_last  <= {h_last[2:0], open_last[1]};
    h_pair  <= {h_pair[2:0], open_pair[1]};
    h_row   <= {h_row[2:0], open_row[1]};
  end

  // --------------------------------------------------------------------------
  // Horizontal filters
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_horz

    localparam int C = LANES * AHEAD + l;

    // Mirrored columns
    logic [2:0][16:0] g_diff;
    logic [3:0][16:0] g_even;
    logic [3:0][16:0] d_even;
    logic [2:0][16:0] d_diff;
    logic [3:0][16:0] e_even;

    always_ff @(posedge gclk) begin
      g_even[0] <= 17'($signed(col_g[C]));
      d_even[0] <= 17'($signed(col_d[C]));
      e_even[0] <= 17'($signed(col_e[C]));
      for (int k = 1; k <= 3; k++) begin
        g_diff[k-1] <= 17'($signed(col_g[C + k])) - 17'($signed(col_g[C - k]));
        g_even[k]   <= 17'($signed(col_g[C + k])) + 17'($signed(col_g[C - k]));
        d_diff[k-1] <= 17'($signed(col_d[C + k])) - 17'($signed(col_d[C - k]));
        d_even[k]   <= 17'($signed(col_d[C + k])) + 17'($signed(col_d[C - k]));
        e_even[k]   <= 17'($signed(col_e[C + k])) + 17'($signed(col_e[C - k]));
      end
    end

    // Dot products
    lle_conv_dot #(.TERMS(3)) u_gx (
      .clk     (gclk),
      .coef    ({coef_d[3], coef_d[2], coef_d[1]}),
      .operand (g_diff),
      .result  (win_gx[l])
    );

    lle_conv_dot #(.TERMS(4)) u_gy (
      .clk     (gclk),
      .coef    ({coef_g[3], coef_g[2], coef_g[1], coef_g[0]}),
      .operand (d_even),
      .result  (win_gy[l])
    );

    lle_conv_dot #(.TERMS(4)) u_gxx (
      .clk     (gclk),
      .coef    ({coef_e[3], coef_e[2], coef_e[1], coef_e[0]}),
      .operand (g_even),
      .result  (win_gxx[l])
    );

    lle_conv_dot #(.TERMS(3)) u_gxy (
      .clk     (gclk),
      .coef    ({coef_d[3], coef_d[2], coef_d[1]}),
      .operand (d_diff),
      .result  (win_gxy[l])
    );

    lle_conv_dot #(.TERMS(4)) u_gyy (
      .clk     (gclk),
      .coef    ({coef_g[3], coef_g[2], coef_g[1], coef_g[0]}),
      .operand (e_even),
      .result  (win_gyy[l])
    );

  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_abort <= 1'b0;
    end else begin
      win_valid <= h_valid[3];
      win_abort <= h_abort[3];
    end
  end

  always_ff @(posedge gclk) begin
    win_first <= h_first[3];
    win_last  <= h_last[3];
    win_pair  <= h_pair[3];
    win_row   <= h_row[3];
  end

endmodule
