`timescale 1ns / 1ps

module gnss_link_tb;

  localparam real CLK_PERIOD_NS = 8.6956;
  localparam real DRIVE_DELAY_NS = CLK_PERIOD_NS / 8.0;
  localparam real RESET_HOLD_NS = 400.0;
  localparam real RESET_MIN_NS = 300.0;
  localparam int  RESETS = 1000;            // of each side
  localparam int  MIN_JUDGED = 10;          // hazard edges of each kind that the run must reach
  localparam int  MIN_RESPONSES = 4000;
  localparam int  REPORT_LIMIT = 5;         // failures printed for each property
  localparam int  CYCLE_LIMIT = 1000000;

  localparam logic [11:0] ADDRESSES [16] = '{  // 0x0F0 is unmapped
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h020, 12'h024,
    12'h028, 12'h030, 12'h034, 12'h040, 12'h080, 12'h084, 12'h088, 12'h0F0
  };

  // CLOCKS
  // axi_clk toggles in the same step as the rising edge of clk, so that both domains see one edge.
  logic clk;
  logic axi_clk;
  int   cycle_count;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      cycle_count++;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // RESETS
  logic rst_n;
  logic axi_aresetn;
  logic core_rst_n;
  logic axi_rst_n;
  logic axi_rst_sampled;

  gnss_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n),
    .rst_n_sampled ()
  );

  gnss_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_aresetn),
    .scan_mode (1'b0),
    .rst_n_out (axi_rst_n),
    .rst_n_sampled (axi_rst_sampled)
  );

  // LINK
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

  logic        req_toggle;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        slave_ready;
  logic        bank_ready;

  gnss_axi_slave u_axi_slave (
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_rst_sampled (axi_rst_sampled),
    .bank_ready  (bank_ready),
    .slave_ready (slave_ready),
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
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .ack_toggle  (ack_toggle),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  logic [2:0]  cfg_capture_ms;
  logic        cfg_trigger_enable;
  logic [3:0]  cfg_sat_count;
  logic [4:0]  cfg_bin_count;
  logic [31:0] cfg_doppler_start;
  logic [31:0] cfg_doppler_step;
  logic [59:0] cfg_prn_list;
  logic [11:0] cfg_sat_mask;
  logic [2:0]  cfg_candidate_log2;
  logic [7:0]  cfg_iterations;
  logic        start_search;
  logic        start_solve;
  logic        window_request;
  logic        window_write;
  logic [5:0]  window_index;
  logic [63:0] window_wdata;
  logic        window_ack;
  logic        irq;

  // The engine is idle and raises no event.
  gnss_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (1'b0),
    .slave_ready         (slave_ready),
    .bank_ready          (bank_ready),
    .fe_active           (1'b1),
    .req_toggle          (req_toggle),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .req_wstrb           (req_wstrb),
    .ack_toggle          (ack_toggle),
    .ack_rdata           (ack_rdata),
    .ack_error           (ack_error),
    .cfg_capture_ms      (cfg_capture_ms),
    .cfg_trigger_enable  (cfg_trigger_enable),
    .cfg_sat_count       (cfg_sat_count),
    .cfg_bin_count       (cfg_bin_count),
    .cfg_doppler_start   (cfg_doppler_start),
    .cfg_doppler_step    (cfg_doppler_step),
    .cfg_prn_list        (cfg_prn_list),
    .cfg_sat_mask        (cfg_sat_mask),
    .cfg_candidate_log2  (cfg_candidate_log2),
    .cfg_iterations      (cfg_iterations),
    .start_search        (start_search),
    .start_solve         (start_solve),
    .capture_busy        (1'b0),
    .search_busy         (1'b0),
    .solve_busy          (1'b0),
    .event_capture_done  (1'b0),
    .event_capture_abort (1'b0),
    .event_trigger_error (1'b0),
    .event_bin_done      (1'b0),
    .event_search_done   (1'b0),
    .event_solve_done    (1'b0),
    .capture_timestamp   (32'h0),
    .capture_abort_cause (2'd0),
    .solution_x          (32'h0),
    .solution_y          (32'h0),
    .solution_z          (32'h0),
    .solution_bias       (32'h0),
    .solution_time       (32'h0),
    .solution_cost       (32'h0),
    .solution_candidate  (6'd0),
    .window_request      (window_request),
    .window_write        (window_write),
    .window_index        (window_index),
    .window_wdata        (window_wdata),
    .window_ack          (window_ack),
    .window_rdata        ({2{26'h0, window_index}}),
    .irq                 (irq)
  );

  // table port of an idle solver
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_ack <= 1'b0;
    end else begin
      window_ack <= window_request & ~window_ack;
    end
  end

  // RANDOM VALUES
  logic [31:0] seed;
  logic [31:0] write_random;
  logic [31:0] read_random;
  logic [31:0] reset_random [2];

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // AXI MASTER
  // Valids rise after random gaps and hold until their ready. While axi_aresetn is low the master drives them
  // low and forgets its transfers.
  int responses;

  always @(posedge axi_clk) begin
    automatic bit accepted = axi_awvalid && axi_awready;
    automatic bit answered = axi_bvalid && axi_bready;
    #(DRIVE_DELAY_NS);
    if (answered) begin
      responses++;
    end
    if (!axi_aresetn) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
    end else begin
      if (accepted) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (!axi_awvalid && next_random(write_random) % 4 != 0) begin
        axi_awaddr = ADDRESSES[next_random(write_random) % 16];
        axi_wdata = next_random(write_random);
        axi_wstrb = (next_random(write_random) % 4 == 0) ? 4'(next_random(write_random)) : 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
      end
      axi_bready = next_random(write_random) % 4 != 0;
    end
  end

  always @(posedge axi_clk) begin
    automatic bit accepted = axi_arvalid && axi_arready;
    automatic bit answered = axi_rvalid && axi_rready;
    #(DRIVE_DELAY_NS);
    if (answered) begin
      responses++;
    end
    if (!axi_aresetn) begin
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
    end else begin
      if (accepted) begin
        axi_arvalid = 1'b0;
      end
      if (!axi_arvalid && next_random(read_random) % 4 != 0) begin
        axi_araddr = ADDRESSES[next_random(read_random) % 16];
        axi_arvalid = 1'b1;
      end
      axi_rready = next_random(read_random) % 4 != 0;
    end
  end

  // RESET PINS
  // Each pin falls at a random time, so at either phase of axi_clk, and stays low for 300 to 500 ns.
  task automatic reset_pulses(input int side);
    for (int count = 0; count < RESETS; count++) begin
      #(200.0 + real'(next_random(reset_random[side]) % 1_800_000) / 1000.0);
      if (side == 0) begin
        rst_n = 1'b0;
      end else begin
        axi_aresetn = 1'b0;
      end
      #(RESET_MIN_NS + real'(next_random(reset_random[side]) % 200_000) / 1000.0);
      if (side == 0) begin
        rst_n = 1'b1;
      end else begin
        axi_aresetn = 1'b1;
      end
    end
  endtask

  // LINK STATE AT EACH CLK EDGE
  // Sampled in the middle of each clk cycle, after the rising edge that cycle_count counts. The bench reads the
  // register bank's serve term and the slave's transfer state, which only a unit bench may do.
  typedef struct packed {
    logic         axi_edge;   // the rising edge of clk was one of axi_clk
    logic         core_rst_n;
    logic         axi_rst_n;
    logic         ready;      // axi_arready or axi_awready
    logic         serve;
    logic         ack_toggle;
    logic [32:0]  ack;        // ack_error and ack_rdata
    logic         command;    // start_search or start_solve
    logic [223:0] registers;  // every register that a write sets, but TABLE_INDEX
    logic         take_free;  // the slave is idle with an address waiting and no request open
    logic         req_toggle;
    logic         request_new;  // a request launched at this edge waits for the bank
  } link_state_t;

  link_state_t previous;
  link_state_t now;

  function automatic link_state_t sample_link();
    link_state_t state;
    state.axi_edge = axi_clk;
    state.core_rst_n = core_rst_n;
    state.axi_rst_n = axi_rst_n;
    state.ready = axi_arready | axi_awready;
    state.serve = u_regs.serve;
    state.ack_toggle = ack_toggle;
    state.ack = {ack_error, ack_rdata};
    state.command = start_search | start_solve;
    state.registers = {cfg_capture_ms, cfg_trigger_enable, cfg_sat_count, cfg_bin_count, cfg_doppler_start,
                       cfg_doppler_step, cfg_prn_list, cfg_sat_mask, cfg_candidate_log2, cfg_iterations,
                       window_wdata};
    state.take_free = u_axi_slave.state == 3'd0 && slave_ready && req_toggle == ack_toggle
                      && (u_axi_slave.port_arvalid || (u_axi_slave.port_awvalid && u_axi_slave.port_wvalid));
    state.req_toggle = req_toggle;
    state.request_new = bank_ready && req_toggle != ack_toggle;
    return state;
  endfunction

  // CHECKS
  int failures;
  int core_failures;
  int axi_failures;
  int core_fall_edge;
  int judged_between;   // first axi_clk edge after the core reset took effect between two of them
  int judged_at;        // and at one of them
  int judged_axi;       // a request launched at the axi_clk edge at which the slave's reset took effect
  bit checking;

  function automatic void fail_property(input bit core, input string what);
    failures++;
    if (core) begin
      core_failures++;
    end else begin
      axi_failures++;
    end
    if ((core ? core_failures : axi_failures) <= REPORT_LIMIT) begin
      $display("BENCH FAIL: %s (cycle %0d, %0t)", what, cycle_count, $time);
      $error("%s", what);
    end
  endfunction

  always @(negedge clk) begin
    previous = now;
    now = sample_link();
    now.request_new &= now.req_toggle != previous.req_toggle && previous.axi_rst_n;
    if (checking) begin
      if (previous.core_rst_n && !now.core_rst_n) begin
        core_fall_edge = cycle_count;
      end

      // No ready at an axi_clk edge after the core reset
      if (now.axi_edge && !previous.core_rst_n) begin
        if (now.ready) begin
          fail_property(1'b1, "a ready rose at an axi_clk edge after the core reset had taken effect");
        end
        if (previous.take_free && cycle_count - core_fall_edge == 1) begin
          judged_between++;
        end
        if (previous.take_free && cycle_count - core_fall_edge == 2) begin
          judged_at++;
        end
      end

      // No request served at a clk edge after the slave's reset
      if (!previous.axi_rst_n) begin
        if (previous.request_new) begin
          judged_axi++;
        end
        if (previous.serve) begin
          fail_property(1'b0, "the bank served a request at a clk edge after the slave's reset had taken effect");
        end else if (previous.core_rst_n && now.core_rst_n) begin
          if (now.registers != previous.registers || now.command) begin
            fail_property(1'b0, "a register was written at a clk edge after the slave's reset had taken effect");
          end
          if (now.ack != previous.ack || (now.ack_toggle && !previous.ack_toggle)) begin
            fail_property(1'b0, "the bank acknowledged at a clk edge after the slave's reset had taken effect");
          end
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    failures = 0;
    core_failures = 0;
    axi_failures = 0;
    judged_between = 0;
    judged_at = 0;
    judged_axi = 0;
    responses = 0;
    core_fall_edge = -10;
    checking = 1'b0;
    seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    write_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    read_random = 32'h7F4A_7C15 ^ (seed * 32'h0101_0101);
    reset_random[0] = 32'h2545_F491 ^ (seed * 32'h0101_0101);
    reset_random[1] = 32'h6A09_E667 ^ (seed * 32'h0101_0101);

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    #(RESET_HOLD_NS);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (20) @(posedge clk);
    checking = 1'b1;

    fork
      reset_pulses(0);
      reset_pulses(1);
    join
    repeat (100) @(posedge clk);
    checking = 1'b0;

    $display("link: %0d responses; judged %0d and %0d core resets (between and at axi_clk edges), %0d slave resets",
             responses, judged_between, judged_at, judged_axi);
    if (core_failures > 0) begin
      $display("BENCH FAIL: a ready rose after the core reset at %0d axi_clk edges", core_failures);
    end
    if (axi_failures > 0) begin
      $display("BENCH FAIL: the register bank acted after the slave's reset at %0d clk edges", axi_failures);
    end
    if (responses < MIN_RESPONSES) begin
      failures++;
      $display("BENCH FAIL: %0d responses, fewer than %0d", responses, MIN_RESPONSES);
    end
    if (judged_between < MIN_JUDGED || judged_at < MIN_JUDGED || judged_axi < MIN_JUDGED) begin
      failures++;
      $display("BENCH FAIL: fewer than %0d hazard edges of a kind were judged", MIN_JUDGED);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    wait (cycle_count >= CYCLE_LIMIT);
    $display("BENCH FAIL: watchdog: the bench is not done after %0d cycles", CYCLE_LIMIT);
    $error("watchdog");
    $finish;
  end

endmodule
