`timescale 1ns / 1ps

module gnss_capture_tb;

  localparam real        CLK_PERIOD_NS = 8.6956;
  localparam real        FE_PERIOD_NS = 61.035;
  localparam real        DRIVE_DELAY_NS = CLK_PERIOD_NS / 8.0;
  localparam real        FE_DRIVE_DELAY_NS = 5.0;
  localparam real        RESET_HOLD_NS = 400.0;
  localparam int         WORDS = 256;               // CAPTURE_MS 0
  localparam int         SAMPLES = 16 * WORDS;
  localparam int         LEAD_SAMPLES = 48;         // capture 2 opens with this many samples of 0101
  localparam int         STOP_AFTER_WORDS = 3;      // words of capture 1 stored before fe_clk stops
  localparam int         STALE_WORDS = 3;           // write pointer left by capture 1 of the core reset case
  localparam int         STOPPED_STALE_WORDS = 105; // capture 1 of the stopped-clock cases, write pointer 1
  localparam real        CORE_RESET_NS = 300.0;
  localparam int         ABORT_IDLE_CYCLES = 2048;
  localparam int         STOPPED_CYCLES = 200;      // from the second trigger to the restart of fe_clk
  localparam int         DENSE_EDGES = 12;          // edges after the restart of the first case with a valid sample
  localparam int         FIRST_EDGE_AFTER_RESTART = 5;
  localparam int         FIRST_EDGE_AFTER_TRIGGER = 4;
  localparam int         WAITING_EDGE_LIMIT = 5;    // latest first edge for a trigger that waits for packing
  localparam int         PACKING_STOP_CYCLES = 20;  // from CAPTURE_BUSY clear until packing has stopped
  localparam int         CAPTURE_CYCLES = 140000;   // a whole capture at one sample in four takes 115,000
  localparam int         READ_LATENCY = 4;          // clk edges from capture_read to capture_data
  localparam logic [3:0] OLD_SAMPLE = 4'b1111;
  localparam logic [3:0] NEW_SAMPLE = 4'b0101;

  // UNIT PORTS
  logic        clk;
  logic        rst_n;
  logic        fe_clk;
  logic        fe_rst_n;
  logic        fe_active;
  logic [1:0]  fe_i;
  logic [1:0]  fe_q;
  logic        fe_valid;
  logic        trigger;
  logic [31:0] timestamp;
  logic        capture_busy;
  logic        event_capture_done;
  logic        event_capture_abort;
  logic        event_trigger_error;
  logic [31:0] capture_timestamp;
  logic [1:0]  capture_abort_cause;
  logic        capture_read;
  logic [10:0] capture_word;
  logic [63:0] capture_data;

  gnss_capture dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .fe_clk              (fe_clk),
    .fe_rst_n            (fe_rst_n),
    .fe_active           (fe_active),
    .fe_i                (fe_i),
    .fe_q                (fe_q),
    .fe_valid            (fe_valid),
    .trigger             (trigger),
    .timestamp           (timestamp),
    .cfg_capture_ms      (3'd0),
    .cfg_trigger_enable  (1'b1),
    .engine_busy         (1'b0),
    .capture_busy        (capture_busy),
    .event_capture_done  (event_capture_done),
    .event_capture_abort (event_capture_abort),
    .event_trigger_error (event_trigger_error),
    .capture_timestamp   (capture_timestamp),
    .capture_abort_cause (capture_abort_cause),
    .capture_read        (capture_read),
    .capture_word        (capture_word),
    .capture_data        (capture_data)
  );

  // front-end reset state seen by the core, as in the engine
  gnss_sync u_fe_active_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fe_rst_n),
    .q     (fe_active)
  );

  // CLOCKS
  bit fe_clock_running;
  bit recording;  // fe_clk has started again in capture 2
  int cycle_count;
  int fe_edge_count;

  initial begin
    clk = 1'b0;
    timestamp = 32'h0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      cycle_count++;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
      timestamp = timestamp + 32'd1;
    end
  end

  // A stopped fe_clk is held low, and keeps the phase of its edges when it starts again.
  initial begin
    fe_clk = 1'b0;
    #(3.3);
    forever begin
      #(FE_PERIOD_NS / 2.0);
      fe_clk = !fe_clk && fe_clock_running;
    end
  end

  // The case needs the half-packed word pushed at the second edge after the restart, as packing falls.
  int restart_edge;
  bit second_edge_push;
  bit second_edge_packing;

  always @(posedge fe_clk) begin
    fe_edge_count++;
    if (recording && fe_edge_count == restart_edge + 2) begin
      second_edge_push = dut.push;
      #(1.0);
      second_edge_packing = dut.packing;
    end
  end

  task automatic clk_tick();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic clk_ticks(input int count);
    repeat (count) clk_tick();
  endtask

  // CHECK HELPERS
  int    failures;
  string case_name;

  function automatic void fail(input string what);
    failures++;
    $display("BENCH FAIL: %s: %s (cycle %0d, %0t)", case_name, what, cycle_count, $time);
    $error("%s", what);
  endfunction

  function automatic void note(input string what);
    $display("%s: %s (cycle %0d)", case_name, what, cycle_count);
  endfunction

  // FRONT END
  bit samples_withheld;  // fe_clk runs with no valid sample
  bit every_cycle;       // a valid sample at every edge, not one in four
  int dense_until_edge;  // every edge up to this one is valid too
  int lead_samples;

  // One sample in four is valid, and the data pins carry junk between valid samples. Capture 1 sees 1111
  // alone. From the restart of fe_clk on, every valid sample is recorded with the fe_clk edge that takes it
  // into the port register: first lead_samples of 0101, then random values.
  logic [31:0] random_state;
  int          fe_phase;
  logic [3:0]  driven [SAMPLES + 256];
  int          driven_edge [SAMPLES + 256];
  int          driven_count;

  function automatic logic [3:0] random_nibble();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7:4];
  endfunction

  task automatic present_sample();
    logic [3:0] sample;
    if (!recording) begin
      sample = OLD_SAMPLE;
    end else if (driven_count < lead_samples) begin
      sample = NEW_SAMPLE;
    end else begin
      sample = random_nibble();
    end
    {fe_i, fe_q} = sample;
    fe_valid = 1'b1;
    if (recording && driven_count < $size(driven)) begin
      driven[driven_count] = sample;
      driven_edge[driven_count] = fe_edge_count + 1;
      driven_count++;
    end
  endtask

  always @(posedge fe_clk) begin
    #(FE_DRIVE_DELAY_NS);
    fe_phase = (fe_phase + 1) % 4;
    if ((fe_phase == 0 || every_cycle || fe_edge_count < dense_until_edge) && !samples_withheld) begin
      present_sample();
    end else begin
      fe_valid = 1'b0;
      {fe_i, fe_q} = random_nibble();
    end
  end

  // STOP OF FE_CLK
  // The bench reads the packing state to stop fe_clk just after the fifteenth sample of a word was taken,
  // with no valid sample in the port register.
  bit stop_armed;

  always @(posedge fe_clk) begin
    #(1.0);
    if (stop_armed && dut.packing && dut.sample_count == 4'd15 && !dut.sample_valid
        && dut.word_address >= 11'(STOP_AFTER_WORDS)) begin
      fe_clock_running = 1'b0;
      stop_armed = 1'b0;
    end
  end

  // END OF SAMPLES
  // In the core reset case the front end stops sending valid samples as soon as the FIFO's write pointer
  // reaches STALE_WORDS, before another word is started.
  // With a sample at every edge there is no such gap, so the stopped-clock cases withhold them from the edge
  // after the last sample of word STOPPED_STALE_WORDS, counted from the rise of packing.
  bit withhold_armed;
  bit count_stale_words;
  int last_stale_edge = -1;

  always @(posedge fe_clk) begin
    #(1.0);
    if (withhold_armed && dut.u_fifo.write_binary == 3'(STALE_WORDS)) begin
      samples_withheld = 1'b1;
      withhold_armed = 1'b0;
    end
    if (last_stale_edge >= 0 && fe_edge_count >= last_stale_edge) begin
      samples_withheld = 1'b1;
      last_stale_edge = -1;
    end
  end

  // START IN THE FE_CLK DOMAIN
  // The first sample stored is the first one taken into the port register at or after the fe_clk edge at
  // which packing rises, so that edge gives the expected start of capture 2.
  int packing_rise_edge;

  always @(posedge dut.packing) begin
    if (recording) begin
      packing_rise_edge = fe_edge_count;
    end
    if (count_stale_words) begin
      last_stale_edge = fe_edge_count + 16 * STOPPED_STALE_WORDS - 1;
      count_stale_words = 1'b0;
    end
  end

  // LATE WRITE POINTER
  // A synchronizer whose input changes next to a clk edge may resolve to the old value at that edge and to the
  // new one at the next. With late_pointer set, every change of the FIFO's write pointer is made to resolve so,
  // by holding the first stage of its synchronizer at the old value through one clk edge. Packing's own
  // synchronizer resolves at once, so the pointer is seen one edge after packing when both change at one
  // fe_clk edge. This reaches inside the FIFO, as only a unit bench may.
  bit late_pointer;
  int late_count;

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_late_pointer
    always @(dut.u_fifo.write_gray[bit_index]) begin
      if (late_pointer) begin
        if (dut.u_fifo.write_gray[bit_index]) begin
          force dut.u_fifo.g_write_pointer_sync[bit_index].u_sync.stage1 = 1'b0;
        end else begin
          force dut.u_fifo.g_write_pointer_sync[bit_index].u_sync.stage1 = 1'b1;
        end
        late_count++;
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        release dut.u_fifo.g_write_pointer_sync[bit_index].u_sync.stage1;
      end
    end
  end

  // EVENT MONITOR
  // Sampled in the middle of each clk cycle.
  int done_count;
  int done_edge;
  int abort_count;
  int abort_cycle;
  int trigger_error_count;
  int last_word_cycle;

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.word_available) begin
        last_word_cycle = cycle_count;
      end
      if (event_capture_done) begin
        done_count++;
        done_edge = fe_edge_count;
      end
      if (event_capture_abort) begin
        abort_count++;
        abort_cycle = cycle_count;
      end
      if (event_trigger_error) begin
        trigger_error_count++;
      end
    end
  end

  // OLD WORDS AFTER THE CORE RESET
  bit watch_old_words;
  int old_words_popped;
  int old_words_before_capture;  // popped while CAPTURE_BUSY is clear

  always @(negedge clk) begin
    if (watch_old_words && rst_n && dut.word_available) begin
      old_words_popped++;
      if (!capture_busy) begin
        old_words_before_capture++;
      end
    end
  end

  // SEQUENCE STEPS
  task automatic power_on();
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    trigger = 1'b0;
    capture_read = 1'b0;
    capture_word = '0;
    fe_valid = 1'b0;
    fe_i = 2'b00;
    fe_q = 2'b00;
    fe_phase = 0;
    recording = 1'b0;
    stop_armed = 1'b0;
    every_cycle = 1'b0;
    dense_until_edge = 0;
    lead_samples = LEAD_SAMPLES;
    fe_clock_running = 1'b1;
    #(RESET_HOLD_NS);
    fe_rst_n = 1'b1;
    clk_tick();
    rst_n = 1'b1;
    clk_ticks(40);
    if (fe_active !== 1'b1) begin
      fail("fe_active did not rise after power-on");
    end
    done_count = 0;
    abort_count = 0;
    trigger_error_count = 0;
  endtask

  int trigger_fe_edge;  // fe_clk edges before the clk edge that takes the trigger

  task automatic take_trigger(input string what);
    trigger = 1'b1;
    @(posedge clk);
    trigger_fe_edge = fe_edge_count;
    #(DRIVE_DELAY_NS);
    clk_ticks(3);
    trigger = 1'b0;
    clk_ticks(2);
    if (capture_busy !== 1'b1) begin
      fail($sformatf("the trigger of %s started no capture", what));
    end
    if (capture_abort_cause !== 2'd0) begin
      fail($sformatf("ABORT_CAUSE is %0d after the trigger of %s, expected 0", capture_abort_cause, what));
    end
    if (trigger_error_count != 0) begin
      fail($sformatf("the trigger of %s set TRIGGER_ERROR", what));
    end
  endtask

  task automatic read_word(input int index, output logic [63:0] data);
    capture_read = 1'b1;
    capture_word = 11'(index);
    clk_tick();
    capture_read = 1'b0;
    clk_ticks(READ_LATENCY - 1);
    data = capture_data;
  endtask

  function automatic logic [63:0] expected_word(input int start, input int index);
    logic [63:0] word;
    int          sample;
    for (int nibble = 0; nibble < 16; nibble++) begin
      sample = start + 16 * index + nibble;
      word[4 * nibble +: 4] = (sample < driven_count) ? driven[sample] : 4'bx;
    end
    return word;
  endfunction

  // CASE
  task automatic run_case(input bit late, input bit trigger_after_restart = 1'b0);
    int          waited;
    int          start;
    int          mismatches;
    int          shift;
    bit          shifted_match;
    int          reference_edge;
    int          first_edge;
    int          expected_edge;
    string       reference;
    logic [63:0] stored [WORDS];

    case_name = late ? "late pointer" : trigger_after_restart ? "trigger after the restart" : "aligned pointer";
    late_pointer = late;
    late_count = 0;
    power_on();

    // Capture 1, stopped with a word half packed
    random_state = 32'h2545_F491;
    take_trigger("capture 1");
    stop_armed = 1'b1;
    waited = 0;
    while (fe_clock_running && waited < 20 * 449 * STOP_AFTER_WORDS) begin
      clk_tick();
      waited++;
    end
    if (fe_clock_running) begin
      fail("fe_clk was never stopped in capture 1");
      return;
    end
    note($sformatf("fe_clk stopped with packing %b, sample count %0d, port valid %b, %0d words stored",
                   dut.packing, dut.sample_count, dut.sample_valid, dut.word_address));

    // Watchdog abort
    waited = 0;
    while (abort_count == 0 && waited < 2 * ABORT_IDLE_CYCLES) begin
      clk_tick();
      waited++;
    end
    clk_tick();
    if (abort_count != 1) begin
      fail($sformatf("capture 1 gave %0d aborts with fe_clk stopped, expected 1", abort_count));
    end
    if (done_count != 0) begin
      fail("capture 1 set CAPTURE_DONE with fe_clk stopped");
    end
    if (capture_abort_cause !== 2'd2) begin
      fail($sformatf("capture 1 aborted with ABORT_CAUSE %0d, expected 2", capture_abort_cause));
    end
    if (capture_busy !== 1'b0) begin
      fail("CAPTURE_BUSY is still set after the abort of capture 1");
    end
    if (abort_cycle - last_word_cycle - 1 != ABORT_IDLE_CYCLES) begin
      fail($sformatf("capture 1 aborted after %0d cycles without a word, expected %0d",
                     abort_cycle - last_word_cycle - 1, ABORT_IDLE_CYCLES));
    end
    note($sformatf("capture 1 aborted with cause %0d after %0d cycles without a word", capture_abort_cause,
                   abort_cycle - last_word_cycle - 1));

    // Capture 2, triggered while fe_clk is stopped unless the trigger follows the restart
    abort_count = 0;
    if (!trigger_after_restart) begin
      take_trigger("capture 2");
    end
    for (int cycle = 0; cycle < STOPPED_CYCLES; cycle++) begin
      if (dut.capture_enable !== 1'b0) begin
        fail("the capture enable rose while fe_clk was stopped with packing high");
        break;
      end
      clk_tick();
    end

    // Restart, with a valid sample at the first edge
    random_state = 32'h9E37_79B9;
    recording = 1'b1;
    driven_count = 0;
    packing_rise_edge = -1;
    restart_edge = fe_edge_count;
    dense_until_edge = restart_edge + DENSE_EDGES;
    second_edge_push = 1'b0;
    second_edge_packing = 1'b1;
    fe_phase = 0;
    present_sample();
    fe_clock_running = 1'b1;
    reference_edge = restart_edge;
    reference = "restart";
    expected_edge = FIRST_EDGE_AFTER_RESTART;

    // Trigger between the first and second edges after the restart, while packing is still high
    // Packing rises at the same fe_clk edge whenever such a trigger comes, so a later trigger counts fewer edges.
    if (trigger_after_restart) begin
      @(posedge fe_clk);
      clk_tick();
      take_trigger("capture 2");
      if (trigger_fe_edge != restart_edge + 1) begin
        fail("the trigger of capture 2 was not taken between the first and second fe_clk edges");
      end
      reference_edge = trigger_fe_edge;
      reference = "trigger";
      expected_edge = FIRST_EDGE_AFTER_TRIGGER;
    end

    waited = 0;
    while (done_count == 0 && abort_count == 0 && waited < CAPTURE_CYCLES) begin
      clk_tick();
      waited++;
    end
    recording = 1'b0;
    clk_ticks(2);
    if (abort_count != 0) begin
      fail($sformatf("capture 2 aborted with ABORT_CAUSE %0d", capture_abort_cause));
      return;
    end
    if (done_count != 1) begin
      fail($sformatf("capture 2 is not done after %0d cycles", CAPTURE_CYCLES));
      return;
    end
    if (capture_busy !== 1'b0) begin
      fail("CAPTURE_BUSY is still set after CAPTURE_DONE");
    end
    if (!second_edge_push || second_edge_packing) begin
      fail("the half-packed word was not pushed at the second fe_clk edge after the restart as packing fell");
    end
    if (late && late_count == 0) begin
      fail("no write pointer change was made late");
    end
    if (packing_rise_edge < 0) begin
      fail("packing never rose after fe_clk started again");
      return;
    end

    // Expected start
    start = 0;
    while (start < driven_count && driven_edge[start] < packing_rise_edge) begin
      start++;
    end
    note($sformatf("packing rose at fe_clk edge %0d after the restart, so sample %0d is stored first",
                   packing_rise_edge - restart_edge, start));

    // Read back
    for (int index = 0; index < WORDS; index++) begin
      read_word(index, stored[index]);
    end

    // First edge stored
    // Every edge up to DENSE_EDGES carries a sample, so the data alone tells the first edge.
    first_edge = -1;
    for (int candidate = 0; candidate < DENSE_EDGES && first_edge < 0; candidate++) begin
      shifted_match = 1'b1;
      for (int index = 0; index < WORDS && shifted_match; index++) begin
        shifted_match = stored[index] === expected_word(candidate, index);
      end
      if (shifted_match) begin
        first_edge = driven_edge[candidate] - reference_edge;
      end
    end
    if (first_edge < 0) begin
      fail($sformatf("capture 2 starts at none of the samples from fe_clk edge 1 to %0d after the restart",
                     DENSE_EDGES));
    end else if (first_edge < 2 || first_edge > WAITING_EDGE_LIMIT + late) begin
      fail($sformatf("capture 2 holds the samples from fe_clk edge %0d after the %s, outside edges 2 to %0d",
                     first_edge, reference, WAITING_EDGE_LIMIT + late));
    end else if (first_edge < expected_edge || first_edge > expected_edge + late) begin
      fail($sformatf("capture 2 holds the samples from fe_clk edge %0d after the %s, expected edge %0d%s",
                     first_edge, reference, expected_edge, late ? " or the next" : ""));
    end else begin
      note($sformatf("capture 2 holds the samples from fe_clk edge %0d after the %s", first_edge, reference));
    end

    mismatches = 0;
    for (int index = 0; index < WORDS; index++) begin
      if (stored[index] !== expected_word(start, index)) begin
        mismatches++;
        if ((mismatches <= 4 || index == WORDS - 1) && $isunknown(expected_word(start, index))) begin
          fail($sformatf("capture 2 word %0d is 0x%016h, past the samples driven", index, stored[index]));
        end else if (mismatches <= 4 || index == WORDS - 1) begin
          fail($sformatf("capture 2 word %0d is 0x%016h, expected 0x%016h", index, stored[index],
                         expected_word(start, index)));
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("capture 2 has %0d of %0d words wrong", mismatches, WORDS));
      for (shift = -20; shift <= 20; shift++) begin
        if (shift == 0 || start - shift + 16 < 0 || start - shift + SAMPLES > driven_count) begin
          continue;
        end
        shifted_match = 1'b1;
        for (int index = 1; index < WORDS && shifted_match; index++) begin
          shifted_match = stored[index] === expected_word(start - shift, index);
        end
        if (shifted_match) begin
          note($sformatf("words 1 to %0d hold every sample %0d places %s", WORDS - 1, shift < 0 ? -shift : shift,
                         shift > 0 ? "late" : "early"));
        end
      end
    end
    if (start + SAMPLES > driven_count) begin
      fail($sformatf("capture 2 ended after %0d of its %0d samples from sample %0d", driven_count - start, SAMPLES,
                     start));
    end
    note($sformatf("word 0 is 0x%016h, word %0d is 0x%016h, %0d wrong", stored[0], WORDS - 1, stored[WORDS - 1],
                   mismatches));
  endtask

  // CORE RESET CASE
  task automatic run_reset_case();
    int          waited;
    int          start;
    int          mismatches;
    int          old_words_stored;
    logic [63:0] stored [WORDS];

    case_name = "core reset";
    late_pointer = 1'b0;
    samples_withheld = 1'b0;
    power_on();

    // Capture 1, ended by the watchdog with fe_clk running
    random_state = 32'h2545_F491;
    take_trigger("capture 1");
    withhold_armed = 1'b1;
    waited = 0;
    while (abort_count == 0 && waited < 449 * STALE_WORDS + 2 * ABORT_IDLE_CYCLES) begin
      clk_tick();
      waited++;
    end
    if (abort_count != 1 || capture_abort_cause !== 2'd2) begin
      fail($sformatf("capture 1 gave %0d aborts with cause %0d after its samples ended, expected 1 with cause 2",
                     abort_count, capture_abort_cause));
      return;
    end

    // The fe_clk side must be idle and seen so at clk before fe_clk stops, or the enable would wait for it anyway.
    waited = 0;
    while ((dut.packing || dut.packing_seen) && waited < 100) begin
      clk_tick();
      waited++;
    end
    fe_clock_running = 1'b0;
    clk_ticks(10);
    if (dut.packing_seen !== 1'b0 || dut.word_available !== 1'b0 || fe_clk !== 1'b0) begin
      fail("capture 1 did not leave packing low, the FIFO empty and fe_clk stopped low");
      return;
    end
    if (dut.u_fifo.write_binary !== 3'(STALE_WORDS)) begin
      fail($sformatf("capture 1 left the write pointer at %0d, expected %0d", dut.u_fifo.write_binary, STALE_WORDS));
      return;
    end
    note($sformatf("fe_clk stopped with the write pointer at %0d after capture 1 aborted", dut.u_fifo.write_binary));

    // Core reset with fe_clk stopped
    // fe_active comes from the synchronizer above, wired as in the engine. It falls with rst_n and rises at the
    // second clk edge after the release. With no fe_clk edge the write side cannot take the reset, so it keeps
    // its pointer.
    abort_count = 0;
    done_count = 0;
    trigger_error_count = 0;
    old_words_popped = 0;
    old_words_before_capture = 0;
    watch_old_words = 1'b1;
    clk_tick();
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    if (fe_active !== 1'b0) begin
      fail("fe_active is still high in the core reset");
    end
    clk_tick();
    rst_n = 1'b1;

    // The trigger is high at the second edge after the release, the first at which it can be taken.
    clk_tick();
    if (fe_active !== 1'b0) begin
      fail("fe_active rose at the first clk edge after the core reset");
    end
    trigger = 1'b1;
    clk_tick();
    if (fe_active !== 1'b1) begin
      fail("fe_active did not rise at the second clk edge after the core reset");
    end
    clk_ticks(3);
    trigger = 1'b0;
    clk_ticks(2);
    if (capture_busy !== 1'b1 || trigger_error_count != 0) begin
      fail("the trigger after the core reset started no capture");
    end

    // Capture 2 waits with fe_clk stopped
    clk_ticks(STOPPED_CYCLES);
    watch_old_words = 1'b0;
    if (old_words_popped > STALE_WORDS) begin
      fail($sformatf("%0d words were popped with fe_clk stopped, but the FIFO held only %0d", old_words_popped,
                     STALE_WORDS));
    end
    if (old_words_before_capture >= STALE_WORDS) begin
      fail($sformatf("all %0d old words were popped before capture 2 started, so the trigger was late",
                     old_words_before_capture));
    end
    note($sformatf("%0d old words popped after the release, %0d of them before capture 2 started",
                   old_words_popped, old_words_before_capture));

    // Restart, with a valid sample at the first edge
    samples_withheld = 1'b0;
    random_state = 32'h7F4A_7C15;
    recording = 1'b1;
    driven_count = 0;
    packing_rise_edge = -1;
    restart_edge = fe_edge_count;
    fe_phase = 0;
    present_sample();
    fe_clock_running = 1'b1;

    waited = 0;
    while (done_count == 0 && abort_count == 0 && waited < CAPTURE_CYCLES) begin
      clk_tick();
      waited++;
    end
    recording = 1'b0;
    clk_ticks(2);
    if (abort_count != 0) begin
      fail($sformatf("capture 2 aborted with ABORT_CAUSE %0d", capture_abort_cause));
      return;
    end
    if (done_count != 1) begin
      fail($sformatf("capture 2 is not done after %0d cycles", CAPTURE_CYCLES));
      return;
    end
    if (packing_rise_edge < 0) begin
      fail("packing never rose after fe_clk started again");
      return;
    end

    // Expected start
    start = 0;
    while (start < driven_count && driven_edge[start] < packing_rise_edge) begin
      start++;
    end
    note($sformatf("packing rose at fe_clk edge %0d after the restart, so sample %0d is stored first",
                   packing_rise_edge - restart_edge, start));

    // Read back
    for (int index = 0; index < WORDS; index++) begin
      read_word(index, stored[index]);
    end

    mismatches = 0;
    old_words_stored = 0;
    for (int index = 0; index < WORDS; index++) begin
      if (stored[index] !== expected_word(start, index)) begin
        mismatches++;
        if (stored[index] === {16{OLD_SAMPLE}}) begin
          old_words_stored++;
        end
        if (mismatches > 4 && index != WORDS - 1) begin
          continue;
        end
        if (stored[index] === {16{OLD_SAMPLE}}) begin
          fail($sformatf("capture 2 word %0d is 0x%016h, a word of capture 1", index, stored[index]));
        end else if ($isunknown(expected_word(start, index))) begin
          fail($sformatf("capture 2 word %0d is 0x%016h, past the samples driven", index, stored[index]));
        end else begin
          fail($sformatf("capture 2 word %0d is 0x%016h, expected 0x%016h", index, stored[index],
                         expected_word(start, index)));
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("capture 2 has %0d of %0d words wrong, %0d of them words of capture 1", mismatches, WORDS,
                     old_words_stored));
    end
    if (start + SAMPLES > driven_count) begin
      fail($sformatf("capture 2 ended after %0d of its %0d samples from sample %0d", driven_count - start, SAMPLES,
                     start));
    end
    note($sformatf("word 0 is 0x%016h, word %0d is 0x%016h, %0d wrong", stored[0], WORDS - 1, stored[WORDS - 1],
                   mismatches));
  endtask

  // RESET WITH FE_CLK STOPPED AFTER ONE OR TWO EDGES
  // Capture 1 stores STOPPED_STALE_WORDS words of 1111, sent at every edge, and is ended by the watchdog. rst_n,
  // or fe_rst_n alone where front_end is set, then falls, fe_clk makes fe_edges rising edges and stops low, and
  // capture 2 is triggered before fe_clk runs again with random samples at every edge. Capture 2 must start at the
  // sample of edge 2 or 3 after the restart. With fe_edges 0, fe_clk stops before fe_rst_n falls.
  task automatic run_stopped_reset_case(input int fe_edges, input bit front_end = 1'b0);
    int          waited;
    int          start;
    int          old_words_stored;
    int          mismatches [2];
    logic [63:0] stored [WORDS];

    case_name = $sformatf("%s, fe_clk stopped after %0d edge%s", front_end ? "front-end reset" : "core reset",
                          fe_edges, fe_edges == 1 ? "" : "s");
    if (fe_edges == 0) begin
      case_name = "front-end reset, fe_clk stopped before it";
    end
    late_pointer = 1'b0;
    samples_withheld = 1'b0;
    power_on();
    every_cycle = 1'b1;
    lead_samples = 0;

    // Capture 1, ended by the watchdog
    random_state = 32'h2545_F491;
    count_stale_words = 1'b1;
    take_trigger("capture 1");
    waited = 0;
    while (abort_count == 0 && waited < 8 * 16 * STOPPED_STALE_WORDS + 2 * ABORT_IDLE_CYCLES) begin
      clk_tick();
      waited++;
    end
    if (abort_count != 1 || done_count != 0 || capture_abort_cause !== 2'd2) begin
      fail($sformatf("capture 1 gave %0d aborts with cause %0d and %0d completions, expected one abort with cause 2",
                     abort_count, capture_abort_cause, done_count));
      return;
    end
    if (dut.u_fifo.write_binary !== 3'(STOPPED_STALE_WORDS)) begin
      fail($sformatf("capture 1 left the write pointer at %0d, expected %0d", dut.u_fifo.write_binary,
                     STOPPED_STALE_WORDS % 8));
      return;
    end

    // Reset
    // The reset waits until packing has stopped. Sooner, fe_clk would stop with packing high and move the start of
    // capture 2 later, as after a trigger within PACKING_STOP_CYCLES of an abort.
    while (cycle_count < abort_cycle + PACKING_STOP_CYCLES) begin
      clk_tick();
    end
    abort_count = 0;
    done_count = 0;
    trigger_error_count = 0;
    if (fe_edges == 0) begin
      fe_clock_running = 1'b0;
      clk_ticks(10);
      if (dut.packing_seen !== 1'b0 || fe_clk !== 1'b0) begin
        fail("capture 1 did not leave packing low and fe_clk stopped low");
        return;
      end
    end
    clk_tick();
    if (front_end) begin
      fe_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    fork
      #(RESET_HOLD_NS);
      begin
        repeat (fe_edges) @(posedge fe_clk);
        fe_clock_running = 1'b0;
      end
    join
    clk_tick();
    if (front_end) begin
      if (fe_active !== 1'b0 || fe_clk !== 1'b0) begin
        fail("fe_active is still high or fe_clk still runs in the front-end reset");
      end
      note($sformatf("fe_clk stopped in the front-end reset with the write pointer at %0d",
                     dut.u_fifo.write_binary));
      fe_rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
    end

    // fe_active rises at the second clk edge after the front-end reset's release, and a trigger sampled before it
    // would set TRIGGER_ERROR. The trigger is high at that edge, so capture 2 starts at the next one.
    clk_tick();
    if (front_end) begin
      trigger = 1'b1;
    end
    clk_tick();
    if (front_end && (fe_active !== 1'b1 || fe_clk !== 1'b0)) begin
      fail("fe_active did not rise with fe_clk stopped after the front-end reset");
      return;
    end

    // Capture 2 waits with fe_clk stopped
    take_trigger("capture 2");
    clk_ticks(STOPPED_CYCLES);
    if (capture_busy !== 1'b1 || abort_count != 0 || done_count != 0) begin
      fail("capture 2 ended before fe_clk started again");
      return;
    end

    // Restart, with a valid sample at the first edge
    samples_withheld = 1'b0;
    random_state = 32'h7F4A_7C15 ^ 32'(fe_edges);
    recording = 1'b1;
    driven_count = 0;
    packing_rise_edge = -1;
    restart_edge = fe_edge_count;
    fe_phase = 0;
    present_sample();
    fe_clock_running = 1'b1;

    waited = 0;
    while (done_count == 0 && abort_count == 0 && waited < CAPTURE_CYCLES) begin
      clk_tick();
      waited++;
    end
    recording = 1'b0;
    clk_ticks(2);
    if (abort_count != 0) begin
      fail($sformatf("capture 2 aborted with ABORT_CAUSE %0d", capture_abort_cause));
      return;
    end
    if (done_count != 1) begin
      fail($sformatf("capture 2 is not done after %0d cycles", CAPTURE_CYCLES));
      return;
    end

    // Read back
    for (int index = 0; index < WORDS; index++) begin
      read_word(index, stored[index]);
    end

    // Sample k is registered at edge k + 1 after the restart, so a start at edge 2 or 3 stores sample 1 or 2 first.
    for (int variant = 0; variant < 2; variant++) begin
      mismatches[variant] = 0;
      for (int index = 0; index < WORDS; index++) begin
        if (stored[index] !== expected_word(1 + variant, index)) begin
          mismatches[variant]++;
        end
      end
    end
    start = (mismatches[1] < mismatches[0]) ? 2 : 1;
    if (mismatches[start - 1] == 0) begin
      note($sformatf("capture 2 holds the samples from fe_clk edge %0d after the restart, packing rose at edge %0d",
                     start + 1, packing_rise_edge - restart_edge));
    end else begin
      old_words_stored = 0;
      while (old_words_stored < WORDS && stored[old_words_stored] === {16{OLD_SAMPLE}}) begin
        old_words_stored++;
      end
      fail($sformatf("capture 2 has %0d of %0d words wrong against a start at fe_clk edge %0d after the restart",
                     mismatches[start - 1], WORDS, start + 1));
      if (old_words_stored > 0) begin
        fail($sformatf("capture 2 opens with %0d words of capture 1", old_words_stored));
      end
      for (int variant = 0; variant < 2 && old_words_stored > 0; variant++) begin
        waited = 0;
        for (int index = old_words_stored; index < WORDS; index++) begin
          if (stored[index] !== expected_word(1 + variant, index - old_words_stored)) begin
            waited++;
          end
        end
        if (waited == 0) begin
          fail($sformatf("words %0d to %0d hold the samples from fe_clk edge %0d, %0d places late", old_words_stored,
                         WORDS - 1, variant + 2, 16 * old_words_stored));
        end
      end
    end

    // CAPTURE_DONE after the last sample, which edge start + SAMPLES registers
    if (done_edge - restart_edge < start + SAMPLES) begin
      fail($sformatf("CAPTURE_DONE came at fe_clk edge %0d after the restart, %0d edges before the last sample",
                     done_edge - restart_edge, start + SAMPLES - done_edge + restart_edge));
    end
  endtask

  // WATCHDOG
  initial begin
    wait (cycle_count >= 6 * (CAPTURE_CYCLES + 4 * ABORT_IDLE_CYCLES + 2 * STOPPED_CYCLES + 10000));
    fail("watchdog: the bench is not done");
    $finish;
  end

  initial begin
    failures = 0;
    case_name = "power-on";
    run_case(1'b0);
    run_case(1'b1);
    run_case(1'b0, 1'b1);
    run_reset_case();
    run_stopped_reset_case(1);
    run_stopped_reset_case(2);
    run_stopped_reset_case(1, 1'b1);
    run_stopped_reset_case(2, 1'b1);
    run_stopped_reset_case(0, 1'b1);
    clk_ticks(10);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
