// Sample capture: front-end port, word packing, trigger and the four capture memories.
module gnss_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_active,

  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        fe_valid,
  input  logic        trigger,
  input  logic [31:0] timestamp,

  input  logic [2:0]  cfg_capture_ms,
  input  logic        cfg_trigger_enable,
  input  logic        engine_busy,
  output logic        capture_busy,
  output logic        event_capture_done,
  output logic        event_capture_abort,
  output logic        event_trigger_error,
  output logic [31:0] capture_timestamp,
  output logic [1:0]  capture_abort_cause,

  input  logic        capture_read,
  input  logic [10:0] capture_word,
  output logic [63:0] capture_data
);

  // SAMPLE PORT
  logic       sample_valid;
  logic [1:0] sample_i;
  logic [1:0] sample_q;

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_valid <= fe_valid;
      sample_i <= fe_i;
      sample_q <= fe_q;
    end
  end

  // WORD PACKING
  logic        capture_enable;
  logic        packing;
  logic [3:0]  sample_count;
  logic [59:0] packed_samples;
  logic        push;

  gnss_sync u_capture_enable_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (capture_enable),
    .q     (packing)
  );

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      sample_count <= '0;
    end else if (!packing) begin
      sample_count <= '0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 4'd1;
    end
  end

  // sample j of a word ends up in nibble j, the oldest at the bottom
  always_ff @(posedge fe_clk) begin
    if (sample_valid && packing) begin
      packed_samples <= {sample_i, sample_q, packed_samples[59:4]};
    end
  end

  assign push = packing && sample_valid && sample_count == 4'd15;

  // The copy of packing that returns to clk falls one fe_clk edge after packing. A word can be pushed
  // at the edge at which packing falls, and its write pointer then crosses a whole fe_clk period
  // ahead of the fall, so the clk side has taken the word from the FIFO before it opens the next capture.
  logic packing_echo;

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      packing_echo <= 1'b0;
    end else begin
      packing_echo <= packing;
    end
  end

  // FIFO RESET HANDSHAKE
  // The read side is held cleared from either reset until the write side has cleared its pointer at an fe_clk
  // edge and has been let go again, because fe_clk can stop at any point of a reset and a pointer cleared after
  // the read side had restarted would be read as words. Each step is a level held until the other side shows it.
  logic write_release;       // clk: the write side may run
  logic write_enable;        // fe_clk
  logic write_held;          // fe_clk: the write pointer was cleared at the last edge
  logic write_held_seen;
  logic read_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_release <= 1'b0;
      read_open <= 1'b0;
    end else if (!fe_active) begin
      write_release <= 1'b0;
      read_open <= 1'b0;
    end else if (!write_release) begin
      write_release <= write_held_seen;
    end else if (!write_held_seen) begin
      read_open <= 1'b1;
    end
  end

  // a reset of the fe_clk side alone lets its end run, and the core side's request clears it afterwards
  gnss_sync #(
    .RESET_VALUE (1'b1)
  ) u_write_release_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (write_release),
    .q     (write_enable)
  );

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= !write_enable;
    end
  end

  gnss_sync u_write_held_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_held),
    .q     (write_held_seen)
  );

  // CLOCK CROSSING
  logic        word_available;
  logic [63:0] fifo_word;

  gnss_sample_fifo u_fifo (
    .write_clk    (fe_clk),
    .write_rst_n  (fe_rst_n),
    .write_enable (write_enable),
    .push         (push),
    .push_data    ({sample_i, sample_q, packed_samples}),
    .read_clk     (clk),
    .read_rst_n   (rst_n),
    .read_enable  (read_open),
    .pop          (word_available),
    .available    (word_available),
    .pop_data     (fifo_word)
  );

  // TRIGGER
  logic        trigger_sample;
  logic        trigger_previous;
  logic [31:0] timestamp_sample;
  logic        trigger_taken;
  logic        capture_start;

  // Both start high, so that a trigger held high through reset is not taken as an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_sample <= 1'b1;
      trigger_previous <= 1'b1;
      timestamp_sample <= '0;
    end else begin
      trigger_sample <= trigger;
      trigger_previous <= trigger_sample;
      timestamp_sample <= timestamp;
    end
  end

  assign trigger_taken = cfg_trigger_enable && trigger_sample && !trigger_previous;
  assign capture_start = trigger_taken && !capture_busy && !engine_busy && fe_active;

  // CAPTURE CONTROL
  logic        packing_seen;
  logic        last_stored;
  logic        store_word;
  logic        watchdog_expired;
  logic        capture_abort;
  logic [2:0]  capture_length;
  logic [10:0] word_address;
  logic [10:0] idle_cycles;

  // starts as packing, so that after a core reset the enable waits to see the fe_clk side idle
  gnss_sync #(
    .RESET_VALUE (1'b1)
  ) u_packing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (packing_echo),
    .q     (packing_seen)
  );

  assign store_word = word_available && capture_enable && !last_stored;
  assign watchdog_expired = idle_cycles == 11'd2047 && !word_available;
  assign capture_abort = capture_busy && !last_stored && (!fe_active || watchdog_expired);

  // The enable rises only once the fe_clk side has been seen idle and the FIFO empty, so that every
  // capture starts on a fresh word even after fe_clk stopped with a word half packed. Words that
  // arrive before it rises are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else if (last_stored || capture_abort) begin
      capture_enable <= 1'b0;
    end else if ((capture_start || capture_busy) && !packing_seen && !word_available) begin
      capture_enable <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      last_stored <= 1'b0;
      capture_length <= '0;
      word_address <= '0;
      idle_cycles <= '0;
    end else begin
      if (capture_start) begin
        capture_busy <= 1'b1;
      end else if (last_stored || capture_abort) begin
        capture_busy <= 1'b0;
      end
      last_stored <= store_word && word_address == {capture_length, 8'hff};
      if (capture_start) begin
        capture_length <= cfg_capture_ms;
      end
      if (capture_start) begin
        word_address <= '0;
      end else if (store_word) begin
        word_address <= word_address + 11'd1;
      end
      if (capture_start || word_available) begin
        idle_cycles <= '0;
      end else if (capture_busy) begin
        idle_cycles <= idle_cycles + 11'd1;
      end
    end
  end

  // STATUS AND EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_capture_done <= 1'b0;
      event_capture_abort <= 1'b0;
      event_trigger_error <= 1'b0;
      capture_abort_cause <= '0;
    end else begin
      event_capture_done <= last_stored;
      event_capture_abort <= capture_abort;
      event_trigger_error <= trigger_taken && !capture_start;
      if (capture_start) begin
        capture_abort_cause <= 2'd0;
      end else if (capture_abort) begin
        capture_abort_cause <= fe_active ? 2'd2 : 2'd1;
      end
    end
  end

  // The timestamp is loaded once a capture, and the gate opens in reset so that the reset acts at an edge too.
  logic start_clk;

  gnss_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (capture_start | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_timestamp <= '0;
    end else if (capture_start) begin
      capture_timestamp <= timestamp_sample;
    end
  end

  // MEMORY REQUESTS
  logic [3:0]  ram_enable;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end else begin
      ram_write <= store_word;
      if (store_word) begin
        ram_enable <= 4'b0001 << word_address[10:9];
        ram_address <= word_address[8:0];
      end else if (capture_read) begin
        ram_enable <= 4'b0001 << capture_word[10:9];
        ram_address <= capture_word[8:0];
      end else begin
        ram_enable <= '0;
      end
    end
  end

  // Write data changes once in 449 cycles while a capture runs, and the SRAMs sample it, so its gate
  // also opens in reset, which clears it at an edge.
  logic store_clk;

  gnss_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_word | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      ram_write_data <= '0;
    end else if (store_word) begin
      ram_write_data <= fifo_word;
    end
  end

  gnss_sram_512x64 u_capture_ram0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data[0])
  );

  gnss_sram_512x64 u_capture_ram1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data[1])
  );

  gnss_sram_512x64 u_capture_ram2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (ram_enable[2]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data[2])
  );

  gnss_sram_512x64 u_capture_ram3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (test_enable),
    .enable     (ram_enable[3]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (ram_read_data[3])
  );

  // READ PORT
  logic [2:0] read_pending;
  logic [1:0] read_select [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_select[0] <= '0;
      read_select[1] <= '0;
      read_select[2] <= '0;
    end else begin
      read_pending <= {read_pending[1:0], capture_read};
      read_select[0] <= capture_word[10:9];
      read_select[1] <= read_select[0];
      read_select[2] <= read_select[1];
    end
  end

  // the word stays until the next read returns, and the wipe-off uses it for four cycles
  logic data_clk;

  gnss_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending[2]),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (read_pending[2]) begin
      capture_data <= ram_read_data[read_select[2]];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(capture_read && capture_busy));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(capture_read && store_word));

endmodule
