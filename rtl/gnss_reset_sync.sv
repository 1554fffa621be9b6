// Reset synchronizer: releases after two clock edges, and asserts either at once or at the second edge.
module gnss_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1  // 0 where the domain's clock runs through reset
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // In a domain whose registers hand data to another clock or to an SRAM, an asynchronous
  // assertion could change their inputs inside the setup window, so the pin is sampled instead.
  generate
    if (ASYNC_ASSERT) begin : asserted_at_once
      always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
          stage1 <= 1'b0;
          stage2 <= 1'b0;
        end else begin
          stage1 <= 1'b1;
          stage2 <= stage1;
        end
      end
    end else begin : asserted_at_edge
      always_ff @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
      end
    end
  endgenerate

  // the pin drives the reset directly during scan test
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
