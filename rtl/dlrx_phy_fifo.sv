// ---------------------------------------------------------------------------
// dlrx_phy_fifo.sv  PHY word FIFO from phy_clk to clk
// ---------------------------------------------------------------------------

module dlrx_phy_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 8
) (
  input  logic             phy_clk,
  input  logic             phy_rst_sync_n,
  input  logic             clk,
  input  logic             rst_sync_n,
  // The raw resets are not used. The read side drains on a core reset and
  // follows the write hold on a PHY reset, whatever the pulse width.
  input  logic             rst_n,
  input  logic             phy_rst_n,
  input  logic             scan_en,
  input  logic             phy_rx_valid,
  input  logic [WIDTH-1:0] phy_rx_data,
  output logic             word_valid,
  output logic [WIDTH-1:0] word_data,
  output logic             flush
);

  // DEPTH is a power of two, 4 or more, and WIDTH a multiple of READ_COPIES
  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int READ_COPIES  = 8;
  localparam int READ_SLICE   = WIDTH / READ_COPIES;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [POINTER_BITS-1:0]        write_count;
  logic [POINTER_BITS-1:0]        write_gray;
  logic [POINTER_BITS-1:0]        read_gray_phy;
  logic                           write_hold;
  logic [1:0]                     hold_age;
  logic                           write_wrapped;
  logic                           write_open;
  logic                           full;
  logic                           write;
  logic [DEPTH-1:0][WIDTH-1:0]    entry_data;

  logic [POINTER_BITS-1:0]        read_count;
  logic [POINTER_BITS-1:0]        read_gray;
  logic [POINTER_BITS-1:0]        write_gray_clk;
  logic                           write_hold_clk;
  logic                           pop;
  logic [1:0]                     reset_trail;
  logic                           word_clk;

  // ---------------------------------------------------------------------------
  // Write side (phy_clk)
  // ---------------------------------------------------------------------------

  // A PHY reset sets the write hold, and the write pointer returns to zero at
  // the next edge. The hold lasts at least three edges, so the core side sees
  // it no later than the pointer jump and until the jump has settled in its
  // synchronizer, and resets its read pointer meanwhile.
  always_ff @(posedge phy_clk) begin
    if (!phy_rst_sync_n) begin
      write_hold <= 1'b1;
    end else if (hold_age[1]) begin
      write_hold <= 1'b0;
    end
  end

  always_ff @(posedge phy_clk) begin
    hold_age <= {hold_age[0] && write_hold, write_hold};
  end

  // Full is ignored until the write index first wraps after a hold. The read
  // pointer seen here may still be the one of before the reset, but cannot
  // be full before DEPTH writes, by which time the restart has crossed.
  always_ff @(posedge phy_clk) begin
    if (write_hold && !write) begin
      write_wrapped <= 1'b0;
    end else if (write && write_count[INDEX_BITS-1:0] == '1) begin
      write_wrapped <= 1'b1;
    end
  end

  assign write_open = phy_rst_sync_n && (!write_hold || hold_age[1]);
  assign full       = write_wrapped && (write_gray == {~read_gray_phy[POINTER_BITS-1 -: 2], read_gray_phy[POINTER_BITS-3:0]});
  assign write      = phy_rx_valid && write_open && !full;

  // Write pointer
  always_ff @(posedge phy_clk) begin
    if (write_hold && !write) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (write) begin
      write_count <= write_count + 1'b1;
      write_gray  <= to_gray(write_count + 1'b1);
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign entry_enable = write && (write_count[INDEX_BITS-1:0] == INDEX_BITS'(i));

    dlrx_clock_gate u_entry_gate (
      .clk         (phy_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= phy_rx_data;
    end

    assign entry_data[i] = entry;
  end

  // Read pointer into phy_clk. Neither crossing of this FIFO is cleared by
  // the receiving side's reset, because each carries the other side's state.
  dlrx_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk        (phy_clk),
    .rst_sync_n (1'b1),
    .d          (read_gray),
    .q          (read_gray_phy)
  );

  // ---------------------------------------------------------------------------
  // Read side (clk)
  // ---------------------------------------------------------------------------

  dlrx_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk        (clk),
    .rst_sync_n (1'b1),
    .d          (write_gray),
    .q          (write_gray_clk)
  );

  dlrx_sync u_write_hold_sync (
    .clk        (clk),
    .rst_sync_n (1'b1),
    .d          (write_hold),
    .q          (write_hold_clk)
  );

  assign pop = !write_hold_clk && (read_gray != write_gray_clk);

  // A core reset does not clear the read pointer. The read side goes on
  // popping during the reset and drops the words, so the FIFO empties without
  // the PHY side taking part, and no pointer jumps while the PHY side writes.
  //
  // Each copy of the read index selects one slice of the word register, so
  // that no single flop drives the whole 256-bit multiplexer. A copy takes
  // the same reset, enable and next value as read_count, and equals its
  // index bits in every state after the first write hold.
  logic [READ_COPIES-1:0][INDEX_BITS-1:0] read_index_copy;

  always_ff @(posedge clk) begin
    if (write_hold_clk) begin
      read_count      <= '0;
      read_gray       <= '0;
      read_index_copy <= '0;
    end else if (pop) begin
      read_count <= read_count + 1'b1;
      read_gray  <= to_gray(read_count + 1'b1);
      for (int k = 0; k < READ_COPIES; k++) begin
        read_index_copy[k] <= read_count[INDEX_BITS-1:0] + 1'b1;
      end
    end
  end

  // Word register
  dlrx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int k = 0; k < READ_COPIES; k++) begin
      word_data[k*READ_SLICE +: READ_SLICE] <= entry_data[read_index_copy[k]][k*READ_SLICE +: READ_SLICE];
    end
  end

  // Words are still dropped for two cycles after the core reset, which is
  // how long a word sampled just before its release can take to cross.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_trail <= 2'b11;
    end else begin
      reset_trail <= {reset_trail[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pop && !reset_trail[1];
    end
  end

  assign flush = write_hold_clk;

endmodule
