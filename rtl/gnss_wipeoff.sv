// Carrier wipe-off and C/A replica, four samples averaged to one point a cycle.
module gnss_wipeoff
  import gnss_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 wipe_start,
  input  logic                 wipe_replica,
  input  logic [31:0]          wipe_frequency,
  input  logic [2:0]           wipe_ms,
  input  logic [4:0]           wipe_prn,
  output logic                 wipe_done,

  output logic                 capture_read,
  output logic [10:0]          capture_word,
  input  logic [63:0]          capture_data,

  output logic                 point_valid,
  output logic [9:0]           point_index,
  output logic [FFT_WIDTH-1:0] point_re,
  output logic [FFT_WIDTH-1:0] point_im
);

  localparam int SUM_WIDTH = 8;
  localparam logic [11:0] CODE_STEP = 12'd1023;
  localparam int NCO_STAGE = CAPTURE_READ_LATENCY - 2;
  localparam int MIX_STAGE = CAPTURE_READ_LATENCY - 1;
  localparam int SUM_STAGE = CAPTURE_READ_LATENCY;

  // ISSUE
  // Point t is issued in cycle t+1 after wipe_start, and a capture word is read with every
  // fourth point. The word returns with the read latency and serves four points, so the
  // carrier and code stages are timed from that latency.
  logic       issue_valid;
  logic [9:0] issue_index;
  logic [SUM_STAGE:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_index <= '0;
    end else if (wipe_start) begin
      issue_valid <= 1'b1;
      issue_index <= '0;
    end else if (issue_valid) begin
      issue_valid <= issue_index != 10'd1023;
      issue_index <= issue_index + 10'd1;
    end
  end

  assign capture_read = issue_valid && issue_index[1:0] == 2'd0 && !wipe_replica;
  assign capture_word = {wipe_ms, issue_index[9:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SUM_STAGE-1:0], issue_valid};
    end
  end

  // CARRIER NCO
  // The phase of the first sample of a point is a multiple of 4f, so its low two bits are
  // zero and only bits 31:2 are kept.
  logic [31:2] carrier_phase;
  logic [31:2] frequency_triple;
  logic [31:2] sample_phase [4];
  logic [3:0]  carrier_index [4];

  // 3f is registered to keep two adders out of the path from the held frequency word
  always_ff @(posedge clk) begin
    frequency_triple <= 30'((wipe_frequency + {wipe_frequency[30:0], 1'b0}) >> 2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase <= '0;
    end else if (stage_valid[NCO_STAGE] && !wipe_replica) begin
      carrier_phase <= carrier_phase + wipe_frequency[29:0];
    end else begin
      carrier_phase <= '0;
    end
  end

  assign sample_phase[0] = carrier_phase;
  assign sample_phase[1] = carrier_phase + wipe_frequency[31:2];
  assign sample_phase[2] = carrier_phase + wipe_frequency[30:1];
  assign sample_phase[3] = carrier_phase + frequency_triple;

  always_ff @(posedge clk) begin
    for (int sample = 0; sample < 4; sample++) begin
      carrier_index[sample] <= sample_phase[sample][31:28];
    end
  end

  // CODE NCO
  // Four steps of 1023 << 20 make 2^32 - 2^22, so the fraction at the first sample of a
  // point only has bits 31:22 and drops by one unit of bit 22 a cycle. At most one chip
  // starts in a cycle.
  logic [31:22] code_fraction;
  logic         code_chip;
  logic         code_chip_next;
  logic         code_advance;
  logic [3:0]   code_sample;

  assign code_advance = stage_valid[NCO_STAGE] && wipe_replica && code_fraction != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_fraction <= '0;
    end else if (stage_valid[NCO_STAGE] && wipe_replica) begin
      code_fraction <= code_fraction - 10'd1;
    end else begin
      code_fraction <= '0;
    end
  end

  gnss_code_generator u_code_generator (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (wipe_start),
    .prn_index (wipe_prn),
    .advance   (code_advance),
    .chip      (code_chip),
    .chip_next (code_chip_next)
  );

  // sample i of the point takes the next chip once the fraction has wrapped
  always_ff @(posedge clk) begin
    code_sample[0] <= code_chip;
    for (int sample = 1; sample < 4; sample++) begin
      code_sample[sample] <= ({1'b0, code_fraction, 2'b00} + 13'(sample) * {1'b0, CODE_STEP} >= 13'd4096)
                             ? code_chip_next : code_chip;
    end
  end

  // MIX
  logic [1:0]        group;
  logic [3:0]        nibble [4];
  logic signed [2:0] sample_i [4];
  logic signed [2:0] sample_q [4];
  logic signed [4:0] cosine [4];
  logic signed [4:0] sine [4];
  logic signed [6:0] product_re [4];
  logic signed [6:0] product_im [4];
  logic signed [5:0] mixed_re [4];
  logic signed [5:0] mixed_im [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end else if (stage_valid[MIX_STAGE]) begin
      group <= group + 2'd1;
    end else begin
      group <= '0;
    end
  end

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      nibble[sample] = capture_data[16 * group + 4 * sample +: 4];
      sample_i[sample] = nibble[sample][3] ? (nibble[sample][2] ? -3'sd3 : -3'sd1)
                                           : (nibble[sample][2] ? 3'sd3 : 3'sd1);
      sample_q[sample] = nibble[sample][1] ? (nibble[sample][0] ? -3'sd3 : -3'sd1)
                                           : (nibble[sample][0] ? 3'sd3 : 3'sd1);
      case (carrier_index[sample])
        4'd0:  begin cosine[sample] = 5'sd15;  sine[sample] = 5'sd3;   end
        4'd1:  begin cosine[sample] = 5'sd12;  sine[sample] = 5'sd8;   end
        4'd2:  begin cosine[sample] = 5'sd8;   sine[sample] = 5'sd12;  end
        4'd3:  begin cosine[sample] = 5'sd3;   sine[sample] = 5'sd15;  end
        4'd4:  begin cosine[sample] = -5'sd3;  sine[sample] = 5'sd15;  end
        4'd5:  begin cosine[sample] = -5'sd8;  sine[sample] = 5'sd12;  end
        4'd6:  begin cosine[sample] = -5'sd12; sine[sample] = 5'sd8;   end
        4'd7:  begin cosine[sample] = -5'sd15; sine[sample] = 5'sd3;   end
        4'd8:  begin cosine[sample] = -5'sd15; sine[sample] = -5'sd3;  end
        4'd9:  begin cosine[sample] = -5'sd12; sine[sample] = -5'sd8;  end
        4'd10: begin cosine[sample] = -5'sd8;  sine[sample] = -5'sd12; end
        4'd11: begin cosine[sample] = -5'sd3;  sine[sample] = -5'sd15; end
        4'd12: begin cosine[sample] = 5'sd3;   sine[sample] = -5'sd15; end
        4'd13: begin cosine[sample] = 5'sd8;   sine[sample] = -5'sd12; end
        4'd14: begin cosine[sample] = 5'sd12;  sine[sample] = -5'sd8;  end
        default: begin cosine[sample] = 5'sd15; sine[sample] = -5'sd3; end
      endcase
      product_re[sample] = 7'(sample_i[sample] * cosine[sample]) + 7'(sample_q[sample] * sine[sample]);
      product_im[sample] = 7'(sample_q[sample] * cosine[sample]) - 7'(sample_i[sample] * sine[sample]);
    end
  end

  // COS and SIN of one index have the same parity, so both products are even and are kept
  // halved. A chip then enters as 16, which is the replica shift FW-5 on the halved scale.
  always_ff @(posedge clk) begin
    for (int sample = 0; sample < 4; sample++) begin
      if (wipe_replica) begin
        mixed_re[sample] <= code_sample[sample] ? -6'sd16 : 6'sd16;
        mixed_im[sample] <= '0;
      end else begin
        mixed_re[sample] <= product_re[sample][6:1];
        mixed_im[sample] <= product_im[sample][6:1];
      end
    end
  end

  // POINT SUM
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [SUM_WIDTH-1:0] point_sum_re;
  logic signed [SUM_WIDTH-1:0] point_sum_im;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int sample = 0; sample < 4; sample++) begin
      sum_re = sum_re + SUM_WIDTH'(mixed_re[sample]);
      sum_im = sum_im + SUM_WIDTH'(mixed_im[sample]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_index <= '0;
      wipe_done <= 1'b0;
    end else begin
      point_valid <= stage_valid[SUM_STAGE];
      point_index <= point_valid ? point_index + 10'd1 : '0;
      wipe_done <= point_valid && point_index == 10'd1023;
    end
  end

  always_ff @(posedge clk) begin
    point_sum_re <= sum_re;
    point_sum_im <= sum_im;
  end

  assign point_re = FFT_WIDTH'(point_sum_re) << (FFT_WIDTH - 9);
  assign point_im = FFT_WIDTH'(point_sum_im) << (FFT_WIDTH - 9);

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) wipe_start |-> !issue_valid && stage_valid == '0);

endmodule
