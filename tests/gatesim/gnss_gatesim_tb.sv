`timescale 1ns / 1ps

module gnss_gatesim_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_COMMAND       = 12'h008;
  localparam logic [11:0] ADDR_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h014;
  localparam logic [11:0] ADDR_TIMESTAMP     = 12'h018;
  localparam logic [11:0] ADDR_SEARCH_CFG    = 12'h020;
  localparam logic [11:0] ADDR_DOPPLER_STEP  = 12'h028;
  localparam logic [11:0] ADDR_REVISION      = 12'h02C;
  localparam logic [11:0] ADDR_BINS_DONE     = 12'h048;
  localparam logic [11:0] ADDR_SOLVE_CYCLES  = 12'h04C;
  localparam logic [11:0] ADDR_TABLE_INDEX   = 12'h080;
  localparam logic [11:0] ADDR_TABLE_DATA_LO = 12'h084;
  localparam logic [11:0] ADDR_TABLE_DATA_HI = 12'h088;

  localparam logic [31:0] ID_VALUE           = 32'h474E_5353;
  localparam logic [31:0] START_SEARCH       = 32'h1;
  localparam logic [31:0] START_SOLVE        = 32'h2;
  localparam logic [31:0] SOLVE_BUSY         = 32'h4;
  localparam logic [31:0] FE_ACTIVE          = 32'h8;
  localparam logic [31:0] CAPTURE_DONE       = 32'h01;
  localparam logic [31:0] CAPTURE_ABORT      = 32'h02;
  localparam logic [31:0] BIN_DONE           = 32'h04;
  localparam logic [31:0] SEARCH_DONE        = 32'h08;
  localparam logic [31:0] SOLVE_DONE         = 32'h10;
  localparam logic [1:0]  OKAY               = 2'b00;
  localparam logic [1:0]  SLVERR             = 2'b10;

  // CASE AND LIMITS
  // Slot 0 of the product case is one Doppler bin of one satellite over a 1 ms capture.
  localparam string CASE_NAME          = "product";
  localparam int    SEARCH_SLOTS       = 1;
  localparam string SOLVE_CASE         = "short_solve";
  localparam int    SAMPLES_PER_MS     = 4096;
  localparam int    SAMPLE_CAPACITY    = 2 * SAMPLES_PER_MS;
  localparam int    SCRIPT_LINES       = 64;
  localparam logic [47:0] SCRIPT_UNUSED = 48'hEEEE_EEEE_EEEE;
  localparam int    START_GAP_FE_CYCLES = 32;
  localparam real   FE_PERIOD_NS       = 61.035;
  localparam real   FE_DRIVE_NS        = 5.0;
  localparam real   RESET_HOLD_NS      = 400.0;
  localparam real   CLOCK_START_NS     = 20.0;
  localparam int    AXI_WAIT_LIMIT     = 2000;
  localparam int    CAPTURE_LIMIT      = 40000;
  localparam int    SEARCH_LIMIT       = 40000;
  localparam int    SOLVE_LIMIT        = 40000;
  localparam int    WATCHDOG_CYCLES    = 150000;

  // WINDOW DURING THE SOLVE
  // The refused write aims at slot 1's geometry entry, which the solve reads. Entries 48 and up are the host's.
  localparam logic [5:0]  TARGET_ENTRY       = 6'd4;
  localparam logic [5:0]  HOLD_ENTRY         = 6'd48;
  localparam logic [5:0]  COMMIT_ENTRY       = 6'd49;
  localparam logic [31:0] HOLD_LO            = 32'h5A0F_C3E1;
  localparam logic [31:0] HOLD_HI            = 32'h3C96_A5E7;
  localparam logic [31:0] REFUSED_HI         = 32'hC369_5A18;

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
  real         drive_ns = 3.0;         // inputs change this long after a rising edge at the pin
  real         sample_lead_ns = 0.5;   // outputs are read this long before the next rising edge
  int          cycle_count = 0;
  logic [31:0] timestamp_base = 32'h1234_5000;
  logic [7:0]  metal_revision = 8'h00;
  int          failures = 0;
  bit          monitors_on = 0;
  int          access_cycles = 0;      // clk cycles from the last transfer's valid to its response

  logic [4:0]  sample_memory [SAMPLE_CAPACITY];
  logic [47:0] script_memory [SCRIPT_LINES];
  int          samples_loaded = 0;
  int          fe_next_sample = 0;
  int          fe_sample_limit = 0;
  bit          fe_streaming = 0;

  // CLOCKS
  // Port timing is budgeted from the mean clock arrival at the registers, about 2.2 ns behind the pin at the
  // slow corner and 0.9 ns at the fast one. Inputs therefore change 3.0 ns after the pin's edge, which is
  // past the slow corner's registers and inside every input budget at the fast corner.
  // The clocks start CLOCK_START_NS into the run, with every reset low, so that the netlist has settled from its
  // time-zero state before the first edge. In revision B of release 2.0 (run r12) some D inputs were still
  // settling from time zero at 6.4 ns, past the first edge at their registers (6.7 ns), and broke setup checks
  // there during the power-on reset. After the start every check of the run is judged, those in reset too.
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period_ns = text.atoreal();
    end
    if ($value$plusargs("drive_ns=%s", text)) begin
      drive_ns = text.atoreal();
    end
    clk = 1'b0;
    axi_clk = 1'b0;
    #(CLOCK_START_NS);
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      cycle_count++;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    fe_clk = 1'b0;
    #(CLOCK_START_NS + 3.3);
    forever begin
      #(FE_PERIOD_NS / 2.0);
      fe_clk = !fe_clk;
    end
  end

  // The timer counts clk edges and changes with the other inputs.
  always @(posedge clk) begin
    timestamp <= #(drive_ns) timestamp_base + cycle_count;
  end

  task automatic clk_tick();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic axi_tick();
    @(posedge axi_clk);
    #(drive_ns);
  endtask

  // Called at a tick, so that it returns just before the next rising edge of axi_clk
  task automatic axi_sample();
    #(2.0 * clk_period_ns - sample_lead_ns - drive_ns);
  endtask

  // CHECKS
  function automatic void fail(input string what);
    failures++;
    $display("GATESIM FAIL: %s (cycle %0d, %0t)", what, cycle_count, $time);
    $error("%s", what);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected,
                                       input logic [31:0] mask = 32'hFFFF_FFFF);
    if ((got & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%08h, expected 0x%08h (mask 0x%08h)", what, got, expected, mask));
    end
  endfunction

  initial begin
    wait (cycle_count >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: the run is not done after %0d cycles", WATCHDOG_CYCLES));
    $finish;
  end

  // Every output is known and scan_out is 0 from the end of power-on reset, read where the next edge would.
  initial begin
    forever begin
      @(posedge clk);
      #(clk_period_ns - sample_lead_ns);
      if (monitors_on) begin
        if ($isunknown({axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp,
                        axi_rvalid, irq, scan_out})) begin
          fail("an output is unknown");
        end else if (scan_out !== 8'h00) begin
          fail($sformatf("scan_out is 0x%02h in functional mode", scan_out));
        end
      end
    end
  end

  // SCAN ENABLE RECORD
  // scan_en is logged at the start and at every change. The judge of the run passes over a timing-check violation
  // at a scan data input only where this record shows scan_en low.
  initial begin
    forever begin
      $display("scan_en %b at %0.3f ns", scan_en, $realtime);
      @(scan_en);
    end
  end

  // AXI4-LITE MASTER
  // One transfer at a time. A handshake is seen from values read just before the edge that completes it.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    int waited;
    int issued;
    axi_tick();
    issued = cycle_count;
    axi_awaddr = address;
    axi_awprot = 3'h0;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      axi_sample();
      address_done |= axi_awvalid && axi_awready === 1'b1;
      data_done |= axi_wvalid && axi_wready === 1'b1;
      axi_tick();
      axi_awvalid = axi_awvalid && !address_done;
      axi_wvalid = axi_wvalid && !data_done;
      if (++waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("write of 0x%03h was not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    axi_bready = 1'b1;
    waited = 0;
    forever begin
      axi_sample();
      if (axi_bvalid === 1'b1) begin
        response = axi_bresp;
        access_cycles = cycle_count - issued;
        break;
      end
      if (++waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("write of 0x%03h got no response", address));
        response = 2'bxx;
        break;
      end
      axi_tick();
    end
    axi_tick();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int issued;
    axi_tick();
    issued = cycle_count;
    axi_araddr = address;
    axi_arprot = 3'h0;
    axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      axi_sample();
      if (axi_arready === 1'b1) begin
        break;
      end
      if (++waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("read of 0x%03h was not accepted", address));
        axi_tick();
        axi_arvalid = 1'b0;
        data = 32'hxxxx_xxxx;
        response = 2'bxx;
        return;
      end
      axi_tick();
    end
    axi_tick();
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    waited = 0;
    forever begin
      axi_sample();
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        access_cycles = cycle_count - issued;
        break;
      end
      if (++waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("read of 0x%03h got no response", address));
        data = 32'hxxxx_xxxx;
        response = 2'bxx;
        break;
      end
      axi_tick();
    end
    axi_tick();
    axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("write of 0x%03h: response %b", address, response));
    end
  endtask

  task automatic check_register(input string what, input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("%s: read of 0x%03h, response %b", what, address, response));
    end
    expect_equal(what, data, expected, mask);
  endtask

  task automatic read_entry(input string what, input logic [5:0] index, output logic [63:0] entry);
    logic [1:0] response;
    write_register(ADDR_TABLE_INDEX, {26'h0, index});
    axi_read(ADDR_TABLE_DATA_LO, entry[31:0], response);
    if (response !== OKAY) begin
      fail($sformatf("%s: TABLE_DATA_LO read of entry %0d, response %b", what, index, response));
    end
    axi_read(ADDR_TABLE_DATA_HI, entry[63:32], response);
    if (response !== OKAY) begin
      fail($sformatf("%s: TABLE_DATA_HI read of entry %0d, response %b", what, index, response));
    end
  endtask

  task automatic wait_for_irq(input string what, input int limit);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      #(clk_period_ns - sample_lead_ns);
      if (irq === 1'b1) begin
        return;
      end
      if (++waited > limit) begin
        fail($sformatf("no interrupt for %s within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // CASE FILES
  // Script lines as in the RTL bench: write, read and compare, read and compare under the next line's mask.
  // Entries of slots that this run does not search are passed over, and BINS_DONE is this run's count.
  task automatic run_script(input string case_name, input string part);
    string       path;
    logic [3:0]  operation;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int          slot;
    path = {"tests/cases/", case_name, "/", part, ".hex"};
    foreach (script_memory[line]) begin
      script_memory[line] = SCRIPT_UNUSED;
    end
    $readmemh(path, script_memory);
    if (script_memory[0] === SCRIPT_UNUSED) begin
      fail($sformatf("%s is missing or empty", path));
      return;
    end
    slot = 0;
    for (int line = 0; line < SCRIPT_LINES; line++) begin
      operation = script_memory[line][47:44];
      address = script_memory[line][43:32];
      data = script_memory[line][31:0];
      mask = 32'hFFFF_FFFF;
      if (operation == 4'h3) begin
        mask = script_memory[line + 1][31:0];
      end
      if (operation == 4'h1 && address == ADDR_TABLE_INDEX) begin
        slot = int'(data) / 4;
      end
      if (address == ADDR_BINS_DONE && operation != 4'h1) begin
        data = SEARCH_SLOTS;
      end
      case (operation)
        4'h1: begin
          if (part == "setup" || slot < SEARCH_SLOTS) begin
            write_register(address, data);
          end
        end
        4'h2, 4'h3: begin
          if (slot < SEARCH_SLOTS || address == ADDR_BINS_DONE) begin
            check_register($sformatf("%s line %0d", path, line + 1), address, data, mask);
          end
          line += (operation == 4'h3);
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

  task automatic load_samples();
    string path;
    path = {"tests/cases/", CASE_NAME, "/samples.hex"};
    foreach (sample_memory[index]) begin
      sample_memory[index] = 5'h10;
    end
    $readmemh(path, sample_memory);
    samples_loaded = 0;
    while (samples_loaded < SAMPLE_CAPACITY && !sample_memory[samples_loaded][4]) begin
      samples_loaded++;
    end
    if (samples_loaded < SAMPLES_PER_MS) begin
      fail($sformatf("%s holds %0d samples, the capture needs %0d", path, samples_loaded, SAMPLES_PER_MS));
    end
  endtask

  // FRONT END
  initial begin
    fe_valid = 1'b0;
    fe_i = 2'b00;
    fe_q = 2'b00;
    forever begin
      @(posedge fe_clk);
      #(FE_DRIVE_NS);
      if (fe_streaming && fe_next_sample < fe_sample_limit) begin
        {fe_i, fe_q} = sample_memory[fe_next_sample][3:0];
        fe_valid = 1'b1;
        fe_next_sample++;
      end else begin
        fe_valid = 1'b0;
        {fe_i, fe_q} = 4'h0;
      end
    end
  end

  // RUN
  initial begin
    logic [31:0] expected_timestamp;
    logic [31:0] search_cfg;
    int          revision;
    logic [63:0] target_before;
    logic [63:0] entry;
    logic [31:0] data;
    logic [1:0]  response;
    int          write_cycles;
    int          read_cycles;
    int          solve_issued;
    int          solve_cycles;

    revision = 0;
    void'($value$plusargs("metal_revision=%d", revision));
    metal_revision = 8'(revision);
    if (revision < 0 || revision > 255) begin
      fail($sformatf("+metal_revision=%0d is out of the 8-bit field", revision));
    end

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
    timestamp = timestamp_base;
    load_samples();

    // POWER-ON RESET
    #(RESET_HOLD_NS);
    clk_tick();
    fe_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    clk_tick();
    monitors_on = 1;

    // REGISTER ACCESS
    check_register("ID", ADDR_ID, ID_VALUE);
    check_register("REVISION", ADDR_REVISION, {24'h0, metal_revision});
    write_register(ADDR_REVISION, ~{24'h0, metal_revision});
    check_register("REVISION after a write", ADDR_REVISION, {24'h0, metal_revision});
    write_register(ADDR_DOPPLER_STEP, 32'hA5C3_0F69);
    check_register("DOPPLER_STEP", ADDR_DOPPLER_STEP, 32'hA5C3_0F69);
    check_register("STATUS after reset", ADDR_STATUS, FE_ACTIVE);

    // CAPTURE
    run_script(CASE_NAME, "setup");
    write_register(ADDR_SEARCH_CFG, 32'h0000_0100 | SEARCH_SLOTS);
    check_register("CTRL of the case", ADDR_CTRL, 32'h10, 32'h17);
    write_register(ADDR_IRQ_ENABLE, CAPTURE_DONE | CAPTURE_ABORT);
    clk_tick();
    trigger = 1'b1;
    expected_timestamp = timestamp_base + cycle_count;
    repeat (3) clk_tick();
    trigger = 1'b0;
    repeat (START_GAP_FE_CYCLES) @(posedge fe_clk);
    fe_next_sample = 0;
    fe_sample_limit = samples_loaded;
    fe_streaming = 1;
    wait_for_irq("the end of the capture", CAPTURE_LIMIT);
    fe_streaming = 0;
    check_register("IRQ_STATUS after the capture", ADDR_IRQ_STATUS, CAPTURE_DONE);
    check_register("TIMESTAMP of the capture", ADDR_TIMESTAMP, expected_timestamp);
    write_register(ADDR_IRQ_STATUS, CAPTURE_DONE);
    $display("capture of 1 ms done at cycle %0d, %0d samples sent", cycle_count, fe_next_sample);

    // ONE DOPPLER BIN
    write_register(ADDR_IRQ_ENABLE, SEARCH_DONE);
    write_register(ADDR_COMMAND, START_SEARCH);
    wait_for_irq("the end of the search", SEARCH_LIMIT);
    check_register("IRQ_STATUS after the search", ADDR_IRQ_STATUS, BIN_DONE | SEARCH_DONE);
    write_register(ADDR_IRQ_STATUS, BIN_DONE | SEARCH_DONE);
    run_script(CASE_NAME, "after_search");
    $display("search of %0d bin done at cycle %0d", SEARCH_SLOTS, cycle_count);

    // SHORT SOLVE
    check_register("REVISION after the search", ADDR_REVISION, {24'h0, metal_revision});
    run_script(SOLVE_CASE, "setup");

    // The write holding register is set to a known word, and that word is committed once to the host's entry.
    write_register(ADDR_TABLE_INDEX, {26'h0, HOLD_ENTRY});
    write_register(ADDR_TABLE_DATA_LO, HOLD_LO);
    write_register(ADDR_TABLE_DATA_HI, HOLD_HI);
    read_entry("target entry before the solve", TARGET_ENTRY, target_before);
    write_register(ADDR_TABLE_INDEX, {26'h0, TARGET_ENTRY});
    write_register(ADDR_IRQ_ENABLE, SOLVE_DONE);

    // The command write and the STATUS read are the ordinary accesses that bound the refused ones.
    solve_issued = cycle_count;
    write_register(ADDR_COMMAND, START_SOLVE);
    write_cycles = access_cycles;
    $display("solve started at cycle %0d", cycle_count);
    check_register("STATUS before the window accesses", ADDR_STATUS, FE_ACTIVE | SOLVE_BUSY);
    read_cycles = access_cycles;

    // WINDOW ACCESSES DURING THE SOLVE
    axi_write(ADDR_TABLE_DATA_HI, REFUSED_HI, response);
    if (response !== SLVERR) begin
      fail($sformatf("TABLE_DATA_HI write during the solve: response %b, expected SLVERR", response));
    end
    if (access_cycles > write_cycles) begin
      fail($sformatf("TABLE_DATA_HI write during the solve: answered after %0d cycles, an ordinary write took %0d",
                     access_cycles, write_cycles));
    end
    $display("refused TABLE_DATA_HI write answered after %0d cycles (ordinary write %0d)", access_cycles,
             write_cycles);

    axi_read(ADDR_TABLE_DATA_LO, data, response);
    if (response !== SLVERR) begin
      fail($sformatf("TABLE_DATA_LO read during the solve: response %b, expected SLVERR", response));
    end
    expect_equal("TABLE_DATA_LO read during the solve", data, 32'h0);
    if (access_cycles > read_cycles) begin
      fail($sformatf("TABLE_DATA_LO read during the solve: answered after %0d cycles, an ordinary read took %0d",
                     access_cycles, read_cycles));
    end
    $display("refused TABLE_DATA_LO read answered after %0d cycles (ordinary read %0d)", access_cycles,
             read_cycles);

    check_register("STATUS after the window accesses", ADDR_STATUS, FE_ACTIVE | SOLVE_BUSY);

    // RESULT OF THE SOLVE
    wait_for_irq("the end of the solve", SOLVE_LIMIT);
    $display("solve done at cycle %0d", cycle_count);
    check_register("IRQ_STATUS after the solve", ADDR_IRQ_STATUS, SOLVE_DONE);
    write_register(ADDR_IRQ_STATUS, SOLVE_DONE);
    run_script(SOLVE_CASE, "after_solve");
    axi_read(ADDR_SOLVE_CYCLES, data, response);
    solve_cycles = int'(data);
    if (response !== OKAY || $isunknown(data) || solve_cycles == 0 || solve_cycles > cycle_count - solve_issued) begin
      fail($sformatf("SOLVE_CYCLES reads 0x%08h (response %b), the bench saw at most %0d cycles", data, response,
                     cycle_count - solve_issued));
    end

    // NO EFFECT OF THE REFUSED ACCESSES
    check_register("TABLE_INDEX after the solve", ADDR_TABLE_INDEX, {26'h0, TARGET_ENTRY});
    read_entry("target entry after the solve", TARGET_ENTRY, entry);
    if (entry !== target_before) begin
      fail($sformatf("entry %0d after the solve: 0x%016h, before it 0x%016h", TARGET_ENTRY, entry, target_before));
    end

    // A TABLE_DATA_HI write with no strobe commits the holding register as it stands.
    write_register(ADDR_TABLE_INDEX, {26'h0, COMMIT_ENTRY});
    axi_write(ADDR_TABLE_DATA_HI, REFUSED_HI, response, 4'h0);
    if (response !== OKAY) begin
      fail($sformatf("TABLE_DATA_HI write with no strobe: response %b", response));
    end
    read_entry("holding register after the solve", COMMIT_ENTRY, entry);
    if (entry !== {HOLD_HI, HOLD_LO}) begin
      fail($sformatf("write holding register after the solve: 0x%016h, expected 0x%016h", entry,
                     {HOLD_HI, HOLD_LO}));
    end
    $display("solve of %s done in %0d cycles", SOLVE_CASE, solve_cycles);

    repeat (20) clk_tick();
    $display("GATESIM simulated %0.1f ns, %0d clk cycles", $realtime, cycle_count);
    if (failures == 0) begin
      $display("GATESIM PASS");
    end else begin
      $display("GATESIM FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
