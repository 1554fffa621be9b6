`timescale 1ns / 1ps

module gnss_engine_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_COMMAND        = 12'h008;
  localparam logic [11:0] ADDR_STATUS         = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h014;
  localparam logic [11:0] ADDR_TIMESTAMP      = 12'h018;
  localparam logic [11:0] ADDR_CAPTURE_INFO   = 12'h01C;
  localparam logic [11:0] ADDR_SEARCH_CFG     = 12'h020;
  localparam logic [11:0] ADDR_DOPPLER_START  = 12'h024;
  localparam logic [11:0] ADDR_DOPPLER_STEP   = 12'h028;
  localparam logic [11:0] ADDR_REVISION       = 12'h02C;
  localparam logic [11:0] ADDR_PRN_LIST0      = 12'h030;
  localparam logic [11:0] ADDR_PRN_LIST1      = 12'h034;
  localparam logic [11:0] ADDR_PRN_LIST2      = 12'h038;
  localparam logic [11:0] ADDR_SOLVE_CFG      = 12'h040;
  localparam logic [11:0] ADDR_SEARCH_CYCLES  = 12'h044;
  localparam logic [11:0] ADDR_BINS_DONE      = 12'h048;
  localparam logic [11:0] ADDR_SOLVE_CYCLES   = 12'h04C;
  localparam logic [11:0] ADDR_TABLE_INDEX    = 12'h080;
  localparam logic [11:0] ADDR_TABLE_DATA_LO  = 12'h084;
  localparam logic [11:0] ADDR_TABLE_DATA_HI  = 12'h088;
  localparam logic [11:0] ADDR_SOLUTION_X     = 12'h0C0;
  localparam logic [11:0] ADDR_SOLUTION_Y     = 12'h0C4;
  localparam logic [11:0] ADDR_SOLUTION_Z     = 12'h0C8;
  localparam logic [11:0] ADDR_CLOCK_BIAS     = 12'h0CC;
  localparam logic [11:0] ADDR_COARSE_TIME    = 12'h0D0;
  localparam logic [11:0] ADDR_SOLUTION_COST  = 12'h0D4;
  localparam logic [11:0] ADDR_SOLUTION_CAND  = 12'h0D8;

  localparam logic [31:0] ID_VALUE            = 32'h474E_5353;

  // FIELDS
  localparam logic [31:0] TRIGGER_ENABLE      = 32'h10;
  localparam logic [31:0] START_SEARCH        = 32'h1;
  localparam logic [31:0] START_SOLVE         = 32'h2;

  localparam logic [31:0] CAPTURE_BUSY        = 32'h1;
  localparam logic [31:0] SEARCH_BUSY         = 32'h2;
  localparam logic [31:0] SOLVE_BUSY          = 32'h4;
  localparam logic [31:0] FE_ACTIVE           = 32'h8;

  localparam logic [31:0] CAPTURE_DONE        = 32'h01;
  localparam logic [31:0] CAPTURE_ABORT       = 32'h02;
  localparam logic [31:0] BIN_DONE            = 32'h04;
  localparam logic [31:0] SEARCH_DONE         = 32'h08;
  localparam logic [31:0] SOLVE_DONE          = 32'h10;
  localparam logic [31:0] TRIGGER_ERROR       = 32'h20;
  localparam logic [31:0] COMMAND_ERROR       = 32'h40;
  localparam logic [31:0] ALL_EVENTS          = 32'h7F;

  localparam logic [1:0]  OKAY                = 2'b00;
  localparam logic [1:0]  SLVERR              = 2'b10;

  // LIMITS
  localparam int    SAMPLES_PER_MS        = 4096;
  localparam int    SAMPLE_CAPACITY       = 8 * SAMPLES_PER_MS + 1024;
  localparam int    SCRIPT_LINES          = 4096;
  localparam logic [47:0] SCRIPT_UNUSED   = 48'hEEEE_EEEE_EEEE;
  localparam int    BIN_CYCLES_LIMIT      = 11500;
  localparam int    ABORT_IDLE_CYCLES     = 2048;
  localparam int    START_GAP_FE_CYCLES   = 32;   // fe_valid stays low this long after a trigger
  localparam real   FE_PERIOD_NS          = 61.035;
  localparam real   FE_DRIVE_DELAY_NS     = 5.0;
  localparam real   RESET_HOLD_NS         = 400.0;
  localparam real   RESET_MIN_NS          = 300.0;
  localparam int    ALONE_AXI_CYCLES      = 5;    // the other reset pin is high at least this long
  localparam int    SEARCH_WAIT_CYCLES    = 24000;  // longer than a search of one slot, one bin and 1 ms
  localparam int    WINDOW_ENTRY          = 50;
  localparam logic [31:0] LONG_SOLVE_CFG  = 32'h2004_0001;  // slot 0, 16 candidates, 32 sweeps
  localparam int    SOLVE_WAIT_CYCLES     = 200000;
  localparam int    INVERSE_BACKOFF       = 3600;   // a wipe-off and half an inverse transform before BIN_DONE
  localparam int    STALE_WORDS           = 105;    // FIFO write pointer 1 of 8 before the core reset
  localparam int    RESTART_SLOTS         = 2;
  localparam int    STOPPED_CYCLES        = 200;    // from the trigger to the restart of fe_clk
  localparam int    PACKING_STOP_CYCLES   = 20;     // from CAPTURE_BUSY clear until packing has stopped

  localparam int    FE_IDLE               = 0;
  localparam int    FE_EVERY_CYCLE        = 1;
  localparam int    FE_ONE_IN_FOUR        = 2;

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic        axi_clk;
  logic        axi_aresetn;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        trigger;
  logic [31:0] timestamp;
  logic        irq;
  logic        fe_clk;
  logic        fe_rst_n;
  logic [1:0]  fe_i;
  logic [1:0]  fe_q;
  logic        fe_valid;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  gnss_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_clk     (axi_clk),
    .axi_aresetn (axi_aresetn),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .trigger     (trigger),
    .timestamp   (timestamp),
    .irq         (irq),
    .fe_clk      (fe_clk),
    .fe_rst_n    (fe_rst_n),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .fe_valid    (fe_valid),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  real         clk_period_ns = 8.6956;
  real         drive_delay_ns = 1.0;   // inputs change this long after a rising edge
  real         sample_delay_ns = 2.0;  // monitors look this long after a rising edge
  int          cycle_count = 0;        // rising edges of clk so far
  logic [31:0] timestamp_base = 32'h0;
  logic [31:0] random_state = 32'h1;
  int          failures = 0;
  int          watchdog_cycles = 0;
  bit          monitors_on = 0;
  string       test_name = "";
  logic [7:0]  metal_revision = 8'h00;  // METAL_REVISION of the build under test, from +metal_revision

  int          delay_limit = 0;        // random valid and ready delays, in axi_clk cycles
  int          write_ready_hold = 0;   // bready waits this long in the next write, if set
  int          read_ready_hold = 0;    // rready waits this long in the next read, if set
  bit          ready_always = 0;       // bready and rready stay high in every cycle
  int          axi_wait_limit = 2000;  // axi_clk cycles before a transfer counts as hung
  int          write_address_count = 0;
  int          read_address_count = 0;
  int          write_response_count = 0;   // response handshakes seen at the ports
  int          read_response_count = 0;
  int          power_on_accesses = 0;      // accepted addresses before the last power-on reset
  int          write_issue_cycle = 0;
  int          write_response_cycle = 0;
  int          read_response_cycle = 0;
  int          axi_edge_count = 0;         // rising edges of axi_clk so far
  int          write_issue_edge = 0;       // axi_clk edges at the start and the response of the last transfer
  int          write_response_edge = 0;
  int          read_issue_edge = 0;
  int          read_response_edge = 0;

  int          first_bin_cycles = 0;       // START_SEARCH issued to the first BIN_DONE at irq
  realtime     search_start_time = 0;
  realtime     search_end_time = 0;

  realtime     clk_rise_time = -1.0;     // time of the last rising edge of clk
  realtime     axi_rise_time = -1.0;     // and of axi_clk

  int          irq_rises = 0;
  bit          irq_hold_check = 0;
  logic        irq_hold_value = 1'b0;

  bit          fe_clock_enable = 1;
  int          fe_edge_count = 0;      // rising edges of fe_clk so far
  int          fe_mode = FE_IDLE;
  bit          fe_from_file = 0;
  int          fe_next_sample = 0;
  int          fe_sample_limit = 0;
  int          fe_watch_count = 0;
  int          fe_watch_cycle = 0;
  int          fe_phase = 0;
  logic [31:0] fe_random_state = 32'h2545_F491;

  logic [4:0]  sample_memory [SAMPLE_CAPACITY];
  int          samples_loaded = 0;
  logic [47:0] script_memory [SCRIPT_LINES];

  logic [63:0]   reference_table [64];
  logic [31:0]   reference_solution [7];

  logic [1022:0] synthetic_code [12];
  int            synthetic_delay [12];

  // CLOCKS AND TIMER
  // axi_clk toggles in the same step as the rising edge of clk, so that both domains see one edge.
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period_ns = text.atoreal();
    end
    drive_delay_ns = clk_period_ns / 8.0;
    sample_delay_ns = clk_period_ns / 4.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    timestamp = 32'h0;
    forever begin
      #(clk_period_ns / 2.0);
      clk_rise_time = $realtime;
      if (!axi_clk) begin
        axi_rise_time = $realtime;
        axi_edge_count++;
      end
      clk = 1'b1;
      axi_clk = !axi_clk;
      cycle_count++;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      timestamp = timestamp_base + cycle_count;
    end
  end

  initial begin
    fe_clk = 1'b0;
    #(3.3);
    forever begin
      #(FE_PERIOD_NS / 2.0);
      fe_clk = !fe_clk && fe_clock_enable;
    end
  end

  always @(posedge fe_clk) begin
    fe_edge_count++;
  end

  task automatic clk_tick();
    @(posedge clk);
    #(drive_delay_ns);
  endtask

  task automatic clk_ticks(input int count);
    repeat (count) clk_tick();
  endtask

  task automatic axi_tick();
    @(posedge axi_clk);
    #(drive_delay_ns);
  endtask

  task automatic fe_ticks(input int count);
    repeat (count) @(posedge fe_clk);
    clk_tick();
  endtask

  // CHECK HELPERS
  function automatic void fail(input string what);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", what, cycle_count, $time);
    $error("%s", what);
  endfunction

  function automatic void note(input string what);
    $display("%s: %s (cycle %0d)", test_name, what, cycle_count);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s: 0x%08h, expected 0x%08h", what, got, expected));
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int pick_delay();
    return (delay_limit > 0) ? random_below(delay_limit + 1) : 0;
  endfunction

  // AXI4-LITE MASTER
  // One process drives each direction, so that the handshake code exists once and a write and a read
  // can wait in the same cycle. Every transfer starts and ends at a tick, so that outputs read there are
  // the values that the next edge sees.
  int          write_requests = 0;
  int          write_completions = 0;
  logic [11:0] write_address = 12'h0;
  logic [31:0] write_data = 32'h0;
  logic [3:0]  write_strobe = 4'h0;
  bit          write_judged = 0;           // the agent checks the response
  logic [1:0]  write_expected_response = 2'b00;
  logic [1:0]  write_response = 2'b00;
  bit          write_dropped = 0;

  int          read_requests = 0;
  int          read_completions = 0;
  logic [11:0] read_address = 12'h0;
  bit          read_judged = 0;            // the agent checks the response
  bit          read_value_judged = 0;      // and the data under a mask
  logic [1:0]  read_expected_response = 2'b00;
  logic [31:0] read_expected_data = 32'h0;
  logic [31:0] read_mask = 32'h0;
  string       read_purpose = "";
  logic [31:0] read_data = 32'h0;
  logic [1:0]  read_response = 2'b00;
  bit          read_dropped = 0;

  initial begin
    int  address_delay;
    int  data_delay;
    int  response_delay;
    int  waited;
    bit  address_done;
    bit  data_done;
    bit  address_fire;
    bit  data_fire;
    bit  response_fire;

    forever begin
      wait (write_requests != write_completions);
      address_delay = pick_delay();
      data_delay = pick_delay();
      response_delay = (write_ready_hold > 0) ? write_ready_hold : pick_delay();
      write_ready_hold = 0;
      address_done = 0;
      data_done = 0;
      write_dropped = 0;
      write_response = 2'bxx;
      waited = 0;
      write_issue_cycle = cycle_count;
      write_issue_edge = axi_edge_count;
      axi_awaddr = write_address;
      axi_awprot = 3'(random_word());
      axi_wdata = write_data;
      axi_wstrb = write_strobe;

      while (!(address_done && data_done) && !write_dropped) begin
        axi_awvalid = !address_done && waited >= address_delay;
        axi_wvalid = !data_done && waited >= data_delay;
        address_fire = axi_awvalid && axi_awready === 1'b1;
        data_fire = axi_wvalid && axi_wready === 1'b1;
        axi_tick();
        if (!axi_aresetn) begin
          write_dropped = 1;
        end else begin
          if (address_fire) begin
            address_done = 1;
            write_address_count++;
          end
          if (data_fire) begin
            data_done = 1;
          end
          waited++;
          if (waited > axi_wait_limit) begin
            fail($sformatf("write of 0x%03h was not accepted", write_address));
            write_dropped = 1;
          end
        end
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_awaddr = 12'(random_word());
      axi_wdata = random_word();
      axi_wstrb = 4'(random_word());

      waited = 0;
      while (!write_dropped) begin
        axi_bready = ready_always || waited >= response_delay;
        response_fire = axi_bready && axi_bvalid === 1'b1;
        if (response_fire) begin
          write_response = axi_bresp;
        end
        axi_tick();
        if (!axi_aresetn) begin
          write_dropped = 1;
        end else if (response_fire) begin
          break;
        end else begin
          waited++;
          if (waited > axi_wait_limit) begin
            fail($sformatf("write of 0x%03h got no response", write_address));
            write_dropped = 1;
          end
        end
      end
      axi_bready = ready_always;
      write_response_cycle = cycle_count;
      write_response_edge = axi_edge_count;
      if (write_judged) begin
        judge_response("write", write_address, write_dropped, write_response, write_expected_response);
      end
      write_completions++;
    end
  end

  initial begin
    int  address_delay;
    int  response_delay;
    int  waited;
    bit  address_fire;
    bit  response_fire;

    forever begin
      wait (read_requests != read_completions);
      address_delay = pick_delay();
      response_delay = (read_ready_hold > 0) ? read_ready_hold : pick_delay();
      read_ready_hold = 0;
      read_dropped = 0;
      read_data = 32'hxxxx_xxxx;
      read_response = 2'bxx;
      waited = 0;
      read_issue_edge = axi_edge_count;
      axi_araddr = read_address;
      axi_arprot = 3'(random_word());

      while (!read_dropped) begin
        axi_arvalid = waited >= address_delay;
        address_fire = axi_arvalid && axi_arready === 1'b1;
        axi_tick();
        if (!axi_aresetn) begin
          read_dropped = 1;
        end else if (address_fire) begin
          read_address_count++;
          break;
        end else begin
          waited++;
          if (waited > axi_wait_limit) begin
            fail($sformatf("read of 0x%03h was not accepted", read_address));
            read_dropped = 1;
          end
        end
      end
      axi_arvalid = 1'b0;
      axi_araddr = 12'(random_word());

      waited = 0;
      while (!read_dropped) begin
        axi_rready = ready_always || waited >= response_delay;
        response_fire = axi_rready && axi_rvalid === 1'b1;
        if (response_fire) begin
          read_data = axi_rdata;
          read_response = axi_rresp;
        end
        axi_tick();
        if (!axi_aresetn) begin
          read_dropped = 1;
        end else if (response_fire) begin
          break;
        end else begin
          waited++;
          if (waited > axi_wait_limit) begin
            fail($sformatf("read of 0x%03h got no response", read_address));
            read_dropped = 1;
          end
        end
      end
      axi_rready = ready_always;
      read_response_cycle = cycle_count;
      read_response_edge = axi_edge_count;
      if (read_judged) begin
        judge_response("read", read_address, read_dropped, read_response, read_expected_response);
      end
      if (read_value_judged && !read_dropped) begin
        judge_value(read_purpose, read_address, read_data, read_expected_data, read_mask);
      end
      read_completions++;
    end
  end

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit dropped);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_judged = 0;
    write_requests++;
    wait (write_completions == write_requests);
    response = write_response;
    dropped = write_dropped;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit dropped);
    read_address = address;
    read_judged = 0;
    read_value_judged = 0;
    read_requests++;
    wait (read_completions == read_requests);
    data = read_data;
    response = read_response;
    dropped = read_dropped;
  endtask

  function automatic void judge_response(input string what, input logic [11:0] address, input bit dropped,
                                        input logic [1:0] response, input logic [1:0] expected_response);
    if (dropped) begin
      fail($sformatf("%s of 0x%03h was dropped", what, address));
    end else if (response !== expected_response) begin
      fail($sformatf("%s of 0x%03h: response %b, expected %b", what, address, response, expected_response));
    end
  endfunction

  function automatic void judge_value(input string what, input logic [11:0] address, input logic [31:0] data,
                                     input logic [31:0] expected, input logic [31:0] mask);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, expected, mask));
    end
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected_response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_judged = 1;
    write_expected_response = expected_response;
    write_requests++;
    wait (write_completions == write_requests);
  endtask

  task automatic read_expect(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected_response);
    read_address = address;
    read_judged = 1;
    read_value_judged = 0;
    read_expected_response = expected_response;
    read_requests++;
    wait (read_completions == read_requests);
    data = read_data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    read_expect(address, data, OKAY);
  endtask

  task automatic check_register(input string what, input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    read_address = address;
    read_judged = 1;
    read_value_judged = 1;
    read_expected_response = OKAY;
    read_expected_data = expected;
    read_mask = mask;
    read_purpose = what;
    read_requests++;
    wait (read_completions == read_requests);
  endtask

  task automatic clear_events(input logic [31:0] bits);
    write_register(ADDR_IRQ_STATUS, bits);
  endtask

  task automatic write_entry(input int index, input logic [63:0] value);
    write_register(ADDR_TABLE_INDEX, index);
    write_register(ADDR_TABLE_DATA_LO, value[31:0]);
    write_register(ADDR_TABLE_DATA_HI, value[63:32]);
  endtask

  task automatic read_entry(input int index, output logic [63:0] value);
    write_register(ADDR_TABLE_INDEX, index);
    read_register(ADDR_TABLE_DATA_LO, value[31:0]);
    read_register(ADDR_TABLE_DATA_HI, value[63:32]);
  endtask

  task automatic check_entry(input string what, input int index, input logic [63:0] expected);
    logic [63:0] value;
    read_entry(index, value);
    if (value !== expected) begin
      fail($sformatf("%s: table entry %0d is 0x%016h, expected 0x%016h", what, index, value, expected));
    end
  endtask

  // MONITORS
  // Outputs are judged only once power-on reset has acted, so that a netlist may start from any state.
  initial begin
    static logic        previous_awready = 1'b0;
    static logic        previous_wready = 1'b0;
    static logic        previous_arready = 1'b0;
    static logic        previous_bvalid = 1'b0;
    static logic        previous_bready = 1'b0;
    static logic [1:0]  previous_bresp = 2'b00;
    static logic        previous_rvalid = 1'b0;
    static logic        previous_rready = 1'b0;
    static logic [1:0]  previous_rresp = 2'b00;
    static logic [31:0] previous_rdata = 32'h0;
    static bit          previous_axi_reset = 1;
    static int          axi_reset_samples = 0;
    static int          axi_reset_edges = 0;   // rising edges of axi_clk with axi_aresetn low
    static int          core_reset_samples = 0;
    static int          writes_open = 0;
    static int          reads_open = 0;

    forever begin
      @(posedge axi_clk);
      axi_reset_edges = axi_aresetn ? 0 : axi_reset_edges + 1;
      #(sample_delay_ns);
      axi_reset_samples = axi_aresetn ? 0 : axi_reset_samples + 1;
      core_reset_samples = rst_n ? 0 : core_reset_samples + 1;
      if (monitors_on) begin
        if (scan_out !== 8'h00) begin
          fail($sformatf("scan_out is 0x%02h in functional mode", scan_out));
        end
        if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
          fail("an AXI ready or valid output is unknown");
        end
        if (axi_bvalid && $isunknown(axi_bresp)) begin
          fail("axi_bresp is unknown while axi_bvalid is high");
        end
        if (axi_rvalid && $isunknown({axi_rresp, axi_rdata})) begin
          fail("axi_rdata or axi_rresp is unknown while axi_rvalid is high");
        end
        if (axi_reset_edges >= 2) begin
          if ({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata} !== '0) begin
            fail("an AXI output is not low from the second axi_clk edge of axi_aresetn");
          end
        end else if (axi_reset_samples == 0 && !previous_axi_reset) begin
          if (previous_bvalid && !previous_bready && (!axi_bvalid || axi_bresp !== previous_bresp)) begin
            fail("axi_bvalid or axi_bresp changed before axi_bready");
          end
          if (previous_rvalid && !previous_rready &&
              (!axi_rvalid || axi_rresp !== previous_rresp || axi_rdata !== previous_rdata)) begin
            fail("axi_rvalid, axi_rresp or axi_rdata changed before axi_rready");
          end
          if (previous_awready && axi_awready) begin
            fail("axi_awready is high in two cycles in a row");
          end
          if (previous_arready && axi_arready) begin
            fail("axi_arready is high in two cycles in a row");
          end
          if (axi_awready !== axi_wready) begin
            fail("axi_awready and axi_wready differ");
          end
          if (axi_bvalid && writes_open == 0) begin
            fail("axi_bvalid without an accepted write");
          end
          if (axi_rvalid && reads_open == 0) begin
            fail("axi_rvalid without an accepted read");
          end
        end
        if (core_reset_samples > 3 && (axi_awready || axi_arready)) begin
          fail("an AXI address was accepted while rst_n is low");
        end
      end

      // Transfers open after the next edge
      if (axi_reset_samples > 0) begin
        writes_open = 0;
        reads_open = 0;
      end else begin
        writes_open += (axi_awvalid && axi_awready) ? 1 : 0;
        writes_open -= (axi_bvalid && axi_bready) ? 1 : 0;
        reads_open += (axi_arvalid && axi_arready) ? 1 : 0;
        reads_open -= (axi_rvalid && axi_rready) ? 1 : 0;
        write_response_count += (axi_bvalid && axi_bready) ? 1 : 0;
        read_response_count += (axi_rvalid && axi_rready) ? 1 : 0;
      end
      previous_awready = axi_awready;
      previous_wready = axi_wready;
      previous_arready = axi_arready;
      previous_bvalid = axi_bvalid;
      previous_bready = axi_bready;
      previous_bresp = axi_bresp;
      previous_rvalid = axi_rvalid;
      previous_rready = axi_rready;
      previous_rresp = axi_rresp;
      previous_rdata = axi_rdata;
      previous_axi_reset = axi_reset_samples > 0;
    end
  end

  initial begin
    static logic        previous_irq = 1'b0;
    static int          core_reset_edges = 0;   // rising edges of clk with rst_n low
    forever begin
      @(posedge clk);
      core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
      #(sample_delay_ns);
      if (monitors_on) begin
        if ($isunknown(irq)) begin
          fail("irq is unknown");
        end
        if (irq === 1'b1 && previous_irq !== 1'b1) begin
          irq_rises++;
        end
        if (core_reset_edges >= 2 && irq !== 1'b0) begin
          fail("irq is not low from the second clk edge of rst_n");
        end
        if (irq_hold_check && irq !== irq_hold_value) begin
          fail($sformatf("irq changed to %b while it must hold", irq));
          irq_hold_check = 0;
        end
      end
      previous_irq = irq;
    end
  end

  // Outputs of registers change in the time step of their clock edge in a zero-delay simulation. A change at
  // any other time means that a reset reached a register without a clock edge.
  wire [40:0] axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp,
                             axi_rdata};

  always @(axi_outputs) begin
    if (monitors_on && $realtime != axi_rise_time) begin
      fail($sformatf("AXI outputs changed %0.3f ns after a rising edge of axi_clk (to 0x%011h)",
                     $realtime - axi_rise_time, axi_outputs));
    end
  end

  always @(irq) begin
    if (monitors_on && $realtime != clk_rise_time) begin
      fail($sformatf("irq changed %0.3f ns after a rising edge of clk", $realtime - clk_rise_time));
    end
  end

  // FIRST ADDRESS AFTER A RESET
  // Edges are counted from the release. An address that waits at the release is accepted at axi_clk edge 5
  // after axi_aresetn, alone or with rst_n, and at the third axi_clk edge after the third clk edge after rst_n
  // alone. A pin is released alone when the other one has been high for ALONE_AXI_CYCLES.
  realtime core_release_time = -1.0;
  realtime axi_release_time = -1.0;
  int      first_accepts_together = 0;
  int      first_accepts_axi = 0;
  int      first_accepts_core [2] = '{0, 0};   // by the level of axi_clk at the release

  always @(posedge rst_n) core_release_time = $realtime;
  always @(posedge axi_aresetn) axi_release_time = $realtime;

  task automatic judge_first_address();
    realtime release_time;
    realtime other_time;
    bit      core_alone;
    bit      axi_high;
    int      clk_edges;
    int      axi_edges;
    int      expected;       // axi_clk edge of the first handshake
    bit      offered;
    bit      fire;
    logic    address_ready;
    logic    write_ready;
    string   which;

    release_time = $realtime;
    axi_high = axi_clk;
    clk_edges = 0;
    axi_edges = 0;
    address_ready = 1'b0;
    write_ready = 1'b0;

    // Which case
    @(posedge clk);
    if (rst_n !== 1'b1 || axi_aresetn !== 1'b1) begin
      return;
    end
    if (core_release_time == axi_release_time) begin
      core_alone = 0;
      which = "rst_n and axi_aresetn together";
    end else begin
      core_alone = core_release_time == release_time;
      other_time = core_alone ? axi_release_time : core_release_time;
      if (other_time < 0.0 || release_time - other_time < ALONE_AXI_CYCLES * 2.0 * clk_period_ns) begin
        return;
      end
      which = core_alone ? $sformatf("rst_n alone, axi_clk %s", axi_high ? "high" : "low") : "axi_aresetn alone";
    end
    expected = core_alone ? 1000 : 5;   // rst_n alone: set at the third clk edge

    forever begin
      clk_edges++;
      if (axi_rise_time == $realtime) begin
        axi_edges++;
      end
      if (core_alone && clk_edges == 3) begin
        expected = axi_edges + 3;
      end
      if (axi_rise_time == $realtime) begin
        offered = axi_arvalid === 1'b1 || (axi_awvalid === 1'b1 && axi_wvalid === 1'b1);
        if (!offered || rst_n !== 1'b1 || axi_aresetn !== 1'b1) begin
          return;
        end
        fire = (axi_arvalid === 1'b1 && address_ready === 1'b1) ||
               (axi_awvalid === 1'b1 && axi_wvalid === 1'b1 && write_ready === 1'b1);
        if (fire && axi_edges < expected) begin
          fail($sformatf("first address after %s accepted at axi_clk edge %0d, expected edge %0d", which,
                         axi_edges, expected));
        end else if (!fire && axi_edges == expected) begin
          fail($sformatf("first address after %s not accepted at axi_clk edge %0d", which, expected));
        end
        if (fire || axi_edges >= expected) begin
          if (fire && axi_edges == expected) begin
            note($sformatf("first address after %s accepted at axi_clk edge %0d", which, axi_edges));
            if (!core_alone && core_release_time == axi_release_time) begin
              first_accepts_together++;
            end else if (!core_alone) begin
              first_accepts_axi++;
            end else begin
              first_accepts_core[axi_high]++;
            end
          end
          return;
        end
        #(sample_delay_ns);
        address_ready = axi_arready;
        write_ready = axi_awready;
      end
      @(posedge clk);
    end
  endtask

  initial begin
    forever begin
      @(posedge rst_n or posedge axi_aresetn);
      judge_first_address();
    end
  end

  function automatic void require_judged(input string what, input int count);
    if (count == 0) begin
      fail($sformatf("no first address after %s was judged", what));
    end
  endfunction

  initial begin
    wait (watchdog_cycles > 0);
    wait (cycle_count >= watchdog_cycles);
    fail($sformatf("watchdog: run %s is not done after %0d cycles", test_name, watchdog_cycles));
    $finish;
  end

  // FRONT-END DRIVER
  // Samples come from the case file or from a generator. Between valid samples the data pins carry junk.
  initial begin
    logic [3:0] sample;
    fe_valid = 1'b0;
    fe_i = 2'b00;
    fe_q = 2'b00;
    forever begin
      @(posedge fe_clk);
      #(FE_DRIVE_DELAY_NS);
      fe_phase = (fe_phase + 1) % 4;
      fe_random_state ^= fe_random_state << 13;
      fe_random_state ^= fe_random_state >> 17;
      fe_random_state ^= fe_random_state << 5;
      if (fe_mode == FE_IDLE || fe_next_sample >= fe_sample_limit ||
          (fe_mode == FE_ONE_IN_FOUR && fe_phase != 0)) begin
        fe_valid = 1'b0;
        {fe_i, fe_q} = fe_random_state[7:4];
      end else begin
        sample = fe_from_file ? sample_memory[fe_next_sample][3:0] : fe_random_state[3:0];
        {fe_i, fe_q} = sample;
        fe_valid = 1'b1;
        fe_next_sample++;
        if (fe_next_sample == fe_watch_count) begin
          fe_watch_cycle = cycle_count;
        end
      end
    end
  end

  // RESET AND TRIGGER
  task automatic power_on();
    int saved_delay_limit;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    fe_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    trigger = 1'b0;
    axi_awaddr = 12'h0;
    axi_awprot = 3'h0;
    axi_awvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = 12'h0;
    axi_arprot = 3'h0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    #(RESET_HOLD_NS);
    clk_tick();
    fe_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    power_on_accesses = write_address_count + read_address_count;

    // The ID read waits from the release, so that its accept edge is judged
    saved_delay_limit = delay_limit;
    delay_limit = 0;
    fork
      begin
        clk_ticks(4);
        monitors_on = 1;
      end
      check_register("ID after power-on", ADDR_ID, ID_VALUE);
    join
    delay_limit = saved_delay_limit;
  endtask

  task automatic pulse_trigger(output logic [31:0] expected_timestamp);
    clk_tick();
    trigger = 1'b1;
    expected_timestamp = timestamp_base + cycle_count;
    clk_ticks(3);
    trigger = 1'b0;
    clk_ticks(2);
  endtask

  task automatic wait_for_irq(input string what, input int limit, output int cycle);
    int waited;
    waited = 0;
    while (irq !== 1'b1) begin
      clk_tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no interrupt for %s within %0d cycles", what, limit));
        cycle = -1;
        return;
      end
    end
    cycle = cycle_count;
  endtask

  task automatic wait_for_idle(input string what, input int limit);
    logic [31:0] status;
    int          start;
    start = cycle_count;
    forever begin
      read_register(ADDR_STATUS, status);
      if ((status & (CAPTURE_BUSY | SEARCH_BUSY | SOLVE_BUSY)) == 0) begin
        return;
      end
      if (cycle_count - start > limit) begin
        fail($sformatf("%s still busy after %0d cycles (STATUS 0x%08h)", what, limit, status));
        return;
      end
      clk_ticks(64);
    end
  endtask

  task automatic check_irq_follows(input string what, input logic expected);
    clk_ticks(3);
    if (irq !== expected) begin
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
    end
  endtask

  // CASE FILES
  task automatic load_samples(input string case_name);
    string path;
    path = {"tests/cases/", case_name, "/samples.hex"};
    for (int index = 0; index < SAMPLE_CAPACITY; index++) begin
      sample_memory[index] = 5'h10;
    end
    $readmemh(path, sample_memory);
    samples_loaded = 0;
    while (samples_loaded < SAMPLE_CAPACITY && !sample_memory[samples_loaded][4]) begin
      samples_loaded++;
    end
    if (samples_loaded == 0) begin
      fail($sformatf("%s is missing or empty", path));
    end
  endtask

  task automatic load_script(input string path);
    for (int line = 0; line < SCRIPT_LINES; line++) begin
      script_memory[line] = SCRIPT_UNUSED;
    end
    $readmemh(path, script_memory);
    if (script_memory[0] === SCRIPT_UNUSED) begin
      fail($sformatf("%s is missing or empty", path));
    end
  endtask

  task automatic run_script(input string case_name, input string part);
    string       path;
    logic [3:0]  operation;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    path = {"tests/cases/", case_name, "/", part, ".hex"};
    load_script(path);
    for (int line = 0; line < SCRIPT_LINES; line++) begin
      operation = script_memory[line][47:44];
      address = script_memory[line][43:32];
      data = script_memory[line][31:0];
      case (operation)
        4'h1: write_register(address, data);
        4'h2: check_register($sformatf("%s line %0d", path, line + 1), address, data);
        4'h3: begin
          mask = script_memory[line + 1][31:0];
          check_register($sformatf("%s line %0d", path, line + 1), address, data, mask);
          line++;
        end
        4'hF: return;
        default: begin
          fail($sformatf("%s line %0d: unknown operation %h", path, line + 1, operation));
          return;
        end
      endcase
    end
    fail($sformatf("%s has no end line", path));
  endtask

  function automatic bit script_is_empty();
    return script_memory[0][47:44] == 4'hF;
  endfunction

  // CAPTURE, SEARCH AND SOLVE
  // The stream starts a fixed gap after the trigger, so that the start has reached the fe_clk domain
  // and the first valid sample is sample 0 of the case.
  task automatic run_capture(input int milliseconds, input bit from_file);
    logic [31:0] expected_timestamp;
    int          samples;
    int          done_cycle;
    samples = milliseconds * SAMPLES_PER_MS;
    if (from_file && samples_loaded < samples) begin
      fail($sformatf("the case holds %0d samples, the capture needs %0d", samples_loaded, samples));
    end
    fe_mode = FE_IDLE;
    fe_from_file = from_file;
    fe_next_sample = 0;
    fe_sample_limit = from_file ? samples_loaded : SAMPLE_CAPACITY * 8;
    fe_watch_count = samples;
    fe_watch_cycle = 0;
    write_register(ADDR_IRQ_ENABLE, CAPTURE_DONE | CAPTURE_ABORT);
    pulse_trigger(expected_timestamp);
    check_register("STATUS in a capture", ADDR_STATUS, CAPTURE_BUSY | FE_ACTIVE);
    fe_ticks(START_GAP_FE_CYCLES);
    fe_mode = FE_EVERY_CYCLE;
    wait_for_irq("the end of the capture", samples * 8 + 4000, done_cycle);
    if (fe_next_sample < samples) begin
      fail($sformatf("the capture ended after %0d of its %0d samples", fe_next_sample, samples));
    end else if (done_cycle - fe_watch_cycle > 400) begin
      fail($sformatf("CAPTURE_DONE came %0d cycles after the last sample", done_cycle - fe_watch_cycle));
    end
    fe_mode = FE_IDLE;
    check_register("IRQ_STATUS after a capture", ADDR_IRQ_STATUS, CAPTURE_DONE);
    check_register("STATUS after a capture", ADDR_STATUS, FE_ACTIVE);
    check_register("TIMESTAMP of the capture", ADDR_TIMESTAMP, expected_timestamp);
    check_register("CAPTURE_INFO after a capture", ADDR_CAPTURE_INFO, 32'h0);
    clear_events(CAPTURE_DONE);
    check_register("IRQ_STATUS after its clear", ADDR_IRQ_STATUS, 32'h0);
    check_irq_follows("after CAPTURE_DONE is cleared", 1'b0);
    note($sformatf("capture of %0d ms done", milliseconds));
  endtask

  // Bin completions are timed at the irq port with only BIN_DONE enabled, and cleared one by one.
  task automatic run_search(input int slots, input int bin_total, input int milliseconds, output int bin_cycles);
    int bin_done_cycle [$];
    int done_cycle;
    int start_issue;
    int start_response;
    int interval;
    int longest;
    int limit;
    int last_bin_cycle;
    logic [31:0] cycles;

    limit = 2 * (8000 + milliseconds * BIN_CYCLES_LIMIT);
    write_register(ADDR_IRQ_ENABLE, BIN_DONE);
    write_register(ADDR_COMMAND, START_SEARCH);
    search_start_time = $realtime;
    start_issue = write_issue_cycle;
    start_response = write_response_cycle;
    check_register("STATUS in a search", ADDR_STATUS, SEARCH_BUSY | FE_ACTIVE);
    for (int bin = 0; bin < slots * bin_total; bin++) begin
      wait_for_irq($sformatf("bin %0d of the search", bin), limit, done_cycle);
      if (done_cycle < 0) begin
        return;
      end
      bin_done_cycle.push_back(done_cycle);
      if (bin == 0) begin
        first_bin_cycles = done_cycle - start_issue;
      end
      clear_events(BIN_DONE);
      check_register("BINS_DONE in a search", ADDR_BINS_DONE, bin + 1);
      check_irq_follows("after BIN_DONE is cleared", 1'b0);
    end

    write_register(ADDR_IRQ_ENABLE, SEARCH_DONE);
    wait_for_irq("the end of the search", limit, done_cycle);
    search_end_time = $realtime;
    check_register("IRQ_STATUS after a search", ADDR_IRQ_STATUS, SEARCH_DONE);
    check_register("STATUS after a search", ADDR_STATUS, FE_ACTIVE);
    check_register("BINS_DONE after a search", ADDR_BINS_DONE, slots * bin_total);
    // SEARCH_DONE may already be set when it is enabled, so the last BIN_DONE gives the lower bound.
    read_register(ADDR_SEARCH_CYCLES, cycles);
    last_bin_cycle = bin_done_cycle[slots * bin_total - 1];
    if (int'(cycles) > done_cycle - start_issue + 2 || int'(cycles) < last_bin_cycle - start_response - 4) begin
      fail($sformatf("SEARCH_CYCLES is %0d, the bench saw %0d to %0d", cycles, last_bin_cycle - start_response,
                     done_cycle - start_issue));
    end
    clear_events(SEARCH_DONE);
    check_irq_follows("after SEARCH_DONE is cleared", 1'b0);

    longest = 0;
    for (int slot = 0; slot < slots; slot++) begin
      for (int bin = 1; bin < bin_total; bin++) begin
        interval = bin_done_cycle[slot * bin_total + bin] - bin_done_cycle[slot * bin_total + bin - 1];
        longest = (interval > longest) ? interval : longest;
      end
    end
    bin_cycles = (longest + milliseconds - 1) / milliseconds;
    note($sformatf("search of %0d slots and %0d bins done in %0d cycles", slots, bin_total, cycles));
  endtask

  task automatic start_solve(output int start_issue, output int start_response);
    write_register(ADDR_IRQ_ENABLE, SOLVE_DONE);
    write_register(ADDR_COMMAND, START_SOLVE);
    start_issue = write_issue_cycle;
    start_response = write_response_cycle;
  endtask

  task automatic finish_solve(input int start_issue, input int start_response, input int done_cycle);
    logic [31:0] cycles;
    check_register("IRQ_STATUS after a solve", ADDR_IRQ_STATUS, SOLVE_DONE);
    check_register("STATUS after a solve", ADDR_STATUS, FE_ACTIVE);
    read_register(ADDR_SOLVE_CYCLES, cycles);
    if (int'(cycles) > done_cycle - start_issue + 2 || int'(cycles) < done_cycle - start_response - 4) begin
      fail($sformatf("SOLVE_CYCLES is %0d, the bench saw %0d to %0d", cycles, done_cycle - start_response,
                     done_cycle - start_issue));
    end
    clear_events(SOLVE_DONE);
    check_irq_follows("after SOLVE_DONE is cleared", 1'b0);
    note($sformatf("solve done in %0d cycles", cycles));
  endtask

  task automatic run_solve(input int limit);
    int start_issue;
    int start_response;
    int done_cycle;
    start_solve(start_issue, start_response);
    wait_for_irq("the end of the solve", limit, done_cycle);
    finish_solve(start_issue, start_response, done_cycle);
  endtask

  // One case from the reference model: capture, search and solve, each checked against its script.
  task automatic run_case(input string case_name, output int bin_cycles);
    logic [31:0] ctrl;
    logic [31:0] search_cfg;
    int          milliseconds;
    int          slots;
    int          bin_total;
    bit          solve_checked;

    load_samples(case_name);
    run_script(case_name, "setup");
    read_register(ADDR_CTRL, ctrl);
    read_register(ADDR_SEARCH_CFG, search_cfg);
    milliseconds = int'(ctrl[2:0]) + 1;
    slots = int'(search_cfg[3:0]);
    bin_total = int'(search_cfg[12:8]);
    if (!ctrl[4]) begin
      fail($sformatf("setup of %s leaves TRIGGER_ENABLE clear", case_name));
    end
    note($sformatf("case %s: %0d ms, %0d slots, %0d bins", case_name, milliseconds, slots, bin_total));

    run_capture(milliseconds, 1);
    run_search(slots, bin_total, milliseconds, bin_cycles);
    run_script(case_name, "after_search");

    load_script({"tests/cases/", case_name, "/after_solve.hex"});
    solve_checked = !script_is_empty();
    if (solve_checked) begin
      run_solve(200000);
      run_script(case_name, "after_solve");
      check_solution($sformatf("the bench's own solve of the %s case", case_name));
    end
  endtask

  // SOLVER REFERENCE
  // The solve of the plan, worked out by the bench over reference_table, for crafted tables that no case
  // covers. Results go to reference_solution in register order.
  function automatic longint wrap_32(input longint value);
    return longint'(int'(value));
  endfunction

  function automatic void reference_solve(input logic [11:0] mask, input int candidate_log2, input int iterations);
    longint geometry [12][5];
    longint tau [12];
    longint predicted [12];
    longint residual [12];
    longint norm [5];
    longint reciprocal [5];
    longint unknown [5];
    longint best_unknown [5];
    longint best_cost;
    longint cost;
    longint peak;
    longint left;
    longint right;
    longint numerator;
    longint denominator;
    longint delta;
    longint offset;
    longint gradient;
    longint step;
    logic [63:0] entry;
    int     best_candidate;
    int     count;

    count = 0;
    for (int slot = 0; slot < 12; slot++) begin
      if (mask[slot]) begin
        entry = reference_table[4 * slot];
        geometry[count][0] = -longint'($signed(entry[15:0]));
        geometry[count][1] = -longint'($signed(entry[31:16]));
        geometry[count][2] = -longint'($signed(entry[47:32]));
        geometry[count][3] = 16384;
        geometry[count][4] = longint'($signed(entry[63:48]));
        peak = longint'(reference_table[4 * slot + 2][31:0]);
        left = longint'(reference_table[4 * slot + 2][63:32]);
        right = longint'(reference_table[4 * slot + 3][31:0]);
        denominator = peak - ((left < right) ? left : right);
        numerator = right - left;
        if (denominator == 0 || peak < left || peak < right) begin
          delta = 0;
        end else if (numerator < 0) begin
          delta = -(((-numerator) <<< 15) / denominator);
        end else begin
          delta = (numerator <<< 15) / denominator;
        end
        tau[count] = (longint'(reference_table[4 * slot + 1][41:32]) <<< 14) + (delta >>> 2);
        predicted[count] = longint'($signed(reference_table[4 * slot + 1][31:0]));
        count++;
      end
    end

    for (int column = 0; column < 5; column++) begin
      norm[column] = 0;
      for (int row = 0; row < count; row++) begin
        norm[column] += geometry[row][column] * geometry[row][column];
      end
      norm[column] = norm[column] & 64'hFFFF_FFFF;
      reciprocal[column] = (norm[column] == 0) ? 0 : (longint'(1) <<< 59) / norm[column];
      reciprocal[column] = (reciprocal[column] > 64'sh7FFF_FFFF) ? 64'sh7FFF_FFFF : reciprocal[column];
    end

    best_cost = 0;
    best_candidate = 0;
    for (int candidate = 0; candidate < (1 << candidate_log2); candidate++) begin
      offset = longint'(candidate) <<< (24 - candidate_log2);
      for (int row = 0; row < count; row++) begin
        residual[row] = tau[row] - predicted[row] - offset;
        residual[row] = wrap_32(longint'($signed(residual[row][23:0])) + offset);
      end
      for (int column = 0; column < 5; column++) begin
        unknown[column] = 0;
      end
      for (int sweep = 0; sweep < iterations; sweep++) begin
        for (int column = 0; column < 5; column++) begin
          gradient = 0;
          for (int row = 0; row < count; row++) begin
            gradient += geometry[row][column] * residual[row];
          end
          gradient = gradient >>> 14;
          gradient = (gradient > 64'sh7FFF_FFFF) ? 64'sh7FFF_FFFF : gradient;
          gradient = (gradient < -64'sh8000_0000) ? -64'sh8000_0000 : gradient;
          step = wrap_32((gradient * reciprocal[column]) >>> 31);
          unknown[column] = wrap_32(unknown[column] + step);
          for (int row = 0; row < count; row++) begin
            residual[row] = wrap_32(residual[row] - ((geometry[row][column] * step) >>> 14));
          end
        end
      end
      cost = 0;
      for (int row = 0; row < count; row++) begin
        cost += (residual[row] >>> 8) * (residual[row] >>> 8);
      end
      if (candidate == 0 || cost < best_cost) begin
        best_cost = cost;
        best_candidate = candidate;
        best_unknown = unknown;
      end
    end

    for (int column = 0; column < 5; column++) begin
      reference_solution[column] = best_unknown[column][31:0];
    end
    reference_solution[5] = best_cost[47:16];
    reference_solution[6] = best_candidate;
  endfunction

  // Reads the slots of SOLVE_CFG back through the window, works the solve out and checks the result.
  task automatic check_solution(input string what);
    logic [31:0] solve_cfg;
    read_register(ADDR_SOLVE_CFG, solve_cfg);
    for (int slot = 0; slot < 12; slot++) begin
      if (solve_cfg[slot]) begin
        for (int part = 0; part < 4; part++) begin
          read_entry(4 * slot + part, reference_table[4 * slot + part]);
        end
      end
    end
    reference_solve(solve_cfg[11:0], int'(solve_cfg[18:16]), int'(solve_cfg[31:24]));
    for (int index = 0; index < 7; index++) begin
      check_register($sformatf("%s, solution word %0d", what, index), ADDR_SOLUTION_X + 12'(4 * index),
                     reference_solution[index]);
    end
  endtask

  function automatic logic [15:0] random_component();
    return 16'(random_below(32769) - 16384);
  endfunction

  function automatic logic [63:0] random_geometry();
    return {random_component(), random_component(), random_component(), random_component()};
  endfunction

  // Fit and geometry corners: a zero denominator, a peak under a neighbour, a negative and a zero
  // numerator, full-scale sums, a zero column (no LOS_Z) and a column of norm 1 (RATE), so that the
  // reciprocal clamps and the steps run away into saturation.
  task automatic run_solver_corners();
    logic [31:0] sums [6][3];
    logic [63:0] geometry;
    sums = '{'{32'd1000000, 32'd400000, 32'd700000}, '{32'd5000, 32'd5000, 32'd5000},
             '{32'd100, 32'd50, 32'd200}, '{32'd90000, 32'd80000, 32'd10},
             '{32'd777, 32'd333, 32'd333}, '{32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFE}};
    for (int slot = 0; slot < 6; slot++) begin
      geometry = random_geometry();
      geometry[47:32] = 16'h0;
      geometry[63:48] = (slot == 0) ? 16'd1 : 16'd0;
      write_entry(4 * slot, geometry);
      write_entry(4 * slot + 1, {22'(random_word()), 10'(random_word()), random_word()});
      write_entry(4 * slot + 2, {sums[slot][1], sums[slot][0]});
      write_entry(4 * slot + 3, {random_word(), sums[slot][2]});
    end
    write_register(ADDR_SOLVE_CFG, 32'h0302_003F);
    run_solve(200000);
    check_solution("solve of the fit and geometry corners");

    write_register(ADDR_SOLVE_CFG, 32'h0001_0000);
    run_solve(200000);
    check_solution("solve with an empty SAT_MASK");

    write_register(ADDR_SOLVE_CFG, 32'hFF00_0003);
    run_solve(400000);
    check_solution("solve of 255 sweeps");
  endtask

  // SYNTHETIC CAPTURE
  // G2 phase selector taps of PRN 1 to 32, from the code phase assignment table of the GPS interface
  // specification. The bench makes its own codes so that the replica is checked against a second source.
  localparam int G2_TAP_FIRST [32]  = '{2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
                                        1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  localparam int G2_TAP_SECOND [32] = '{6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
                                        4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};

  localparam logic [9:0] CA_CODE_START [4] = '{10'o1440, 10'o1620, 10'o1710, 10'o1744};

  function automatic logic [1022:0] ca_code(input int prn);
    logic [10:1]   g1;
    logic [10:1]   g2;
    logic [1022:0] code;
    g1 = '1;
    g2 = '1;
    for (int chip = 0; chip < 1023; chip++) begin
      code[chip] = g1[10] ^ g2[G2_TAP_FIRST[prn - 1]] ^ g2[G2_TAP_SECOND[prn - 1]];
      g1 = {g1[9:1], g1[3] ^ g1[10]};
      g2 = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
    return code;
  endfunction

  // One millisecond with every listed PRN at its own delay in points, on I only. The sum of the codes
  // is quantized to the 2-bit sample, and Q carries noise.
  task automatic synthesize_capture(input int count);
    int          total;
    int          offset;
    logic [1:0]  i_sample;
    logic [31:0] noise;
    for (int sample = 0; sample < SAMPLES_PER_MS; sample++) begin
      total = 0;
      for (int slot = 0; slot < count; slot++) begin
        offset = (sample - 4 * synthetic_delay[slot] + SAMPLES_PER_MS) % SAMPLES_PER_MS;
        total += synthetic_code[slot][(offset * 1023) >> 12] ? -1 : 1;
      end
      noise = random_word();
      i_sample[1] = (total < 0) || (total == 0 && noise[31]);
      i_sample[0] = (total >= 2) || (total <= -2);
      sample_memory[sample] = {1'b0, i_sample, noise[1:0]};
    end
    sample_memory[SAMPLES_PER_MS] = 5'h10;
    samples_loaded = SAMPLES_PER_MS;
  endtask

  // Fields that every search result must meet, whatever the signal.
  task automatic check_slot_result(input int slot, input int bin_total, input logic [31:0] predicted,
                                   input int code_index);
    logic [63:0] entry [1:3];
    for (int part = 1; part <= 3; part++) begin
      read_entry(4 * slot + part, entry[part]);
    end
    if (entry[1][31:0] !== predicted) begin
      fail($sformatf("slot %0d: PREDICTED is 0x%08h after the search, the host wrote 0x%08h", slot, entry[1][31:0],
                     predicted));
    end
    if (entry[1][52:48] >= bin_total) begin
      fail($sformatf("slot %0d: BEST_BIN %0d of %0d bins", slot, entry[1][52:48], bin_total));
    end
    if (entry[2][31:0] < entry[2][63:32] || entry[2][31:0] < entry[3][31:0] || entry[2][31:0] < entry[3][63:32]) begin
      fail($sformatf("slot %0d: PEAK %0d is below LEFT %0d, RIGHT %0d or NOISE %0d", slot, entry[2][31:0],
                     entry[2][63:32], entry[3][31:0], entry[3][63:32]));
    end
    if (code_index >= 0) begin
      if (entry[1][41:32] != code_index) begin
        fail($sformatf("slot %0d: CODE_INDEX %0d, the signal is at %0d", slot, entry[1][41:32], code_index));
      end
      if (entry[1][52:48] != 0) begin
        fail($sformatf("slot %0d: BEST_BIN %0d in a one-bin search", slot, entry[1][52:48]));
      end
      if (64'(entry[2][31:0]) < 64'(entry[3][63:32]) * 8) begin
        fail($sformatf("slot %0d: PEAK %0d is under eight times NOISE %0d", slot, entry[2][31:0], entry[3][63:32]));
      end
    end
  endtask

  // RUNS
  task automatic run_workload();
    int bin_cycles;
    watchdog_cycles = 600000;
    power_on();
    run_case("workload", bin_cycles);
    if (bin_cycles == 0) begin
      fail("the workload case has fewer than two bins, so bin_cycles cannot be measured");
    end
    $display("FIGURE bin_cycles %0d", bin_cycles);
    $display("FIGURE search_start_ns %0d", longint'(search_start_time));
    $display("FIGURE search_end_ns %0d", longint'(search_end_time));
    if (bin_cycles > BIN_CYCLES_LIMIT) begin
      fail($sformatf("bin_cycles is %0d, over the limit of %0d", bin_cycles, BIN_CYCLES_LIMIT));
    end
  endtask

  task automatic run_single_case(input string case_name, input int cycles);
    int bin_cycles;
    watchdog_cycles = cycles;
    power_on();
    run_case(case_name, bin_cycles);
  endtask

  // The product case, then a search of the same capture cut by rst_n in the middle of slot 0's inverse
  // transform, then the whole case again. The inverse runs for ten stages of 520 cycles and ends a wipe-off
  // before BIN_DONE, so the bench places the reset from the BIN_DONE time of the first search.
  task automatic run_product();
    int bin_cycles;
    int start_issue;
    int reset_cycle;

    watchdog_cycles = 400000;
    power_on();
    run_case("product", bin_cycles);

    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_COMMAND, START_SEARCH);
    start_issue = write_issue_cycle;
    reset_cycle = start_issue + first_bin_cycles - INVERSE_BACKOFF;
    if (first_bin_cycles < 2 * INVERSE_BACKOFF || cycle_count >= reset_cycle) begin
      fail($sformatf("the first bin took %0d cycles, so rst_n cannot be placed in its inverse transform",
                     first_bin_cycles));
    end
    while (cycle_count < reset_cycle) begin
      clk_tick();
    end
    if (irq !== 1'b0) begin
      fail("irq is high in the search that rst_n cuts");
    end
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    note($sformatf("rst_n %0d cycles after START_SEARCH, %0d before the first BIN_DONE", reset_cycle - start_issue,
                   INVERSE_BACKOFF));
    check_register("STATUS after rst_n in a search", ADDR_STATUS, FE_ACTIVE);
    run_case("product", bin_cycles);
  endtask

  // Window accesses refused during a solve, and a solve started between the two halves of a table write.
  task automatic run_solver_only();
    logic [31:0] solve_cfg;
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    int          slot;
    int          entry;
    int          start_issue;
    int          start_response;
    int          done_cycle;

    watchdog_cycles = 400000;
    power_on();
    run_script("solver_only", "setup");
    load_script("tests/cases/solver_only/after_solve.hex");
    if (script_is_empty()) begin
      fail("the solver_only case checks no solution");
    end
    run_solve(200000);
    run_script("solver_only", "after_solve");
    check_solution("the bench's own solve of the solver_only case");

    read_register(ADDR_SOLVE_CFG, solve_cfg);
    slot = 0;
    while (slot < 11 && !solve_cfg[slot]) begin
      slot++;
    end
    entry = 4 * slot;
    read_entry(entry, old_entry);
    new_entry = ~old_entry;
    check_register("TABLE_INDEX after an entry read", ADDR_TABLE_INDEX, entry + 1);

    // First half only, then a solve that refuses the second half
    write_register(ADDR_TABLE_INDEX, entry);
    write_register(ADDR_TABLE_DATA_LO, new_entry[31:0]);
    check_entry("after the first half of a write", entry, old_entry);
    write_register(ADDR_TABLE_INDEX, entry);
    start_solve(start_issue, start_response);
    read_register(ADDR_STATUS, status);
    if (!status[2]) begin
      fail("the solve ended before the table write could be issued");
    end
    fork
      wait_for_irq("the end of a solve with a refused write", 200000, done_cycle);
      begin
        write_expect(ADDR_TABLE_DATA_HI, new_entry[63:32], 4'hF, SLVERR);
        check_register("STATUS after a table write in a solve", ADDR_STATUS, SOLVE_BUSY | FE_ACTIVE);
      end
    join
    finish_solve(start_issue, start_response, done_cycle);
    run_script("solver_only", "after_solve");
    check_register("TABLE_INDEX after a refused write", ADDR_TABLE_INDEX, entry);
    check_entry("after a refused second half", entry, old_entry);
    write_register(ADDR_TABLE_INDEX, entry);
    write_register(ADDR_TABLE_DATA_HI, new_entry[63:32]);
    check_register("TABLE_INDEX after the second half", ADDR_TABLE_INDEX, entry + 1);
    check_entry("after the second half of a write", entry, new_entry);

    // Refused read
    write_entry(entry, old_entry);
    write_register(ADDR_TABLE_INDEX, entry);
    start_solve(start_issue, start_response);
    read_register(ADDR_STATUS, status);
    if (!status[2]) begin
      fail("the solve ended before the table read could be issued");
    end
    fork
      wait_for_irq("the end of a solve with a refused read", 200000, done_cycle);
      begin
        read_expect(ADDR_TABLE_DATA_LO, data, SLVERR);
        check_register("STATUS after a table read in a solve", ADDR_STATUS, SOLVE_BUSY | FE_ACTIVE);
      end
    join
    expect_equal("table read refused in a solve", data, 32'h0);
    finish_solve(start_issue, start_response, done_cycle);
    run_script("solver_only", "after_solve");
    check_register("TABLE_INDEX after a refused read", ADDR_TABLE_INDEX, entry);
    check_register("low half of a table read after the solve", ADDR_TABLE_DATA_LO, old_entry[31:0]);
    check_register("high half of a table read after the solve", ADDR_TABLE_DATA_HI, old_entry[63:32]);

    run_solver_corners();
  endtask

  task automatic check_reset_values(input string when, input logic [31:0] status);
    check_register({"ID ", when}, ADDR_ID, ID_VALUE);
    check_register({"CTRL ", when}, ADDR_CTRL, 32'h0);
    check_register({"COMMAND ", when}, ADDR_COMMAND, 32'h0);
    check_register({"STATUS ", when}, ADDR_STATUS, status);
    check_register({"IRQ_STATUS ", when}, ADDR_IRQ_STATUS, 32'h0);
    check_register({"IRQ_ENABLE ", when}, ADDR_IRQ_ENABLE, 32'h0);
    check_register({"TIMESTAMP ", when}, ADDR_TIMESTAMP, 32'h0);
    check_register({"CAPTURE_INFO ", when}, ADDR_CAPTURE_INFO, 32'h0);
    check_register({"SEARCH_CFG ", when}, ADDR_SEARCH_CFG, 32'h0000_0101);
    check_register({"DOPPLER_START ", when}, ADDR_DOPPLER_START, 32'h0);
    check_register({"DOPPLER_STEP ", when}, ADDR_DOPPLER_STEP, 32'h0);
    check_register({"PRN_LIST0 ", when}, ADDR_PRN_LIST0, 32'h0);
    check_register({"PRN_LIST1 ", when}, ADDR_PRN_LIST1, 32'h0);
    check_register({"PRN_LIST2 ", when}, ADDR_PRN_LIST2, 32'h0);
    check_register({"SOLVE_CFG ", when}, ADDR_SOLVE_CFG, 32'h0100_0000);
    check_register({"SEARCH_CYCLES ", when}, ADDR_SEARCH_CYCLES, 32'h0);
    check_register({"BINS_DONE ", when}, ADDR_BINS_DONE, 32'h0);
    check_register({"SOLVE_CYCLES ", when}, ADDR_SOLVE_CYCLES, 32'h0);
    check_register({"SOLUTION_X ", when}, ADDR_SOLUTION_X, 32'h0);
    check_register({"SOLUTION_Y ", when}, ADDR_SOLUTION_Y, 32'h0);
    check_register({"SOLUTION_Z ", when}, ADDR_SOLUTION_Z, 32'h0);
    check_register({"CLOCK_BIAS ", when}, ADDR_CLOCK_BIAS, 32'h0);
    check_register({"COARSE_TIME ", when}, ADDR_COARSE_TIME, 32'h0);
    check_register({"SOLUTION_COST ", when}, ADDR_SOLUTION_COST, 32'h0);
    check_register({"SOLUTION_CANDIDATE ", when}, ADDR_SOLUTION_CAND, 32'h0);
    check_register({"TABLE_INDEX ", when}, ADDR_TABLE_INDEX, 32'h0);
    check_register({"TABLE_DATA_HI ", when}, ADDR_TABLE_DATA_HI, 32'h0);
    check_register({"TABLE_INDEX after a TABLE_DATA_HI read ", when}, ADDR_TABLE_INDEX, 32'h1);
    check_irq_follows({"irq ", when}, 1'b0);
  endtask

  // rst_n alone: in a capture with a read open, in a search with a write open, with a read answered but not
  // yet taken, and with fe_clk stopped one or two edges into it.
  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    logic [31:0] expected_timestamp;
    int          accepted;

    watchdog_cycles = 500000;
    delay_limit = 2;
    power_on();
    write_register(ADDR_IRQ_ENABLE, ALL_EVENTS);
    write_register(ADDR_COMMAND, START_SEARCH | START_SOLVE);
    check_irq_follows("after COMMAND_ERROR", 1'b1);
    write_register(ADDR_CTRL, TRIGGER_ENABLE);
    write_register(ADDR_SOLVE_CFG, 32'h0203_0007);

    // Reset in a capture
    fe_mode = FE_IDLE;
    fe_from_file = 0;
    fe_next_sample = 0;
    fe_sample_limit = SAMPLE_CAPACITY * 8;
    pulse_trigger(expected_timestamp);
    fe_ticks(START_GAP_FE_CYCLES);
    fe_mode = FE_EVERY_CYCLE;
    clk_ticks(3000);
    check_register("STATUS before the core reset", ADDR_STATUS, CAPTURE_BUSY | FE_ACTIVE);
    accepted = read_address_count;
    fork
      begin
        axi_read_raw(ADDR_SOLVE_CFG, data, response, dropped);
      end
      begin
        wait (read_address_count != accepted);
        rst_n = 1'b0;
      end
    join
    if (dropped || response !== SLVERR || data !== 32'h0) begin
      fail($sformatf("a read open at rst_n ended with response %b and data 0x%08h, expected SLVERR and 0",
                     response, data));
    end
    fork
      begin
        #(RESET_HOLD_NS);
        axi_tick();
        rst_n = 1'b1;
      end
      begin
        clk_ticks(20);
        read_register(ADDR_ID, data);
        expect_equal("ID read issued while rst_n is low", data, ID_VALUE);
      end
    join
    check_reset_values("after rst_n in a capture", FE_ACTIVE);

    // Reset in a search
    write_register(ADDR_IRQ_ENABLE, ALL_EVENTS);
    write_register(ADDR_COMMAND, START_SEARCH);
    clk_ticks(2000);
    check_register("STATUS before the core reset", ADDR_STATUS, SEARCH_BUSY | FE_ACTIVE);
    accepted = write_address_count;
    fork
      begin
        axi_write_raw(ADDR_SOLVE_CFG, 32'h0405_0003, 4'hF, response, dropped);
      end
      begin
        wait (write_address_count != accepted);
        rst_n = 1'b0;
      end
    join
    if (dropped || response !== SLVERR) begin
      fail($sformatf("a write open at rst_n ended with response %b, expected SLVERR", response));
    end
    #(RESET_HOLD_NS);
    axi_tick();
    rst_n = 1'b1;
    delay_limit = 0;
    write_register(ADDR_CTRL, TRIGGER_ENABLE);
    delay_limit = 2;
    check_register("CTRL written in the first cycle after rst_n", ADDR_CTRL, TRIGGER_ENABLE);
    write_register(ADDR_CTRL, 32'h0);
    check_reset_values("after rst_n in a search", FE_ACTIVE);

    // Read answered but not yet taken: the response must stand through the reset
    write_register(ADDR_DOPPLER_STEP, 32'h1234_5678);
    read_ready_hold = 30;
    fork
      begin
        axi_read_raw(ADDR_DOPPLER_STEP, data, response, dropped);
      end
      begin
        wait (axi_rvalid === 1'b1);
        clk_tick();
        rst_n = 1'b0;
      end
    join
    if (dropped || response !== OKAY || data !== 32'h1234_5678) begin
      fail($sformatf("a read answered before rst_n ended with response %b and data 0x%08h", response, data));
    end
    #(RESET_HOLD_NS);
    axi_tick();
    rst_n = 1'b1;
    check_register("DOPPLER_STEP after rst_n", ADDR_DOPPLER_STEP, 32'h0);

    // Write answered but not yet taken
    write_ready_hold = 30;
    fork
      begin
        axi_write_raw(ADDR_DOPPLER_STEP, 32'h0BAD_F00D, 4'hF, response, dropped);
      end
      begin
        wait (axi_bvalid === 1'b1);
        clk_tick();
        rst_n = 1'b0;
      end
    join
    if (dropped || response !== OKAY) begin
      fail($sformatf("a write answered before rst_n ended with response %b", response));
    end
    #(RESET_HOLD_NS);
    axi_tick();
    rst_n = 1'b1;
    check_register("DOPPLER_STEP after rst_n", ADDR_DOPPLER_STEP, 32'h0);

    // Normal capture again
    write_register(ADDR_CTRL, TRIGGER_ENABLE);
    run_capture(1, 0);
    require_judged("rst_n alone with axi_clk high", first_accepts_core[1]);

    // fe_clk stopped in the core reset
    make_restart_references();
    core_reset_fe_clk_stopped(1);
    core_reset_fe_clk_stopped(2);
  endtask

  // CORE RESET WITH FE_CLK STOPPED
  // The bench cannot read the capture memory, so each capture is searched and every result field is compared
  // with those of two captures made the normal way from the same stream, one starting at the sample that
  // fe_clk edge 2 after the restart registers and one at that of edge 3.
  logic [3:0]  restart_signal [SAMPLES_PER_MS];
  logic [31:0] restart_predicted [RESTART_SLOTS];
  logic [63:0] restart_found [3 * RESTART_SLOTS];         // entries 4s+1 to 4s+3 after the last search
  logic [63:0] restart_expected [2][3 * RESTART_SLOTS];   // captures from edge 2 and from edge 3

  // Sample k of the stream is sample k + first of the signal, which repeats every millisecond.
  task automatic load_restart_stream(input int first);
    for (int index = 0; index < SAMPLES_PER_MS + 4; index++) begin
      sample_memory[index] = {1'b0, restart_signal[(index + first) % SAMPLES_PER_MS]};
    end
    sample_memory[SAMPLES_PER_MS + 4] = 5'h10;
    samples_loaded = SAMPLES_PER_MS + 4;
  endtask

  task automatic search_restart_capture();
    int bin_cycles;
    write_register(ADDR_SEARCH_CFG, 32'h0100 | RESTART_SLOTS);
    write_register(ADDR_PRN_LIST0, 32'h0000_0100);
    write_register(ADDR_DOPPLER_START, 32'h0);
    write_register(ADDR_DOPPLER_STEP, 32'h0);
    run_search(RESTART_SLOTS, 1, 1, bin_cycles);
    for (int slot = 0; slot < RESTART_SLOTS; slot++) begin
      for (int part = 1; part <= 3; part++) begin
        read_entry(4 * slot + part, restart_found[3 * slot + part - 1]);
      end
    end
  endtask

  function automatic bit restart_matches(input int variant);
    for (int index = 0; index < 3 * RESTART_SLOTS; index++) begin
      if (restart_found[index] !== restart_expected[variant][index]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // PRN 1 and 2 on I at their own delays, noise on Q
  task automatic make_restart_references();
    int base;
    base = random_below(1024);
    for (int slot = 0; slot < RESTART_SLOTS; slot++) begin
      synthetic_code[slot] = ca_code(slot + 1);
      synthetic_delay[slot] = (base + 300 * slot + random_below(24)) % 1024;
      restart_predicted[slot] = random_word();
      write_entry(4 * slot + 1, {random_word(), restart_predicted[slot]});
    end
    synthesize_capture(RESTART_SLOTS);
    for (int sample = 0; sample < SAMPLES_PER_MS; sample++) begin
      restart_signal[sample] = sample_memory[sample][3:0];
    end

    write_register(ADDR_CTRL, TRIGGER_ENABLE);
    for (int variant = 0; variant < 2; variant++) begin
      load_restart_stream(variant);
      run_capture(1, 1);
      search_restart_capture();
      for (int slot = 0; slot < RESTART_SLOTS; slot++) begin
        check_slot_result(slot, 1, restart_predicted[slot], synthetic_delay[slot]);
      end
      for (int index = 0; index < 3 * RESTART_SLOTS; index++) begin
        restart_expected[variant][index] = restart_found[index];
      end
    end
    if (restart_matches(0)) begin
      fail("the searches of captures one sample apart give the same results, so they cannot tell edge 2 from edge 3");
    end
  endtask

  // A capture of STALE_WORDS words aborts for want of samples. rst_n then falls, fe_clk makes fe_edges rising
  // edges after the clk edge at which the reset takes effect and stops low, and a trigger is taken before it
  // runs again with a valid sample at every edge.
  task automatic core_reset_fe_clk_stopped(input int fe_edges);
    logic [31:0] expected_timestamp;
    logic [31:0] status;
    string       what;
    string       mismatch;
    int          done_cycle;
    int          restart_edge;
    int          done_edges;
    int          start_edge;
    int          late;

    what = $sformatf("fe_clk stopped %0d edges into rst_n", fe_edges);
    if (fe_edges == 1) begin
      what = "fe_clk stopped 1 edge into rst_n";
    end
    power_on();
    write_register(ADDR_CTRL, TRIGGER_ENABLE);
    write_register(ADDR_IRQ_ENABLE, CAPTURE_DONE | CAPTURE_ABORT);

    // Stale words
    fe_mode = FE_IDLE;
    fe_from_file = 0;
    fe_next_sample = 0;
    fe_sample_limit = 16 * STALE_WORDS;
    pulse_trigger(expected_timestamp);
    fe_ticks(START_GAP_FE_CYCLES);
    fe_mode = FE_EVERY_CYCLE;
    wait_for_irq({"the abort before ", what}, 8 * 16 * STALE_WORDS + 2 * ABORT_IDLE_CYCLES, done_cycle);
    fe_mode = FE_IDLE;
    if (fe_next_sample != 16 * STALE_WORDS) begin
      fail($sformatf("%s: %0d samples sent before the abort, expected %0d", what, fe_next_sample, 16 * STALE_WORDS));
    end
    check_register({"IRQ_STATUS after the stale words, ", what}, ADDR_IRQ_STATUS, CAPTURE_ABORT);
    check_register({"CAPTURE_INFO after the stale words, ", what}, ADDR_CAPTURE_INFO, 32'h2);

    // Core reset
    // rst_n waits until packing has stopped. Sooner, fe_clk would stop with packing high and move the start of
    // the next capture later, as after a trigger within PACKING_STOP_CYCLES of an abort.
    while (cycle_count < done_cycle + PACKING_STOP_CYCLES) begin
      clk_tick();
    end
    clk_tick();
    rst_n = 1'b0;
    fork
      #(RESET_HOLD_NS);
      begin
        repeat (2) @(posedge clk);
        repeat (fe_edges) @(posedge fe_clk);
        fe_clock_enable = 0;
      end
    join
    axi_tick();
    rst_n = 1'b1;
    if (fe_clk !== 1'b0) begin
      fail($sformatf("%s: fe_clk is not stopped low at the release", what));
    end

    // Trigger with fe_clk stopped
    write_register(ADDR_CTRL, TRIGGER_ENABLE);
    write_register(ADDR_IRQ_ENABLE, CAPTURE_DONE | CAPTURE_ABORT | TRIGGER_ERROR);
    pulse_trigger(expected_timestamp);
    check_register({"STATUS after a trigger with fe_clk stopped, ", what}, ADDR_STATUS, CAPTURE_BUSY | FE_ACTIVE);
    check_register({"IRQ_STATUS after a trigger with fe_clk stopped, ", what}, ADDR_IRQ_STATUS, 32'h0);
    clk_ticks(STOPPED_CYCLES);
    check_register({"STATUS before fe_clk restarts, ", what}, ADDR_STATUS, CAPTURE_BUSY | FE_ACTIVE);

    // Restart with a valid sample at every edge. Edge 1 registers the last sample of the signal and edge 2
    // its first.
    load_restart_stream(SAMPLES_PER_MS - 1);
    fe_from_file = 1;
    fe_sample_limit = samples_loaded;
    fe_watch_count = SAMPLES_PER_MS + 2;
    fe_watch_cycle = 0;
    {fe_i, fe_q} = sample_memory[0][3:0];
    fe_valid = 1'b1;
    fe_next_sample = 1;
    fe_mode = FE_EVERY_CYCLE;
    restart_edge = fe_edge_count;
    fe_clock_enable = 1;
    wait_for_irq({"the end of the capture after ", what}, 8 * SAMPLES_PER_MS + 4000, done_cycle);
    done_edges = fe_edge_count - restart_edge;
    fe_mode = FE_IDLE;
    if (done_cycle < 0) begin
      return;
    end
    read_register(ADDR_IRQ_STATUS, status);
    if (status & CAPTURE_ABORT) begin
      read_register(ADDR_CAPTURE_INFO, status);
      fail($sformatf("%s: the capture after the restart aborted with ABORT_CAUSE %0d", what, status[1:0]));
      return;
    end
    expect_equal({"IRQ_STATUS after the capture, ", what}, status, CAPTURE_DONE);
    check_register({"CAPTURE_INFO after the capture, ", what}, ADDR_CAPTURE_INFO, 32'h0);
    check_register({"STATUS after the capture, ", what}, ADDR_STATUS, FE_ACTIVE);
    check_register({"TIMESTAMP after the capture, ", what}, ADDR_TIMESTAMP, expected_timestamp);
    clear_events(ALL_EVENTS);

    // Content and start
    search_restart_capture();
    start_edge = 0;
    for (int variant = 0; variant < 2; variant++) begin
      if (restart_matches(variant)) begin
        start_edge = variant + 2;
      end
    end
    late = 4 * ((int'(restart_found[0][41:32]) - synthetic_delay[0] + 1536) % 1024 - 512);
    mismatch = {what, ": the search results match neither a capture from fe_clk edge 2 after the restart nor one from edge 3"};
    if (start_edge == 0 && late != 0) begin
      fail($sformatf("%s, and CODE_INDEX %0d of slot 0 puts the samples about %0d places late", mismatch,
                     restart_found[0][41:32], late));
    end else if (start_edge == 0) begin
      fail({mismatch, ", though CODE_INDEX of slot 0 puts the start within 4 samples"});
    end else begin
      note($sformatf("%s: the capture holds the samples from fe_clk edge %0d after the restart, done at edge %0d",
                     what, start_edge, done_edges));
    end

    // CAPTURE_DONE at the last sample
    start_edge = (start_edge == 3) ? 3 : 2;
    if (done_edges < start_edge + SAMPLES_PER_MS - 1) begin
      fail($sformatf("%s: CAPTURE_DONE came at fe_clk edge %0d after the restart, before the last of 4,096 samples from edge %0d reached the port",
                     what, done_edges, start_edge));
    end else if (done_cycle - fe_watch_cycle > 400) begin
      fail($sformatf("%s: CAPTURE_DONE came %0d cycles after the last sample", what, done_cycle - fe_watch_cycle));
    end
  endtask

  // axi_aresetn alone, in a search: a write and a read are cut off, the engine and irq carry on.
  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [63:0] hold_entry;
    logic [31:0] index;
    int          accepted;

    watchdog_cycles = 200000;
    delay_limit = 2;
    power_on();
    old_entry = {random_word(), random_word()};
    new_entry = {random_word(), random_word()};
    write_entry(50, old_entry);
    write_register(ADDR_IRQ_ENABLE, COMMAND_ERROR | SEARCH_DONE);
    write_register(ADDR_COMMAND, START_SEARCH);
    write_register(ADDR_COMMAND, START_SEARCH);
    check_irq_follows("after COMMAND_ERROR in a search", 1'b1);
    check_register("STATUS in a search", ADDR_STATUS, SEARCH_BUSY | FE_ACTIVE);
    write_register(ADDR_TABLE_INDEX, 50);
    write_register(ADDR_TABLE_DATA_LO, new_entry[31:0]);
    irq_hold_value = 1'b1;
    irq_hold_check = 1;

    // Write cut off
    accepted = write_address_count;
    fork
      begin
        axi_write_raw(ADDR_TABLE_DATA_HI, new_entry[63:32], 4'hF, response, dropped);
      end
      begin
        wait (write_address_count != accepted);
        axi_aresetn = 1'b0;
      end
    join
    if (!dropped) begin
      fail("a write cut off by axi_aresetn still got a response");
    end
    #(RESET_HOLD_NS);
    axi_tick();
    axi_aresetn = 1'b1;
    delay_limit = 0;
    read_register(ADDR_TABLE_INDEX, index);
    if (index == 50) begin
      check_entry("a write cut off before the register bank", 50, old_entry);
    end else if (index == 51) begin
      check_entry("a write cut off after the register bank", 50, new_entry);
    end else begin
      fail($sformatf("TABLE_INDEX is %0d after a cut-off write, expected 50 or 51", index));
    end

    // Read cut off
    delay_limit = 0;
    accepted = read_address_count;
    fork
      begin
        axi_read_raw(ADDR_ID, data, response, dropped);
      end
      begin
        wait (read_address_count != accepted);
        axi_aresetn = 1'b0;
      end
    join
    if (!dropped) begin
      fail("a read cut off by axi_aresetn still got a response");
    end
    #(RESET_HOLD_NS);
    axi_tick();
    axi_aresetn = 1'b1;
    check_register("ID read in the first cycle after axi_aresetn", ADDR_ID, ID_VALUE);

    // Read answered but not yet taken
    read_ready_hold = 30;
    fork
      begin
        axi_read_raw(ADDR_ID, data, response, dropped);
      end
      begin
        wait (axi_rvalid === 1'b1);
        clk_tick();
        axi_aresetn = 1'b0;
      end
    join
    if (!dropped) begin
      fail("a read answered before axi_aresetn was still taken after it");
    end
    #(RESET_HOLD_NS);
    axi_tick();
    axi_aresetn = 1'b1;
    check_register("ID after the second axi_aresetn", ADDR_ID, ID_VALUE);

    // Write answered but not yet taken: it has taken effect once
    write_register(ADDR_TABLE_INDEX, 52);
    write_ready_hold = 30;
    fork
      begin
        axi_write_raw(ADDR_TABLE_DATA_HI, new_entry[63:32], 4'hF, response, dropped);
      end
      begin
        wait (axi_bvalid === 1'b1);
        clk_tick();
        axi_aresetn = 1'b0;
      end
    join
    if (!dropped) begin
      fail("a write answered before axi_aresetn was still taken after it");
    end
    #(RESET_HOLD_NS);
    axi_tick();
    axi_aresetn = 1'b1;
    check_register("TABLE_INDEX after a write answered before axi_aresetn", ADDR_TABLE_INDEX, 53);

    // Window read accepted at the first edge after axi_aresetn falls, one edge before the reset acts: it is
    // dropped, and loads the read holding register once if it reached the register bank
    hold_entry = {random_word(), random_word()};
    write_entry(54, ~hold_entry);
    write_entry(55, hold_entry);
    write_register(ADDR_TABLE_INDEX, 54);
    check_register("low half of entry 54", ADDR_TABLE_DATA_LO, ~hold_entry[31:0]);
    write_register(ADDR_TABLE_INDEX, 55);
    fork
      begin
        axi_read_raw(ADDR_TABLE_DATA_LO, data, response, dropped);
      end
      begin
        wait (axi_arvalid === 1'b1 && axi_arready === 1'b1);
        #(drive_delay_ns);
        axi_aresetn = 1'b0;
      end
    join
    if (!dropped) begin
      fail("a window read accepted after axi_aresetn fell still got a response");
    end
    #(RESET_HOLD_NS);
    axi_tick();
    axi_aresetn = 1'b1;
    read_register(ADDR_TABLE_DATA_HI, data);
    if (data !== hold_entry[63:32] && data !== ~hold_entry[63:32]) begin
      fail($sformatf("TABLE_DATA_HI reads 0x%08h after a window read cut off by axi_aresetn, expected 0x%08h or 0x%08h",
                     data, ~hold_entry[63:32], hold_entry[63:32]));
    end
    if (data === hold_entry[63:32]) begin
      note("window read cut off by axi_aresetn after it reached the register bank");
    end
    check_register("TABLE_INDEX after a window read cut off by axi_aresetn", ADDR_TABLE_INDEX, 56);
    delay_limit = 2;
    check_register("IRQ_ENABLE after axi_aresetn", ADDR_IRQ_ENABLE, COMMAND_ERROR | SEARCH_DONE);
    check_register("STATUS after axi_aresetn", ADDR_STATUS, SEARCH_BUSY | FE_ACTIVE);

    wait_for_idle("the search across axi_aresetn", 60000);
    irq_hold_check = 0;
    check_register("IRQ_STATUS after the search", ADDR_IRQ_STATUS, COMMAND_ERROR | SEARCH_DONE | BIN_DONE);
    check_register("BINS_DONE after the search", ADDR_BINS_DONE, 1);
    check_irq_follows("before the clear", 1'b1);
    clear_events(ALL_EVENTS);
    check_irq_follows("after the clear", 1'b0);
    require_judged("axi_aresetn alone", first_accepts_axi);
  endtask

  // fe_rst_n alone, a trigger in it, a capture right after it, and a stopped fe_clk.
  task automatic run_reset_fe();
    logic [31:0] expected_timestamp;
    logic [31:0] refused_timestamp;
    logic [31:0] status;
    int          stop_cycle;
    int          done_cycle;
    int          waited;

    watchdog_cycles = 200000;
    delay_limit = 1;
    power_on();
    write_register(ADDR_CTRL, TRIGGER_ENABLE);
    write_register(ADDR_IRQ_ENABLE, CAPTURE_DONE | CAPTURE_ABORT);

    // Normal sample rate, then fe_rst_n in the capture
    fe_mode = FE_IDLE;
    fe_from_file = 0;
    fe_next_sample = 0;
    fe_sample_limit = SAMPLE_CAPACITY * 8;
    pulse_trigger(expected_timestamp);
    fe_ticks(START_GAP_FE_CYCLES);
    fe_mode = FE_ONE_IN_FOUR;
    clk_ticks(3600);
    if (irq !== 1'b0) begin
      fail("the capture ended at the normal sample rate");
    end
    check_register("STATUS at the normal sample rate", ADDR_STATUS, CAPTURE_BUSY | FE_ACTIVE);
    fe_mode = FE_EVERY_CYCLE;
    clk_ticks(500);
    fe_rst_n = 1'b0;
    stop_cycle = cycle_count;
    wait_for_irq("the abort at fe_rst_n", 100, done_cycle);
    check_register("IRQ_STATUS after fe_rst_n", ADDR_IRQ_STATUS, CAPTURE_ABORT);
    check_register("CAPTURE_INFO after fe_rst_n", ADDR_CAPTURE_INFO, 32'h1);
    check_register("STATUS in fe_rst_n", ADDR_STATUS, 32'h0);
    clear_events(CAPTURE_ABORT);

    // Trigger refused in fe_rst_n
    write_register(ADDR_IRQ_ENABLE, ALL_EVENTS);
    pulse_trigger(refused_timestamp);
    clk_ticks(300);
    check_register("IRQ_STATUS after a trigger in fe_rst_n", ADDR_IRQ_STATUS, TRIGGER_ERROR);
    check_register("STATUS after a trigger in fe_rst_n", ADDR_STATUS, 32'h0);
    check_register("TIMESTAMP after a refused trigger", ADDR_TIMESTAMP, expected_timestamp);
    check_register("CAPTURE_INFO after a refused trigger", ADDR_CAPTURE_INFO, 32'h1);
    clear_events(TRIGGER_ERROR);
    write_register(ADDR_IRQ_ENABLE, CAPTURE_DONE | CAPTURE_ABORT);

    // Capture in the first cycles after fe_rst_n, samples valid from the first fe_clk edge
    fe_next_sample = 0;
    fe_mode = FE_EVERY_CYCLE;
    @(posedge fe_clk);
    #(FE_DRIVE_DELAY_NS / 2.0);
    fe_rst_n = 1'b1;
    clk_tick();
    waited = 0;
    do begin
      read_register(ADDR_STATUS, status);
      waited++;
    end while (!status[3] && waited < 50);
    if (!status[3]) begin
      fail("FE_ACTIVE stays clear after fe_rst_n");
    end
    run_capture(1, 0);

    // fe_clk stopped in a capture
    fe_next_sample = 0;
    fe_mode = FE_IDLE;
    pulse_trigger(expected_timestamp);
    fe_ticks(START_GAP_FE_CYCLES);
    fe_mode = FE_EVERY_CYCLE;
    clk_ticks(1500);
    fe_clock_enable = 0;
    stop_cycle = cycle_count;
    wait_for_irq("the abort with fe_clk stopped", 4 * ABORT_IDLE_CYCLES, done_cycle);
    if (done_cycle - stop_cycle < ABORT_IDLE_CYCLES - 160 || done_cycle - stop_cycle > ABORT_IDLE_CYCLES + 24) begin
      fail($sformatf("the abort came %0d cycles after fe_clk stopped, expected about %0d", done_cycle - stop_cycle,
                     ABORT_IDLE_CYCLES));
    end
    check_register("IRQ_STATUS with fe_clk stopped", ADDR_IRQ_STATUS, CAPTURE_ABORT);
    check_register("CAPTURE_INFO with fe_clk stopped", ADDR_CAPTURE_INFO, 32'h2);
    check_register("STATUS with fe_clk stopped", ADDR_STATUS, FE_ACTIVE);
    check_register("TIMESTAMP with fe_clk stopped", ADDR_TIMESTAMP, expected_timestamp);
    clear_events(CAPTURE_ABORT);

    // The engine takes a trigger again once fe_clk runs
    fe_clock_enable = 1;
    fe_mode = FE_IDLE;
    fe_ticks(8);
    fe_next_sample = 0;
    pulse_trigger(expected_timestamp);
    fe_ticks(START_GAP_FE_CYCLES);
    fe_mode = FE_EVERY_CYCLE;
    clk_ticks(2500);
    check_register("STATUS in a capture after fe_clk stopped", ADDR_STATUS, CAPTURE_BUSY | FE_ACTIVE);
    check_register("CAPTURE_INFO in a capture after fe_clk stopped", ADDR_CAPTURE_INFO, 32'h0);
    fe_rst_n = 1'b0;
    wait_for_irq("the second abort at fe_rst_n", 100, done_cycle);
    check_register("IRQ_STATUS after the second fe_rst_n", ADDR_IRQ_STATUS, CAPTURE_ABORT);
    check_register("CAPTURE_INFO after the second fe_rst_n", ADDR_CAPTURE_INFO, 32'h1);
    check_register("TIMESTAMP after the second fe_rst_n", ADDR_TIMESTAMP, expected_timestamp);
    clear_events(CAPTURE_ABORT);
    #(RESET_HOLD_NS);
    fe_rst_n = 1'b1;
    fe_mode = FE_IDLE;
  endtask

  // ONE-SIDED RESETS OF THE LINK
  // Each case starts from both resets, so that the count of accesses before the one-sided reset is known.
  function automatic int accesses_made();
    return write_address_count + read_address_count - power_on_accesses;
  endfunction

  // Pads the traffic with an ID read so that the next access leaves the count odd or even as asked.
  task automatic pad_accesses(input bit odd);
    if ((accesses_made() + 1) % 2 != int'(odd)) begin
      check_register("ID read to set the count of accesses", ADDR_ID, ID_VALUE);
    end
  endtask

  function automatic void check_count(input string what, input bit odd);
    if (accesses_made() % 2 != int'(odd)) begin
      fail($sformatf("%s: the bench made %0d accesses, expected an %s number", what, accesses_made(),
                     odd ? "odd" : "even"));
    end
  endfunction

  // The reset pin goes back high exactly RESET_MIN_NS after it fell, and the first access waits with its
  // valid from that time, so that the first axi_clk edge after the release sees it. With an even count the
  // pin falls one clk cycle later, so that the release falls in the other half of the axi_clk period.
  function automatic void check_unaligned(input string what);
    realtime offset;
    offset = $realtime - clk_rise_time;
    if (offset < 0.1 || offset > clk_period_ns - 0.1) begin
      fail($sformatf("%s is %0.3f ns after a clk edge, too close to be unaligned", what, offset));
    end
  endfunction

  // rst_n right after the COMMAND write that starts a search: the search must not come back.
  task automatic core_reset_after_command(input bit odd);
    string       when;
    logic [31:0] data;
    logic [31:0] pattern;

    when = odd ? "after an odd count" : "after an even count";
    power_on();
    write_register(ADDR_SEARCH_CFG, 32'h0000_0101);
    check_register({"STATUS before the search command ", when}, ADDR_STATUS, FE_ACTIVE);
    pad_accesses(odd);
    write_register(ADDR_COMMAND, START_SEARCH);
    check_count({"rst_n after START_SEARCH ", when}, odd);
    if (!odd) begin
      #(clk_period_ns);
    end
    rst_n = 1'b0;
    check_unaligned("the fall of rst_n");
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    check_unaligned("the release of rst_n");

    // First access from the release, then the whole register map
    delay_limit = 0;
    pattern = random_word();
    if (odd) begin
      read_expect(ADDR_TABLE_DATA_HI, data, OKAY);
      expect_equal({"TABLE_DATA_HI read first after rst_n ", when}, data, 32'h0);
    end else begin
      write_register(ADDR_TABLE_DATA_HI, pattern);
    end
    delay_limit = 2;
    check_register({"TABLE_INDEX after the first access after rst_n ", when}, ADDR_TABLE_INDEX, 32'h1);
    write_register(ADDR_TABLE_INDEX, 0);
    check_reset_values({"after rst_n ", when}, FE_ACTIVE);
    if (!odd) begin
      write_register(ADDR_TABLE_INDEX, 0);
      read_register(ADDR_TABLE_DATA_LO, data);
      check_register({"entry 0 written first after rst_n ", when}, ADDR_TABLE_DATA_HI, pattern);
    end

    // No search may start later either
    write_register(ADDR_IRQ_ENABLE, ALL_EVENTS);
    irq_hold_value = 1'b0;
    irq_hold_check = 1;
    clk_ticks(SEARCH_WAIT_CYCLES);
    irq_hold_check = 0;
    check_register({"STATUS long after rst_n ", when}, ADDR_STATUS, FE_ACTIVE);
    check_register({"IRQ_STATUS long after rst_n ", when}, ADDR_IRQ_STATUS, 32'h0);
    check_register({"BINS_DONE long after rst_n ", when}, ADDR_BINS_DONE, 32'h0);
    note({"rst_n after START_SEARCH ", when, " done"});
  endtask

  // axi_aresetn alone: the register bank must see no access, repeated or invented.
  task automatic axi_reset_after_accesses(input bit odd);
    string       when;
    logic [63:0] guard;
    logic [63:0] entry;
    logic [31:0] step;
    logic [31:0] data;
    int          index;

    when = odd ? "after an odd count" : "after an even count";
    index = odd ? 40 : 44;
    guard = {random_word(), random_word()};
    entry = {random_word(), random_word()};
    step = random_word() | 32'h1;
    power_on();
    write_entry(index, entry);
    write_entry(index + 1, guard);
    write_register(ADDR_DOPPLER_STEP, step);
    write_register(ADDR_IRQ_ENABLE, ALL_EVENTS);
    if (odd) begin
      write_register(ADDR_COMMAND, START_SEARCH | START_SOLVE);
      check_irq_follows({"after COMMAND_ERROR ", when}, 1'b1);
    end
    write_register(ADDR_TABLE_INDEX, index);

    // Odd: a window write last, even: a window read last
    if (odd) begin
      write_register(ADDR_TABLE_DATA_LO, ~entry[31:0]);
      pad_accesses(odd);
      write_register(ADDR_TABLE_DATA_HI, ~entry[63:32]);
      entry = ~entry;
    end else begin
      check_register({"low half before axi_aresetn ", when}, ADDR_TABLE_DATA_LO, entry[31:0]);
      pad_accesses(odd);
      check_register({"high half before axi_aresetn ", when}, ADDR_TABLE_DATA_HI, entry[63:32]);
    end
    check_count({"axi_aresetn after a window access ", when}, odd);
    irq_hold_value = irq;
    irq_hold_check = 1;
    if (!odd) begin
      #(clk_period_ns);
    end
    axi_aresetn = 1'b0;
    check_unaligned("the fall of axi_aresetn");
    #(RESET_MIN_NS);
    axi_aresetn = 1'b1;
    check_unaligned("the release of axi_aresetn");

    delay_limit = 0;
    check_register({"DOPPLER_STEP read first after axi_aresetn ", when}, ADDR_DOPPLER_STEP, step);
    delay_limit = 2;
    check_register({"TABLE_INDEX after axi_aresetn ", when}, ADDR_TABLE_INDEX, index + 1);
    check_register({"IRQ_STATUS after axi_aresetn ", when}, ADDR_IRQ_STATUS, odd ? COMMAND_ERROR : 32'h0);
    check_register({"IRQ_ENABLE after axi_aresetn ", when}, ADDR_IRQ_ENABLE, ALL_EVENTS);
    check_register({"STATUS after axi_aresetn ", when}, ADDR_STATUS, FE_ACTIVE);
    check_register({"DOPPLER_STEP after axi_aresetn ", when}, ADDR_DOPPLER_STEP, step);
    check_entry({"window entry after axi_aresetn ", when}, index, entry);
    check_entry({"entry behind it after axi_aresetn ", when}, index + 1, guard);
    check_register({"IRQ_STATUS at the end ", when}, ADDR_IRQ_STATUS, odd ? COMMAND_ERROR : 32'h0);
    irq_hold_check = 0;
    note({"axi_aresetn ", when, " done"});
  endtask

  // A solve of the free entries that lasts long enough for a window access and a reset inside it.
  task automatic start_long_solve(input logic [63:0] old_entry, input logic [31:0] low_half);
    logic [31:0] status;
    write_entry(0, random_geometry());
    for (int part = 1; part < 4; part++) begin
      write_entry(part, {random_word(), random_word()});
    end
    write_entry(WINDOW_ENTRY, old_entry);
    write_entry(WINDOW_ENTRY + 1, ~old_entry);
    write_register(ADDR_SOLVE_CFG, LONG_SOLVE_CFG);
    write_register(ADDR_TABLE_INDEX, WINDOW_ENTRY);
    write_register(ADDR_TABLE_DATA_LO, low_half);
    write_register(ADDR_IRQ_ENABLE, SOLVE_DONE);
    write_register(ADDR_COMMAND, START_SOLVE);
    read_register(ADDR_STATUS, status);
    if (status !== (SOLVE_BUSY | FE_ACTIVE)) begin
      fail($sformatf("STATUS reads 0x%08h after START_SOLVE, so no window access meets the solve", status));
    end
  endtask

  // axi_aresetn from the edge that accepts a TABLE_DATA_HI write in a solve: the write is dropped without a
  // response and has no effect, and the first access after the release gets its own response.
  task automatic axi_reset_in_window_write();
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [31:0] step;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    int          accepted;
    int          done_cycle;

    old_entry = {random_word(), random_word()};
    new_entry = {random_word(), random_word()};
    step = random_word() | 32'h1;
    power_on();
    write_register(ADDR_DOPPLER_STEP, step);
    start_long_solve(old_entry, new_entry[31:0]);
    accepted = write_address_count;
    fork
      axi_write_raw(ADDR_TABLE_DATA_HI, new_entry[63:32], 4'hF, response, dropped);
      begin
        wait (write_address_count != accepted);
        if (irq !== 1'b0) begin
          fail("the solve ended before axi_aresetn, so the window write did not meet it");
        end
        axi_aresetn = 1'b0;
        #(RESET_MIN_NS);
        axi_aresetn = 1'b1;
      end
    join
    if (!dropped) begin
      fail($sformatf("a window write in a solve cut off by axi_aresetn got response %b", response));
    end

    // First access from the release, while the solve still runs
    if (irq !== 1'b0) begin
      fail("the solve ended before the release of axi_aresetn");
    end
    delay_limit = 0;
    axi_read_raw(ADDR_DOPPLER_STEP, data, response, dropped);
    delay_limit = 2;
    if (dropped || response !== OKAY || data !== step) begin
      fail($sformatf("DOPPLER_STEP read first after axi_aresetn in a solve: response %b, data 0x%08h, expected OKAY and 0x%08h",
                     response, data, step));
    end
    wait_for_irq("the solve across axi_aresetn", SOLVE_WAIT_CYCLES, done_cycle);
    note($sformatf("first read after axi_aresetn answered at cycle %0d, the solve ended at cycle %0d",
                   read_response_cycle, done_cycle));
    check_register("IRQ_STATUS after a solve across axi_aresetn", ADDR_IRQ_STATUS, SOLVE_DONE);
    check_register("TABLE_INDEX after a window write cut off by axi_aresetn", ADDR_TABLE_INDEX, WINDOW_ENTRY);
    check_entry("window write in a solve cut off by axi_aresetn", WINDOW_ENTRY, old_entry);
    check_entry("entry behind a window write cut off by axi_aresetn", WINDOW_ENTRY + 1, ~old_entry);

    // The low half is still held, so the second half alone commits the entry
    write_register(ADDR_TABLE_INDEX, WINDOW_ENTRY);
    write_register(ADDR_TABLE_DATA_HI, new_entry[63:32]);
    check_entry("second half written after the solve", WINDOW_ENTRY, new_entry);
    note("axi_aresetn in a window write during a solve done");
  endtask

  // rst_n from the edge that accepts a window access in a solve: the transfer completes with SLVERR and
  // the entry keeps its value.
  task automatic core_reset_in_window_access(input bit write);
    string       what;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    int          accepted;

    what = write ? "a window write in a solve" : "a window read in a solve";
    old_entry = {random_word(), random_word()};
    new_entry = {random_word(), random_word()};
    power_on();
    start_long_solve(old_entry, new_entry[31:0]);
    accepted = write_address_count + read_address_count;
    fork
      if (write) begin
        axi_write_raw(ADDR_TABLE_DATA_HI, new_entry[63:32], 4'hF, response, dropped);
      end else begin
        axi_read_raw(ADDR_TABLE_DATA_LO, data, response, dropped);
      end
      begin
        wait (write_address_count + read_address_count != accepted);
        if (irq !== 1'b0) begin
          fail($sformatf("the solve ended before rst_n, so %s did not meet it", what));
        end
        rst_n = 1'b0;
        #(RESET_MIN_NS);
        rst_n = 1'b1;
      end
    join
    if (dropped || response !== SLVERR || (!write && data !== 32'h0)) begin
      fail($sformatf("%s at rst_n ended with response %b%s, expected SLVERR", what, response,
                     write ? "" : $sformatf(" and data 0x%08h", data)));
    end

    check_reset_values({"after rst_n in ", what}, FE_ACTIVE);
    check_entry({"entry after rst_n in ", what}, WINDOW_ENTRY, old_entry);
    check_entry({"entry behind it after rst_n in ", what}, WINDOW_ENTRY + 1, ~old_entry);
    note({"rst_n in ", what, " done"});
  endtask

  // RESET ASSERTION AT THE PORTS
  // Each reset pin falls 40% of its own period after an edge. The output must hold through the first edge
  // after the fall and change at the second.
  task automatic check_core_reset_timing();
    power_on();
    write_register(ADDR_IRQ_ENABLE, COMMAND_ERROR);
    write_register(ADDR_COMMAND, START_SEARCH | START_SOLVE);
    check_irq_follows("before rst_n between edges", 1'b1);
    @(posedge clk);
    #(0.4 * clk_period_ns);
    rst_n = 1'b0;
    @(posedge clk);
    #(sample_delay_ns);
    if (irq !== 1'b1) begin
      fail("irq fell before the second clk edge after rst_n fell");
    end
    @(posedge clk);
    #(sample_delay_ns);
    if (irq !== 1'b0) begin
      fail("irq did not fall at the second clk edge after rst_n fell");
    end
    #(RESET_MIN_NS);
    axi_tick();
    rst_n = 1'b1;
  endtask

  task automatic check_axi_reset_timing(input bit write);
    string       what;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;

    what = write ? "axi_bvalid" : "axi_rvalid";
    write_ready_hold = 60;
    read_ready_hold = 60;
    fork
      if (write) begin
        axi_write_raw(ADDR_DOPPLER_STEP, random_word(), 4'hF, response, dropped);
      end else begin
        axi_read_raw(ADDR_ID, data, response, dropped);
      end
      begin
        wait ((write ? axi_bvalid : axi_rvalid) === 1'b1);
        @(posedge axi_clk);
        #(0.8 * clk_period_ns);
        axi_aresetn = 1'b0;
        @(posedge axi_clk);
        #(sample_delay_ns);
        if ((write ? axi_bvalid : axi_rvalid) !== 1'b1) begin
          fail($sformatf("%s fell before the second axi_clk edge after axi_aresetn fell", what));
        end
        @(posedge axi_clk);
        #(sample_delay_ns);
        if ((write ? axi_bvalid : axi_rvalid) !== 1'b0) begin
          fail($sformatf("%s did not fall at the second axi_clk edge after axi_aresetn fell", what));
        end
      end
    join
    write_ready_hold = 0;
    read_ready_hold = 0;
    if (!dropped) begin
      fail($sformatf("a response held in %s was still taken after axi_aresetn", what));
    end
    #(RESET_MIN_NS);
    axi_tick();
    axi_aresetn = 1'b1;
    check_register({"ID after axi_aresetn with ", what, " held"}, ADDR_ID, ID_VALUE);
  endtask

  task automatic run_reset_link();
    watchdog_cycles = 300000;
    delay_limit = 2;
    core_reset_after_command(1);
    core_reset_after_command(0);
    axi_reset_after_accesses(1);
    axi_reset_after_accesses(0);
    axi_reset_in_window_write();
    core_reset_in_window_access(1);
    core_reset_in_window_access(0);
    check_core_reset_timing();
    check_axi_reset_timing(1);
    check_axi_reset_timing(0);
    require_judged("rst_n alone with axi_clk high", first_accepts_core[1]);
    require_judged("rst_n alone with axi_clk low", first_accepts_core[0]);
    require_judged("axi_aresetn alone", first_accepts_axi);
    check_core_reset_accept();
  endtask

  // ACCEPT EDGES AFTER RST_N FALLS
  // Edges are counted from the fall of rst_n: edge 1 is the first axi_clk edge after it and edge 0 the last
  // one before it. The core's reset takes effect at the second clk edge after the fall, and the slave may
  // still accept an address up to edge 2.
  int      accept_fall_cycle = -1;      // clk edges before rst_n fell, -1 before the fall
  int      accept_fall_edges = 0;       // axi_clk edges before rst_n fell
  realtime accept_fall_time = 0;
  int      accept_release_cycle = -1;   // clk edges before rst_n rose, -1 before the release
  int      accept_cycle = -1;           // clk edge that took the address, -1 before it
  int      accept_edge = 0;             // the same edge, counted from the fall
  bit      accept_case_done = 0;
  int      accept_outcomes [2][5];      // by axi_clk level at the fall: before, edge 1, edge 2, later, after release

  // Judges every axi_clk edge of one case at the ports, from the same sample points as the monitors.
  task automatic watch_accept_edges(input string what);
    bit armed;
    bit core_in_reset;
    int edge_number;

    armed = 0;
    while (!accept_case_done) begin
      @(posedge axi_clk);
      edge_number = axi_edge_count - accept_fall_edges;
      core_in_reset = accept_fall_cycle >= 0 && cycle_count > accept_fall_cycle + 2 &&
                      (accept_release_cycle < 0 || cycle_count <= accept_release_cycle + 2);
      if (armed) begin
        accept_cycle = cycle_count;
        accept_edge = edge_number;
        if (accept_fall_cycle >= 0 && accept_release_cycle < 0 && edge_number > 2) begin
          fail($sformatf("%s: address accepted at axi_clk edge %0d after rst_n fell, %0.3f axi_clk cycles after the fall",
                         what, edge_number, ($realtime - accept_fall_time) / (2.0 * clk_period_ns)));
        end
      end
      #(sample_delay_ns);
      if (core_in_reset && (axi_arready === 1'b1 || axi_awready === 1'b1)) begin
        fail($sformatf("%s: a ready rose at axi_clk edge %0d after rst_n fell, %0d clk edges after the fall, with the core in reset",
                       what, edge_number, cycle_count - accept_fall_cycle));
      end
      armed = (axi_arvalid === 1'b1 && axi_arready === 1'b1) ||
              (axi_awvalid === 1'b1 && axi_wvalid === 1'b1 && axi_awready === 1'b1);
    end
  endtask

  // rst_n falls offset clk periods after axi_clk edge 0 and rises at least RESET_MIN_NS later, in the high or
  // the low half of axi_clk.
  task automatic drop_core_reset(input int edges, input real offset, input bit release_low);
    repeat (edges) @(posedge axi_clk);
    #(offset * clk_period_ns);
    rst_n = 1'b0;
    accept_fall_cycle = cycle_count;
    accept_fall_edges = axi_edge_count;
    accept_fall_time = $realtime;
    #(RESET_MIN_NS);
    axi_tick();
    if (release_low) begin
      #(clk_period_ns);
    end
    rst_n = 1'b1;
    accept_release_cycle = cycle_count;
  endtask

  // One IRQ_ENABLE access, raised at the drive time after edge raise_edge, against one fall of rst_n.
  task automatic core_reset_accept_case(input bit write, input real offset, input int raise_edge, input bit release_low);
    string       what;
    bit          axi_high;
    logic [31:0] enable;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    bit          dropped;
    int          outcome;

    axi_high = offset < 1.0;
    what = $sformatf("%s of IRQ_ENABLE, rst_n %0.3f clk periods after an axi_clk edge (axi_clk %s), valid after edge %0d",
                     write ? "write" : "read", offset, axi_high ? "high" : "low", raise_edge);
    enable = {25'h0, 7'(random_word()) | 7'h01};
    written = random_word() | 32'h1;
    write_register(ADDR_IRQ_ENABLE, enable);

    // Fall after edge 5 of the case
    accept_fall_cycle = -1;
    accept_release_cycle = -1;
    accept_cycle = -1;
    accept_case_done = 0;
    data = 32'h0;
    axi_tick();
    fork
      watch_accept_edges(what);
      begin
        fork
          drop_core_reset(5, offset, release_low);
          begin
            repeat (5 + raise_edge) @(posedge axi_clk);
            #(drive_delay_ns);
            if (write) begin
              axi_write_raw(ADDR_IRQ_ENABLE, written, 4'hF, response, dropped);
            end else begin
              axi_read_raw(ADDR_IRQ_ENABLE, data, response, dropped);
            end
          end
        join
        accept_case_done = 1;
      end
    join

    // Response by the accept edge
    expected = 32'h0;
    if (dropped || accept_cycle < 0) begin
      fail($sformatf("%s was dropped or never accepted", what));
      outcome = 3;
    end else if (accept_cycle <= accept_fall_cycle) begin
      outcome = 0;
      if (!(response === OKAY && (write || data === enable)) && !(response === SLVERR && (write || data === 32'h0))) begin
        fail($sformatf("%s accepted before the fall: response %b and data 0x%08h, expected OKAY and 0x%08h or SLVERR and 0",
                       what, response, data, write ? 32'h0 : enable));
      end
    end else if (accept_cycle <= accept_release_cycle) begin
      outcome = (accept_edge <= 2) ? accept_edge : 3;
      if (response !== SLVERR || (!write && data !== 32'h0)) begin
        fail($sformatf("%s accepted at edge %0d after the fall: response %b and data 0x%08h, expected SLVERR and 0",
                       what, accept_edge, response, data));
      end
    end else begin
      outcome = 4;
      if (response !== OKAY || (!write && data !== 32'h0)) begin
        fail($sformatf("%s accepted after the release: response %b and data 0x%08h, expected OKAY and 0", what,
                       response, data));
      end
      if (write) begin
        expected = written & 32'h7F;
      end
    end
    accept_outcomes[axi_high][outcome]++;

    check_register({"IRQ_ENABLE after the release, ", what}, ADDR_IRQ_ENABLE, expected);
  endtask

  // Ten points of the axi_clk period, five in each half, against a read and a write raised after each edge
  // from four before the fall to the first after it.
  task automatic check_core_reset_accept();
    real offsets [10] = '{0.125, 0.25, 0.5, 0.75, 0.875, 1.125, 1.25, 1.5, 1.75, 1.875};
    string level;

    power_on();
    delay_limit = 0;
    foreach (accept_outcomes[high, outcome]) begin
      accept_outcomes[high][outcome] = 0;
    end
    for (int point = 0; point < 10; point++) begin
      for (int write = 0; write < 2; write++) begin
        for (int raise_edge = -4; raise_edge <= 1; raise_edge++) begin
          core_reset_accept_case(write[0], offsets[point], raise_edge, 1'((point + write + raise_edge + 4) % 2));
        end
      end
    end

    // Every kind of accept must have been met in both halves
    for (int high = 0; high < 2; high++) begin
      level = high ? "high" : "low";
      note($sformatf("rst_n with axi_clk %s: %0d accepted before the fall, %0d at edge 1, %0d at edge 2, %0d later, %0d after the release",
                     level, accept_outcomes[high][0], accept_outcomes[high][1], accept_outcomes[high][2],
                     accept_outcomes[high][3], accept_outcomes[high][4]));
      if (accept_outcomes[high][0] == 0 || accept_outcomes[high][1] == 0 || accept_outcomes[high][2] == 0 ||
          accept_outcomes[high][4] == 0) begin
        fail($sformatf("the sweep with axi_clk %s missed an accept before the fall, at edge 1, at edge 2 or after the release",
                       level));
      end
    end
    require_judged("rst_n alone with axi_clk high", first_accepts_core[1]);
    require_judged("rst_n alone with axi_clk low", first_accepts_core[0]);
  endtask

  function automatic logic [31:0] search_cfg_stored(input logic [31:0] written);
    logic [3:0] slots;
    logic [4:0] bin_total;
    slots = written[3:0];
    bin_total = written[12:8];
    slots = (slots == 0) ? 4'd1 : (slots > 12) ? 4'd12 : slots;
    bin_total = (bin_total == 0) ? 5'd1 : bin_total;
    return {19'h0, bin_total, 4'h0, slots};
  endfunction

  function automatic logic [31:0] solve_cfg_stored(input logic [31:0] written);
    logic [2:0] candidates;
    logic [7:0] iterations;
    candidates = (written[18:16] == 3'd7) ? 3'd6 : written[18:16];
    iterations = (written[31:24] == 8'd0) ? 8'd1 : written[31:24];
    return {iterations, 5'h0, candidates, 4'h0, written[11:0]};
  endfunction

  // A W1C clear of TRIGGER_ERROR swept across the event, one clk cycle at a time.
  task automatic sweep_clear_against_event();
    logic [31:0] status;
    int          rises;
    int          set_count;
    int          cleared_count;
    bit          seen_set;

    write_register(ADDR_CTRL, TRIGGER_ENABLE);
    fe_rst_n = 1'b0;
    clk_ticks(20);
    check_register("STATUS in fe_rst_n", ADDR_STATUS, 32'h0);
    write_register(ADDR_IRQ_ENABLE, TRIGGER_ERROR);
    delay_limit = 0;
    set_count = 0;
    cleared_count = 0;
    seen_set = 0;
    for (int offset = 0; offset < 40; offset++) begin
      clear_events(ALL_EVENTS);
      check_register("IRQ_STATUS before a sweep step", ADDR_IRQ_STATUS, 32'h0);
      clk_ticks(4);
      axi_tick();
      rises = irq_rises;
      fork
        clear_events(TRIGGER_ERROR);
        begin
          clk_ticks(offset);
          trigger = 1'b1;
          clk_ticks(3);
          trigger = 1'b0;
        end
      join
      clk_ticks(12);
      read_register(ADDR_IRQ_STATUS, status);
      if (irq_rises == rises) begin
        fail($sformatf("TRIGGER_ERROR at offset %0d never reached irq", offset));
      end
      if (status[5]) begin
        set_count++;
        seen_set = 1;
      end else begin
        cleared_count++;
        if (seen_set) begin
          fail($sformatf("TRIGGER_ERROR at offset %0d was cleared by an earlier write", offset));
        end
      end
    end
    if (set_count == 0 || cleared_count == 0) begin
      fail($sformatf("the sweep did not cross the clear (%0d kept, %0d cleared)", set_count, cleared_count));
    end
    note($sformatf("clear sweep: %0d offsets cleared, %0d kept", cleared_count, set_count));
    clear_events(ALL_EVENTS);
    #(RESET_HOLD_NS);
    fe_rst_n = 1'b1;
    clk_ticks(20);
    delay_limit = 3;
  endtask

  // Ready held high, as a master may: every accepted address must give exactly one response handshake.
  task automatic check_ready_held_high();
    logic [11:0] targets [4];
    logic [31:0] masks [4];
    logic [31:0] shadow [4];
    logic [31:0] value;
    logic [31:0] data;
    int          target;
    int          other;
    int          addresses;
    int          responses;
    int          transfers;

    targets = '{ADDR_DOPPLER_START, ADDR_DOPPLER_STEP, ADDR_PRN_LIST0, ADDR_TABLE_INDEX};
    masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h1F1F_1F1F, 32'h0000_003F};
    ready_always = 1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    addresses = write_address_count + read_address_count;
    responses = write_response_count + read_response_count;
    foreach (targets[index]) begin
      shadow[index] = random_word();
      write_register(targets[index], shadow[index]);
      shadow[index] &= masks[index];
    end

    // Random mix, with stretches of zero valid delay
    for (int step = 0; step < 48; step++) begin
      delay_limit = (step % 12 < 6) ? 0 : 3;
      target = random_below(4);
      other = (target + 1 + random_below(3)) % 4;
      value = random_word();
      case (random_below(6))
        0, 1: begin
          write_register(targets[target], value);
          shadow[target] = value & masks[target];
        end
        2: check_register("read with ready held high", targets[target], shadow[target]);
        3: begin
          fork
            write_register(targets[target], value);
            check_register("read beside a write with ready held high", targets[other], shadow[other]);
          join
          shadow[target] = value & masks[target];
        end
        4: begin
          write_expect(12'h050, value, 4'hF, SLVERR);
          read_expect(12'h0E0, data, SLVERR);
          expect_equal("unmapped read with ready held high", data, 32'h0);
        end
        default: check_register("ID with ready held high", ADDR_ID, ID_VALUE);
      endcase
    end
    foreach (targets[index]) begin
      check_register("register after the ready-high traffic", targets[index], shadow[index]);
    end

    clk_ticks(8);
    transfers = write_address_count + read_address_count - addresses;
    if (write_response_count + read_response_count - responses != transfers) begin
      fail($sformatf("%0d response handshakes for %0d accepted addresses with ready held high",
                     write_response_count + read_response_count - responses, transfers));
    end
    note($sformatf("%0d transfers with ready held high", transfers));
    ready_always = 0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    delay_limit = 3;
  endtask

  task automatic run_registers_race();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected_timestamp;
    logic [31:0] other_timestamp;
    logic [31:0] bins_done;
    logic [31:0] status;
    logic [63:0] entry_value [4];
    logic [63:0] predicted;
    logic [11:0] unmapped [10];
    int          done_cycle;

    watchdog_cycles = 300000;
    delay_limit = 3;
    power_on();
    check_reset_values("after power-on", FE_ACTIVE);

    // Read and write of every field
    for (int round = 0; round < 6; round++) begin
      value = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : random_word();
      write_register(ADDR_CTRL, value);
      check_register("CTRL", ADDR_CTRL, value & 32'h17);
      write_register(ADDR_IRQ_ENABLE, value);
      check_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, value & ALL_EVENTS);
      write_register(ADDR_SEARCH_CFG, value);
      check_register("SEARCH_CFG", ADDR_SEARCH_CFG, search_cfg_stored(value));
      write_register(ADDR_DOPPLER_START, value);
      check_register("DOPPLER_START", ADDR_DOPPLER_START, value);
      write_register(ADDR_DOPPLER_STEP, ~value);
      check_register("DOPPLER_STEP", ADDR_DOPPLER_STEP, ~value);
      write_register(ADDR_PRN_LIST0, value);
      write_register(ADDR_PRN_LIST1, ~value);
      write_register(ADDR_PRN_LIST2, {value[15:0], value[31:16]});
      check_register("PRN_LIST0", ADDR_PRN_LIST0, value & 32'h1F1F_1F1F);
      check_register("PRN_LIST1", ADDR_PRN_LIST1, ~value & 32'h1F1F_1F1F);
      check_register("PRN_LIST2", ADDR_PRN_LIST2, {value[15:0], value[31:16]} & 32'h1F1F_1F1F);
      write_register(ADDR_SOLVE_CFG, value);
      check_register("SOLVE_CFG", ADDR_SOLVE_CFG, solve_cfg_stored(value));
      write_register(ADDR_TABLE_INDEX, value);
      check_register("TABLE_INDEX", ADDR_TABLE_INDEX, value & 32'h3F);
    end
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // Clamping at the edges
    for (int slots = 0; slots < 16; slots++) begin
      write_register(ADDR_SEARCH_CFG, slots);
      check_register("SEARCH_CFG clamp", ADDR_SEARCH_CFG, search_cfg_stored(slots));
    end
    for (int candidates = 0; candidates < 8; candidates++) begin
      write_register(ADDR_SOLVE_CFG, candidates << 16);
      check_register("SOLVE_CFG clamp", ADDR_SOLVE_CFG, solve_cfg_stored(candidates << 16));
    end

    // Read-only registers ignore writes
    check_register("REVISION", ADDR_REVISION, {24'h0, metal_revision});
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_REVISION, ~{24'h0, metal_revision});
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_TIMESTAMP, 32'hFFFF_FFFF);
    write_register(ADDR_CAPTURE_INFO, 32'hFFFF_FFFF);
    write_register(ADDR_SEARCH_CYCLES, 32'hFFFF_FFFF);
    write_register(ADDR_BINS_DONE, 32'hFFFF_FFFF);
    write_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF);
    write_register(ADDR_SOLUTION_X, 32'hFFFF_FFFF);
    write_register(ADDR_SOLUTION_COST, 32'hFFFF_FFFF);
    write_register(ADDR_SOLUTION_CAND, 32'hFFFF_FFFF);
    check_register("ID after a write", ADDR_ID, ID_VALUE);
    check_register("STATUS after a write", ADDR_STATUS, FE_ACTIVE);
    check_register("TIMESTAMP after a write", ADDR_TIMESTAMP, 32'h0);
    check_register("CAPTURE_INFO after a write", ADDR_CAPTURE_INFO, 32'h0);
    check_register("SEARCH_CYCLES after a write", ADDR_SEARCH_CYCLES, 32'h0);
    check_register("BINS_DONE after a write", ADDR_BINS_DONE, 32'h0);
    check_register("SOLVE_CYCLES after a write", ADDR_SOLVE_CYCLES, 32'h0);
    check_register("SOLUTION_X after a write", ADDR_SOLUTION_X, 32'h0);
    check_register("SOLUTION_COST after a write", ADDR_SOLUTION_COST, 32'h0);
    check_register("SOLUTION_CANDIDATE after a write", ADDR_SOLUTION_CAND, 32'h0);
    check_register("COMMAND reads 0", ADDR_COMMAND, 32'h0);
    check_register("REVISION after a write", ADDR_REVISION, {24'h0, metal_revision});

    // Low address bits and byte strobes
    check_register("ID at byte offset 1", 12'h001, ID_VALUE);
    check_register("ID at byte offset 3", 12'h003, ID_VALUE);
    write_register(12'h026, 32'hAABB_CCDD);
    check_register("DOPPLER_START written at byte offset 2", ADDR_DOPPLER_START, 32'hAABB_CCDD);
    write_expect(ADDR_DOPPLER_START, 32'h1122_3344, 4'b0101, OKAY);
    check_register("DOPPLER_START after strobes 0101", ADDR_DOPPLER_START, 32'hAA22_CC44);
    write_expect(ADDR_DOPPLER_START, 32'h5566_7788, 4'b1000, OKAY);
    check_register("DOPPLER_START after strobes 1000", ADDR_DOPPLER_START, 32'h5522_CC44);
    write_expect(ADDR_DOPPLER_START, 32'h0, 4'b0000, OKAY);
    check_register("DOPPLER_START after strobes 0000", ADDR_DOPPLER_START, 32'h5522_CC44);
    write_register(ADDR_SOLVE_CFG, 32'h0503_0A5A);
    write_expect(ADDR_SOLVE_CFG, 32'h0007_FFFF, 4'b0100, OKAY);
    check_register("SOLVE_CFG clamp through one byte", ADDR_SOLVE_CFG, 32'h0506_0A5A);
    write_register(ADDR_SEARCH_CFG, 32'h0000_0305);
    write_expect(ADDR_SEARCH_CFG, 32'h0000_0000, 4'b0001, OKAY);
    check_register("SEARCH_CFG clamp through one byte", ADDR_SEARCH_CFG, 32'h0000_0301);

    // Unmapped addresses
    unmapped = '{12'h054, 12'h03C, 12'h050, 12'h07C, 12'h08C, 12'h0BC, 12'h0DC, 12'h0E0, 12'h400, 12'hFFC};
    foreach (unmapped[index]) begin
      write_expect(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_expect(unmapped[index], data, SLVERR);
      expect_equal($sformatf("read of unmapped 0x%03h", unmapped[index]), data, 32'h0);
    end
    check_register("DOPPLER_START after unmapped writes", ADDR_DOPPLER_START, 32'h5522_CC44);
    check_register("SEARCH_CFG after unmapped writes", ADDR_SEARCH_CFG, 32'h0000_0301);
    check_register("IRQ_STATUS after unmapped writes", ADDR_IRQ_STATUS, 32'h0);

    // A write and a read waiting in the same cycle
    delay_limit = 0;
    for (int round = 0; round < 4; round++) begin
      value = random_word();
      fork
        write_register(ADDR_DOPPLER_STEP, value);
        read_register(ADDR_DOPPLER_STEP, data);
      join
      expect_equal("read waiting beside a write of the same register", data, value);
    end
    for (int round = 0; round < 4; round++) begin
      value = random_word();
      fork
        begin
          write_register(ADDR_DOPPLER_STEP, value);
          write_register(ADDR_DOPPLER_STEP, ~value);
        end
        read_register(ADDR_DOPPLER_STEP, data);
      join
      expect_equal("read waiting beside a write, with a second write behind it", data, value);
      check_register("DOPPLER_STEP after the second write", ADDR_DOPPLER_STEP, ~value);
    end

    // Back-to-back writes and window accesses
    for (int index = 0; index < 4; index++) begin
      entry_value[index] = {random_word(), random_word()};
    end
    write_register(ADDR_DOPPLER_START, 32'h1357_9BDF);
    write_register(ADDR_DOPPLER_STEP, 32'h2468_ACE0);
    write_register(ADDR_PRN_LIST0, 32'h0102_0304);
    write_register(ADDR_PRN_LIST1, 32'h0506_0708);
    write_register(ADDR_TABLE_INDEX, 48);
    for (int index = 0; index < 4; index++) begin
      write_register(ADDR_TABLE_DATA_LO, entry_value[index][31:0]);
      write_register(ADDR_TABLE_DATA_HI, entry_value[index][63:32]);
    end
    check_register("TABLE_INDEX after four back-to-back entries", ADDR_TABLE_INDEX, 52);
    check_register("DOPPLER_START back to back", ADDR_DOPPLER_START, 32'h1357_9BDF);
    check_register("DOPPLER_STEP back to back", ADDR_DOPPLER_STEP, 32'h2468_ACE0);
    check_register("PRN_LIST0 back to back", ADDR_PRN_LIST0, 32'h0102_0304);
    check_register("PRN_LIST1 back to back", ADDR_PRN_LIST1, 32'h0506_0708);
    write_register(ADDR_TABLE_INDEX, 48);
    for (int index = 0; index < 4; index++) begin
      check_register("table low half back to back", ADDR_TABLE_DATA_LO, entry_value[index][31:0]);
      check_register("table high half back to back", ADDR_TABLE_DATA_HI, entry_value[index][63:32]);
    end
    check_register("TABLE_INDEX after four back-to-back reads", ADDR_TABLE_INDEX, 52);
    write_register(ADDR_TABLE_INDEX, 63);
    write_register(ADDR_TABLE_DATA_LO, 32'h0);
    write_register(ADDR_TABLE_DATA_HI, 32'h0);
    check_register("TABLE_INDEX wraps after a write", ADDR_TABLE_INDEX, 0);
    write_register(ADDR_TABLE_INDEX, 63);
    read_register(ADDR_TABLE_DATA_HI, data);
    check_register("TABLE_INDEX wraps after a read", ADDR_TABLE_INDEX, 0);
    check_entry("entry 63", 63, 64'h0);
    delay_limit = 3;
    check_ready_held_high();

    // Commands that are refused, and a trigger while TRIGGER_ENABLE is clear
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_COMMAND, START_SEARCH | START_SOLVE);
    check_register("IRQ_STATUS after both starts", ADDR_IRQ_STATUS, COMMAND_ERROR);
    check_register("STATUS after both starts", ADDR_STATUS, FE_ACTIVE);
    write_expect(ADDR_IRQ_STATUS, COMMAND_ERROR, 4'b0000, OKAY);
    check_register("IRQ_STATUS after a clear without strobes", ADDR_IRQ_STATUS, COMMAND_ERROR);
    write_register(ADDR_IRQ_ENABLE, SEARCH_DONE);
    check_irq_follows("with COMMAND_ERROR masked", 1'b0);
    write_register(ADDR_IRQ_ENABLE, COMMAND_ERROR);
    check_irq_follows("with COMMAND_ERROR enabled", 1'b1);
    clear_events(32'hFFFF_FFFF);
    check_register("IRQ_STATUS after a full clear", ADDR_IRQ_STATUS, 32'h0);
    check_irq_follows("after a full clear", 1'b0);
    write_expect(ADDR_COMMAND, START_SEARCH, 4'b0000, OKAY);
    write_register(ADDR_COMMAND, 32'h0);
    check_register("STATUS after commands without a start", ADDR_STATUS, FE_ACTIVE);
    check_register("IRQ_STATUS after commands without a start", ADDR_IRQ_STATUS, 32'h0);
    pulse_trigger(other_timestamp);
    clk_ticks(100);
    check_register("IRQ_STATUS after a disabled trigger", ADDR_IRQ_STATUS, 32'h0);
    check_register("STATUS after a disabled trigger", ADDR_STATUS, FE_ACTIVE);
    check_register("TIMESTAMP after a disabled trigger", ADDR_TIMESTAMP, 32'h0);

    // Busy in a capture
    write_register(ADDR_CTRL, TRIGGER_ENABLE);
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    fe_mode = FE_IDLE;
    fe_from_file = 0;
    fe_next_sample = 0;
    fe_sample_limit = SAMPLE_CAPACITY * 8;
    pulse_trigger(expected_timestamp);
    fe_ticks(START_GAP_FE_CYCLES);
    fe_mode = FE_EVERY_CYCLE;
    check_register("STATUS in a capture", ADDR_STATUS, CAPTURE_BUSY | FE_ACTIVE);
    write_register(ADDR_COMMAND, START_SEARCH);
    write_register(ADDR_COMMAND, START_SOLVE);
    pulse_trigger(other_timestamp);
    check_register("IRQ_STATUS after refusals in a capture", ADDR_IRQ_STATUS, COMMAND_ERROR | TRIGGER_ERROR);
    check_register("STATUS after refusals in a capture", ADDR_STATUS, CAPTURE_BUSY | FE_ACTIVE);
    wait_for_idle("the capture", 60000);
    fe_mode = FE_IDLE;
    check_register("IRQ_STATUS after the capture", ADDR_IRQ_STATUS, CAPTURE_DONE | COMMAND_ERROR | TRIGGER_ERROR);
    check_register("TIMESTAMP after refusals", ADDR_TIMESTAMP, expected_timestamp);
    check_register("CAPTURE_INFO after refusals", ADDR_CAPTURE_INFO, 32'h0);
    clear_events(ALL_EVENTS);

    // Busy in a search, with status reads and window accesses throughout
    predicted = {random_word(), random_word()};
    write_entry(1, predicted);
    write_register(ADDR_SEARCH_CFG, 32'h0000_0101);
    write_register(ADDR_CTRL, TRIGGER_ENABLE);
    write_register(ADDR_COMMAND, START_SEARCH);
    check_register("STATUS in a search", ADDR_STATUS, SEARCH_BUSY | FE_ACTIVE);
    write_register(ADDR_COMMAND, START_SEARCH);
    write_register(ADDR_COMMAND, START_SOLVE);
    pulse_trigger(other_timestamp);
    check_register("IRQ_STATUS after refusals in a search", ADDR_IRQ_STATUS, COMMAND_ERROR | TRIGGER_ERROR);
    bins_done = 0;
    do begin
      read_register(ADDR_BINS_DONE, data);
      if (data < bins_done || data > 1) begin
        fail($sformatf("BINS_DONE reads %0d after %0d in a one-bin search", data, bins_done));
      end
      bins_done = data;
      read_register(ADDR_IRQ_STATUS, data);
      read_register(ADDR_CAPTURE_INFO, data);
      read_register(ADDR_TIMESTAMP, data);
      read_register(ADDR_SEARCH_CYCLES, data);
      read_register(ADDR_SOLVE_CYCLES, data);
      write_register(ADDR_TABLE_INDEX, 48);
      check_register("table low half in a search", ADDR_TABLE_DATA_LO, entry_value[0][31:0]);
      check_register("table high half in a search", ADDR_TABLE_DATA_HI, entry_value[0][63:32]);
      read_register(ADDR_STATUS, status);
    end while (status[1] && cycle_count < watchdog_cycles);
    check_register("IRQ_STATUS after the search", ADDR_IRQ_STATUS,
                   BIN_DONE | SEARCH_DONE | COMMAND_ERROR | TRIGGER_ERROR);
    check_register("BINS_DONE after the search", ADDR_BINS_DONE, 1);
    check_register("TIMESTAMP after a search", ADDR_TIMESTAMP, expected_timestamp);
    write_register(ADDR_TABLE_INDEX, 1);
    check_register("PREDICTED kept by the search", ADDR_TABLE_DATA_LO, predicted[31:0]);
    clear_events(ALL_EVENTS);

    // Busy in a solve
    for (int index = 0; index < 8; index++) begin
      write_entry(index, {random_word(), random_word()});
    end
    write_register(ADDR_SOLVE_CFG, 32'h0402_0003);
    write_register(ADDR_COMMAND, START_SOLVE);
    read_register(ADDR_STATUS, status);
    if (status !== (SOLVE_BUSY | FE_ACTIVE)) begin
      fail($sformatf("STATUS reads 0x%08h right after START_SOLVE, so no command could meet the solve", status));
    end
    write_register(ADDR_COMMAND, START_SEARCH);
    write_register(ADDR_COMMAND, START_SOLVE);
    pulse_trigger(other_timestamp);
    wait_for_idle("the solve", 200000);
    check_register("IRQ_STATUS after refusals in a solve", ADDR_IRQ_STATUS,
                   SOLVE_DONE | COMMAND_ERROR | TRIGGER_ERROR);
    check_register("TIMESTAMP after a solve", ADDR_TIMESTAMP, expected_timestamp);
    clear_events(ALL_EVENTS);

    sweep_clear_against_event();
    check_register("IRQ_STATUS at the end", ADDR_IRQ_STATUS, 32'h0);
    check_irq_follows("at the end", 1'b0);
  endtask

  // All 32 PRNs, twelve slots at a time, each present in a capture that the bench builds, then a solve
  // over twelve slots and 64 candidates.
  task automatic run_prn_sweep();
    logic [31:0] predicted [12];
    logic [31:0] prn_list [3];
    logic [9:0]  first_chips;
    int          first_prn;
    int          count;
    int          base;
    int          bin_cycles;

    watchdog_cycles = 1000000;
    power_on();
    for (int prn = 1; prn <= 4; prn++) begin
      synthetic_code[0] = ca_code(prn);
      for (int chip = 0; chip < 10; chip++) begin
        first_chips[9 - chip] = synthetic_code[0][chip];
      end
      if (first_chips !== CA_CODE_START[prn - 1]) begin
        fail($sformatf("the bench's own C/A code of PRN %0d starts with octal %o, not %o", prn, first_chips,
                       CA_CODE_START[prn - 1]));
      end
    end
    write_register(ADDR_CTRL, TRIGGER_ENABLE);
    write_register(ADDR_DOPPLER_START, 32'h0);
    write_register(ADDR_DOPPLER_STEP, random_word());
    first_prn = 1;
    while (first_prn <= 32) begin
      count = (33 - first_prn < 12) ? 33 - first_prn : 12;
      base = random_below(1024);
      prn_list = '{32'h0, 32'h0, 32'h0};
      for (int slot = 0; slot < count; slot++) begin
        synthetic_code[slot] = ca_code(first_prn + slot);
        synthetic_delay[slot] = (base + 85 * slot + random_below(24)) % 1024;
        prn_list[slot / 4][8 * (slot % 4) +: 8] = 8'(first_prn + slot - 1);
        predicted[slot] = random_word();
        write_entry(4 * slot, random_geometry());
        write_entry(4 * slot + 1, {random_word(), predicted[slot]});
      end
      write_register(ADDR_PRN_LIST0, prn_list[0]);
      write_register(ADDR_PRN_LIST1, prn_list[1]);
      write_register(ADDR_PRN_LIST2, prn_list[2]);
      write_register(ADDR_SEARCH_CFG, 32'h0100 | count);
      synthesize_capture(count);
      run_capture(1, 1);
      run_search(count, 1, 1, bin_cycles);
      for (int slot = 0; slot < count; slot++) begin
        check_slot_result(slot, 1, predicted[slot], synthetic_delay[slot]);
      end
      note($sformatf("PRN %0d to %0d found at their delays", first_prn, first_prn + count - 1));
      first_prn += count;
    end

    write_register(ADDR_SOLVE_CFG, 32'h0207_0FFF);
    check_register("SOLVE_CFG with CANDIDATE_LOG2 written as 7", ADDR_SOLVE_CFG, 32'h0206_0FFF);
    run_solve(400000);
    check_solution("solve of twelve searched slots and 64 candidates");
  endtask

  // WINDOW ACCESS DURING A SOLVE
  // A TABLE_DATA_HI write and a TABLE_DATA_LO read in a solve are refused as fast as an unmapped address,
  // with no effect. A TABLE_DATA_LO write and a TABLE_DATA_HI read are served as before.
  function automatic void check_response_edges(input string what, input int edges, input int limit);
    if (edges > limit) begin
      fail($sformatf("%s answered after %0d axi_clk cycles, an unmapped address after %0d", what, edges, limit));
    end
  endfunction

  task automatic run_window_during_solve();
    logic [63:0] original [64];
    logic [63:0] entry;
    logic [63:0] expected;
    logic [31:0] held_high;
    logic [31:0] held_low;
    logic [31:0] late_low;
    logic [31:0] data;
    int          unmapped_write_edges;
    int          unmapped_read_edges;
    int          write_edges;
    int          read_edges;
    int          start_issue;
    int          start_response;
    int          done_cycle;

    watchdog_cycles = 200000;
    power_on();
    delay_limit = 0;

    // Unmapped address for the time limit
    write_expect(12'h054, random_word(), 4'hF, SLVERR);
    unmapped_write_edges = write_response_edge - write_issue_edge;
    read_expect(12'h054, data, SLVERR);
    unmapped_read_edges = read_response_edge - read_issue_edge;
    expect_equal("read of unmapped 0x054", data, 32'h0);
    note($sformatf("unmapped write answered after %0d axi_clk cycles, read after %0d", unmapped_write_edges,
                   unmapped_read_edges));

    // Table and both holding registers
    run_script("solver_only", "setup");
    for (int index = 48; index < 64; index++) begin
      write_entry(index, {random_word(), random_word()});
    end
    held_high = random_word();
    held_low = random_word();
    write_entry(WINDOW_ENTRY - 1, {held_high, random_word()});
    for (int index = 0; index < 64; index++) begin
      read_entry(index, original[index]);
    end
    write_register(ADDR_TABLE_INDEX, WINDOW_ENTRY + 1);
    read_register(ADDR_TABLE_DATA_LO, data);
    write_register(ADDR_TABLE_INDEX, WINDOW_ENTRY);
    write_register(ADDR_TABLE_DATA_LO, held_low);

    start_solve(start_issue, start_response);
    write_register(ADDR_IRQ_ENABLE, COMMAND_ERROR);
    check_register("STATUS after START_SOLVE", ADDR_STATUS, SOLVE_BUSY | FE_ACTIVE);
    irq_hold_value = 1'b0;
    irq_hold_check = 1;

    // Refused accesses
    write_expect(ADDR_TABLE_DATA_HI, ~held_high, 4'hF, SLVERR);
    write_edges = write_response_edge - write_issue_edge;
    check_response_edges("TABLE_DATA_HI write in a solve", write_edges, unmapped_write_edges);
    check_register("STATUS after a TABLE_DATA_HI write in a solve", ADDR_STATUS, SOLVE_BUSY | FE_ACTIVE);
    read_expect(ADDR_TABLE_DATA_LO, data, SLVERR);
    read_edges = read_response_edge - read_issue_edge;
    check_response_edges("TABLE_DATA_LO read in a solve", read_edges, unmapped_read_edges);
    expect_equal("TABLE_DATA_LO read in a solve", data, 32'h0);
    check_register("STATUS after a TABLE_DATA_LO read in a solve", ADDR_STATUS, SOLVE_BUSY | FE_ACTIVE);
    check_register("TABLE_INDEX after refused window accesses", ADDR_TABLE_INDEX, WINDOW_ENTRY);
    note($sformatf("TABLE_DATA_HI write answered after %0d axi_clk cycles, TABLE_DATA_LO read after %0d",
                   write_edges, read_edges));

    // Accesses that keep their behaviour
    check_register("TABLE_DATA_HI read in a solve", ADDR_TABLE_DATA_HI, original[WINDOW_ENTRY + 1][63:32]);
    check_register("TABLE_INDEX after a TABLE_DATA_HI read in a solve", ADDR_TABLE_INDEX, WINDOW_ENTRY + 1);
    write_register(ADDR_TABLE_INDEX, WINDOW_ENTRY);
    late_low = random_word();
    write_expect(ADDR_TABLE_DATA_LO, late_low, 4'b0011, OKAY);
    held_low[15:0] = late_low[15:0];
    check_register("IRQ_STATUS after window accesses in a solve", ADDR_IRQ_STATUS, 32'h0);
    check_register("STATUS after window accesses in a solve", ADDR_STATUS, SOLVE_BUSY | FE_ACTIVE);
    irq_hold_check = 0;

    write_register(ADDR_IRQ_ENABLE, COMMAND_ERROR | SOLVE_DONE);
    wait_for_irq("the end of the solve", 200000, done_cycle);
    finish_solve(start_issue, start_response, done_cycle);
    run_script("solver_only", "after_solve");

    // Table unchanged, then a commit of the holding register as it stands
    check_register("TABLE_INDEX after the solve", ADDR_TABLE_INDEX, WINDOW_ENTRY);
    for (int index = 0; index < 64; index++) begin
      read_entry(index, entry);
      if (entry !== original[index]) begin
        fail($sformatf("table entry %0d is 0x%016h after window accesses in a solve, was 0x%016h", index, entry,
                       original[index]));
      end
    end
    write_register(ADDR_TABLE_INDEX, WINDOW_ENTRY);
    write_expect(ADDR_TABLE_DATA_HI, random_word(), 4'b0000, OKAY);
    check_register("TABLE_INDEX after a commit", ADDR_TABLE_INDEX, WINDOW_ENTRY + 1);
    expected = {held_high, held_low};
    check_entry("write holding register after a solve", WINDOW_ENTRY, expected);
    check_solution("the bench's own solve with window accesses");
    note("window accesses during a solve done");
  endtask

  // SOLVE LENGTH
  // Core cycles of a solve by the solver's schedule, with n slots: 23 per slot for the fit, n + 39 per
  // column for the norms, then for each candidate n for the residuals, five columns a sweep, and the cost.
  // A column takes 2n + 9 cycles, but at least n + 15, since a slot's gradient waits for its update. A
  // best candidate that is not the last one runs once more, without the cost.
  function automatic int solve_length(input int slots, input int candidates, input int iterations, input bit rerun);
    int stall;
    int column;
    stall = (slots < 6) ? 6 - slots : 0;
    column = 2 * slots + 9 + stall;
    return 28 * slots + 197 + candidates * (2 * slots + 8 + 5 * iterations * column)
           + (rerun ? slots + 8 + 5 * iterations * column - stall : 0);
  endfunction

  task automatic measure_solve(input logic [11:0] mask, input int candidate_log2, input int iterations);
    logic [31:0] cycles;
    logic [31:0] candidate;
    int          slots;
    int          expected;
    real         milliseconds;

    slots = $countones(mask);
    for (int slot = 0; slot < 12; slot++) begin
      write_entry(4 * slot, random_geometry());
      write_entry(4 * slot + 1, {random_word(), random_word()});
      write_entry(4 * slot + 2, {random_word(), random_word()});
      write_entry(4 * slot + 3, {random_word(), random_word()});
    end
    write_register(ADDR_SOLVE_CFG, {8'(iterations), 5'h0, 3'(candidate_log2), 4'h0, mask});
    run_solve(4 * solve_length(slots, 1 << candidate_log2, iterations, 1) + 1000);
    read_register(ADDR_SOLVE_CYCLES, cycles);
    read_register(ADDR_SOLUTION_CAND, candidate);
    expected = solve_length(slots, 1 << candidate_log2, iterations, candidate != (1 << candidate_log2) - 1);
    milliseconds = real'(cycles) * clk_period_ns / 1.0e6;
    note($sformatf("%0d slots, %0d candidates, %0d sweeps: SOLVE_CYCLES %0d, best candidate %0d, schedule %0d, %0.3f ms",
                   slots, 1 << candidate_log2, iterations, cycles, candidate, expected, milliseconds));
    if (int'(cycles) != expected) begin
      fail($sformatf("SOLVE_CYCLES is %0d, the schedule gives %0d", cycles, expected));
    end
    check_solution($sformatf("solve of %0d slots, %0d candidates and %0d sweeps", slots, 1 << candidate_log2,
                             iterations));
  endtask

  // The largest settings take about 2.7 million cycles, so this run is kept out of the regular list.
  task automatic run_solve_length();
    watchdog_cycles = 3200000;
    delay_limit = 0;
    power_on();
    measure_solve(12'h001, 0, 1);
    measure_solve(12'h013, 2, 5);
    measure_solve(12'hFFF, 3, 16);
    measure_solve(12'hFFF, 6, 255);
  endtask

  // MAIN
  initial begin
    int seed;
    int revision;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    fe_rst_n = 1'b0;
    trigger = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    revision = 0;
    void'($value$plusargs("metal_revision=%d", revision));
    if (revision < 0 || revision > 255) begin
      fail($sformatf("+metal_revision=%0d is out of the 8-bit field", revision));
    end
    metal_revision = 8'(revision);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    timestamp_base = random_word();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end

    case (test_name)
      "workload":        run_workload();
      "fullscale8":      run_single_case("fullscale8", 600000);
      "product":         run_product();
      "solver_only":     run_solver_only();
      "reset_core":      run_reset_core();
      "reset_axi":       run_reset_axi();
      "reset_fe":        run_reset_fe();
      "reset_link":      run_reset_link();
      "registers_race":  run_registers_race();
      "prn_sweep":       run_prn_sweep();
      "window_during_solve": run_window_during_solve();
      "solve_length":    run_solve_length();
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
      end
    endcase

    clk_ticks(20);
    require_judged("rst_n and axi_aresetn together", first_accepts_together);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
