// Memory-based 1,024-point FFT engine with the product by the conjugate replica spectrum.
module gnss_fft
  import gnss_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 fft_load_buffer,
  input  logic                 point_valid,
  input  logic [9:0]           point_index,
  input  logic [FFT_WIDTH-1:0] point_re,
  input  logic [FFT_WIDTH-1:0] point_im,

  input  logic                 fft_start,
  input  logic                 fft_replica,
  input  logic                 fft_buffer,
  output logic                 fft_done,

  input  logic                 detect_read,
  input  logic [9:0]           detect_index,
  input  logic                 detect_buffer,
  output logic [FFT_WIDTH-1:0] detect_re,
  output logic [FFT_WIDTH-1:0] detect_im
);

  // A butterfly's results reach the write registers LATENCY cycles after its read request,
  // and the read side of each stage idles for as many cycles. Every write of a stage is then
  // in memory before the next stage reads.
  localparam int LATENCY = 8;
  localparam int STAGE_CYCLES = 512 + LATENCY;
  localparam int TWIDDLE_LAG = 2;   // read request to the twiddle angle register

  // row of the lower index of butterfly j, which is j with a zero put in at the position
  function automatic logic [8:0] lower_row(input logic [8:0] butterfly, input logic [3:0] position);
    logic [9:0] below;
    below = (10'd1 << position) - 10'd1;
    return ({1'b0, butterfly[8:1]} & below[9:1]) | (butterfly & ~below[8:0]);
  endfunction

  function automatic logic [8:0] twiddle_index(input logic [8:0] butterfly, input logic [3:0] position);
    logic [8:0] below;
    below = 9'((10'd1 << position) - 10'd1);
    return (butterfly & below) << (4'd9 - position);
  endfunction

  // LOAD TRANSPORT
  logic        load_valid;
  logic [9:0]  load_index;
  logic        load_buffer;
  logic [31:0] load_word;
  logic        load_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_index <= point_index;
    load_buffer <= fft_load_buffer;
    load_word <= {16'($signed(point_im)), 16'($signed(point_re))};
  end

  assign load_bank = ^load_index;

  // RUN CONTROL
  logic       running;
  logic       replica_run;
  logic [4:0] stage;
  logic [9:0] count;
  logic       stage_end;
  logic       run_end;
  logic       last_write;   // the write registers hold the run's last write

  assign stage_end = count == 10'(STAGE_CYCLES - 1);
  assign run_end = stage_end && stage == (replica_run ? 5'd9 : 5'd19);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      replica_run <= 1'b0;
      stage <= '0;
      count <= '0;
      last_write <= 1'b0;
      fft_done <= 1'b0;
    end else begin
      if (fft_start) begin
        running <= 1'b1;
        replica_run <= fft_replica;
        stage <= '0;
        count <= '0;
      end else if (running) begin
        if (stage_end) begin
          count <= '0;
          stage <= stage + 5'd1;
        end else begin
          count <= count + 10'd1;
        end
        if (run_end) begin
          running <= 1'b0;
        end
      end
      last_write <= running && run_end;
      fft_done <= last_write;
    end
  end

  // STAGE DECODE
  // The flags change with the last write of a stage, when the pipeline holds no other
  // butterfly, so every pipeline step uses them without delay.
  logic       forward;
  logic       fused;
  logic       replica_last;
  logic       inverse_first;
  logic [3:0] position;       // index bit in which the two operands differ
  logic       source;         // buffer read in this stage
  logic [4:0] next_stage;
  logic       next_replica;

  assign next_stage = fft_start ? 5'd0 : stage + 5'd1;
  assign next_replica = fft_start ? fft_replica : replica_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= 1'b0;
      fused <= 1'b0;
      replica_last <= 1'b0;
      inverse_first <= 1'b0;
      position <= '0;
      source <= 1'b0;
    end else if (fft_start || (running && stage_end)) begin
      forward <= next_stage < 5'd10;
      fused <= next_stage == 5'd9 && !next_replica;
      replica_last <= next_stage == 5'd9 && next_replica;
      inverse_first <= next_stage == 5'd10;
      position <= next_stage < 5'd10 ? 4'(5'd9 - next_stage) : 4'(next_stage - 5'd10);
      source <= fft_start ? fft_buffer : !source;
    end
  end

  // ADDRESSES
  logic       read_valid;
  logic       write_valid;
  logic [8:0] read_index;
  logic [8:0] write_index;
  logic       read_parity;
  logic       write_parity;
  logic [8:0] upper_bit;      // row bit in which the upper index differs, none at position 0
  logic [8:0] read_lower;
  logic [8:0] read_upper;
  logic [8:0] write_lower;
  logic [8:0] write_upper;
  logic [8:0] read_row [2];    // by bank
  logic [8:0] write_row [2];

  assign read_valid = running && !count[9];
  assign write_valid = running && count >= 10'(LATENCY);
  assign read_index = count[8:0];
  assign write_index = count[8:0] - 9'(LATENCY);
  assign read_parity = ^read_index;
  assign write_parity = ^write_index;
  assign upper_bit = 9'((10'd1 << position) >> 1);
  assign read_lower = lower_row(read_index, position);
  assign read_upper = read_lower | upper_bit;
  assign write_lower = lower_row(write_index, position);
  assign write_upper = write_lower | upper_bit;
  assign read_row[0] = read_parity ? read_upper : read_lower;
  assign read_row[1] = read_parity ? read_lower : read_upper;
  assign write_row[0] = write_parity ? write_upper : write_lower;
  assign write_row[1] = write_parity ? write_lower : write_upper;

  // PING-PONG REQUESTS
  logic        detect_bank;
  logic [3:0]  run_read;
  logic [3:0]  run_write;
  logic [3:0]  load_hit;
  logic [3:0]  detect_hit;
  logic [3:0]  ram_enable;
  logic [3:0]  ram_write;
  logic [8:0]  ram_address [4];
  logic [31:0] ram_data [4];
  logic [31:0] bank_data [2];   // write data, shared by the bank's RAM in both buffers
  logic [31:0] first_word;
  logic [31:0] second_word;

  assign detect_bank = ^detect_index;

  for (genvar r = 0; r < 4; r++) begin : g_request
    localparam bit BUFFER = r[1];
    localparam bit BANK = r[0];

    assign run_read[r] = read_valid && source == BUFFER;
    assign run_write[r] = write_valid && source != BUFFER && !replica_last;
    assign load_hit[r] = load_valid && load_buffer == BUFFER && load_bank == BANK;
    assign detect_hit[r] = detect_read && detect_buffer == BUFFER && detect_bank == BANK;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_enable[r] <= 1'b0;
        ram_write[r] <= 1'b0;
        ram_address[r] <= '0;
      end else begin
        ram_enable[r] <= run_read[r] || run_write[r] || load_hit[r] || detect_hit[r];
        ram_write[r] <= run_write[r] || load_hit[r];
        if (run_read[r]) begin
          ram_address[r] <= read_row[BANK];
        end else if (run_write[r]) begin
          ram_address[r] <= write_row[BANK];
        end else if (load_hit[r]) begin
          ram_address[r] <= load_index[9:1];
        end else if (detect_hit[r]) begin
          ram_address[r] <= detect_index[9:1];
        end
      end
    end

    // Each RAM serves at most one of the run's read, the run's write, a load and a detector read.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({run_read[r], run_write[r], load_hit[r], detect_hit[r]}));
  end

  // In the replica stage 9 the first result goes to replica RAM 0 and the second to
  // replica RAM 1, which take their write data from bank 0 and bank 1.
  for (genvar n = 0; n < 2; n++) begin : g_bank_data
    localparam bit BANK = n[0];
    logic take_first;

    assign take_first = replica_last ? !BANK : write_parity == BANK;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_data[n] <= '0;
      end else if (write_valid) begin
        bank_data[n] <= take_first ? first_word : second_word;
      end else if (load_valid && load_bank == BANK) begin
        bank_data[n] <= load_word;
      end
    end
  end

  gnss_sram_512x32 u_fft_ram0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (bank_data[0]),
    .write_mask ('1),
    .read_data  (ram_data[0])
  );

  gnss_sram_512x32 u_fft_ram1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (bank_data[1]),
    .write_mask ('1),
    .read_data  (ram_data[1])
  );

  gnss_sram_512x32 u_fft_ram2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (bank_data[0]),
    .write_mask ('1),
    .read_data  (ram_data[2])
  );

  gnss_sram_512x32 u_fft_ram3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (bank_data[1]),
    .write_mask ('1),
    .read_data  (ram_data[3])
  );

  // REPLICA REQUESTS
  logic [1:0]  replica_enable;
  logic        replica_write;
  logic [8:0]  replica_address;
  logic [31:0] replica_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replica_enable <= '0;
      replica_write <= 1'b0;
      replica_address <= '0;
    end else begin
      replica_enable[0] <= (read_valid && fused) || (write_valid && replica_last);
      replica_enable[1] <= (read_valid && inverse_first) || (write_valid && replica_last);
      replica_write <= write_valid && replica_last;
      replica_address <= replica_last ? write_index : read_index;
    end
  end

  gnss_sram_512x32 u_replica_ram0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (replica_enable[0]),
    .write      (replica_write),
    .address    (replica_address),
    .write_data (bank_data[0]),
    .write_mask ('1),
    .read_data  (replica_data[0])
  );

  gnss_sram_512x32 u_replica_ram1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (replica_enable[1]),
    .write      (replica_write),
    .address    (replica_address),
    .write_data (bank_data[1]),
    .write_mask ('1),
    .read_data  (replica_data[1])
  );

  // OPERAND TRANSPORT
  logic [31:0]          bank_operand [2];
  logic [31:0]          replica_operand;
  logic                 operand_swap;
  logic [8:0]           twiddle_slot;
  logic [8:0]           twiddle_angle;
  logic                 angle_parity;
  logic [FFT_WIDTH-2:0] cosine;
  logic                 cosine_negative;
  logic [FFT_WIDTH-2:0] sine;
  logic [FFT_WIDTH-2:0] twiddle_re;
  logic [FFT_WIDTH-2:0] twiddle_im;
  logic                 twiddle_re_negative;
  logic                 twiddle_im_negative;

  assign twiddle_slot = count[8:0] - 9'(TWIDDLE_LAG);

  always_ff @(posedge clk) begin
    twiddle_angle <= twiddle_index(twiddle_slot, position);
    angle_parity <= ^twiddle_slot;
  end

  gnss_fft_twiddle u_twiddle (
    .index           (twiddle_angle),
    .cosine          (cosine),
    .cosine_negative (cosine_negative),
    .sine            (sine)
  );

  // The inverse multiplies by conj(W), whose imaginary part is +sin.
  always_ff @(posedge clk) begin
    bank_operand[0] <= source ? ram_data[2] : ram_data[0];
    bank_operand[1] <= source ? ram_data[3] : ram_data[1];
    replica_operand <= fused ? replica_data[0] : replica_data[1];
    operand_swap <= angle_parity;
    twiddle_re <= cosine;
    twiddle_im <= sine;
    twiddle_re_negative <= cosine_negative;
    twiddle_im_negative <= forward;
  end

  // BUTTERFLY
  gnss_fft_butterfly u_butterfly (
    .clk                 (clk),
    .forward             (forward),
    .fused               (fused),
    .replica_last        (replica_last),
    .inverse_first       (inverse_first),
    .swap                (operand_swap),
    .bank0_word          (bank_operand[0]),
    .bank1_word          (bank_operand[1]),
    .replica_word        (replica_operand),
    .twiddle_re          (twiddle_re),
    .twiddle_im          (twiddle_im),
    .twiddle_re_negative (twiddle_re_negative),
    .twiddle_im_negative (twiddle_im_negative),
    .first_word          (first_word),
    .second_word         (second_word)
  );

  // DETECTOR READ
  localparam int DETECT_STAGES = DETECT_READ_LATENCY - 1;   // request register, SRAM, wrapper register

  logic [DETECT_STAGES-1:0] detect_pending;
  logic [1:0]               detect_source [DETECT_STAGES];   // buffer and bank
  logic [31:0]              detect_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_pending <= '0;
    end else begin
      detect_pending <= {detect_pending[DETECT_STAGES-2:0], detect_read};
    end
  end

  always_ff @(posedge clk) begin
    detect_source[0] <= {detect_buffer, detect_bank};
    for (int e = 1; e < DETECT_STAGES; e++) begin
      detect_source[e] <= detect_source[e-1];
    end
    if (detect_pending[DETECT_STAGES-1]) begin
      detect_word <= ram_data[detect_source[DETECT_STAGES-1]];
    end
  end

  assign detect_re = detect_word[FFT_WIDTH-1:0];
  assign detect_im = detect_word[16+FFT_WIDTH-1:16];

  // ACCESS RULES
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) point_valid && detect_read |-> fft_load_buffer != detect_buffer);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load_valid && detect_read |-> load_buffer != detect_buffer);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fft_start || running |-> !point_valid && !detect_read);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fft_start |-> !running);

endmodule
