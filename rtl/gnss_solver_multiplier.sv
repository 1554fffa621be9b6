// Signed 32 x 32 multiplier in three register stages.
module gnss_solver_multiplier (
  input  logic        clk,
  input  logic        operand_enable,
  input  logic        partial_enable,
  input  logic        product_enable,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [63:0] product
);

  logic signed [31:0] multiplicand;
  logic        [31:0] multiplier;
  logic signed [47:0] partial_low;   // multiplicand times multiplier[15:0]
  logic signed [47:0] partial_high;  // multiplicand times multiplier[31:16]

  // OPERANDS
  always_ff @(posedge clk) begin
    if (operand_enable) begin
      multiplicand <= operand_a;
      multiplier <= operand_b;
    end
  end

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    if (partial_enable) begin
      partial_low <= 48'(multiplicand) * 48'($signed({1'b0, multiplier[15:0]}));
      partial_high <= 48'(multiplicand) * 48'($signed(multiplier[31:16]));
    end
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    if (product_enable) begin
      product <= 64'(partial_low) + (64'(partial_high) <<< 16);
    end
  end

endmodule
