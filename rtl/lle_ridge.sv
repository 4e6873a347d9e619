// ----------------------------------------------------------------------------
// lle_ridge.sv    Ridge normal and subpixel centre
// ----------------------------------------------------------------------------

module lle_ridge #(
  parameter int TAG_W = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_event,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic [9:0]         in_column,
  input  logic [9:0]         in_row,
  input  logic signed [15:0] in_gx,
  input  logic signed [15:0] in_gy,
  input  logic signed [15:0] in_gxx,
  input  logic signed [15:0] in_gxy,
  input  logic signed [15:0] in_gyy,
  input  logic [15:0]        threshold,
  output logic               out_valid,
  output logic               out_event,
  output logic [TAG_W-1:0]   out_tag,
  output logic               out_hit,
  output logic [8:0]         out_strength,
  output logic [14:0]        out_row
);

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  // Both CORDICs take two steps per stage. The vectoring folds and takes
  // step 0 in stage 1, the rotation takes steps 0 and 1 in its first stage.
  localparam int ITERATIONS    = 14;
  localparam int VECTOR_STAGES = 1 + ITERATIONS / 2;
  localparam int ROTATE_STAGES = ITERATIONS / 2;
  localparam int VECTOR_LAST   = VECTOR_STAGES;
  localparam int ROTATE_FIRST  = VECTOR_LAST + 1;
  localparam int ROTATE_LAST   = VECTOR_LAST + ROTATE_STAGES;
  localparam int PRODUCT       = ROTATE_LAST + 1;
  localparam int TOTAL         = PRODUCT + 1;
  localparam int ACCEPT        = TOTAL + 1;
  localparam int LATENCY       = ACCEPT + 2;

  localparam int ATAN [ITERATIONS] = '{8192, 4836, 2555, 1297, 651, 326, 163,
                                       81, 41, 20, 10, 5, 3, 1};

  localparam logic signed [15:0] ROTATION_START  = 16'sd9949;
  localparam logic [15:0]        VECTORING_SCALE = 16'd39797;

  // Every theta was run through the rotation to find the range of the angle
  // after each step, so each stage keeps only the bits that range needs.
  localparam int ANGLE_WIDTH [ITERATIONS] = '{14, 14, 13, 12, 11, 10, 9, 8, 7, 6,
                                              5, 4, 3, 2};

  // --------------------------------------------------------------------------
  // CORDIC steps
  // --------------------------------------------------------------------------

  // x stays below 2^18 and |y| below 2^17 for every input.
  typedef struct packed {
    logic [17:0]        x;
    logic signed [17:0] y;
  } vector_t;

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
  } point_t;

  function automatic vector_t vector_step(vector_t v, int i);
    logic signed [18:0] x_wide;
    logic signed [18:0] y_wide;
    vector_t            result;
    x_wide = {1'b0, v.x};
    y_wide = 19'(v.y);
    if (!v.y[17]) begin
      result.x = 18'(x_wide + (y_wide >>> i));
      result.y = 18'(y_wide - (x_wide >>> i));
    end else begin
      result.x = 18'(x_wide - (y_wide >>> i));
      result.y = 18'(y_wide + (x_wide >>> i));
    end
    return result;
  endfunction

  function automatic point_t rotate_step(point_t p, logic turn, int i);
    point_t result;
    if (turn) begin
      result.x = p.x - (p.y >>> i);
      result.y = p.y + (p.x >>> i);
    end else begin
      result.x = p.x + (p.y >>> i);
      result.y = p.y - (p.x >>> i);
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate and control chain
  // --------------------------------------------------------------------------

  logic               gclk;
  logic [LATENCY:1]   valid_q;
  logic [LATENCY:1]   event_q;
  logic [TAG_W-1:0]   tag_q [1:LATENCY];
  logic               enable;

  assign enable = ~rst_n | in_valid | in_event | (|valid_q) | (|event_q);

  lle_clkgate u_clkgate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      event_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-1:1], in_valid};
      event_q <= {event_q[LATENCY-1:1], in_event};
    end
  end

  always_ff @(posedge gclk) begin
    tag_q[1] <= in_tag;
    for (int k = 2; k <= LATENCY; k++) begin
      tag_q[k] <= tag_q[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Window data carried along
  // --------------------------------------------------------------------------

  logic signed [15:0] gx_q     [1:ROTATE_LAST];
  logic signed [15:0] gy_q     [1:ROTATE_LAST];
  logic [9:0]         row_q    [1:TOTAL];
  logic               inside_q [1:ROTATE_LAST];
  logic signed [16:0] trace_q  [1:ROTATE_FIRST];

  always_ff @(posedge gclk) begin
    gx_q[1]     <= in_gx;
    gy_q[1]     <= in_gy;
    row_q[1]    <= in_row;
    inside_q[1] <= (in_column >= 10'd3) && (in_column <= 10'd1020);
    trace_q[1]  <= in_gxx + in_gyy;
    for (int k = 2; k <= ROTATE_LAST; k++) begin
      gx_q[k]     <= gx_q[k-1];
      gy_q[k]     <= gy_q[k-1];
      inside_q[k] <= inside_q[k-1];
    end
    for (int k = 2; k <= TOTAL; k++) begin
      row_q[k] <= row_q[k-1];
    end
    for (int k = 2; k <= ROTATE_FIRST; k++) begin
      trace_q[k] <= trace_q[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Vectoring, fold and step 0
  // --------------------------------------------------------------------------

  // With x0 = |a| and y0 = +-b, step 0 gives x1 = |a| + |b| and
  // y1 = +-(|b| - |a|), so the fold and step 0 share one stage.
  logic signed [16:0] diff_d;
  logic signed [16:0] diff_negated_d;
  logic signed [16:0] twice_d;
  logic signed [16:0] twice_negated_d;
  logic               negative_d;
  logic               up_d;
  logic [16:0]        diff_magnitude_d;
  logic [16:0]        twice_magnitude_d;

  assign diff_d            = in_gxx - in_gyy;
  assign diff_negated_d    = in_gyy - in_gxx;
  assign twice_d           = {in_gxy, 1'b0};
  assign twice_negated_d   = -twice_d;
  assign negative_d        = diff_d[16];
  assign up_d              = negative_d ? (twice_d <= 0) : (twice_d >= 0);
  assign diff_magnitude_d  = negative_d ? diff_negated_d : diff_d;
  assign twice_magnitude_d = twice_d[16] ? twice_negated_d : twice_d;

  vector_t            vec_q [1:VECTOR_LAST-1];
  logic [1:0]         turns1_q;
  logic [3:0]         turns2_q;
  logic [15:0]        angle_q [3:VECTOR_LAST-1];
  logic [17:0]        magnitude_x_q;
  logic signed [14:0] theta_q;

  always_ff @(posedge gclk) begin
    vec_q[1].x <= 18'(diff_magnitude_d) + 18'(twice_magnitude_d);
    vec_q[1].y <= up_d ? 18'(twice_magnitude_d) - 18'(diff_magnitude_d)
                       : 18'(diff_magnitude_d) - 18'(twice_magnitude_d);
    turns1_q   <= {negative_d, up_d};
  end

  // --------------------------------------------------------------------------
  // Vectoring, steps 1 to 13
  // --------------------------------------------------------------------------

  // The first three steps leave one of 16 angles, so their turns are kept
  // and the angle is formed from them in stage 3.
  for (genvar s = 2; s < VECTOR_LAST; s++) begin : g_vector
    vector_t middle;
    logic    first_up;
    logic    second_up;

    assign middle    = vector_step(vec_q[s-1], 2 * s - 3);
    assign first_up  = !vec_q[s-1].y[17];
    assign second_up = !middle.y[17];

    always_ff @(posedge gclk) begin
      vec_q[s] <= vector_step(middle, 2 * s - 2);
    end

    if (s == 2) begin : g_turns
      always_ff @(posedge gclk) begin
        turns2_q <= {turns1_q, first_up, second_up};
      end
    end else begin : g_angle
      logic [15:0] previous;

      if (s == 3) begin : g_start
        assign previous = {turns2_q[3] ^ !turns2_q[2], !turns2_q[2], 1'b1, 13'd0}
                          + (turns2_q[1] ? 16'(ATAN[1]) : -16'(ATAN[1]))
                          + (turns2_q[0] ? 16'(ATAN[2]) : -16'(ATAN[2]));
      end else begin : g_carry
        assign previous = angle_q[s-1];
      end

      always_ff @(posedge gclk) begin
        angle_q[s] <= previous + (first_up ? 16'(ATAN[2*s-3]) : -16'(ATAN[2*s-3]))
                               + (second_up ? 16'(ATAN[2*s-2]) : -16'(ATAN[2*s-2]));
      end
    end
  end

  // Only x and the angle of the last step are needed, and theta = phi >>> 1.
  logic signed [18:0] last_x_d;
  logic signed [18:0] last_y_d;
  logic               last_up_d;

  assign last_x_d  = {1'b0, vec_q[VECTOR_LAST-1].x};
  assign last_y_d  = 19'(vec_q[VECTOR_LAST-1].y);
  assign last_up_d = !last_y_d[18];

  always_ff @(posedge gclk) begin
    magnitude_x_q <= last_up_d ? 18'(last_x_d + (last_y_d >>> (ITERATIONS - 1)))
                               : 18'(last_x_d - (last_y_d >>> (ITERATIONS - 1)));
    theta_q       <= last_up_d ? 15'((angle_q[VECTOR_LAST-1] + 16'(ATAN[ITERATIONS-1])) >> 1)
                               : 15'((angle_q[VECTOR_LAST-1] - 16'(ATAN[ITERATIONS-1])) >> 1);
  end

  // --------------------------------------------------------------------------
  // Eigenvalue
  // --------------------------------------------------------------------------

  logic [16:0]        magnitude_q;
  logic signed [17:0] lambda_negated_q [ROTATE_FIRST+1:ROTATE_LAST];
  logic signed [17:0] lambda_d;

  always_ff @(posedge gclk) begin
    magnitude_q <= 17'((34'(magnitude_x_q) * VECTORING_SCALE) >> 16);
  end

  assign lambda_d = 18'((19'(trace_q[ROTATE_FIRST]) - $signed({2'b00, magnitude_q})) >>> 1);

  always_ff @(posedge gclk) begin
    lambda_negated_q[ROTATE_FIRST+1] <= -lambda_d;
    for (int k = ROTATE_FIRST + 2; k <= ROTATE_LAST; k++) begin
      lambda_negated_q[k] <= lambda_negated_q[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Rotation, steps 0 and 1 on the start vector
  // --------------------------------------------------------------------------

  // Steps 0 and 1 on the constant start vector give one of four points, so
  // only their two turns are registered.
  logic               turn0_d;
  logic signed [14:0] angle0_d;
  logic [1:0]         turns_q;
  point_t             start_d;

  assign turn0_d  = !theta_q[14];
  assign angle0_d = turn0_d ? theta_q - 15'(ATAN[0]) : theta_q + 15'(ATAN[0]);

  always_ff @(posedge gclk) begin
    turns_q <= {turn0_d, !angle0_d[14]};
  end

  assign start_d = rotate_step(rotate_step('{x: ROTATION_START, y: 16'sd0}, turns_q[1], 0), turns_q[0], 1);

  // --------------------------------------------------------------------------
  // Rotation, steps 2 to 13
  // --------------------------------------------------------------------------

  // Stage s keeps the angle after step 2s + 1, which steers the next stage.
  for (genvar s = 0; s < ROTATE_STAGES - 1; s++) begin : g_angle
    localparam int STEP  = 2 * s + 1;
    localparam int WIDTH = ANGLE_WIDTH[STEP];

    logic signed [WIDTH-1:0] z_q;

    if (s == 0) begin : g_first
      always_ff @(posedge gclk) begin
        z_q <= angle0_d[14] ? WIDTH'(angle0_d + 15'(ATAN[1])) : WIDTH'(angle0_d - 15'(ATAN[1]));
      end
    end else begin : g_step
      localparam int MIDDLE = ANGLE_WIDTH[STEP-1];

      logic signed [MIDDLE-1:0] previous;
      logic signed [MIDDLE-1:0] middle;

      assign previous = MIDDLE'(g_angle[s-1].z_q);
      assign middle   = g_angle[s-1].z_q[ANGLE_WIDTH[STEP-2]-1] ? previous + MIDDLE'(ATAN[STEP-1])
                                                                : previous - MIDDLE'(ATAN[STEP-1]);

      always_ff @(posedge gclk) begin
        z_q <= middle[MIDDLE-1] ? WIDTH'(middle) + WIDTH'(ATAN[STEP])
                                : WIDTH'(middle) - WIDTH'(ATAN[STEP]);
      end
    end
  end

  point_t rot_q [ROTATE_FIRST+1:ROTATE_LAST];

  for (genvar s = 1; s < ROTATE_STAGES; s++) begin : g_rotate
    localparam int STEP = 2 * s;

    logic                                first_turn;
    logic                                second_turn;
    logic signed [ANGLE_WIDTH[STEP]-1:0] angle;

    assign first_turn  = !g_angle[s-1].z_q[ANGLE_WIDTH[STEP-1]-1];
    assign angle       = first_turn ? ANGLE_WIDTH[STEP]'(g_angle[s-1].z_q) - ANGLE_WIDTH[STEP]'(ATAN[STEP])
                                    : ANGLE_WIDTH[STEP]'(g_angle[s-1].z_q) + ANGLE_WIDTH[STEP]'(ATAN[STEP]);
    assign second_turn = !angle[ANGLE_WIDTH[STEP]-1];

    if (s == 1) begin : g_first
      always_ff @(posedge gclk) begin
        rot_q[ROTATE_FIRST+s] <= rotate_step(rotate_step(start_d, first_turn, STEP), second_turn, STEP + 1);
      end
    end else begin : g_step
      always_ff @(posedge gclk) begin
        rot_q[ROTATE_FIRST+s] <= rotate_step(rotate_step(rot_q[ROTATE_FIRST+s-1], first_turn, STEP),
                                             second_turn, STEP + 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partial products and candidate flags
  // --------------------------------------------------------------------------

  // cos (ny) is never negative and stays below 2^15, so it enters the
  // products as an unsigned word.
  logic signed [15:0] normal_x_d;
  logic [14:0]        normal_y_d;
  logic [16:0]        lambda_magnitude_d;
  logic signed [17:0] lambda_last_d;

  assign normal_x_d         = -rot_q[ROTATE_LAST].y;
  assign normal_y_d         = rot_q[ROTATE_LAST].x[14:0];
  assign lambda_last_d      = lambda_negated_q[ROTATE_LAST];
  assign lambda_magnitude_d = lambda_last_d[16:0];

  logic signed [23:0] product_gx_high_q;
  logic signed [24:0] product_gx_low_q;
  logic signed [22:0] product_gy_high_q;
  logic signed [24:0] product_gy_low_q;
  logic [23:0]        product_d_high_q;
  logic [24:0]        product_d_low_q;
  logic               candidate_product_q;
  logic [8:0]         strength_q [PRODUCT:LATENCY];

  always_ff @(posedge gclk) begin
    product_gx_high_q   <= gx_q[ROTATE_LAST] * $signed(normal_x_d[15:8]);
    product_gx_low_q    <= gx_q[ROTATE_LAST] * $signed({1'b0, normal_x_d[7:0]});
    product_gy_high_q   <= gy_q[ROTATE_LAST] * $signed({1'b0, normal_y_d[14:8]});
    product_gy_low_q    <= gy_q[ROTATE_LAST] * $signed({1'b0, normal_y_d[7:0]});
    product_d_high_q    <= lambda_magnitude_d * normal_y_d[14:8];
    product_d_low_q     <= lambda_magnitude_d * normal_y_d[7:0];
    candidate_product_q <= inside_q[ROTATE_LAST]
                           && (lambda_last_d > $signed({2'b00, threshold}))
                           && (rot_q[ROTATE_LAST].x >= 16'sd4096);
    if (lambda_magnitude_d[16:11] != 6'd0) begin
      strength_q[PRODUCT] <= 9'd511;
    end else if (lambda_magnitude_d[10:2] == 9'd0) begin
      strength_q[PRODUCT] <= 9'd1;
    end else begin
      strength_q[PRODUCT] <= lambda_magnitude_d[10:2];
    end
    for (int k = PRODUCT + 1; k <= LATENCY; k++) begin
      strength_q[k] <= strength_q[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Directional gradient and divisor
  // --------------------------------------------------------------------------

  logic signed [31:0] gradient_q;
  logic [30:0]        divisor_q [TOTAL:LATENCY-1];
  logic               candidate_total_q;

  always_ff @(posedge gclk) begin
    gradient_q        <= (32'(product_gx_high_q) <<< 8) + 32'(product_gx_low_q)
                         + (32'(product_gy_high_q) <<< 8) + 32'(product_gy_low_q);
    divisor_q[TOTAL]  <= (31'(product_d_high_q) << 8) + 31'(product_d_low_q);
    candidate_total_q <= candidate_product_q;
    for (int k = TOTAL + 1; k <= LATENCY - 1; k++) begin
      divisor_q[k] <= divisor_q[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance interval and quotient bit 4
  // --------------------------------------------------------------------------

  // U = 2 gn + D is at least D exactly when gn >= 0, so bit 4 of
  // floor(16 U / D) is the sign of gn and the remainder needs no compare.
  logic signed [32:0] gradient_twice_d;
  logic signed [32:0] divisor_wide_d;
  logic               upper_half_d;
  logic               interval_d;

  assign gradient_twice_d = {gradient_q, 1'b0};
  assign divisor_wide_d   = {2'b00, divisor_q[TOTAL]};
  assign upper_half_d     = !gradient_q[31];
  assign interval_d       = (gradient_twice_d >= -divisor_wide_d) && (gradient_twice_d < divisor_wide_d);

  logic [30:0] remainder_q;
  logic [9:0]  base_row_q  [ACCEPT:LATENCY];
  logic        hit_q       [ACCEPT:LATENCY];
  logic        quotient4_q [ACCEPT:LATENCY];

  always_ff @(posedge gclk) begin
    remainder_q         <= upper_half_d ? {gradient_q[29:0], 1'b0} : 31'(gradient_twice_d + divisor_wide_d);
    quotient4_q[ACCEPT] <= upper_half_d;
    base_row_q[ACCEPT]  <= row_q[TOTAL] - {9'd0, !upper_half_d};
    hit_q[ACCEPT]       <= candidate_total_q && interval_d;
    for (int k = ACCEPT + 1; k <= LATENCY; k++) begin
      quotient4_q[k] <= quotient4_q[k-1];
      base_row_q[k]  <= base_row_q[k-1];
      hit_q[k]       <= hit_q[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Quotient bits 3 to 0
  // --------------------------------------------------------------------------

  // Restoring division, two bits per stage, remainder below the divisor.
  logic [31:0] shifted3_d;
  logic        fits3_d;
  logic [30:0] remainder3_d;
  logic [31:0] shifted2_d;
  logic        fits2_d;
  logic [30:0] remainder2_q;
  logic [1:0]  quotient32_q [ACCEPT+1:LATENCY];

  assign shifted3_d   = {remainder_q, 1'b0};
  assign fits3_d      = shifted3_d >= {1'b0, divisor_q[ACCEPT]};
  assign remainder3_d = fits3_d ? 31'(shifted3_d - {1'b0, divisor_q[ACCEPT]}) : shifted3_d[30:0];
  assign shifted2_d   = {remainder3_d, 1'b0};
  assign fits2_d      = shifted2_d >= {1'b0, divisor_q[ACCEPT]};

  always_ff @(posedge gclk) begin
    remainder2_q             <= fits2_d ? 31'(shifted2_d - {1'b0, divisor_q[ACCEPT]}) : shifted2_d[30:0];
    quotient32_q[ACCEPT+1]   <= {fits3_d, fits2_d};
    for (int k = ACCEPT + 2; k <= LATENCY; k++) begin
      quotient32_q[k] <= quotient32_q[k-1];
    end
  end

  logic [31:0] shifted1_d;
  logic        fits1_d;
  logic [30:0] remainder1_d;
  logic [31:0] shifted0_d;
  logic [1:0]  quotient10_q;

  assign shifted1_d   = {remainder2_q, 1'b0};
  assign fits1_d      = shifted1_d >= {1'b0, divisor_q[ACCEPT+1]};
  assign remainder1_d = fits1_d ? 31'(shifted1_d - {1'b0, divisor_q[ACCEPT+1]}) : shifted1_d[30:0];
  assign shifted0_d   = {remainder1_d, 1'b0};

  always_ff @(posedge gclk) begin
    quotient10_q <= {fits1_d, shifted0_d >= {1'b0, divisor_q[ACCEPT+1]}};
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // Row is 32 y + q with q = quotient - 16, formed as {y - 1 + bit 4, ~bit 4,
  // bits 3..0}.
  assign out_valid    = valid_q[LATENCY];
  assign out_event    = event_q[LATENCY];
  assign out_tag      = tag_q[LATENCY];
  assign out_hit      = hit_q[LATENCY] & valid_q[LATENCY];
  assign out_strength = strength_q[LATENCY];
  assign out_row      = {base_row_q[LATENCY], !quotient4_q[LATENCY], quotient32_q[LATENCY], quotient10_q};

endmodule
