// ----------------------------------------------------------------------------
// lle_regport.sv    Register port, reg_clk side of the handshake
// ----------------------------------------------------------------------------

module lle_regport (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Host
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core
  output logic        access_req,
  output logic        access_we,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic gclk;
  logic enable;
  logic done_sync;
  logic captured;
  logic start;
  logic complete;

  // ==========================================================================
  // Completion synchronizer and clock gate
  // ==========================================================================

  lle_sync u_done_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (access_done),
    .q     (done_sync)
  );

  // The clock also runs in reset, so that a simulation that holds the reset
  // low from time zero, with no falling edge, still clears these registers.
  assign enable = ~rst_n | reg_req | captured | access_req | reg_ack;

  lle_clkgate u_clkgate (
    .clk     (reg_clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A new request also waits for the completion of an earlier one to fall,
  // which matters only after a reset of this port.
  assign start    = reg_req & ~captured & ~access_req & ~reg_ack & ~done_sync;
  assign complete = access_req & ~reg_ack & done_sync;

  // The request is raised one cycle after the payload is captured, so the
  // payload has settled for a whole reg_clk period before the core samples it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      captured   <= 1'b0;
      access_req <= 1'b0;
      reg_ack    <= 1'b0;
    end else begin
      captured   <= start;
      access_req <= captured | (access_req & ~(reg_ack & ~reg_req));
      reg_ack    <= complete | (reg_ack & (access_req | done_sync));
    end
  end

  // Payload towards the core
  always_ff @(posedge gclk) begin
    if (start) begin
      access_we    <= reg_we;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // Read data towards the host
  always_ff @(posedge gclk) begin
    if (complete) begin
      reg_rdata <= access_rdata;
    end
  end

endmodule
