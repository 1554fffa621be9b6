// Single-port 512x64 SRAM with registered read data.
module gnss_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
    end
  end

  // The output register is clocked only in the cycle after a read, because it holds its word for many
  // cycles in every unit and its clock pins drew more power than any other register group.
  logic read_clk;

  gnss_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
