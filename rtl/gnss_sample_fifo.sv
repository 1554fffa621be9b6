// Four-word asynchronous FIFO that carries sample words from fe_clk to clk.
module gnss_sample_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,   // low clears the write pointer at each edge
  input  logic        push,
  input  logic [63:0] push_data,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,    // low holds the read side cleared
  input  logic        pop,
  output logic        available,
  output logic [63:0] pop_data
);

  logic [63:0] memory [4];
  logic [2:0]  write_gray;
  logic [2:0]  write_binary;
  logic [2:0]  write_gray_synced;
  logic [2:0]  read_gray;
  logic [2:0]  read_binary;
  logic [2:0]  read_gray_synced;
  logic        full;

  assign write_binary = {write_gray[2], write_gray[2] ^ write_gray[1], ^write_gray};
  assign read_binary = {read_gray[2], read_gray[2] ^ read_gray[1], ^read_gray};

  // WRITE SIDE
  // The pointer is read by the other domain, so it is cleared at an edge and never by a reset.
  // The read side holds its own end cleared until the write side has cleared this one.
  always_ff @(posedge write_clk) begin
    if (!write_enable) begin
      write_gray <= '0;
    end else if (push && !full) begin
      write_gray <= (write_binary + 3'd1) ^ ((write_binary + 3'd1) >> 1);
    end
  end

  // a word that meets a full FIFO is dropped, so the words already queued stay intact
  always_ff @(posedge write_clk) begin
    if (push && !full) begin
      memory[write_binary[1:0]] <= push_data;
    end
  end

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read_pointer_sync
    gnss_sync u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};

  // READ SIDE
  always_ff @(posedge read_clk) begin
    if (!read_rst_n || !read_enable) begin
      read_gray <= '0;
    end else if (pop) begin
      read_gray <= (read_binary + 3'd1) ^ ((read_binary + 3'd1) >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_write_pointer_sync
    gnss_sync u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  assign available = read_enable && read_gray != write_gray_synced;

  // A word is written at the edge that moves the write pointer, and the pointer needs two
  // read clocks to arrive, so the memory is read across the domains without a register.
  assign pop_data = memory[read_binary[1:0]];

  // CHECKS
  assert property (@(posedge write_clk) disable iff (write_rst_n !== 1'b1 || !write_enable) !(push && full));
  assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1) !(pop && !available));

endmodule
