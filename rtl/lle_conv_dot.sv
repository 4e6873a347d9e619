// ----------------------------------------------------------------------------
// lle_conv_dot.sv    Horizontal filter dot product and saturation
// ----------------------------------------------------------------------------

module lle_conv_dot #(
  parameter int TERMS = 4
) (
  input  logic                   clk,
  input  logic [TERMS-1:0][11:0] coef,
  input  logic [TERMS-1:0][16:0] operand,
  output logic [15:0]            result
);

  // Products
  logic [TERMS-1:0][28:0] product;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TERMS; t++)
      product[t] <= $signed(coef[t]) * $signed(operand[t]);
  end

  // Exact sum
  logic signed [29:0] total;
  logic signed [29:0] total_q;

  always_comb begin
    total = '0;
    for (int t = 0; t < TERMS; t++)
      total = total + 30'($signed(product[t]));
  end

  always_ff @(posedge clk) begin
    total_q <= total;
  end

  // Shift and saturation
  logic signed [18:0] shifted;

  assign shifted = 19'(total_q >>> 11);

  always_ff @(posedge clk) begin
    if (shifted > 19'sd32767)
      result <= 16'h7FFF;
    else if (shifted < -19'sd32768)
      result <= 16'h8000;
    else
      result <= shifted[15:0];
  end

endmodule
