// C/A Gold code generator giving the current chip and the one after it.
module gnss_code_generator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic [4:0] prn_index,   // PRN minus one
  input  logic       advance,
  output logic       chip,
  output logic       chip_next
);

  logic [10:1] g1;
  logic [10:1] g2;
  logic [10:1] taps;
  logic [10:1] g2_shifted;
  logic [10:1] prn_taps;

  // G2 PHASE SELECTORS
  always_comb begin
    case (prn_index)
      5'd0:  prn_taps = 10'b0000100010;
      5'd1:  prn_taps = 10'b0001000100;
      5'd2:  prn_taps = 10'b0010001000;
      5'd3:  prn_taps = 10'b0100010000;
      5'd4:  prn_taps = 10'b0100000001;
      5'd5:  prn_taps = 10'b1000000010;
      5'd6:  prn_taps = 10'b0010000001;
      5'd7:  prn_taps = 10'b0100000010;
      5'd8:  prn_taps = 10'b1000000100;
      5'd9:  prn_taps = 10'b0000000110;
      5'd10: prn_taps = 10'b0000001100;
      5'd11: prn_taps = 10'b0000110000;
      5'd12: prn_taps = 10'b0001100000;
      5'd13: prn_taps = 10'b0011000000;
      5'd14: prn_taps = 10'b0110000000;
      5'd15: prn_taps = 10'b1100000000;
      5'd16: prn_taps = 10'b0000001001;
      5'd17: prn_taps = 10'b0000010010;
      5'd18: prn_taps = 10'b0000100100;
      5'd19: prn_taps = 10'b0001001000;
      5'd20: prn_taps = 10'b0010010000;
      5'd21: prn_taps = 10'b0100100000;
      5'd22: prn_taps = 10'b0000000101;
      5'd23: prn_taps = 10'b0000101000;
      5'd24: prn_taps = 10'b0001010000;
      5'd25: prn_taps = 10'b0010100000;
      5'd26: prn_taps = 10'b0101000000;
      5'd27: prn_taps = 10'b1010000000;
      5'd28: prn_taps = 10'b0000100001;
      5'd29: prn_taps = 10'b0001000010;
      5'd30: prn_taps = 10'b0010000100;
      default: prn_taps = 10'b0100001000;
    endcase
  end

  // SHIFT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1 <= '1;
      g2 <= '1;
      taps <= '0;
    end else if (restart) begin
      g1 <= '1;
      g2 <= '1;
      taps <= prn_taps;
    end else if (advance) begin
      g1 <= {g1[9:1], g1[3] ^ g1[10]};
      g2 <= g2_shifted;
    end
  end

  assign g2_shifted = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};

  // OUTPUT CHIPS
  assign chip = g1[10] ^ (^(g2 & taps));
  assign chip_next = g1[9] ^ (^(g2_shifted & taps));

endmodule
