// Snapshot GNSS positioning engine: capture, FFT correlation search and position solve.
module gnss_engine
  import gnss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axi_clk,
  input  logic        axi_aresetn,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic        trigger,
  input  logic [31:0] timestamp,
  output logic        irq,

  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        fe_valid,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  // clk and axi_clk run through reset, so their resets also assert at a clock edge. Their state
  // crosses between the two as the AXI link flags, and the core's reaches fe_clk as the sample
  // FIFO's reset handshake.
  logic core_rst_n;
  logic axi_rst_n;
  logic axi_rst_sampled;
  logic fe_core_rst_n;
  logic fe_active_core;

  gnss_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n),
    .rst_n_sampled ()
  );

  gnss_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_aresetn),
    .scan_mode (scan_mode),
    .rst_n_out (axi_rst_n),
    .rst_n_sampled (axi_rst_sampled)
  );

  gnss_reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_n_in  (fe_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fe_core_rst_n),
    .rst_n_sampled ()
  );

  gnss_sync u_fe_active_core (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (fe_core_rst_n),
    .q     (fe_active_core)
  );

  // REGISTER ACCESS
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
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .axi_rst_sampled (axi_rst_sampled),
    .bank_ready      (bank_ready),
    .slave_ready     (slave_ready),
    .axi_awaddr      (axi_awaddr),
    .axi_awprot      (axi_awprot),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arprot      (axi_arprot),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error)
  );

  // CONFIGURATION AND STATUS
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
  logic        capture_busy;
  logic        search_busy;
  logic        solve_busy;
  logic        event_capture_done;
  logic        event_capture_abort;
  logic        event_trigger_error;
  logic        event_bin_done;
  logic        event_search_done;
  logic        event_solve_done;
  logic [31:0] capture_timestamp;
  logic [1:0]  capture_abort_cause;
  logic [31:0] solution_x;
  logic [31:0] solution_y;
  logic [31:0] solution_z;
  logic [31:0] solution_bias;
  logic [31:0] solution_time;
  logic [31:0] solution_cost;
  logic [5:0]  solution_candidate;

  logic        window_request;
  logic        window_write;
  logic [5:0]  window_index;
  logic [63:0] window_wdata;
  logic        window_ack;
  logic [63:0] window_rdata;

  gnss_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .slave_ready         (slave_ready),
    .bank_ready          (bank_ready),
    .fe_active           (fe_active_core),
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
    .capture_busy        (capture_busy),
    .search_busy         (search_busy),
    .solve_busy          (solve_busy),
    .event_capture_done  (event_capture_done),
    .event_capture_abort (event_capture_abort),
    .event_trigger_error (event_trigger_error),
    .event_bin_done      (event_bin_done),
    .event_search_done   (event_search_done),
    .event_solve_done    (event_solve_done),
    .capture_timestamp   (capture_timestamp),
    .capture_abort_cause (capture_abort_cause),
    .solution_x          (solution_x),
    .solution_y          (solution_y),
    .solution_z          (solution_z),
    .solution_bias       (solution_bias),
    .solution_time       (solution_time),
    .solution_cost       (solution_cost),
    .solution_candidate  (solution_candidate),
    .window_request      (window_request),
    .window_write        (window_write),
    .window_index        (window_index),
    .window_wdata        (window_wdata),
    .window_ack          (window_ack),
    .window_rdata        (window_rdata),
    .irq                 (irq)
  );

  // CAPTURE
  logic        capture_read;
  logic [10:0] capture_word;
  logic [63:0] capture_data;

  gnss_capture u_capture (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .fe_clk              (fe_clk),
    .fe_rst_n            (fe_core_rst_n),
    .fe_active           (fe_active_core),
    .fe_i                (fe_i),
    .fe_q                (fe_q),
    .fe_valid            (fe_valid),
    .trigger             (trigger),
    .timestamp           (timestamp),
    .cfg_capture_ms      (cfg_capture_ms),
    .cfg_trigger_enable  (cfg_trigger_enable),
    .engine_busy         (search_busy | solve_busy | start_search | start_solve),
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

  // SEARCH CLOCK
  // The gated units also get edges while the core is in reset, so that their
  // SRAM pin registers, which clear at a clock edge, are cleared.
  logic search_clk;

  gnss_clock_gate u_search_clock_gate (
    .clk         (clk),
    .enable      (search_busy | start_search | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // SEQUENCER
  logic                 wipe_start;
  logic                 wipe_replica;
  logic [31:0]          wipe_frequency;
  logic [2:0]           wipe_ms;
  logic [4:0]           wipe_prn;
  logic                 wipe_done;
  logic                 fft_load_buffer;
  logic                 fft_start;
  logic                 fft_replica;
  logic                 fft_buffer;
  logic                 fft_done;
  logic                 detect_start;
  logic                 detect_first;
  logic                 detect_last;
  logic                 detect_slot_last;
  logic [4:0]           detect_bin;
  logic [3:0]           detect_slot;
  logic                 detect_buffer;
  logic                 detect_done;

  gnss_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start_search      (start_search),
    .cfg_capture_ms    (cfg_capture_ms),
    .cfg_sat_count     (cfg_sat_count),
    .cfg_bin_count     (cfg_bin_count),
    .cfg_doppler_start (cfg_doppler_start),
    .cfg_doppler_step  (cfg_doppler_step),
    .cfg_prn_list      (cfg_prn_list),
    .search_busy       (search_busy),
    .event_bin_done    (event_bin_done),
    .event_search_done (event_search_done),
    .wipe_start        (wipe_start),
    .wipe_replica      (wipe_replica),
    .wipe_frequency    (wipe_frequency),
    .wipe_ms           (wipe_ms),
    .wipe_prn          (wipe_prn),
    .wipe_done         (wipe_done),
    .fft_load_buffer   (fft_load_buffer),
    .fft_start         (fft_start),
    .fft_replica       (fft_replica),
    .fft_buffer        (fft_buffer),
    .fft_done          (fft_done),
    .detect_start      (detect_start),
    .detect_first      (detect_first),
    .detect_last       (detect_last),
    .detect_slot_last  (detect_slot_last),
    .detect_bin        (detect_bin),
    .detect_slot       (detect_slot),
    .detect_buffer     (detect_buffer),
    .detect_done       (detect_done)
  );

  // WIPE-OFF
  logic                 point_valid;
  logic [9:0]           point_index;
  logic [FFT_WIDTH-1:0] point_re;
  logic [FFT_WIDTH-1:0] point_im;

  gnss_wipeoff u_wipeoff (
    .clk            (search_clk),
    .rst_n          (core_rst_n),
    .wipe_start     (wipe_start),
    .wipe_replica   (wipe_replica),
    .wipe_frequency (wipe_frequency),
    .wipe_ms        (wipe_ms),
    .wipe_prn       (wipe_prn),
    .wipe_done      (wipe_done),
    .capture_read   (capture_read),
    .capture_word   (capture_word),
    .capture_data   (capture_data),
    .point_valid    (point_valid),
    .point_index    (point_index),
    .point_re       (point_re),
    .point_im       (point_im)
  );

  // FFT
  logic                 detect_read;
  logic [9:0]           detect_index;
  logic [FFT_WIDTH-1:0] detect_re;
  logic [FFT_WIDTH-1:0] detect_im;

  gnss_fft u_fft (
    .clk             (search_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .fft_load_buffer (fft_load_buffer),
    .point_valid     (point_valid),
    .point_index     (point_index),
    .point_re        (point_re),
    .point_im        (point_im),
    .fft_start       (fft_start),
    .fft_replica     (fft_replica),
    .fft_buffer      (fft_buffer),
    .fft_done        (fft_done),
    .detect_read     (detect_read),
    .detect_index    (detect_index),
    .detect_buffer   (detect_buffer),
    .detect_re       (detect_re),
    .detect_im       (detect_im)
  );

  // DETECTOR
  logic        result_request;
  logic [5:0]  result_index;
  logic [63:0] result_wdata;
  logic [63:0] result_mask;
  logic        result_ack;

  gnss_detector u_detector (
    .clk              (search_clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .detect_start     (detect_start),
    .detect_first     (detect_first),
    .detect_last      (detect_last),
    .detect_slot_last (detect_slot_last),
    .detect_bin       (detect_bin),
    .detect_slot      (detect_slot),
    .detect_buffer    (detect_buffer),
    .detect_done      (detect_done),
    .detect_read      (detect_read),
    .detect_index     (detect_index),
    .detect_re        (detect_re),
    .detect_im        (detect_im),
    .result_request   (result_request),
    .result_index     (result_index),
    .result_wdata     (result_wdata),
    .result_mask      (result_mask),
    .result_ack       (result_ack)
  );

  // SOLVER CLOCK
  logic solver_clk;

  gnss_clock_gate u_solver_clock_gate (
    .clk         (clk),
    .enable      (solve_busy | start_solve | event_solve_done | window_request | result_request | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // SOLVER
  gnss_solver u_solver (
    .clk                (solver_clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .start_solve        (start_solve),
    .cfg_sat_mask       (cfg_sat_mask),
    .cfg_candidate_log2 (cfg_candidate_log2),
    .cfg_iterations     (cfg_iterations),
    .solve_busy         (solve_busy),
    .event_solve_done   (event_solve_done),
    .solution_x         (solution_x),
    .solution_y         (solution_y),
    .solution_z         (solution_z),
    .solution_bias      (solution_bias),
    .solution_time      (solution_time),
    .solution_cost      (solution_cost),
    .solution_candidate (solution_candidate),
    .window_request     (window_request),
    .window_write       (window_write),
    .window_index       (window_index),
    .window_wdata       (window_wdata),
    .window_ack         (window_ack),
    .window_rdata       (window_rdata),
    .result_request     (result_request),
    .result_index       (result_index),
    .result_wdata       (result_wdata),
    .result_mask        (result_mask),
    .result_ack         (result_ack)
  );

  // SCAN
  // the chains are stitched after placement; until then the outputs are held low
  assign scan_out = 8'h00;

endmodule
