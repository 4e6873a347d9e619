// ----------------------------------------------------------------------------
// lle_axis_out.sv    Profile stream skid buffer
// ----------------------------------------------------------------------------

module lle_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_data,
  input  logic        out_first,
  input  logic        out_last,

  output logic        prof_tvalid,
  input  logic        prof_tready,
  output logic [63:0] prof_tdata,
  output logic        prof_tlast,
  output logic        prof_tuser,
  output logic        profile_sent
);

  logic        gclk;
  logic        advance;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_first;
  logic        skid_last;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  lle_clkgate u_clkgate (
    .clk     (clk),
    .enable  (~rst_n | out_valid | prof_tvalid | profile_sent),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // prof_tready only selects between holding and loading the output
  // registers, and out_ready comes from the skid register alone.
  assign out_ready = ~skid_valid;
  assign advance   = ~prof_tvalid | prof_tready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prof_tvalid <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (advance) begin
      prof_tvalid <= skid_valid | out_valid;
      skid_valid  <= 1'b0;
    end else if (out_valid) begin
      skid_valid  <= 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prof_tdata <= '0;
      prof_tuser <= 1'b0;
      prof_tlast <= 1'b0;
    end else if (advance & skid_valid) begin
      prof_tdata <= skid_data;
      prof_tuser <= skid_first;
      prof_tlast <= skid_last;
    end else if (advance & out_valid) begin
      prof_tdata <= out_data;
      prof_tuser <= out_first;
      prof_tlast <= out_last;
    end
  end

  // The empty skid register follows out_data, which keeps prof_tready off
  // its load enable.
  always_ff @(posedge gclk) begin
    if (~skid_valid) begin
      skid_data  <= out_data;
      skid_first <= out_first;
      skid_last  <= out_last;
    end
  end

  // --------------------------------------------------------------------------
  // End of profile
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      profile_sent <= 1'b0;
    end else begin
      profile_sent <= prof_tvalid & prof_tready & prof_tlast;
    end
  end

endmodule
