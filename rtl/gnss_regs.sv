// Register bank: configuration, commands, status, interrupt and the satellite table window.
module gnss_regs
  import gnss_pkg::*;
(
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_enable,
  input  logic        slave_ready,
  output logic        bank_ready,
  input  logic        fe_active,

  input  logic        req_toggle,
  input  logic        req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] req_addr,  // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  output logic [2:0]  cfg_capture_ms,
  output logic        cfg_trigger_enable,
  output logic [3:0]  cfg_sat_count,
  output logic [4:0]  cfg_bin_count,
  output logic [31:0] cfg_doppler_start,
  output logic [31:0] cfg_doppler_step,
  output logic [59:0] cfg_prn_list,
  output logic [11:0] cfg_sat_mask,
  output logic [2:0]  cfg_candidate_log2,
  output logic [7:0]  cfg_iterations,
  output logic        start_search,
  output logic        start_solve,

  input  logic        capture_busy,
  input  logic        search_busy,
  input  logic        solve_busy,
  input  logic        event_capture_done,
  input  logic        event_capture_abort,
  input  logic        event_trigger_error,
  input  logic        event_bin_done,
  input  logic        event_search_done,
  input  logic        event_solve_done,
  input  logic [31:0] capture_timestamp,
  input  logic [1:0]  capture_abort_cause,
  input  logic [31:0] solution_x,
  input  logic [31:0] solution_y,
  input  logic [31:0] solution_z,
  input  logic [31:0] solution_bias,
  input  logic [31:0] solution_time,
  input  logic [31:0] solution_cost,
  input  logic [5:0]  solution_candidate,

  output logic        window_request,
  output logic        window_write,
  output logic [5:0]  window_index,
  output logic [63:0] window_wdata,
  input  logic        window_ack,
  input  logic [63:0] window_rdata,

  output logic        irq
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_TIMESTAMP = 12'h018;
  localparam logic [11:0] ADDR_CAPTURE_INFO = 12'h01C;
  localparam logic [11:0] ADDR_SEARCH_CFG = 12'h020;
  localparam logic [11:0] ADDR_DOPPLER_START = 12'h024;
  localparam logic [11:0] ADDR_DOPPLER_STEP = 12'h028;
  localparam logic [11:0] ADDR_REVISION = 12'h02C;
  localparam logic [11:0] ADDR_PRN_LIST0 = 12'h030;
  localparam logic [11:0] ADDR_PRN_LIST1 = 12'h034;
  localparam logic [11:0] ADDR_PRN_LIST2 = 12'h038;
  localparam logic [11:0] ADDR_SOLVE_CFG = 12'h040;
  localparam logic [11:0] ADDR_SEARCH_CYCLES = 12'h044;
  localparam logic [11:0] ADDR_BINS_DONE = 12'h048;
  localparam logic [11:0] ADDR_SOLVE_CYCLES = 12'h04C;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h080;
  localparam logic [11:0] ADDR_TABLE_DATA_LO = 12'h084;
  localparam logic [11:0] ADDR_TABLE_DATA_HI = 12'h088;
  localparam logic [11:0] ADDR_SOLUTION_X = 12'h0C0;
  localparam logic [11:0] ADDR_SOLUTION_Y = 12'h0C4;
  localparam logic [11:0] ADDR_SOLUTION_Z = 12'h0C8;
  localparam logic [11:0] ADDR_CLOCK_BIAS = 12'h0CC;
  localparam logic [11:0] ADDR_COARSE_TIME = 12'h0D0;
  localparam logic [11:0] ADDR_SOLUTION_COST = 12'h0D4;
  localparam logic [11:0] ADDR_SOLUTION_CANDIDATE = 12'h0D8;

  localparam logic [31:0] ID_VALUE = 32'h474E_5353;

  // REQUEST DECODE
  logic [11:0] address;
  logic        bank_open;  // the bank's side of the link to the AXI slave is up
  logic        serve;
  logic        write_access;
  logic        read_access;
  logic        window_access;   // a TABLE_DATA_HI write or a TABLE_DATA_LO read reaches the table
  logic        window_blocked;  // ... but the solver owns the table, so the access ends at once with SLVERR
  logic        window_start;
  logic        window_done;
  logic        window_orphan;  // the AXI slave was reset while the window access ran
  logic [31:0] strobe_mask;

  assign address = {req_addr[11:2], 2'b00};

  // The request toggle comes from axi_clk, whose edges are clk edges, so it is sampled directly.
  assign serve = bank_open & slave_ready & (req_toggle != ack_toggle) & ~window_request;
  assign write_access = serve & req_write;
  assign read_access = serve & ~req_write;
  assign window_access = (write_access & (address == ADDR_TABLE_DATA_HI)) | (read_access & (address == ADDR_TABLE_DATA_LO));

  // A window access made while SOLVE_BUSY is set is not held for the solve, which can last 2.7 million cycles. It
  // is acknowledged at once like an unmapped address, with SLVERR and read data 0, and leaves the table, the holding
  // register and the index as they are. A solve never starts in the cycle in which an access is served (asserted
  // below), so solve_busy alone decides.
  assign window_blocked = window_access & solve_busy;
  assign window_start = window_access & ~solve_busy;
  assign window_done = window_request & window_ack;

  assign strobe_mask = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  // CLAMPED FIELDS
  logic [3:0] written_sat_count;
  logic [4:0] written_bin_count;
  logic [2:0] written_candidate_log2;
  logic [7:0] written_iterations;

  always_comb begin
    written_sat_count = req_wdata[3:0];
    if (req_wdata[3:0] == 4'd0) begin
      written_sat_count = 4'd1;
    end else if (req_wdata[3:0] > 4'(SLOTS)) begin
      written_sat_count = 4'(SLOTS);
    end
  end

  assign written_bin_count = (req_wdata[12:8] == 5'd0) ? 5'd1 : req_wdata[12:8];
  assign written_candidate_log2 = (req_wdata[18:16] == 3'd7) ? 3'd6 : req_wdata[18:16];
  assign written_iterations = (req_wdata[31:24] == 8'd0) ? 8'd1 : req_wdata[31:24];

  // REGISTER CLOCKS
  // The register groups below are clocked only in the cycles that can load them. Between host accesses and
  // outside a search or solve the bank then draws almost no clock power. Each group keeps its own load
  // condition, so an extra edge changes nothing. Every gate opens in reset, so that a reset that is already
  // low at power-on, with no falling edge, still clears its registers at a clock edge.
  logic config_clk;
  logic counter_clk;
  logic window_clk;
  logic ack_clk;

  gnss_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_access | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  gnss_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (start_search | search_busy | event_bin_done | start_solve | solve_busy | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  gnss_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (serve | window_request | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  gnss_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (serve | window_done | ~slave_ready | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (ack_clk)
  );

  // CONFIGURATION
  logic [6:0] irq_enable;
  logic [5:0] table_index;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_capture_ms <= '0;
      cfg_trigger_enable <= 1'b0;
      irq_enable <= '0;
      cfg_sat_count <= 4'd1;
      cfg_bin_count <= 5'd1;
      cfg_doppler_start <= '0;
      cfg_doppler_step <= '0;
      cfg_sat_mask <= '0;
      cfg_candidate_log2 <= '0;
      cfg_iterations <= 8'd1;
    end else if (write_access) begin
      case (address)
        ADDR_CTRL: begin
          if (req_wstrb[0]) begin
            cfg_capture_ms <= req_wdata[2:0];
            cfg_trigger_enable <= req_wdata[4];
          end
        end
        ADDR_IRQ_ENABLE: begin
          if (req_wstrb[0]) begin
            irq_enable <= req_wdata[6:0];
          end
        end
        ADDR_SEARCH_CFG: begin
          if (req_wstrb[0]) begin
            cfg_sat_count <= written_sat_count;
          end
          if (req_wstrb[1]) begin
            cfg_bin_count <= written_bin_count;
          end
        end
        ADDR_DOPPLER_START: begin
          cfg_doppler_start <= (cfg_doppler_start & ~strobe_mask) | (req_wdata & strobe_mask);
        end
        ADDR_DOPPLER_STEP: begin
          cfg_doppler_step <= (cfg_doppler_step & ~strobe_mask) | (req_wdata & strobe_mask);
        end
        ADDR_SOLVE_CFG: begin
          if (req_wstrb[0]) begin
            cfg_sat_mask[7:0] <= req_wdata[7:0];
          end
          if (req_wstrb[1]) begin
            cfg_sat_mask[11:8] <= req_wdata[11:8];
          end
          if (req_wstrb[2]) begin
            cfg_candidate_log2 <= written_candidate_log2;
          end
          if (req_wstrb[3]) begin
            cfg_iterations <= written_iterations;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // PRN LISTS
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_prn_list <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_access & (address == ADDR_PRN_LIST0 + 12'(4 * (slot / 4))) & req_wstrb[slot % 4]) begin
          cfg_prn_list[5 * slot +: 5] <= req_wdata[8 * (slot % 4) +: 5];
        end
      end
    end
  end

  // COMMANDS
  logic [1:0] command_bits;
  logic       command_write;
  logic       command_rejected;
  logic       search_command;
  logic       solve_command;
  logic       command_overtaken;

  assign command_bits = req_wdata[1:0] & {2{req_wstrb[0]}};
  assign command_write = write_access & (address == ADDR_COMMAND) & (command_bits != 2'b00);
  assign command_rejected = command_write & ((command_bits == 2'b11) | capture_busy | search_busy | solve_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_command <= 1'b0;
      solve_command <= 1'b0;
    end else begin
      search_command <= command_write & ~command_rejected & command_bits[0];
      solve_command <= command_write & ~command_rejected & command_bits[1];
    end
  end

  // A trigger can start a capture at the same edge at which a command is accepted. The capture then
  // wins, the start pulse is withheld and the command counts as refused.
  assign start_search = search_command & ~capture_busy;
  assign start_solve = solve_command & ~capture_busy;
  assign command_overtaken = (search_command | solve_command) & capture_busy;

  // INTERRUPT
  logic [6:0] irq_status;
  logic [6:0] irq_events;
  logic [6:0] irq_clear;

  assign irq_events = {
    command_rejected | command_overtaken,
    event_trigger_error,
    event_solve_done,
    event_search_done,
    event_bin_done,
    event_capture_abort,
    event_capture_done
  };

  assign irq_clear = (write_access & (address == ADDR_IRQ_STATUS) & req_wstrb[0]) ? req_wdata[6:0] : 7'd0;

  // an event in the same cycle as its clear keeps the bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // PERFORMANCE COUNTERS
  logic [31:0] search_cycles;
  logic [8:0]  bins_done;
  logic [31:0] solve_cycles;

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_cycles <= '0;
      bins_done <= '0;
      solve_cycles <= '0;
    end else begin
      if (start_search) begin
        search_cycles <= '0;
        bins_done <= '0;
      end else begin
        if (search_busy) begin
          search_cycles <= search_cycles + 32'd1;
        end
        if (event_bin_done) begin
          bins_done <= bins_done + 9'd1;
        end
      end

      if (start_solve) begin
        solve_cycles <= '0;
      end else if (solve_busy) begin
        solve_cycles <= solve_cycles + 32'd1;
      end
    end
  end

  // SATELLITE TABLE WINDOW
  logic [31:0] read_hold;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_index <= '0;
      read_hold <= '0;
      window_orphan <= 1'b0;
    end else begin
      if (write_access & (address == ADDR_TABLE_INDEX) & req_wstrb[0]) begin
        table_index <= req_wdata[5:0];
      end else if ((read_access & (address == ADDR_TABLE_DATA_HI)) | (window_done & window_write)) begin
        table_index <= table_index + 6'd1;
      end

      if (window_done & ~window_write) begin
        read_hold <= window_rdata[63:32];
      end

      if (window_done) begin
        window_orphan <= 1'b0;
      end else if (window_request & ~slave_ready) begin
        window_orphan <= 1'b1;
      end
    end
  end

  assign window_index = table_index;

  // The solver stores the window word in its memory, so these registers are cleared at a clock edge.
  // window_wdata doubles as the write holding register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_request <= 1'b0;
      window_write <= 1'b0;
    end else begin
      if (window_start) begin
        window_request <= 1'b1;
        window_write <= req_write;
      end else if (window_done) begin
        window_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      window_wdata <= '0;
    end else begin
      if (write_access & (address == ADDR_TABLE_DATA_LO)) begin
        window_wdata[31:0] <= (window_wdata[31:0] & ~strobe_mask) | (req_wdata & strobe_mask);
      end

      if (write_access & (address == ADDR_TABLE_DATA_HI) & ~solve_busy) begin
        window_wdata[63:32] <= (window_wdata[63:32] & ~strobe_mask) | (req_wdata & strobe_mask);
      end
    end
  end

  // METAL REVISION
  logic [7:0] metal_revision;

  gnss_metal_revision u_metal_revision (
    .revision (metal_revision)
  );

  // READ MULTIPLEXER
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {27'd0, cfg_trigger_enable, 1'b0, cfg_capture_ms};
      ADDR_COMMAND: read_value = '0;
      ADDR_STATUS: read_value = {28'd0, fe_active, solve_busy, search_busy, capture_busy};
      ADDR_IRQ_STATUS: read_value = {25'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {25'd0, irq_enable};
      ADDR_TIMESTAMP: read_value = capture_timestamp;
      ADDR_CAPTURE_INFO: read_value = {30'd0, capture_abort_cause};
      ADDR_SEARCH_CFG: read_value = {19'd0, cfg_bin_count, 4'd0, cfg_sat_count};
      ADDR_DOPPLER_START: read_value = cfg_doppler_start;
      ADDR_DOPPLER_STEP: read_value = cfg_doppler_step;
      ADDR_REVISION: read_value = {24'd0, metal_revision};
      ADDR_PRN_LIST0: read_value = {3'd0, cfg_prn_list[19:15], 3'd0, cfg_prn_list[14:10], 3'd0, cfg_prn_list[9:5], 3'd0, cfg_prn_list[4:0]};
      ADDR_PRN_LIST1: read_value = {3'd0, cfg_prn_list[39:35], 3'd0, cfg_prn_list[34:30], 3'd0, cfg_prn_list[29:25], 3'd0, cfg_prn_list[24:20]};
      ADDR_PRN_LIST2: read_value = {3'd0, cfg_prn_list[59:55], 3'd0, cfg_prn_list[54:50], 3'd0, cfg_prn_list[49:45], 3'd0, cfg_prn_list[44:40]};
      ADDR_SOLVE_CFG: read_value = {cfg_iterations, 5'd0, cfg_candidate_log2, 4'd0, cfg_sat_mask};
      ADDR_SEARCH_CYCLES: read_value = search_cycles;
      ADDR_BINS_DONE: read_value = {23'd0, bins_done};
      ADDR_SOLVE_CYCLES: read_value = solve_cycles;
      ADDR_TABLE_INDEX: read_value = {26'd0, table_index};
      ADDR_TABLE_DATA_LO: read_value = '0;
      ADDR_TABLE_DATA_HI: read_value = read_hold;
      ADDR_SOLUTION_X: read_value = solution_x;
      ADDR_SOLUTION_Y: read_value = solution_y;
      ADDR_SOLUTION_Z: read_value = solution_z;
      ADDR_CLOCK_BIAS: read_value = solution_bias;
      ADDR_COARSE_TIME: read_value = solution_time;
      ADDR_SOLUTION_COST: read_value = solution_cost;
      ADDR_SOLUTION_CANDIDATE: read_value = {26'd0, solution_candidate};
      default: mapped = 1'b0;
    endcase
  end

  // ACKNOWLEDGEMENT
  // These registers are sampled on axi_clk, so they are cleared at a clock edge. While the slave is
  // not ready the toggle is held at 0, where the slave's request starts too. A window access that
  // outlives an AXI reset ends without an acknowledgement, because the slave has forgotten it.
  // bank_open is cleared one clk edge after the core's reset takes effect, so the slave sees it
  // qualified with that reset, itself a register on clk: the link closes at the edge at which the core
  // enters reset, and opens as before at release.
  assign bank_ready = bank_open & rst_n;

  always_ff @(posedge ack_clk) begin
    if (!rst_n) begin
      bank_open <= 1'b0;
      ack_toggle <= 1'b0;
      ack_rdata <= '0;
      ack_error <= 1'b0;
    end else if (!slave_ready) begin
      bank_open <= 1'b1;
      ack_toggle <= 1'b0;
    end else if (serve & ~window_start) begin
      ack_toggle <= req_toggle;
      ack_rdata <= read_value;
      ack_error <= ~mapped | window_blocked;
    end else if (window_done & ~window_orphan) begin
      ack_toggle <= req_toggle;
      ack_rdata <= window_rdata[31:0];
      ack_error <= 1'b0;
    end
  end

  // PROTOCOL CHECKS
  // a served request is acknowledged at once or held by the window
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    serve |=> window_request | (ack_toggle == $past(req_toggle)));

  // a solve never starts in the cycle in which an access is served, so that a window access is either refused
  // or granted, never held for a solve
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    serve |-> ~start_solve);

  // a window access during a solve is acknowledged at once, with SLVERR and no window request
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    window_blocked |=> ~window_request & ack_error & (ack_toggle == $past(req_toggle)));

  // an acknowledged request is never served again
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (ack_toggle == req_toggle) |=> ~serve | $changed(req_toggle));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    window_request & ~window_ack |=> window_request & $stable({window_write, window_index, window_wdata}));

endmodule
