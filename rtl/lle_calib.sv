// ----------------------------------------------------------------------------
// lle_calib.sv    Calibration polynomials and coefficient window
// ----------------------------------------------------------------------------

module lle_calib (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [1:0]  beat_point,
  input  logic [29:0] beat_row,
  input  logic        beat_calmode,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last,

  input  logic        cal_req,
  input  logic        cal_we,
  input  logic [11:0] cal_addr,
  input  logic [31:0] cal_wdata,
  output logic        cal_ack,
  output logic [31:0] cal_rdata
);

  // Beats from acceptance to the output buffer
  localparam int DEPTH = 5;

  localparam logic [15:0] NO_POINT = 16'h8000;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic        gclk;
  logic        clock_enable;

  logic        accept;
  logic        pop;
  logic [2:0]  held;
  logic [2:0]  level;
  logic [8:0]  pass_pair;
  logic [8:0]  beat_pair;

  logic        window_start;
  logic        window_busy;
  logic        window_issue;
  logic        window_read;
  logic [2:0]  window_word;

  logic [2:0]  ram_enable;
  logic        ram_write;
  logic        ram_read;
  logic [8:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic        ram_mask_low;
  logic        ram_mask_high;
  logic [63:0] ram_dout [3];

  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic [1:0]  issue_point;
  logic [29:0] issue_row;
  logic        issue_calmode;

  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic [1:0]  read_point;
  logic [29:0] read_row;
  logic        read_calmode;

  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic [1:0]  capture_point;
  logic [29:0] capture_row;
  logic        capture_calmode;
  logic [63:0] coefficient [3];
  logic [8:0]  next_pair;
  logic [8:0]  pair;

  logic [15:0] coefficient_a [2][2];
  logic [15:0] coefficient_b [2][2];
  logic [15:0] coefficient_c [2][2];
  logic [14:0] capture_v     [2];
  logic [16:0] h2            [2][2];

  logic        horner_valid;
  logic        horner_first;
  logic        horner_last;
  logic [1:0]  horner_point;
  logic [14:0] horner_row [2];
  logic [15:0] horner_a   [2][2];
  logic [16:0] horner_h2  [2][2];

  logic [15:0] result [2][2];

  logic [63:0] fifo_data  [DEPTH];
  logic        fifo_first [DEPTH];
  logic        fifo_last  [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign clock_enable = accept
                      | issue_valid
                      | read_valid
                      | capture_valid
                      | horner_valid
                      | pop
                      | (cal_req & ~window_busy)
                      | (window_busy & ~cal_req)
                      | window_issue
                      | window_read
                      | cal_ack;

  lle_clkgate u_clkgate (
    .clk     (clk),
    .enable  (~rst_n | clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Beat acceptance
  // --------------------------------------------------------------------------

  // A beat is taken only while the output buffer has room for every beat in
  // flight, so the pipeline never stalls.
  assign pop        = out_valid & out_ready;
  assign beat_ready = (held != 3'(DEPTH)) | pop;
  assign accept     = beat_valid & beat_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + 3'(accept) - 3'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Register window
  // --------------------------------------------------------------------------

  // A window access takes the SRAM port in any cycle in which no beat is
  // taken, also between two beats of a pass. A beat always wins the port.
  assign window_start = cal_req & ~window_busy & ~accept;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_busy  <= 1'b0;
      window_issue <= 1'b0;
      window_read  <= 1'b0;
      cal_ack      <= 1'b0;
    end else begin
      window_busy  <= window_start | (window_busy & cal_req);
      window_issue <= window_start;
      window_read  <= window_issue;
      cal_ack      <= window_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (window_start) begin
      window_word <= cal_addr[2:0];
    end
  end

  always_comb begin
    case (window_word)
      3'd0:    cal_rdata = coefficient[0][31:0];
      3'd1:    cal_rdata = coefficient[0][63:32];
      3'd2:    cal_rdata = coefficient[1][31:0];
      3'd3:    cal_rdata = coefficient[1][63:32];
      3'd4:    cal_rdata = coefficient[2][31:0];
      3'd5:    cal_rdata = coefficient[2][63:32];
      default: cal_rdata = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  // The enables have a synchronous clear, so that they change only on clock
  // edges. The other SRAM inputs have no reset and matter only while enabled.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ram_enable <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        ram_enable[k] <= accept | (window_start & (cal_addr[2:1] == 2'(k)));
      end
    end
  end

  // The pass counts its pairs apart from the port address, which a window
  // access between two beats replaces.
  assign beat_pair = beat_first ? 9'd0 : pass_pair + 9'd1;

  always_ff @(posedge gclk) begin
    if (accept) begin
      pass_pair <= beat_pair;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      ram_addr  <= beat_pair;
      ram_write <= 1'b0;
      ram_read  <= 1'b1;
    end else if (window_start) begin
      ram_addr  <= cal_addr[11:3];
      ram_write <= cal_we;
      ram_read  <= ~cal_we;
    end
  end

  // Write data and mask follow the request until the window starts. A beat
  // read ignores them, so they need no arbitration.
  always_ff @(posedge gclk) begin
    if (~window_busy) begin
      ram_wdata     <= cal_wdata;
      ram_mask_low  <= ~cal_addr[0];
      ram_mask_high <= cal_addr[0];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_bank
    lle_sram_1p_512x64 u_ram (
      .clk     (gclk),
      .scan_en (scan_en),
      .men     (ram_enable[k]),
      .wen     (ram_write),
      .ren     (ram_read),
      .addr    (ram_addr),
      .din     ({ram_wdata, ram_wdata}),
      .bm      ({{32{ram_mask_high}}, {32{ram_mask_low}}}),
      .dout    (ram_dout[k])
    );
  end

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      horner_valid  <= 1'b0;
    end else begin
      issue_valid   <= accept;
      read_valid    <= issue_valid;
      capture_valid <= read_valid;
      horner_valid  <= capture_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Issue and read stages
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    issue_first   <= beat_first;
    issue_last    <= beat_last;
    issue_point   <= beat_point;
    issue_row     <= beat_row;
    issue_calmode <= beat_calmode;

    read_first    <= issue_first;
    read_last     <= issue_last;
    read_point    <= issue_point;
    read_row      <= issue_row;
    read_calmode  <= issue_calmode;
  end

  // --------------------------------------------------------------------------
  // Capture stage
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 3; k++) begin
      coefficient[k] <= ram_dout[k];
    end

    capture_first   <= read_first;
    capture_last    <= read_last;
    capture_point   <= read_point;
    capture_row     <= read_row;
    capture_calmode <= read_calmode;
  end

  // Pair index for the pixel coordinate X = 32 x
  assign pair = capture_first ? 9'd0 : next_pair;

  always_ff @(posedge gclk) begin
    if (capture_valid) begin
      next_pair <= pair + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // First Horner step
  // --------------------------------------------------------------------------

  // Coefficients by column and axis (0 = X, 1 = Z)
  assign coefficient_a[0][0] = coefficient[0][15:0];
  assign coefficient_b[0][0] = coefficient[0][31:16];
  assign coefficient_c[0][0] = coefficient[0][47:32];
  assign coefficient_a[0][1] = coefficient[0][63:48];
  assign coefficient_b[0][1] = coefficient[1][15:0];
  assign coefficient_c[0][1] = coefficient[1][31:16];
  assign coefficient_a[1][0] = coefficient[1][47:32];
  assign coefficient_b[1][0] = coefficient[1][63:48];
  assign coefficient_c[1][0] = coefficient[2][15:0];
  assign coefficient_a[1][1] = coefficient[2][31:16];
  assign coefficient_b[1][1] = coefficient[2][47:32];
  assign coefficient_c[1][1] = coefficient[2][63:48];

  always_comb begin
    logic signed [31:0] product;

    for (int l = 0; l < 2; l++) begin
      capture_v[l] = capture_row[15*l +: 15];

      for (int axis = 0; axis < 2; axis++) begin
        product     = $signed(coefficient_c[l][axis]) * $signed({1'b0, capture_v[l]});
        h2[l][axis] = 17'($signed(coefficient_b[l][axis])) + 17'(product >>> 15);
      end
    end
  end

  // Pixel coordinates pass through as the constant term, with a zero row.
  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      horner_h2[l] <= h2[l];

      if (capture_calmode) begin
        horner_a[l][0] <= coefficient_a[l][0];
        horner_a[l][1] <= coefficient_a[l][1];
        horner_row[l]  <= capture_v[l];
      end else begin
        horner_a[l][0] <= {1'b0, pair, 1'(l), 5'd0};
        horner_a[l][1] <= {1'b0, capture_v[l]};
        horner_row[l]  <= '0;
      end
    end

    horner_first <= capture_first;
    horner_last  <= capture_last;
    horner_point <= capture_point;
  end

  // --------------------------------------------------------------------------
  // Second Horner step and saturation
  // --------------------------------------------------------------------------

  always_comb begin
    logic signed [32:0] product;
    logic signed [17:0] sum;

    for (int l = 0; l < 2; l++) begin
      for (int axis = 0; axis < 2; axis++) begin
        product = $signed(horner_h2[l][axis]) * $signed({1'b0, horner_row[l]});
        sum     = 18'($signed(horner_a[l][axis])) + 18'(product >>> 15);

        if (!horner_point[l]) begin
          result[l][axis] = NO_POINT;
        end else if (sum > 18'sd32767) begin
          result[l][axis] = 16'sd32767;
        end else if (sum < -18'sd32767) begin
          result[l][axis] = -16'sd32767;
        end else begin
          result[l][axis] = sum[15:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (horner_valid) begin
      fifo_data[write_pointer]  <= {result[1][1], result[1][0], result[0][1], result[0][0]};
      fifo_first[write_pointer] <= horner_first;
      fifo_last[write_pointer]  <= horner_last;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (horner_valid) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      level <= level + 3'(horner_valid) - 3'(pop);
    end
  end

  assign out_valid = level != '0;

  always_comb begin
    out_data  = fifo_data[0];
    out_first = fifo_first[0];
    out_last  = fifo_last[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == 3'(i)) begin
        out_data  = fifo_data[i];
        out_first = fifo_first[i];
        out_last  = fifo_last[i];
      end
    end
  end

endmodule
