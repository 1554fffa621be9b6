// Reset synchronizer: releases after two clock edges, and asserts either at once or at the second edge.
module gnss_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1  // 0 where the domain's clock runs through reset
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_sampled  // the last stage alone, which scan_mode never bypasses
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

  assign rst_n_sampled = stage2;

  // The pin drives the reset directly during scan test. The multiplexer is a kit cell that synthesis keeps as
  // it stands, because a rebuilt one let rst_n reach the registers past the synchronizer in functional mode.
  sg13g2_mux2_1 u_scan_mux (
    .A0 (stage2),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
