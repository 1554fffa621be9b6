// Radix-2 butterfly of the FFT with its pipelined complex multiplier.
module gnss_fft_butterfly
  import gnss_pkg::*;
(
  input  logic                        clk,
  input  logic                        forward,
  input  logic                        fused,          // forward stage 9 times the replica
  input  logic                        replica_last,   // forward stage 9 of a replica run
  input  logic                        inverse_first,  // inverse stage 0 times the replica
  input  logic                        swap,           // operand a comes from bank 1
  input  logic [31:0]                 bank0_word,
  input  logic [31:0]                 bank1_word,
  input  logic [31:0]                 replica_word,
  input  logic [FFT_WIDTH-2:0]        twiddle_re,     // magnitudes
  input  logic [FFT_WIDTH-2:0]        twiddle_im,
  input  logic                        twiddle_re_negative,
  input  logic                        twiddle_im_negative,
  output logic [31:0]                 first_word,     // X[i]
  output logic [31:0]                 second_word     // X[i+h]
);

  localparam int W = FFT_WIDTH;
  localparam int PRODUCT = 2 * W + 1;
  localparam int ACCUMULATE = 2 * W + 2;

  // Replica stage 9 has no product, so its difference leg runs through the multiplier
  // times 2^(W-2) and is shifted by W-1, which gives round_1 exactly.
  localparam logic signed [W-1:0] UNIT = W'(1 << (W - 2));

  localparam int SHIFT_FORWARD = W;
  localparam int SHIFT_FUSED = PRODUCT_SHIFT + 1;
  localparam int SHIFT_REPLICA = PRODUCT_SHIFT;
  localparam int SHIFT_INVERSE = W - 1;

  function automatic logic signed [W-1:0] clamp(input logic signed [ACCUMULATE-1:0] value);
    logic [ACCUMULATE-W:0] top;
    top = value[ACCUMULATE-1:W-1];
    if (top == '0 || top == '1) begin
      return value[W-1:0];
    end
    return value[ACCUMULATE-1] ? {1'b1, {(W - 1){1'b0}}} : {1'b0, {(W - 1){1'b1}}};
  endfunction

  function automatic logic signed [W:0] combine(input logic signed [W-1:0] left, input logic signed [W-1:0] right, input logic subtract);
    return (W + 1)'(left) + ((W + 1)'(right) ^ {(W + 1){subtract}}) + (W + 1)'(subtract);
  endfunction

  // round_1 of the sum or difference, with the rounding bit in the same carry chain
  function automatic logic signed [W-1:0] halve(input logic signed [W-1:0] left, input logic signed [W-1:0] right, input logic subtract);
    logic signed [W+1:0] rounded;
    rounded = (W + 2)'(left) + ((W + 2)'(right) ^ {(W + 2){subtract}}) + (subtract ? (W + 2)'(2) : (W + 2)'(1));
    return clamp(ACCUMULATE'(rounded >>> 1));
  endfunction

  function automatic logic signed [W-1:0] signed_twiddle(input logic [W-2:0] magnitude, input logic negative);
    return negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  function automatic logic [31:0] pack(input logic signed [W-1:0] re, input logic signed [W-1:0] im);
    return {16'(im), 16'(re)};
  endfunction

  // OPERANDS
  logic signed [W-1:0] a_re;
  logic signed [W-1:0] a_im;
  logic signed [W-1:0] b_re;
  logic signed [W-1:0] b_im;
  logic                use_replica;

  assign a_re = swap ? bank1_word[W-1:0] : bank0_word[W-1:0];
  assign a_im = swap ? bank1_word[16+W-1:16] : bank0_word[16+W-1:16];
  assign b_re = swap ? bank0_word[W-1:0] : bank1_word[W-1:0];
  assign b_im = swap ? bank0_word[16+W-1:16] : bank1_word[16+W-1:16];
  assign use_replica = fused || inverse_first;

  logic signed [W:0]   x_re;
  logic signed [W:0]   x_im;
  logic signed [W-1:0] y_re;
  logic signed [W-1:0] y_im;
  logic signed [W-1:0] plain_re [4];   // leg that bypasses the multiplier
  logic signed [W-1:0] plain_im [4];

  always_ff @(posedge clk) begin
    // The forward stages multiply the difference and pass the sum around. The fused stage swaps them.
    if (forward) begin
      x_re <= combine(a_re, b_re, !fused);
      x_im <= combine(a_im, b_im, !fused);
      plain_re[0] <= halve(a_re, b_re, fused);
      plain_im[0] <= halve(a_im, b_im, fused);
    end else begin
      x_re <= (W + 1)'(b_re);
      x_im <= (W + 1)'(b_im);
      plain_re[0] <= a_re;
      plain_im[0] <= a_im;
    end

    if (use_replica) begin
      y_re <= replica_word[W-1:0];
      y_im <= replica_word[16+W-1:16];
    end else if (replica_last) begin
      y_re <= UNIT;
      y_im <= '0;
    end else begin
      y_re <= signed_twiddle(twiddle_re, twiddle_re_negative);
      y_im <= signed_twiddle(twiddle_im, twiddle_im_negative);
    end
  end

  // MULTIPLIER STAGE 1, PRODUCTS
  logic signed [PRODUCT-1:0] product_rr;
  logic signed [PRODUCT-1:0] product_ii;
  logic signed [PRODUCT-1:0] product_ri;
  logic signed [PRODUCT-1:0] product_ir;

  always_ff @(posedge clk) begin
    product_rr <= PRODUCT'(x_re) * PRODUCT'(y_re);
    product_ii <= PRODUCT'(x_im) * PRODUCT'(y_im);
    product_ri <= PRODUCT'(x_re) * PRODUCT'(y_im);
    product_ir <= PRODUCT'(x_im) * PRODUCT'(y_re);
    plain_re[1] <= plain_re[0];
    plain_im[1] <= plain_im[0];
  end

  // MULTIPLIER STAGE 2, COMPLEX SUM AND ROUNDING BIT
  logic [ACCUMULATE-1:0]        round_bit;
  logic signed [ACCUMULATE-1:0] total_re;
  logic signed [ACCUMULATE-1:0] total_im;

  always_comb begin
    if (fused) begin
      round_bit = ACCUMULATE'(1) << (SHIFT_FUSED - 1);
    end else if (inverse_first) begin
      round_bit = ACCUMULATE'(1) << (SHIFT_REPLICA - 1);
    end else if (forward && !replica_last) begin
      round_bit = ACCUMULATE'(1) << (SHIFT_FORWARD - 1);
    end else begin
      round_bit = ACCUMULATE'(1) << (SHIFT_INVERSE - 1);
    end
  end

  always_ff @(posedge clk) begin
    total_re <= ACCUMULATE'(product_rr) - ACCUMULATE'(product_ii) + round_bit;
    total_im <= ACCUMULATE'(product_ri) + ACCUMULATE'(product_ir) + round_bit;
    plain_re[2] <= plain_re[1];
    plain_im[2] <= plain_im[1];
  end

  // MULTIPLIER STAGE 3, SCALING
  logic signed [ACCUMULATE-1:0] scaled_re;
  logic signed [ACCUMULATE-1:0] scaled_im;
  logic signed [W+1:0]          product_re;
  logic signed [W+1:0]          product_im;

  always_comb begin
    if (fused) begin
      scaled_re = total_re >>> SHIFT_FUSED;
      scaled_im = total_im >>> SHIFT_FUSED;
    end else if (inverse_first) begin
      scaled_re = total_re >>> SHIFT_REPLICA;
      scaled_im = total_im >>> SHIFT_REPLICA;
    end else if (forward && !replica_last) begin
      scaled_re = total_re >>> SHIFT_FORWARD;
      scaled_im = total_im >>> SHIFT_FORWARD;
    end else begin
      scaled_re = total_re >>> SHIFT_INVERSE;
      scaled_im = total_im >>> SHIFT_INVERSE;
    end
  end

  // The inverse keeps b' at W+2 bits without saturation, so an oversized product wraps.
  always_ff @(posedge clk) begin
    if (forward) begin
      product_re <= (W + 2)'(clamp(scaled_re));
      product_im <= (W + 2)'(clamp(scaled_im));
    end else begin
      product_re <= scaled_re[W+1:0];
      product_im <= scaled_im[W+1:0];
    end
    plain_re[3] <= plain_re[2];
    plain_im[3] <= plain_im[2];
  end

  // OUTPUTS
  logic signed [W-1:0] first_re;
  logic signed [W-1:0] first_im;
  logic signed [W-1:0] second_re;
  logic signed [W-1:0] second_im;

  always_comb begin
    if (!forward) begin
      first_re = clamp(ACCUMULATE'(plain_re[3]) + ACCUMULATE'(product_re));
      first_im = clamp(ACCUMULATE'(plain_im[3]) + ACCUMULATE'(product_im));
      second_re = clamp(ACCUMULATE'(plain_re[3]) - ACCUMULATE'(product_re));
      second_im = clamp(ACCUMULATE'(plain_im[3]) - ACCUMULATE'(product_im));
    end else if (fused) begin
      first_re = product_re[W-1:0];
      first_im = product_im[W-1:0];
      second_re = plain_re[3];
      second_im = plain_im[3];
    end else if (replica_last) begin
      first_re = plain_re[3];
      first_im = clamp(-ACCUMULATE'(plain_im[3]));
      second_re = product_re[W-1:0];
      second_im = clamp(-ACCUMULATE'(product_im));
    end else begin
      first_re = plain_re[3];
      first_im = plain_im[3];
      second_re = product_re[W-1:0];
      second_im = product_im[W-1:0];
    end
  end

  assign first_word = pack(first_re, first_im);
  assign second_word = pack(second_re, second_im);

endmodule
