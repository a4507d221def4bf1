// ---------------------------------------------------------------------------
// dlrx.sv  downstream OMI frame receiver, top level
// ---------------------------------------------------------------------------

module dlrx
  import dlrx_pkg::*;
#(
  parameter int          CMD_QUEUE_DEPTH = 32,
  parameter logic [7:0]  RING_NODE_ID    = 8'h2A
) (
  // clocks and resets
  input  logic         clk,
  input  logic         phy_clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         phy_rst_n,
  input  logic         ring_rst_n,

  // PHY
  input  logic         phy_rx_valid,
  input  logic [255:0] phy_rx_data,

  // scheduler
  output logic         sch_rd_valid,
  input  logic         sch_rd_ready,
  output logic [63:0]  sch_rd_cmd,
  output logic [15:0]  sch_rd_order,
  output logic         sch_wr_valid,
  input  logic         sch_wr_ready,
  output logic [63:0]  sch_wr_cmd,
  output logic [7:0]   sch_wr_slot,
  output logic [15:0]  sch_wr_order,
  output logic         sch_wd_valid,
  input  logic         sch_wd_ready,
  output logic [255:0] sch_wd_data,
  output logic         sch_wd_last,

  // framer
  output logic         frm_ack_valid,
  output logic [2:0]   frm_ack_count,
  output logic         frm_replay_req,
  output logic [11:0]  frm_replay_seq,
  output logic         frm_link_restart,
  output logic         frm_wr_credit,
  output logic         frm_cmd_credit,
  output logic         frm_proto_err,

  // pass-through bus
  input  logic [255:0] pt_in_data,
  input  logic [15:0]  pt_in_side,
  output logic [255:0] pt_out_data,
  output logic [15:0]  pt_out_side,

  // register ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic rst_sync_n;
  logic phy_rst_sync_n;
  logic ring_rst_sync_n;

  dlrx_reset_sync u_rst_sync_core (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  dlrx_reset_sync u_rst_sync_phy (
    .clk        (phy_clk),
    .rst_in_n   (phy_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (phy_rst_sync_n)
  );

  dlrx_reset_sync u_rst_sync_ring (
    .clk        (ring_clk),
    .rst_in_n   (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // PHY FIFO
  // ---------------------------------------------------------------------------
  logic         word_valid;
  logic [255:0] word_data;
  logic         flush;

  dlrx_phy_fifo #(
    .WIDTH (WORD_WIDTH),
    .DEPTH (8)
  ) u_phy_fifo (
    .phy_clk        (phy_clk),
    .phy_rst_sync_n (phy_rst_sync_n),
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .rst_n          (rst_n),
    .phy_rst_n      (phy_rst_n),
    .scan_en        (scan_en),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_data    (phy_rx_data),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .flush          (flush)
  );

  // ---------------------------------------------------------------------------
  // Flit assembly, CRC and replay tracker
  // ---------------------------------------------------------------------------
  logic         discarding;
  logic         drop_now;
  logic         realign;
  logic [2:0]   realign_count;
  logic         data_keep;
  logic         acc_clear;
  logic         acc_restore;
  logic         acc_start;
  logic         pair_cut;
  logic         data_rollback;
  logic         data_withdraw;
  logic         data_commit;
  logic         stage_commit;
  logic         cmd_credit_return;
  logic [2:0]   wr_credit_return;

  logic         data_flit;
  logic         s1_valid;
  word_kind_t   s1_kind;
  logic [11:0]  s1_seq;
  logic [2:0]   s1_runlen;
  logic [1:0]   s1_type;
  logic         w0_has_commands;
  logic         w0_bad_opcode;
  logic [2:0]   w0_write_slots;
  logic [511:0] flit_data;

  logic         run_ok;
  logic         pair_ok;
  logic         stage_overrun;
  logic         data_overrun_event;

  logic         ack_valid;
  logic [2:0]   ack_count;
  logic         replay_req;
  logic [11:0]  replay_seq;
  logic         link_restart;
  logic         proto_err;
  logic         event_crc_error;
  logic         event_seq_gap;
  logic         event_replay_request;
  logic         event_protocol_error;
  logic         event_overrun;
  logic [2:0]   event_good_flits;
  logic [11:0]  expected_seq;
  logic [15:0]  replay_timeout;

  dlrx_flit_asm u_flit_asm (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .test_enable     (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .discarding      (discarding),
    .drop_now        (drop_now),
    .realign         (realign),
    .realign_count   (realign_count),
    .data_flit       (data_flit),
    .s1_valid        (s1_valid),
    .s1_kind         (s1_kind),
    .s1_seq          (s1_seq),
    .s1_runlen       (s1_runlen),
    .s1_type         (s1_type),
    .w0_has_commands (w0_has_commands),
    .w0_bad_opcode   (w0_bad_opcode),
    .w0_write_slots  (w0_write_slots),
    .flit_data       (flit_data)
  );

  dlrx_crc u_crc (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .acc_clear   (acc_clear),
    .acc_restore (acc_restore),
    .acc_start   (acc_start),
    .acc_save    ((s1_kind == KIND_CTRL0) | (s1_kind == KIND_DATA0)),
    .acc_close   (s1_kind == KIND_CTRL1),
    .pair_cut    (pair_cut),
    .run_ok      (run_ok),
    .pair_ok     (pair_ok)
  );

  dlrx_replay u_replay (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .test_enable          (scan_en),
    .flush                (flush),
    .replay_timeout       (replay_timeout),
    .s1_valid             (s1_valid),
    .s1_kind              (s1_kind),
    .s1_seq               (s1_seq),
    .s1_runlen            (s1_runlen),
    .s1_type              (s1_type),
    .w0_has_commands      (w0_has_commands),
    .w0_bad_opcode        (w0_bad_opcode),
    .w0_write_slots       (w0_write_slots),
    .run_ok               (run_ok),
    .pair_ok              (pair_ok),
    .stage_overrun        (stage_overrun),
    .data_overrun         (data_overrun_event),
    .discarding           (discarding),
    .drop_now             (drop_now),
    .realign              (realign),
    .realign_count        (realign_count),
    .data_keep            (data_keep),
    .acc_clear            (acc_clear),
    .acc_restore          (acc_restore),
    .acc_start            (acc_start),
    .pair_cut             (pair_cut),
    .data_rollback        (data_rollback),
    .data_withdraw        (data_withdraw),
    .data_commit          (data_commit),
    .stage_commit         (stage_commit),
    .cmd_credit_return    (cmd_credit_return),
    .wr_credit_return     (wr_credit_return),
    .ack_valid            (ack_valid),
    .ack_count            (ack_count),
    .replay_req           (replay_req),
    .replay_seq           (replay_seq),
    .link_restart         (link_restart),
    .proto_err            (proto_err),
    .event_crc_error      (event_crc_error),
    .event_seq_gap        (event_seq_gap),
    .event_replay_request (event_replay_request),
    .event_protocol_error (event_protocol_error),
    .event_overrun        (event_overrun),
    .event_good_flits     (event_good_flits),
    .expected_seq         (expected_seq)
  );

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------
  logic         queue_room;
  logic         rd_burst_room;
  logic         wr_burst_room;
  logic         rd_room;
  logic         wr_room;
  logic         entry_valid;
  logic [127:0] entry_data;
  logic         entry_done;
  logic         unpack_busy;
  logic         cmd_credit;
  logic         wr_credit;
  logic         wd_valid;

  assign queue_room = rd_burst_room & wr_burst_room;

  dlrx_stage_buf u_stage (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_enable   (scan_en),
    .open          (s1_kind == KIND_CTRL0),
    .close         (s1_kind == KIND_CTRL1),
    .has_commands  (w0_has_commands),
    .command_data  (flit_data[127:0]),
    .commit        (stage_commit),
    .credit_return (cmd_credit_return),
    .queue_room    (queue_room),
    .unpack_busy   (unpack_busy),
    .entry_done    (entry_done),
    .entry_valid   (entry_valid),
    .entry_data    (entry_data),
    .overrun       (stage_overrun),
    .cmd_credit    (cmd_credit)
  );

  dlrx_wdata_buf u_wdata (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_enable   (scan_en),
    .data_flit     (data_flit),
    .flit_data     (flit_data),
    .data_keep     (data_keep),
    .rollback      (data_rollback),
    .withdraw      (data_withdraw),
    .commit        (data_commit),
    .credit_return (wr_credit_return),
    .command_taken (sch_wr_valid & sch_wr_ready),
    .command_size  (sch_wr_cmd[2]),
    .wd_valid      (wd_valid),
    .wd_ready      (sch_wd_ready),
    .wd_data       (sch_wd_data),
    .wd_last       (sch_wd_last),
    .overrun_event (data_overrun_event),
    .wr_credit     (wr_credit)
  );

  // ---------------------------------------------------------------------------
  // Release
  // ---------------------------------------------------------------------------
  logic                      unpack_rd_valid;
  logic [RD_QUEUE_WIDTH-1:0] unpack_rd_data;
  logic                      unpack_wr_valid;
  logic [WR_QUEUE_WIDTH-1:0] unpack_wr_data;
  logic                      event_read_command;
  logic                      event_write_command;
  logic                      rd_valid_q;
  logic                      wr_valid_q;
  logic [RD_QUEUE_WIDTH-1:0] rd_out;
  logic [WR_QUEUE_WIDTH-1:0] wr_out;

  dlrx_unpack u_unpack (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .entry_done  (entry_done),
    .busy        (unpack_busy),
    .rd_room     (rd_room),
    .wr_room     (wr_room),
    .rd_valid    (unpack_rd_valid),
    .rd_data     (unpack_rd_data),
    .wr_valid    (unpack_wr_valid),
    .wr_data     (unpack_wr_data),
    .event_read  (event_read_command),
    .event_write (event_write_command)
  );

  dlrx_cmd_queue #(
    .DEPTH (CMD_QUEUE_DEPTH),
    .WIDTH (RD_QUEUE_WIDTH)
  ) u_rd_queue (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .test_enable (scan_en),
    .in_valid    (unpack_rd_valid),
    .in_data     (unpack_rd_data),
    .room        (rd_room),
    .burst_room  (rd_burst_room),
    .out_valid   (rd_valid_q),
    .out_data    (rd_out),
    .out_ready   (sch_rd_ready & rst_sync_n)
  );

  dlrx_cmd_queue #(
    .DEPTH (CMD_QUEUE_DEPTH),
    .WIDTH (WR_QUEUE_WIDTH)
  ) u_wr_queue (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .test_enable (scan_en),
    .in_valid    (unpack_wr_valid),
    .in_data     (unpack_wr_data),
    .room        (wr_room),
    .burst_room  (wr_burst_room),
    .out_valid   (wr_valid_q),
    .out_data    (wr_out),
    .out_ready   (sch_wr_ready & rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Scheduler and framer ports
  // ---------------------------------------------------------------------------
  // Every valid and strobe is cut by the core reset synchronizer, so nothing
  // completes at an edge sampled while rst_n is low.
  assign sch_rd_valid = rd_valid_q & rst_sync_n;
  assign sch_rd_order = rd_out[64 +: ORDER_WIDTH];
  assign sch_rd_cmd   = rd_out[63:0];

  assign sch_wr_valid = wr_valid_q & rst_sync_n;
  assign sch_wr_order = wr_out[64 + SLOT_WIDTH +: ORDER_WIDTH];
  assign sch_wr_slot  = wr_out[64 +: SLOT_WIDTH];
  assign sch_wr_cmd   = wr_out[63:0];

  assign sch_wd_valid = wd_valid & rst_sync_n;

  assign frm_ack_valid    = ack_valid & rst_sync_n;
  assign frm_ack_count    = ack_count & {3{rst_sync_n}};
  assign frm_replay_req   = replay_req & rst_sync_n;
  assign frm_replay_seq   = replay_seq & {12{rst_sync_n}};
  assign frm_link_restart = link_restart | !rst_sync_n;
  assign frm_wr_credit    = wr_credit & rst_sync_n;
  assign frm_cmd_credit   = cmd_credit & rst_sync_n;
  assign frm_proto_err    = proto_err & rst_sync_n;

  // ---------------------------------------------------------------------------
  // Pass-through bus
  // ---------------------------------------------------------------------------
  dlrx_passthru #(
    .WIDTH (272)
  ) u_passthru (
    .clk     (clk),
    .in_bus  ({pt_in_side, pt_in_data}),
    .out_bus ({pt_out_side, pt_out_data})
  );

  // ---------------------------------------------------------------------------
  // Registers and ring
  // ---------------------------------------------------------------------------
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;

  dlrx_regs u_regs (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .test_enable          (scan_en),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_done          (access_done),
    .access_status        (access_status),
    .access_read_data     (access_read_data),
    .event_crc_error      (event_crc_error),
    .event_seq_gap        (event_seq_gap),
    .event_replay_request (event_replay_request),
    .event_protocol_error (event_protocol_error),
    .event_overrun        (event_overrun),
    .event_good_flits     (event_good_flits),
    .event_read_command   (event_read_command),
    .event_write_command  (event_write_command),
    .status_discarding    (discarding),
    .status_restart       (link_restart),
    .status_expected_seq  (expected_seq),
    .replay_timeout       (replay_timeout)
  );

  dlrx_ring_node #(
    .NODE_ID (RING_NODE_ID)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_sync_n   (ring_rst_sync_n),
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_status     (access_status),
    .access_read_data  (access_read_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule
