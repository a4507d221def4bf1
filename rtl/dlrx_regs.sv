// ---------------------------------------------------------------------------
// dlrx_regs.sv  configuration registers and event counters
// ---------------------------------------------------------------------------

module dlrx_regs (
  input  logic        clk,
  input  logic        rst_sync_n,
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
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      replay_timeout_value <= REPLAY_TIMEOUT_RESET;
      replay_timeout_zero  <= 1'b0;
    end else if (register_write && access_address == ADDRESS_REPLAY_TIMEOUT) begin
      replay_timeout_value <= access_write_data[15:0];
      replay_timeout_zero  <= (access_write_data[15:0] == 16'h0000);
    end
  end

  assign replay_timeout = {replay_timeout_value[15:1], replay_timeout_value[0] | replay_timeout_zero};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scratch <= '0;
    end else if (register_write && access_address == ADDRESS_SCRATCH) begin
      scratch <= access_write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // Events are registered first, so the saturating adders start from flops
  always_ff @(posedge clk) begin
    counter_increment[0] <= {2'b00, event_crc_error};
    counter_increment[1] <= {2'b00, event_seq_gap};
    counter_increment[2] <= {2'b00, event_replay_request};
    counter_increment[3] <= {2'b00, event_protocol_error};
    counter_increment[4] <= {2'b00, event_overrun};
    counter_increment[5] <= event_good_flits;
    counter_increment[6] <= {2'b00, event_read_command};
    counter_increment[7] <= {2'b00, event_write_command};
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [32:0] sum;

    assign counter_clear[i] = register_write && (access_address == ADDRESS_FIRST_COUNTER + 8'(i));
    assign sum              = {1'b0, counter[i]} + {30'd0, counter_increment[i]};

    // The carry out saturates the count
    always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_no_register <= !register_found;
      access_read_data   <= access_write ? access_write_data : register_value;
    end
  end

  assign access_status = access_no_register ? STATUS_NO_REGISTER : STATUS_DONE;

endmodule
