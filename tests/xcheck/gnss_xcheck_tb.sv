`timescale 1ns / 1ps

module gnss_xcheck_tb;

  localparam real         CLK_PERIOD_NS = 8.6956;
  localparam real         FE_PERIOD_NS = 61.035;
  localparam int          RESET_CYCLES = 40;
  localparam int          RUN_CYCLES = 300;
  localparam int          WAIT_LIMIT = 200;     // axi_clk cycles for one handshake
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h474E_5353;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        axi_clk;
  logic        axi_aresetn;
  logic [11:0] axi_awaddr;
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
    .axi_awprot  (3'h0),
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
    .axi_arprot  (3'h0),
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

  // CLOCKS
  // axi_clk toggles at every rising edge of clk, and fe_clk runs on its own.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    fe_clk = 1'b0;
    #(3.3);
    forever begin
      #(FE_PERIOD_NS / 2.0);
      fe_clk = !fe_clk;
    end
  end

  // UNKNOWN OUTPUTS
  // Every control output is sampled in the middle of each clk cycle once the first reset has ended.
  bit checking;
  int unknown_count;
  int rdata_checks;
  int rdata_unknown;
  bit rvalid_before;

  task automatic check_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $error("%s is unknown at %0.2f ns", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known("axi_awready", axi_awready);
      check_known("axi_wready", axi_wready);
      check_known("axi_bvalid", axi_bvalid);
      check_known("axi_bresp", axi_bresp);
      check_known("axi_arready", axi_arready);
      check_known("axi_rvalid", axi_rvalid);
      check_known("axi_rresp", axi_rresp);
      check_known("irq", irq);
      check_known("scan_out", scan_out);
      if (axi_rvalid === 1'b1 && !rvalid_before) begin
        rdata_checks++;
      end
      if (axi_rvalid === 1'b1 && $isunknown(axi_rdata)) begin
        rdata_unknown++;
        $error("axi_rdata is %h while axi_rvalid is high at %0.2f ns", axi_rdata, $realtime);
      end
      rvalid_before = axi_rvalid === 1'b1;
    end
  end

  // HOST READ
  int errors;

  task automatic read_id(input string after);
    int waited;
    logic [31:0] data;
    @(posedge axi_clk);
    #(CLK_PERIOD_NS / 4.0);
    axi_araddr = ADDR_ID;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < WAIT_LIMIT);
    #(CLK_PERIOD_NS / 4.0);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (axi_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge axi_clk);
      waited++;
    end
    data = axi_rdata;
    #(CLK_PERIOD_NS / 4.0);
    axi_rready = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      errors++;
      $error("read of ID %s got no response within %0d axi_clk cycles", after, WAIT_LIMIT);
    end else if (data !== ID_VALUE) begin
      errors++;
      $error("read of ID %s gave %h, expected %h", after, data, ID_VALUE);
    end else begin
      $display("read of ID %s: %h", after, data);
    end
  endtask

  task automatic run_idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD_NS / 8.0);
  endtask

  // SEQUENCE
  initial begin
    checking = 1'b0;
    unknown_count = 0;
    rdata_checks = 0;
    rdata_unknown = 0;
    rvalid_before = 1'b0;
    errors = 0;

    // Idle inputs
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    trigger = 1'b0;
    timestamp = '0;
    fe_i = '0;
    fe_q = '0;
    fe_valid = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Power-up, all three resets
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    fe_rst_n = 1'b0;
    run_idle(RESET_CYCLES);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    fe_rst_n = 1'b1;
    checking = 1'b1;
    run_idle(RUN_CYCLES);
    read_id("after power-up");

    // Each reset alone
    rst_n = 1'b0;
    run_idle(RESET_CYCLES);
    rst_n = 1'b1;
    run_idle(RUN_CYCLES);
    read_id("after rst_n alone");

    axi_aresetn = 1'b0;
    run_idle(RESET_CYCLES);
    axi_aresetn = 1'b1;
    run_idle(RUN_CYCLES);
    read_id("after axi_aresetn alone");

    fe_rst_n = 1'b0;
    run_idle(RESET_CYCLES);
    fe_rst_n = 1'b1;
    run_idle(RUN_CYCLES);
    read_id("after fe_rst_n alone");
    run_idle(4);

    if (rdata_checks != 4) begin
      errors++;
      $error("axi_rdata was checked in %0d reads, expected 4", rdata_checks);
    end
    $display("unknown control outputs: %0d, reads with unknown data: %0d of %0d", unknown_count,
             rdata_unknown, rdata_checks);
    if (errors == 0 && unknown_count == 0 && rdata_unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
