// ---------------------------------------------------------------------------
// dlrx_regs.sv  configuration registers and event counters
// ---------------------------------------------------------------------------

module dlrx_regs (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_enable,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [1:0]  access_status,
  output logic [31:0] access_read_data,
  input  logic        event_crc_error,
  input  logic        event_seq_gap,
  input  logic        event_replay_request,
  input  logic        event_protocol_error,
  input  logic        event_overrun,
  input  logic [2:0]  event_good_flits,
  input  logic        event_read_command,
  input  logic        event_write_command,
  input  logic        status_discarding,
  input  logic        status_restart,
  input  logic [11:0] status_expected_seq,
  output logic [15:0] replay_timeout
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  ADDRESS_ID             = 8'h00;
  localparam logic [7:0]  ADDRESS_REPLAY_TIMEOUT = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS         = 8'h02;
  localparam logic [7:0]  ADDRESS_SCRATCH        = 8'h03;
  localparam logic [7:0]  ADDRESS_FIRST_COUNTER  = 8'h04;
  localparam logic [7:0]  ADDRESS_ERROR_SUMMARY  = 8'h0C;

  localparam logic [31:0] ID_VALUE               = 32'h444C_5258;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET   = 16'h0200;

  localparam logic [1:0]  STATUS_DONE            = 2'd0;
  localparam logic [1:0]  STATUS_NO_REGISTER     = 2'd2;

  localparam int          COUNTERS               = 8;

  logic [15:0]                 replay_timeout_value;
  logic                        replay_timeout_zero;
  logic [31:0]                 scratch;
  logic [COUNTERS-1:0][2:0]    counter_increment;
  logic [COUNTERS-1:0][31:0]   counter;
  logic [COUNTERS-1:0]         counter_clear;
  logic [3:0]                  error_event;
  logic [3:0]                  error_clear;
  logic [3:0]                  error_summary;
  logic                        register_write;
  logic                        register_found;
  logic                        access_no_register;
  logic [31:0]                 register_value;

  assign register_write = access_valid && access_write;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  // The zero flag is kept beside the value so that 0 can act as 1 on the
  // output without a 16-bit compare in the replay timer's path.
  logic replay_timeout_write;
  logic replay_timeout_clk;

  assign replay_timeout_write = register_write && access_address == ADDRESS_REPLAY_TIMEOUT;

  dlrx_clock_gate u_replay_timeout_gate (
    .clk         (clk),
    .enable      (!rst_sync_n || replay_timeout_write),
    .test_enable (test_enable),
    .gated_clk   (replay_timeout_clk)
  );

  always_ff @(posedge replay_timeout_clk) begin
    if (!rst_sync_n) begin
      replay_timeout_value <= REPLAY_TIMEOUT_RESET;
      replay_timeout_zero  <= 1'b0;
    end else begin
      replay_timeout_value <= access_write_data[15:0];
      replay_timeout_zero  <= (access_write_data[15:0] == 16'h0000);
    end
  end

  assign replay_timeout = {replay_timeout_value[15:1], replay_timeout_value[0] | replay_timeout_zero};

  logic scratch_write;
  logic scratch_clk;

  assign scratch_write = register_write && access_address == ADDRESS_SCRATCH;

  dlrx_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (!rst_sync_n || scratch_write),
    .test_enable (test_enable),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_sync_n) begin
      scratch <= '0;
    end else begin
      scratch <= access_write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // Events are registered first, so the saturating adders start from flops.
  // Good flits and read commands come in most cycles of traffic and stay on
  // the free clock. The gate of the other six opens in reset, because this
  // stage has no reset of its own.
  localparam logic [COUNTERS-1:0] BUSY_EVENTS = 8'b0110_0000;

  logic [COUNTERS-1:0][2:0] event_increment;
  logic [COUNTERS-1:0]      event_present;
  logic [COUNTERS-1:0]      increment_present;
  logic                     rare_clk;

  assign event_increment = {{2'b00, event_write_command}, {2'b00, event_read_command}, event_good_flits,
                            {2'b00, event_overrun}, {2'b00, event_protocol_error}, {2'b00, event_replay_request},
                            {2'b00, event_seq_gap}, {2'b00, event_crc_error}};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_present
    assign event_present[i]     = event_increment[i] != 3'd0;
    assign increment_present[i] = counter_increment[i] != 3'd0;
  end

  dlrx_clock_gate u_rare_gate (
    .clk         (clk),
    .enable      (!rst_sync_n || ((event_present | increment_present) & ~BUSY_EVENTS) != '0),
    .test_enable (test_enable),
    .gated_clk   (rare_clk)
  );

  for (genvar i = 0; i < COUNTERS; i++) begin : g_increment
    if (BUSY_EVENTS[i]) begin : g_free
      always_ff @(posedge clk) begin
        counter_increment[i] <= event_increment[i];
      end
    end else begin : g_gated
      always_ff @(posedge rare_clk) begin
        counter_increment[i] <= event_increment[i];
      end
    end
  end

  // A counter is clocked only at an edge that adds, clears or resets it
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [32:0] sum;
    logic        counter_clk;

    assign counter_clear[i] = register_write && (access_address == ADDRESS_FIRST_COUNTER + 8'(i));
    assign sum              = {1'b0, counter[i]} + {30'd0, counter_increment[i]};

    dlrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_sync_n || counter_clear[i] || increment_present[i]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    // The carry out saturates the count
    always_ff @(posedge counter_clk) begin
      if (!rst_sync_n || counter_clear[i]) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= sum[31:0] | {32{sum[32]}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error summary
  // ---------------------------------------------------------------------------

  // The bits take the registered events that the counters add, so a bit is
  // set at the edge at which its counter takes the event, whatever the count.
  assign error_event = {counter_increment[4][0], counter_increment[3][0], counter_increment[1][0], counter_increment[0][0]};
  assign error_clear = (register_write && access_address == ADDRESS_ERROR_SUMMARY) ? access_write_data[3:0] : 4'h0;

  logic error_summary_clk;

  dlrx_clock_gate u_error_summary_gate (
    .clk         (clk),
    .enable      (!rst_sync_n || error_event != 4'h0 || error_clear != 4'h0),
    .test_enable (test_enable),
    .gated_clk   (error_summary_clk)
  );

  always_ff @(posedge error_summary_clk) begin
    if (!rst_sync_n) begin
      error_summary <= '0;
    end else begin
      error_summary <= (error_summary & ~error_clear) | error_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  always_comb begin
    register_found = 1'b1;
    register_value = '0;
    case (access_address)
      ADDRESS_ID:             register_value = ID_VALUE;
      ADDRESS_REPLAY_TIMEOUT: register_value = {16'h0000, replay_timeout_value};
      ADDRESS_STATUS:         register_value = {4'h0, status_expected_seq, 13'h0000, |error_summary, status_restart, status_discarding};
      ADDRESS_SCRATCH:        register_value = scratch;
      8'h04:                  register_value = counter[0];
      8'h05:                  register_value = counter[1];
      8'h06:                  register_value = counter[2];
      8'h07:                  register_value = counter[3];
      8'h08:                  register_value = counter[4];
      8'h09:                  register_value = counter[5];
      8'h0A:                  register_value = counter[6];
      8'h0B:                  register_value = counter[7];
      ADDRESS_ERROR_SUMMARY:  register_value = {28'h0000000, error_summary};
      default:                register_found = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  // A write answers with the written data, a read of no register with zero
  logic access_clk;

  dlrx_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_no_register <= !register_found;
    access_read_data   <= access_write ? access_write_data : register_value;
  end

  assign access_status = access_no_register ? STATUS_NO_REGISTER : STATUS_DONE;

endmodule
