// ----------------------------------------------------------------------------
// lle_regs.sv    Register file, shadow and active sets
// ----------------------------------------------------------------------------

module lle_regs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Register port
  input  logic               access_req,
  input  logic               access_we,
  input  logic [13:0]        access_addr,
  input  logic [31:0]        access_wdata,
  output logic               access_done,
  output logic [31:0]        access_rdata,

  // Calibration window
  output logic               cal_req,
  output logic               cal_we,
  output logic [11:0]        cal_addr,
  output logic [31:0]        cal_wdata,
  input  logic               cal_ack,
  input  logic [31:0]        cal_rdata,

  // Events
  input  logic               sof_accepted,
  input  logic               line_error,
  input  logic               marker_error,
  input  logic               overflow,
  input  logic               profile_sent,

  // Active set
  output logic signed [11:0] kg0,
  output logic signed [11:0] kg1,
  output logic signed [11:0] kg2,
  output logic signed [11:0] kg3,
  output logic signed [11:0] kd1,
  output logic signed [11:0] kd2,
  output logic signed [11:0] kd3,
  output logic signed [11:0] ke0,
  output logic signed [11:0] ke1,
  output logic signed [11:0] ke2,
  output logic signed [11:0] ke3,
  output logic        [15:0] threshold,
  output logic        [7:0]  ws,
  output logic        [7:0]  wp,
  output logic        [7:0]  wj,
  output logic        [9:0]  capp,
  output logic        [9:0]  capj,
  output logic signed [20:0] minscore,
  output logic               calmode
);

  // ==========================================================================
  // Map
  // ==========================================================================

  localparam logic [13:0] ADDR_ID        = 14'h0000;
  localparam logic [13:0] ADDR_STATUS    = 14'h0001;
  localparam logic [13:0] ADDR_COMMIT    = 14'h0002;
  localparam logic [13:0] ADDR_PROFILES  = 14'h0003;
  localparam logic [13:0] ADDR_KG0       = 14'h0010;
  localparam logic [13:0] ADDR_KG1       = 14'h0011;
  localparam logic [13:0] ADDR_KG2       = 14'h0012;
  localparam logic [13:0] ADDR_KG3       = 14'h0013;
  localparam logic [13:0] ADDR_KD1       = 14'h0015;
  localparam logic [13:0] ADDR_KD2       = 14'h0016;
  localparam logic [13:0] ADDR_KD3       = 14'h0017;
  localparam logic [13:0] ADDR_KE0       = 14'h0018;
  localparam logic [13:0] ADDR_KE1       = 14'h0019;
  localparam logic [13:0] ADDR_KE2       = 14'h001A;
  localparam logic [13:0] ADDR_KE3       = 14'h001B;
  localparam logic [13:0] ADDR_THRESHOLD = 14'h0020;
  localparam logic [13:0] ADDR_WS        = 14'h0021;
  localparam logic [13:0] ADDR_WP        = 14'h0022;
  localparam logic [13:0] ADDR_WJ        = 14'h0023;
  localparam logic [13:0] ADDR_CAPP      = 14'h0024;
  localparam logic [13:0] ADDR_CAPJ      = 14'h0025;
  localparam logic [13:0] ADDR_MINSCORE  = 14'h0026;
  localparam logic [13:0] ADDR_CALMODE   = 14'h0027;

  localparam logic [31:0] BLOCK_ID       = 32'h4C4C_4501;
  localparam int          SETTLE_CYCLES  = 20;

  localparam logic [11:0] RESET_KG0       = 12'd545;
  localparam logic [11:0] RESET_KG1       = 12'd436;
  localparam logic [11:0] RESET_KG2       = 12'd224;
  localparam logic [11:0] RESET_KG3       = 12'd74;
  localparam logic [11:0] RESET_KD1       = 12'd194;
  localparam logic [11:0] RESET_KD2       = 12'd199;
  localparam logic [11:0] RESET_KD3       = 12'd98;
  localparam logic [11:0] RESET_KE0       = 12'hF0E;
  localparam logic [11:0] RESET_KE1       = 12'hF94;
  localparam logic [11:0] RESET_KE2       = 12'd77;
  localparam logic [11:0] RESET_KE3       = 12'd98;
  localparam logic [15:0] RESET_THRESHOLD = 16'd64;
  localparam logic [7:0]  RESET_WS        = 8'd4;
  localparam logic [7:0]  RESET_WP        = 8'd1;
  localparam logic [7:0]  RESET_WJ        = 8'd2;
  localparam logic [9:0]  RESET_CAPP      = 10'd256;
  localparam logic [9:0]  RESET_CAPJ      = 10'd256;
  localparam logic [20:0] RESET_MINSCORE  = 21'd0;
  localparam logic        RESET_CALMODE   = 1'b0;

  logic        req_sync;
  logic [4:0]  settle;
  logic        settled;
  logic        gclk;
  logic        enable;
  logic        busy;
  logic        abandoned;
  logic        perform;
  logic        window;
  logic        write;
  logic        read;
  logic        sh_write;
  logic        commit;
  logic        copy;
  logic        armed;
  logic [2:0]  status;
  logic [2:0]  status_clear;
  logic [31:0] profiles;
  logic [31:0] read_value;

  logic [11:0] sh_kg0;
  logic [11:0] sh_kg1;
  logic [11:0] sh_kg2;
  logic [11:0] sh_kg3;
  logic [11:0] sh_kd1;
  logic [11:0] sh_kd2;
  logic [11:0] sh_kd3;
  logic [11:0] sh_ke0;
  logic [11:0] sh_ke1;
  logic [11:0] sh_ke2;
  logic [11:0] sh_ke3;
  logic [15:0] sh_threshold;
  logic [7:0]  sh_ws;
  logic [7:0]  sh_wp;
  logic [7:0]  sh_wj;
  logic [9:0]  sh_capp;
  logic [9:0]  sh_capj;
  logic [20:0] sh_minscore;
  logic        sh_calmode;

  // ==========================================================================
  // Request synchronizer and clock gate
  // ==========================================================================

  lle_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (req_sync)
  );

  // The clock also runs in reset, so that a simulation that holds the reset
  // low from time zero, with no falling edge, still clears these registers.
  assign enable = ~rst_n | ~settled | req_sync | busy | access_done
                | sof_accepted | line_error | marker_error | overflow | profile_sent;

  lle_clkgate u_clkgate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Access control
  // ==========================================================================

  // After a core reset the first access waits SETTLE_CYCLES. A request seen
  // again after the reset may have been completed before it, and the register
  // port may capture that read data up to three reg_clk periods later. The
  // repeated read changes it at the earliest 24 clk cycles (192 ns) after the
  // completion, beyond three periods of the slowest reg_clk (150 ns, 20 MHz).
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 5'd0;
    end else if (!settled) begin
      settle <= settle + 5'd1;
    end
  end

  assign settled = settle == 5'(SETTLE_CYCLES);

  assign perform = req_sync & settled & ~busy & ~access_done;
  assign window  = access_addr[13:12] == 2'b01;
  assign write   = perform & ~window & access_we;
  assign read    = perform & ~window & ~access_we;

  // A request that falls while the window access is in flight (register-port
  // reset) is marked, so that the access ends without a completion and a
  // later request is never answered by it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      abandoned   <= 1'b0;
      access_done <= 1'b0;
    end else begin
      busy        <= busy ? ~cal_ack : perform & window;
      abandoned   <= busy & ~cal_ack & (abandoned | ~req_sync);
      access_done <= access_done ? req_sync
                                 : (perform & ~window) | (busy & cal_ack & req_sync & ~abandoned);
    end
  end

  assign cal_req = busy;

  // ==========================================================================
  // Calibration window
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (perform & window) begin
      cal_we    <= access_we;
      cal_addr  <= access_addr[11:0];
      cal_wdata <= access_wdata;
    end
  end

  // ==========================================================================
  // Shadow set
  // ==========================================================================

  assign sh_write = write & (access_addr == ADDR_KG0       | access_addr == ADDR_KG1      |
                             access_addr == ADDR_KG2       | access_addr == ADDR_KG3      |
                             access_addr == ADDR_KD1       | access_addr == ADDR_KD2      |
                             access_addr == ADDR_KD3       | access_addr == ADDR_KE0      |
                             access_addr == ADDR_KE1       | access_addr == ADDR_KE2      |
                             access_addr == ADDR_KE3       | access_addr == ADDR_THRESHOLD |
                             access_addr == ADDR_WS        | access_addr == ADDR_WP       |
                             access_addr == ADDR_WJ        | access_addr == ADDR_CAPP     |
                             access_addr == ADDR_CAPJ      | access_addr == ADDR_MINSCORE |
                             access_addr == ADDR_CALMODE);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sh_kg0       <= RESET_KG0;
      sh_kg1       <= RESET_KG1;
      sh_kg2       <= RESET_KG2;
      sh_kg3       <= RESET_KG3;
      sh_kd1       <= RESET_KD1;
      sh_kd2       <= RESET_KD2;
      sh_kd3       <= RESET_KD3;
      sh_ke0       <= RESET_KE0;
      sh_ke1       <= RESET_KE1;
      sh_ke2       <= RESET_KE2;
      sh_ke3       <= RESET_KE3;
      sh_threshold <= RESET_THRESHOLD;
      sh_ws        <= RESET_WS;
      sh_wp        <= RESET_WP;
      sh_wj        <= RESET_WJ;
      sh_capp      <= RESET_CAPP;
      sh_capj      <= RESET_CAPJ;
      sh_minscore  <= RESET_MINSCORE;
      sh_calmode   <= RESET_CALMODE;
    end else if (write) begin
      case (access_addr)
        ADDR_KG0       : sh_kg0       <= access_wdata[11:0];
        ADDR_KG1       : sh_kg1       <= access_wdata[11:0];
        ADDR_KG2       : sh_kg2       <= access_wdata[11:0];
        ADDR_KG3       : sh_kg3       <= access_wdata[11:0];
        ADDR_KD1       : sh_kd1       <= access_wdata[11:0];
        ADDR_KD2       : sh_kd2       <= access_wdata[11:0];
        ADDR_KD3       : sh_kd3       <= access_wdata[11:0];
        ADDR_KE0       : sh_ke0       <= access_wdata[11:0];
        ADDR_KE1       : sh_ke1       <= access_wdata[11:0];
        ADDR_KE2       : sh_ke2       <= access_wdata[11:0];
        ADDR_KE3       : sh_ke3       <= access_wdata[11:0];
        ADDR_THRESHOLD : sh_threshold <= access_wdata[15:0];
        ADDR_WS        : sh_ws        <= access_wdata[7:0];
        ADDR_WP        : sh_wp        <= access_wdata[7:0];
        ADDR_WJ        : sh_wj        <= access_wdata[7:0];
        ADDR_CAPP      : sh_capp      <= access_wdata[9:0];
        ADDR_CAPJ      : sh_capj      <= access_wdata[9:0];
        ADDR_MINSCORE  : sh_minscore  <= access_wdata[20:0];
        ADDR_CALMODE   : sh_calmode   <= access_wdata[0];
        default        : ;
      endcase
    end
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  // ARMED and the shadow set are taken as they were before this cycle's write.
  assign commit = write & access_addr == ADDR_COMMIT & access_wdata[0];
  assign copy   = sof_accepted & armed;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (commit) begin
      armed <= 1'b1;
    end else if (sh_write | copy) begin
      armed <= 1'b0;
    end
  end

  // ==========================================================================
  // Active set
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      kg0       <= RESET_KG0;
      kg1       <= RESET_KG1;
      kg2       <= RESET_KG2;
      kg3       <= RESET_KG3;
      kd1       <= RESET_KD1;
      kd2       <= RESET_KD2;
      kd3       <= RESET_KD3;
      ke0       <= RESET_KE0;
      ke1       <= RESET_KE1;
      ke2       <= RESET_KE2;
      ke3       <= RESET_KE3;
      threshold <= RESET_THRESHOLD;
      ws        <= RESET_WS;
      wp        <= RESET_WP;
      wj        <= RESET_WJ;
      capp      <= RESET_CAPP;
      capj      <= RESET_CAPJ;
      minscore  <= RESET_MINSCORE;
      calmode   <= RESET_CALMODE;
    end else if (copy) begin
      kg0       <= sh_kg0;
      kg1       <= sh_kg1;
      kg2       <= sh_kg2;
      kg3       <= sh_kg3;
      kd1       <= sh_kd1;
      kd2       <= sh_kd2;
      kd3       <= sh_kd3;
      ke0       <= sh_ke0;
      ke1       <= sh_ke1;
      ke2       <= sh_ke2;
      ke3       <= sh_ke3;
      threshold <= sh_threshold;
      ws        <= sh_ws;
      wp        <= sh_wp;
      wj        <= sh_wj;
      capp      <= sh_capp;
      capj      <= sh_capj;
      minscore  <= sh_minscore;
      calmode   <= sh_calmode;
    end
  end

  // ==========================================================================
  // Status and profile counter
  // ==========================================================================

  // An event in the cycle of a clearing write stays set.
  assign status_clear = (write & access_addr == ADDR_STATUS) ? access_wdata[2:0] : 3'b000;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 3'b000;
    end else begin
      status <= (status & ~status_clear) | {overflow, marker_error, line_error};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      profiles <= 32'd0;
    end else if (profile_sent) begin
      profiles <= profiles + 32'd1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (access_addr)
      ADDR_ID        : read_value = BLOCK_ID;
      ADDR_STATUS    : read_value = {28'd0, armed, status};
      ADDR_PROFILES  : read_value = profiles;
      ADDR_KG0       : read_value = {20'd0, sh_kg0};
      ADDR_KG1       : read_value = {20'd0, sh_kg1};
      ADDR_KG2       : read_value = {20'd0, sh_kg2};
      ADDR_KG3       : read_value = {20'd0, sh_kg3};
      ADDR_KD1       : read_value = {20'd0, sh_kd1};
      ADDR_KD2       : read_value = {20'd0, sh_kd2};
      ADDR_KD3       : read_value = {20'd0, sh_kd3};
      ADDR_KE0       : read_value = {20'd0, sh_ke0};
      ADDR_KE1       : read_value = {20'd0, sh_ke1};
      ADDR_KE2       : read_value = {20'd0, sh_ke2};
      ADDR_KE3       : read_value = {20'd0, sh_ke3};
      ADDR_THRESHOLD : read_value = {16'd0, sh_threshold};
      ADDR_WS        : read_value = {24'd0, sh_ws};
      ADDR_WP        : read_value = {24'd0, sh_wp};
      ADDR_WJ        : read_value = {24'd0, sh_wj};
      ADDR_CAPP      : read_value = {22'd0, sh_capp};
      ADDR_CAPJ      : read_value = {22'd0, sh_capj};
      ADDR_MINSCORE  : read_value = {11'd0, sh_minscore};
      ADDR_CALMODE   : read_value = {31'd0, sh_calmode};
      default        : read_value = 32'd0;
    endcase
  end

  // The read data is held until the next access, so it needs no reset.
  always_ff @(posedge gclk) begin
    if (read) begin
      access_rdata <= read_value;
    end else if (busy & cal_ack & ~cal_we) begin
      access_rdata <= cal_rdata;
    end
  end

endmodule
