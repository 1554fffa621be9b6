// Search sequencer: runs satellites, Doppler bins and milliseconds through wipe-off, FFT and detector.
module gnss_sequencer (
  input  logic        clk,
  // the reset clears the clock gate enable at an edge and the rest at once
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        start_search,
  input  logic [2:0]  cfg_capture_ms,
  input  logic [3:0]  cfg_sat_count,
  input  logic [4:0]  cfg_bin_count,
  input  logic [31:0] cfg_doppler_start,
  input  logic [31:0] cfg_doppler_step,
  input  logic [59:0] cfg_prn_list,
  output logic        search_busy,
  output logic        event_bin_done,
  output logic        event_search_done,

  output logic        wipe_start,
  output logic        wipe_replica,
  output logic [31:0] wipe_frequency,
  output logic [2:0]  wipe_ms,
  output logic [4:0]  wipe_prn,
  input  logic        wipe_done,

  output logic        fft_load_buffer,
  output logic        fft_start,
  output logic        fft_replica,
  output logic        fft_buffer,
  input  logic        fft_done,

  output logic        detect_start,
  output logic        detect_first,
  output logic        detect_last,
  output logic        detect_slot_last,
  output logic [4:0]  detect_bin,
  output logic [3:0]  detect_slot,
  output logic        detect_buffer,
  input  logic        detect_done
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    TRANSFORM,
    DRAIN
  } state_t;

  state_t      state;
  logic        replica;
  logic [3:0]  slot;
  logic [4:0]  bin;
  logic [2:0]  ms;
  logic [31:0] frequency;
  logic        load_buffer;
  logic        wipe_waiting;
  logic        detect_waiting;

  // LOOP ENDS
  logic ms_last;
  logic bin_last;
  logic slot_last;
  logic load_complete;

  assign ms_last = ms >= cfg_capture_ms;
  assign bin_last = {1'b0, bin} + 6'd1 >= {1'b0, cfg_bin_count};
  assign slot_last = {1'b0, slot} + 5'd1 >= {1'b0, cfg_sat_count};
  assign load_complete = (!wipe_waiting || wipe_done) && (!detect_waiting || detect_done);

  // SEARCH LOOP
  // Every correlation run is followed at once by the next load phase, which carries the
  // detector pass of that run on the other buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      replica           <= 1'b0;
      slot              <= '0;
      bin               <= '0;
      ms                <= '0;
      frequency         <= '0;
      load_buffer       <= 1'b0;
      wipe_start        <= 1'b0;
      fft_start         <= 1'b0;
      detect_start      <= 1'b0;
      detect_first      <= 1'b0;
      detect_last       <= 1'b0;
      detect_slot_last  <= 1'b0;
      detect_bin        <= '0;
      detect_slot       <= '0;
      detect_buffer     <= 1'b0;
      wipe_waiting      <= 1'b0;
      detect_waiting    <= 1'b0;
      event_search_done <= 1'b0;
    end else begin
      wipe_start        <= 1'b0;
      fft_start         <= 1'b0;
      detect_start      <= 1'b0;
      event_search_done <= 1'b0;
      if (wipe_done) begin
        wipe_waiting <= 1'b0;
      end
      if (detect_done) begin
        detect_waiting <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_search) begin
            state        <= LOAD;
            replica      <= 1'b1;
            slot         <= '0;
            bin          <= '0;
            ms           <= '0;
            frequency    <= cfg_doppler_start;
            load_buffer  <= 1'b0;
            wipe_start   <= 1'b1;
            wipe_waiting <= 1'b1;
          end
        end

        LOAD: begin
          if (load_complete) begin
            state     <= TRANSFORM;
            fft_start <= 1'b1;
          end
        end

        TRANSFORM: begin
          if (fft_done) begin
            load_buffer <= !load_buffer;
            if (replica) begin
              state        <= LOAD;
              replica      <= 1'b0;
              wipe_start   <= 1'b1;
              wipe_waiting <= 1'b1;
            end else begin
              detect_start     <= 1'b1;
              detect_waiting   <= 1'b1;
              detect_first     <= ms == 3'd0;
              detect_last      <= ms_last;
              detect_slot_last <= ms_last && bin_last;
              detect_bin       <= bin;
              detect_slot      <= slot;
              detect_buffer    <= load_buffer;

              // next millisecond, bin or slot
              if (ms_last && bin_last && slot_last) begin
                state <= DRAIN;
              end else begin
                state        <= LOAD;
                wipe_start   <= 1'b1;
                wipe_waiting <= 1'b1;
                if (!ms_last) begin
                  ms <= ms + 3'd1;
                end else if (!bin_last) begin
                  ms        <= '0;
                  bin       <= bin + 5'd1;
                  frequency <= frequency + cfg_doppler_step;
                end else begin
                  ms        <= '0;
                  bin       <= '0;
                  slot      <= slot + 4'd1;
                  replica   <= 1'b1;
                  frequency <= cfg_doppler_start;
                end
              end
            end
          end
        end

        DRAIN: begin
          if (detect_done) begin
            state             <= IDLE;
            event_search_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_bin_done <= 1'b0;
    end else begin
      event_bin_done <= detect_done && detect_last;
    end
  end

  // The search clock gate samples this enable, so it is cleared at a clock edge. The gated
  // units then see one edge in reset, which clears their own synchronously reset registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_busy <= 1'b0;
    end else if (state == IDLE) begin
      search_busy <= start_search;
    end else if (state == DRAIN && detect_done) begin
      search_busy <= 1'b0;
    end
  end

  // UNIT CONTROLS
  // The list is padded to 16 slots so that every slot number selects a defined value.
  logic [79:0] prn_padded;
  logic [4:0]  slot_prn [16];

  assign prn_padded = {20'd0, cfg_prn_list};

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      slot_prn[index] = prn_padded[5*index +: 5];
    end
  end

  assign wipe_replica = replica;
  assign wipe_frequency = frequency;
  assign wipe_ms = ms;
  assign wipe_prn = slot_prn[slot];
  assign fft_load_buffer = load_buffer;
  assign fft_replica = replica;
  assign fft_buffer = load_buffer;

  // PROTOCOL CHECKS
  // A load never targets the buffer whose result the detector has not yet read.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    wipe_waiting && detect_waiting |-> fft_load_buffer != detect_buffer);

  // The transform overwrites both buffers, so the detector must be finished.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fft_start |-> !detect_waiting && !wipe_waiting);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    wipe_done |-> wipe_waiting);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    detect_done |-> detect_waiting);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fft_done |-> state == TRANSFORM);

endmodule
