// AXI4-Lite slave that hands one register access at a time to the core clock domain.
module gnss_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_rst_sampled,  // the reset synchronizer's last stage, without the scan bypass
  input  logic        bank_ready,
  output logic        slave_ready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,  // bits [1:0] ignored
  input  logic [2:0]  axi_awprot,  // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,  // bits [1:0] ignored
  input  logic [2:0]  axi_arprot,  // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // PORT REGISTERS
  logic        port_awvalid;
  logic [11:2] port_awaddr;
  logic        port_wvalid;
  logic [31:0] port_wdata;
  logic [3:0]  port_wstrb;
  logic        port_arvalid;
  logic [11:2] port_araddr;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      port_awvalid <= 1'b0;
      port_wvalid <= 1'b0;
      port_arvalid <= 1'b0;
    end else begin
      port_awvalid <= axi_awvalid;
      port_wvalid <= axi_wvalid;
      port_arvalid <= axi_arvalid;
    end
  end

  always_ff @(posedge axi_clk) begin
    port_awaddr <= axi_awaddr[11:2];
    port_wdata <= axi_wdata;
    port_wstrb <= axi_wstrb;
    port_araddr <= axi_araddr[11:2];
  end

  // TRANSFER STATE
  typedef enum logic [2:0] {
    IDLE,
    OFFER,
    TAKE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_selected;  // the offered or open transfer is a write
  logic        write_waiting;
  logic        read_waiting;
  logic        read_owed;  // a read waited while a write was offered, so it goes next
  logic        choose_write;
  logic        slave_open;  // the slave's side of the link to the register bank is up
  logic        link_up;
  logic        request_free;
  logic        handshake;
  logic        launch;
  logic        answered;
  logic        refused;
  logic [11:2] request_address;

  assign write_waiting = port_awvalid & port_wvalid;
  assign read_waiting = port_arvalid;
  assign choose_write = write_waiting & ~(read_owed & read_waiting);
  assign link_up = bank_ready & slave_open;
  assign request_free = link_up & (ack_toggle == req_toggle);
  assign handshake = write_selected ? write_waiting : read_waiting;
  assign launch = (state == TAKE) & handshake & link_up;
  assign answered = (state == WAIT) & link_up & (ack_toggle == req_toggle);

  // A transfer that meets the core in reset is answered here, because the register bank cannot answer it.
  assign refused = ((state == TAKE) & handshake & ~link_up) | ((state == WAIT) & ~link_up);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      write_selected <= 1'b0;
      read_owed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_free & (write_waiting | read_waiting)) begin
            state <= OFFER;
            write_selected <= choose_write;
            read_owed <= choose_write & read_waiting;
          end
        end
        OFFER: begin
          state <= TAKE;
        end
        TAKE: begin
          if (!handshake) begin
            state <= IDLE;
          end else if (link_up) begin
            state <= WAIT;
          end else begin
            state <= RESPOND;
          end
        end
        WAIT: begin
          if (answered | refused) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!axi_bvalid & !axi_rvalid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READY PULSES
  logic write_ready;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      write_ready <= (state == IDLE) & request_free & choose_write;
      axi_arready <= (state == IDLE) & request_free & ~choose_write & read_waiting;
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  // RESPONSES
  // Only OKAY (00) and SLVERR (10) are given, so bit 0 of each response is tied low.
  logic write_error;
  logic read_error;

  // bready and rready end the response at the edge where they meet valid, so they act on the
  // valid flops directly. A registered copy would be one cycle late and repeat the response.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_bvalid <= 1'b0;
      write_error <= 1'b0;
      axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      axi_rdata <= '0;
    end else begin
      if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end

      if ((answered | refused) & write_selected) begin
        axi_bvalid <= 1'b1;
        write_error <= refused | ack_error;
      end

      if ((answered | refused) & ~write_selected) begin
        axi_rvalid <= 1'b1;
        read_error <= refused | ack_error;
        axi_rdata <= refused ? '0 : ack_rdata;
      end
    end
  end

  assign axi_bresp = {write_error, 1'b0};
  assign axi_rresp = {read_error, 1'b0};

  // REQUEST TO THE CORE
  // The core samples these registers, so the AXI reset clears them at a clock edge. While the bank
  // is not ready the toggle is held at 0, where the bank's acknowledgement starts too. slave_open is
  // cleared one axi_clk edge after the AXI reset takes effect, so the bank sees it qualified with the
  // reset synchronizer's last stage: the bank stops serving at the edge at which the slave enters reset,
  // and starts as before at release. The stage is taken before the scan bypass, which would otherwise
  // put the axi_aresetn pin in a path to the register bank.
  assign slave_ready = slave_open & axi_rst_sampled;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      slave_open <= 1'b0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      request_address <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else begin
      slave_open <= bank_ready;
      if (launch) begin
        req_toggle <= ~req_toggle;
        req_write <= write_selected;
        request_address <= write_selected ? port_awaddr : port_araddr;
        req_wdata <= port_wdata;
        req_wstrb <= port_wstrb;
      end else if (!bank_ready) begin
        req_toggle <= 1'b0;
      end
    end
  end

  assign req_addr = {request_address, 2'b00};

  // PROTOCOL CHECKS
  assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1)
    (state == WAIT) & link_up |=> $stable({req_toggle, req_write, request_address, req_wdata, req_wstrb}));

  assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1)
    axi_bvalid & ~axi_bready |=> axi_bvalid & $stable(write_error));

  assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1)
    axi_rvalid & ~axi_rready |=> axi_rvalid & $stable({read_error, axi_rdata}));

endmodule
