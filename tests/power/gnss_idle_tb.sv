`timescale 1ns / 1ps

module gnss_idle_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h014;

  localparam logic [31:0] ID_VALUE         = 32'h474E_5353;
  localparam logic [31:0] FE_ACTIVE        = 32'h8;
  localparam logic [31:0] CAPTURE_DONE     = 32'h01;
  localparam logic [31:0] CAPTURE_ABORT    = 32'h02;
  localparam logic [1:0]  OKAY             = 2'b00;

  // SETUP AND LIMITS
  // The workload's own setup script configures the engine, and the workload enables these interrupts just
  // before its trigger.
  localparam string SETUP_SCRIPT       = "tests/cases/workload/setup.hex";
  localparam logic [31:0] IDLE_IRQ_ENABLE = CAPTURE_DONE | CAPTURE_ABORT;
  localparam int    SCRIPT_LINES       = 256;
  localparam logic [47:0] SCRIPT_UNUSED = 48'hEEEE_EEEE_EEEE;
  localparam real   FE_PERIOD_NS       = 61.035;
  localparam real   FE_PHASE_NS        = 3.3;
  localparam real   FE_DRIVE_NS        = 5.0;
  localparam real   RESET_HOLD_NS      = 400.0;
  localparam int    AXI_WAIT_LIMIT     = 2000;
  localparam int    FE_VALID_EVERY     = 4;     // 4.096 Msps on a 16.384 MHz clock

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
  real         drive_ns = 1.0;          // inputs change this long after a rising edge
  real         sample_lead_ns = 0.5;    // outputs are read this long before the next rising edge
  real         idle_start_ns = 20000.0; // the measured window, from +idle_start_ns and +idle_ns
  real         idle_ns = 200000.0;
  int          cycle_count = 0;
  logic [31:0] timestamp_base = 32'h0001_0000;
  int          failures = 0;
  logic [47:0] script_memory [SCRIPT_LINES];
  int          fe_cycle = 0;
  logic [31:0] fe_random = 32'h2545_F491;
  bit          in_window = 0;

  // CLOCKS, TIMER AND FRONT END
  // axi_clk toggles in the same step as the rising edge of clk, so both domains see one edge. fe_clk starts
  // off the clk grid and keeps its own period.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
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
    #(FE_PHASE_NS);
    forever begin
      #(FE_PERIOD_NS / 2.0);
      fe_clk = !fe_clk;
    end
  end

  always @(posedge clk) begin
    timestamp <= #(drive_ns) timestamp_base + cycle_count;
  end

  // Samples are random 2-bit I and Q, valid in one fe_clk cycle of four, as the front end gives them.
  always @(posedge fe_clk) begin
    fe_random ^= fe_random << 13;
    fe_random ^= fe_random >> 17;
    fe_random ^= fe_random << 5;
    fe_cycle++;
    fe_valid <= #(FE_DRIVE_NS) fe_rst_n && (fe_cycle % FE_VALID_EVERY == 0);
    {fe_i, fe_q} <= #(FE_DRIVE_NS) fe_random[3:0];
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

  function automatic void fail(input string what);
    failures++;
    $display("IDLE FAIL: %s (cycle %0d, %0t)", what, cycle_count, $time);
    $error("%s", what);
  endfunction

  // AXI4-LITE MASTER
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    axi_tick();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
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
        return;
      end
    end
    axi_bready = 1'b1;
    waited = 0;
    forever begin
      axi_sample();
      if (axi_bvalid === 1'b1) begin
        if (axi_bresp !== OKAY) begin
          fail($sformatf("write of 0x%03h got response %b", address, axi_bresp));
        end
        break;
      end
      if (++waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("write of 0x%03h got no response", address));
        break;
      end
      axi_tick();
    end
    axi_tick();
    axi_bready = 1'b0;
  endtask

  task automatic axi_check(input logic [11:0] address, input logic [31:0] expected);
    int waited;
    axi_tick();
    axi_araddr = address;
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
        if (axi_rresp !== OKAY || axi_rdata !== expected) begin
          fail($sformatf("read of 0x%03h: 0x%08h response %b, expected 0x%08h", address, axi_rdata, axi_rresp,
                         expected));
        end
        break;
      end
      if (++waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("read of 0x%03h got no response", address));
        break;
      end
      axi_tick();
    end
    axi_tick();
    axi_rready = 1'b0;
  endtask

  // The script holds writes alone, one {operation, address, data} a line, and ends with operation F.
  task automatic run_setup();
    logic [3:0] operation;
    for (int line = 0; line < SCRIPT_LINES; line++) begin
      script_memory[line] = SCRIPT_UNUSED;
    end
    $readmemh(SETUP_SCRIPT, script_memory);
    for (int line = 0; line < SCRIPT_LINES; line++) begin
      operation = script_memory[line][47:44];
      if (operation == 4'hF) begin
        return;
      end
      if (operation != 4'h1) begin
        fail($sformatf("%s line %0d is not a write", SETUP_SCRIPT, line + 1));
        return;
      end
      axi_write(script_memory[line][43:32], script_memory[line][31:0]);
    end
    fail($sformatf("%s has no end line", SETUP_SCRIPT));
  endtask

  // IDLE MONITOR
  always @(posedge clk) begin
    if (in_window && irq !== 1'b0) begin
      fail("irq is not low in the idle window");
      in_window = 0;
    end
  end

  // MAIN
  initial begin
    string text;
    if ($value$plusargs("idle_start_ns=%s", text)) begin
      idle_start_ns = text.atoreal();
    end
    if ($value$plusargs("idle_ns=%s", text)) begin
      idle_ns = text.atoreal();
    end
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    fe_rst_n = 1'b0;
    trigger = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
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
    fe_valid = 1'b0;
    fe_i = 2'b00;
    fe_q = 2'b00;

    // Power-on reset of all three domains, with every clock running
    #(RESET_HOLD_NS);
    clk_tick();
    fe_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) clk_tick();
    axi_check(ADDR_ID, ID_VALUE);

    run_setup();
    axi_write(ADDR_IRQ_ENABLE, IDLE_IRQ_ENABLE);
    axi_check(ADDR_STATUS, FE_ACTIVE);
    axi_check(ADDR_IRQ_STATUS, 32'h0);

    $display("idle: setup done at %0.1f ns", $realtime);
    if ($realtime >= idle_start_ns) begin
      fail($sformatf("the setup ran until %0.1f ns, past the idle window's start at %0.1f ns", $realtime,
                     idle_start_ns));
    end else begin
      #(idle_start_ns - $realtime);
    end
    in_window = 1;
    #(idle_ns);
    in_window = 0;
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (failures == 0) begin
      $display("IDLE PASS");
    end
    $finish;
  end

endmodule
