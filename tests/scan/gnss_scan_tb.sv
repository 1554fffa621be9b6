`timescale 1ns / 1ps

module gnss_scan_tb;

  localparam int  CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  MAX_SHIFTS = 4096;
  localparam int  PATTERN_SHIFTS = 96;      // 0011 run, walking one, zeros, then a fill of ones
  localparam int  GATED_SHIFTS = 32;

  // PORTS
  logic        shift_clock;
  logic        clk;
  logic        axi_clk;
  logic        fe_clk;
  logic        rst_n;
  logic        axi_aresetn;
  logic        fe_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        irq;

  // The chip's clock controller drives the shift clock on all three clock pins in the same step.
  assign clk = shift_clock;
  assign axi_clk = shift_clock;
  assign fe_clk = shift_clock;

  gnss_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_clk     (axi_clk),
    .axi_aresetn (axi_aresetn),
    .axi_awaddr  (12'h0),
    .axi_awprot  (3'h0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'h0),
    .axi_wstrb   (4'h0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_araddr  (12'h0),
    .axi_arprot  (3'h0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .trigger     (1'b0),
    .timestamp   (32'h0),
    .irq         (irq),
    .fe_clk      (fe_clk),
    .fe_rst_n    (fe_rst_n),
    .fe_i        (2'h0),
    .fe_q        (2'h0),
    .fe_valid    (1'b0),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PATTERN
  // Every chain sees the same 0011 run, then a single one whose place differs from chain to chain, then
  // zeros and a fill of ones. The lone one fixes the delay exactly and tells swapped chains apart.
  function automatic logic pattern_bit(input int chain, input int index);
    if (index < 0) begin
      return 1'bx;
    end else if (index < 32) begin
      return index[1];
    end else if (index < 64) begin
      return index == 33 + 4 * chain;
    end else if (index < 80) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // CHAIN LENGTHS
  int expected_length [CHAINS];
  int longest;
  int shifts;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length)) begin
        $fatal(1, "no +chain_length_%0d given", chain);
      end
      expected_length[chain] = length;
      if (expected_length[chain] < 1 || expected_length[chain] + PATTERN_SHIFTS > MAX_SHIFTS) begin
        $fatal(1, "chain %0d: length %0d is out of range", chain, expected_length[chain]);
      end
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    shifts = longest + PATTERN_SHIFTS;
  end

  // SHIFT AND SAMPLE
  // Inputs change and outputs are sampled a quarter period before the rising edge.
  logic observed [CHAINS][MAX_SHIFTS];
  int   errors;

  task automatic shift(input logic [7:0] value);
    scan_in = value;
    #(SHIFT_PERIOD_NS / 4.0);
    shift_clock = 1'b1;
    #(SHIFT_PERIOD_NS / 2.0);
    shift_clock = 1'b0;
    #(SHIFT_PERIOD_NS / 4.0);
  endtask

  int gate_errors;

  task automatic check_gated(input string when);
    if (scan_out !== 8'h00) begin
      errors++;
      gate_errors++;
      if (gate_errors <= 3) begin
        $error("scan_out is %b with scan_mode 0 (%s), expected 0", scan_out, when);
      end
    end
  endtask

  function automatic bit pattern_fits(input int chain, input int delay);
    for (int step = delay; step < shifts; step++) begin
      if (observed[chain][step] !== pattern_bit(chain, step - delay)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    errors = 0;
    gate_errors = 0;
    shift_clock = 1'b0;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    fe_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    #(SHIFT_PERIOD_NS);
    check_gated("at power-up, flops unknown");

    // SHIFT THROUGH EVERY CHAIN
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD_NS);
    for (int step = 0; step < shifts; step++) begin
      logic [7:0] value;
      for (int chain = 0; chain < CHAINS; chain++) begin
        value[chain] = pattern_bit(chain, step);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][step] = scan_out[chain];
      end
      shift(value);
    end

    // DELAY OF EACH CHAIN
    // Sample k is taken after k rising edges, so a chain of n flops shows pattern bit k - n there.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int shown;
      measured = -1;
      for (int delay = 1; delay <= shifts - PATTERN_SHIFTS && measured < 0; delay++) begin
        if (pattern_fits(chain, delay)) begin
          measured = delay;
        end
      end
      if (measured == expected_length[chain]) begin
        $display("chain %0d: pattern out after %0d shifts, as its %0d flops", chain, measured,
                 expected_length[chain]);
      end else begin
        errors++;
        if (measured < 0) begin
          $error("chain %0d: the pattern does not come out whole at any delay, expected after %0d shifts",
                 chain, expected_length[chain]);
        end else begin
          $error("chain %0d: pattern out after %0d shifts, expected %0d", chain, measured,
                 expected_length[chain]);
        end
        shown = 0;
        for (int step = expected_length[chain]; step < shifts && shown < 4; step++) begin
          if (observed[chain][step] !== pattern_bit(chain, step - expected_length[chain])) begin
            $display("  chain %0d after %0d shifts: scan_out %b, expected %b", chain, step,
                     observed[chain][step], pattern_bit(chain, step - expected_length[chain]));
            shown++;
          end
        end
      end
    end

    // GATED OUTPUTS
    // The chains are now full of ones, so an output that scan_mode does not gate would show them.
    if (scan_out !== 8'hFF) begin
      errors++;
      $error("scan_out is %b after the fill of ones, expected all ones", scan_out);
    end
    scan_mode = 1'b0;
    #(SHIFT_PERIOD_NS / 4.0);
    check_gated("chains full of ones");
    for (int step = 0; step < GATED_SHIFTS; step++) begin
      shift(8'hFF);
      check_gated($sformatf("after %0d shifts", step + 1));
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
