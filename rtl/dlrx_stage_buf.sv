// ---------------------------------------------------------------------------
// dlrx_stage_buf.sv  staging buffer of control flit commands
// ---------------------------------------------------------------------------

module dlrx_stage_buf (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         test_enable,

  // stage 1 word from flit assembly
  input  logic         open,
  input  logic         close,
  input  logic         has_commands,
  input  logic [127:0] command_data,

  // tracker decision
  input  logic         commit,
  input  logic         credit_return,

  // release
  input  logic         queue_room,
  input  logic         unpack_busy,
  input  logic         entry_done,
  output logic         entry_valid,
  output logic [127:0] entry_data,

  output logic         overrun,
  output logic         cmd_credit
);

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  // Entries below commit_ptr passed their CRC. The next control flit is
  // written at commit_ptr, because its predecessor is decided by then.
  logic [8:0] commit_ptr;
  logic [8:0] read_ptr;
  logic [8:0] used_q;

  logic [8:0] commit_plus;
  logic       room;
  logic       write_next;
  logic       spec_next;
  logic       backlog_next;
  logic       read_next;
  logic       backlog;

  logic       write_q;
  logic       read_q;
  logic       spec_q;
  logic [7:0] address_q;
  logic       written_q;
  logic       tag_valid_q;
  logic       release_idle;
  logic       release_ok;

  assign commit_plus = commit_ptr + 9'd1;
  assign room        = commit ? (used_q < 9'd255) : !used_q[8];
  assign backlog     = read_ptr != commit_ptr;

  // queue_room covers every command that can be on its way to the queues.
  // Past that margin, one entry at a time is read, and the unpacker holds
  // it until its queue has room.
  assign release_idle = !read_q & !tag_valid_q & !entry_valid & !unpack_busy;
  assign release_ok   = queue_room | release_idle;

  assign write_next   = open & has_commands & room;
  assign spec_next    = close & has_commands & written_q & !backlog & !read_q & release_ok;
  assign backlog_next = backlog & !write_next & !read_q & release_ok;
  assign read_next    = spec_next | backlog_next;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      commit_ptr    <= '0;
      read_ptr      <= '0;
      used_q        <= '0;
      write_q       <= 1'b0;
      read_q        <= 1'b0;
      spec_q        <= 1'b0;
      address_q     <= '0;
      written_q     <= 1'b0;
      overrun       <= 1'b0;
    end else begin
      write_q       <= write_next;
      read_q        <= read_next;
      spec_q        <= spec_next;

      if (write_next)
        address_q <= commit ? commit_plus[7:0] : commit_ptr[7:0];
      else
        address_q <= read_ptr[7:0];

      if (open) begin
        written_q <= has_commands & room;
        overrun   <= has_commands & !room;
      end

      if (commit)
        commit_ptr <= commit_plus;

      if (backlog_next | (read_q & spec_q & commit))
        read_ptr <= read_ptr + 9'd1;

      case ({commit, entry_done})
        2'b10:   used_q <= used_q + 9'd1;
        2'b01:   used_q <= used_q - 9'd1;
        default: used_q <= used_q;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;

  dlrx_sram_256x64 u_sram_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .read        (read_q),
    .write       (write_q),
    .address     (address_q),
    .write_data  (command_data[63:0]),
    .read_data   (read_data_0)
  );

  dlrx_sram_256x64 u_sram_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .read        (read_q),
    .write       (write_q),
    .address     (address_q),
    .write_data  (command_data[127:64]),
    .read_data   (read_data_1)
  );

  assign entry_data = {read_data_1, read_data_0};

  // ---------------------------------------------------------------------------
  // Release qualification
  // ---------------------------------------------------------------------------
  // A speculative read is released only if its flit is decided good in the
  // cycle of the read. Backlog entries are committed already.
  logic tag_spec_q;
  logic tag_good_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_valid_q <= 1'b0;
      tag_spec_q  <= 1'b0;
      tag_good_q  <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      tag_valid_q <= read_q;
      tag_spec_q  <= spec_q;
      tag_good_q  <= commit;
      entry_valid <= tag_valid_q & (!tag_spec_q | tag_good_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Command credits
  // ---------------------------------------------------------------------------
  logic [8:0] owed_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      owed_q     <= '0;
      cmd_credit <= 1'b0;
    end else begin
      owed_q     <= owed_q + {8'd0, entry_done} + {8'd0, credit_return} - {8'd0, owed_q != '0};
      cmd_credit <= owed_q != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Unknown operands are skipped, because the reset synchronizer can release
  // before the first reset when a four-state run starts from X.
  property p_single_port;
    @(posedge clk) disable iff (rst_sync_n !== 1'b1 || $isunknown({read_q, write_q}))
      !(read_q && write_q);
  endproperty

  a_single_port : assert property (p_single_port);

endmodule
