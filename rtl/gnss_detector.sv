// Detector: magnitude squared, non-coherent sum, peak with neighbours and best Doppler bin.
module gnss_detector
  import gnss_pkg::*;
(
  input  logic                 clk,
  // the reset clears SRAM and request registers at an edge and the rest at once
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 test_enable,

  input  logic                 detect_start,
  input  logic                 detect_first,
  input  logic                 detect_last,
  input  logic                 detect_slot_last,
  input  logic [4:0]           detect_bin,
  input  logic [3:0]           detect_slot,
  input  logic                 detect_buffer,
  output logic                 detect_done,

  output logic                 detect_read,
  output logic [9:0]           detect_index,
  input  logic [FFT_WIDTH-1:0] detect_re,
  input  logic [FFT_WIDTH-1:0] detect_im,

  output logic                 result_request,
  output logic [5:0]           result_index,
  output logic [63:0]          result_wdata,
  output logic [63:0]          result_mask,
  input  logic                 result_ack
);

  // PASS SCHEDULE
  // Steps count from the first point read. Point k is read at step k, its square is ready at
  // step k + SQUARE_STEP, word j of u_sum_ram is read at 2j + SQUARE_STEP - 1 and written at
  // 2j + SQUARE_STEP + 2, so reads and writes fall on steps of opposite parity.
  localparam int SQUARE_STEP = DETECT_READ_LATENCY + 3;
  localparam int READ_DECIDE = SQUARE_STEP - 2;
  localparam int WRITE_DECIDE = SQUARE_STEP + 1;
  localparam int SWEEP_STEP = SQUARE_STEP + 2;
  localparam int FINISH_STEP = SWEEP_STEP + 1024;
  localparam int HIGH_WIDTH = FFT_WIDTH - 8;
  localparam int POWER_WIDTH = 2 * FFT_WIDTH + 1;
  localparam int SQUARE_WIDTH = 2 * FFT_WIDTH - DETECT_SHIFT;
  localparam logic [63:0] LOCATION_MASK = 64'h001F_03FF_0000_0000;

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    TABLE
  } state_t;

  state_t      state;
  logic [10:0] step;
  logic [1:0]  result_entry;
  logic        finish;

  assign finish = (state == PASS) && (step == 11'(FINISH_STEP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      step         <= '0;
      detect_read  <= 1'b0;
      detect_done  <= 1'b0;
      result_entry <= 2'd0;
    end else begin
      detect_done <= 1'b0;
      case (state)
        IDLE: begin
          if (detect_start) begin
            state       <= PASS;
            step        <= '0;
            detect_read <= 1'b1;
          end
        end
        PASS: begin
          step        <= step + 11'd1;
          detect_read <= step < 11'd1023;
          if (finish) begin
            if (detect_slot_last) begin
              state        <= TABLE;
              result_entry <= 2'd1;
            end else begin
              state       <= IDLE;
              detect_done <= 1'b1;
            end
          end
        end
        TABLE: begin
          if (result_request && result_ack) begin
            if (result_entry == 2'd3) begin
              state       <= IDLE;
              detect_done <= 1'b1;
            end else begin
              result_entry <= result_entry + 2'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign detect_index = step[9:0];

  // SQUARE PIPELINE
  // Each square is split at bit 8, so the middle stage holds only 8-bit products:
  // x^2 = (high^2 << 16) + (high * low << 9) + low^2.
  logic signed [FFT_WIDTH-1:0]    point_re;
  logic signed [FFT_WIDTH-1:0]    point_im;
  logic signed [HIGH_WIDTH-1:0]   high_re;
  logic signed [HIGH_WIDTH-1:0]   high_im;
  logic [7:0]                     low_re;
  logic [7:0]                     low_im;
  logic signed [2*HIGH_WIDTH-1:0] high_re_square;
  logic signed [2*HIGH_WIDTH-1:0] high_im_square;
  logic signed [HIGH_WIDTH+8:0]   middle_re;
  logic signed [HIGH_WIDTH+8:0]   middle_im;
  logic [15:0]                    low_re_square;
  logic [15:0]                    low_im_square;
  logic [2*HIGH_WIDTH-1:0]        high_square;
  logic signed [HIGH_WIDTH+8:0]   middle;
  logic [16:0]                    low_square;
  logic [POWER_WIDTH-1:0]         power;
  logic [SQUARE_WIDTH-1:0]        square;
  logic [SQUARE_WIDTH-1:0]        square_previous;

  always_ff @(posedge clk) begin
    point_re <= detect_re;
    point_im <= detect_im;
  end

  assign high_re = point_re[FFT_WIDTH-1:8];
  assign high_im = point_im[FFT_WIDTH-1:8];
  assign low_re = point_re[7:0];
  assign low_im = point_im[7:0];
  assign high_re_square = high_re * high_re;
  assign high_im_square = high_im * high_im;
  assign middle_re = high_re * $signed({1'b0, low_re});
  assign middle_im = high_im * $signed({1'b0, low_im});
  assign low_re_square = low_re * low_re;
  assign low_im_square = low_im * low_im;

  always_ff @(posedge clk) begin
    high_square <= (2*HIGH_WIDTH)'(high_re_square) + (2*HIGH_WIDTH)'(high_im_square);
    middle      <= middle_re + middle_im;
    low_square  <= 17'(low_re_square) + 17'(low_im_square);
  end

  assign power = (POWER_WIDTH'(high_square) << 16)
               + (POWER_WIDTH'(middle) << 9)
               + POWER_WIDTH'(low_square);

  always_ff @(posedge clk) begin
    square          <= SQUARE_WIDTH'(power >> DETECT_SHIFT);
    square_previous <= square;
  end

  // SUM MEMORY
  logic [10:0] read_offset;
  logic [10:0] write_offset;
  logic        read_due;
  logic        write_due;
  logic        sum_enable;
  logic        sum_write;
  logic [8:0]  sum_address;
  logic [63:0] sum_write_data;
  logic [63:0] sum_read_data;
  logic [32:0] low_total;
  logic [32:0] high_total;
  logic [31:0] low_sum;
  logic [31:0] high_sum;

  assign read_offset = step - 11'(READ_DECIDE);
  assign write_offset = step - 11'(WRITE_DECIDE);
  assign read_due = (state == PASS) && !detect_first && !read_offset[10] && !read_offset[0];
  assign write_due = (state == PASS) && !write_offset[10] && !write_offset[0];

  assign low_total = {1'b0, sum_read_data[31:0]} + 33'(square_previous);
  assign high_total = {1'b0, sum_read_data[63:32]} + 33'(square);

  // saturate the sum
  always_comb begin
    if (detect_first) begin
      low_sum  = 32'(square_previous);
      high_sum = 32'(square);
    end else begin
      low_sum  = low_total[32] ? 32'hFFFF_FFFF : low_total[31:0];
      high_sum = high_total[32] ? 32'hFFFF_FFFF : high_total[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_enable  <= 1'b0;
      sum_write   <= 1'b0;
      sum_address <= '0;
    end else begin
      sum_enable <= read_due || write_due;
      sum_write  <= write_due;
      if (write_due) begin
        sum_address <= write_offset[9:1];
      end else if (read_due) begin
        sum_address <= read_offset[9:1];
      end
    end
  end

  // Write data loads every other cycle of a pass, and the SRAM samples it, so the gate also opens in reset.
  logic sum_data_clk;

  gnss_clock_gate u_sum_data_gate (
    .clk         (clk),
    .enable      (write_due | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sum_data_clk)
  );

  always_ff @(posedge sum_data_clk) begin
    if (!rst_n) begin
      sum_write_data <= '0;
    end else if (write_due) begin
      sum_write_data <= {high_sum, low_sum};
    end
  end

  gnss_sram_512x64 u_sum_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (sum_enable),
    .write      (sum_write),
    .address    (sum_address),
    .write_data (sum_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (sum_read_data)
  );

  // PEAK SEARCH
  // The final sums are swept in index order from the write register, one a cycle.
  logic [10:0] sweep_offset;
  logic        sweep_valid;
  logic [9:0]  sweep_index;
  logic [31:0] sweep_value;
  logic        new_peak;
  logic [31:0] previous_sum;
  logic [31:0] first_sum;
  logic [31:0] peak;
  logic [31:0] left;
  logic [31:0] right;
  logic [9:0]  code_index;
  logic [41:0] noise_total;
  logic        right_pending;

  assign sweep_offset = step - 11'(SWEEP_STEP);
  assign sweep_valid = (state == PASS) && detect_last && !sweep_offset[10];
  assign sweep_index = sweep_offset[9:0];
  assign sweep_value = sweep_index[0] ? sum_write_data[63:32] : sum_write_data[31:0];
  assign new_peak = (sweep_index == 10'd0) || (sweep_value > peak);

  logic sweep_clk;

  gnss_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_valid),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (sweep_valid) begin
      previous_sum <= sweep_value;

      if (sweep_index == 10'd0) begin
        first_sum   <= sweep_value;
        noise_total <= 42'(sweep_value);
      end else begin
        noise_total <= noise_total + 42'(sweep_value);
      end

      if (new_peak) begin
        peak       <= sweep_value;
        code_index <= sweep_index;
        left       <= previous_sum;
      end else if (right_pending) begin
        right <= sweep_value;
      end

      // neighbours across the wrap from 1023 to 0
      if (sweep_index == 10'd1023) begin
        if (new_peak) begin
          right <= first_sum;
        end else if (code_index == 10'd0) begin
          left <= sweep_value;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_pending <= 1'b0;
    end else if (sweep_valid) begin
      right_pending <= new_peak;
    end
  end

  // BEST BIN OF THE SLOT
  logic [31:0] best_peak;
  logic [31:0] best_left;
  logic [31:0] best_right;
  logic [31:0] best_noise;
  logic [9:0]  best_index;
  logic [4:0]  best_bin;
  logic        best_clk;

  gnss_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (finish && detect_last),
    .test_enable (test_enable),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (finish && detect_last && (detect_bin == 5'd0 || peak > best_peak)) begin
      best_peak  <= peak;
      best_left  <= left;
      best_right <= right;
      best_noise <= noise_total[41:10];
      best_index <= code_index;
      best_bin   <= detect_bin;
    end
  end

  // TABLE WRITES
  // The request drops for one cycle after each acknowledge, so that every entry is a new request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_request <= 1'b0;
    end else if (result_request) begin
      result_request <= !result_ack;
    end else begin
      result_request <= (finish && detect_slot_last) || (state == TABLE);
    end
  end

  assign result_index = {detect_slot, result_entry};
  assign result_mask = (result_entry == 2'd1) ? LOCATION_MASK : {64{1'b1}};

  always_comb begin
    case (result_entry)
      2'd1:    result_wdata = {11'd0, best_bin, 6'd0, best_index, 32'd0};
      2'd2:    result_wdata = {best_left, best_peak};
      default: result_wdata = {best_noise, best_right};
    endcase
  end

  // PROTOCOL CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    detect_start |-> state == IDLE);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state != IDLE |-> $stable({detect_first, detect_last, detect_slot_last, detect_bin, detect_slot, detect_buffer}));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    detect_slot_last |-> detect_last);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    result_ack |-> result_request);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(read_due && write_due));

endmodule
