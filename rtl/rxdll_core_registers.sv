// ============================================================================
// rxdll_core_registers.sv : core-side registers and core half of handshake
// ============================================================================

module rxdll_core_registers (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        ring_reset_at_core,
  input  logic        ring_pin_at_core,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [7:0]  access_write_data,
  output logic        access_acknowledge,
  output logic        access_refused,
  output logic [15:0] access_read_data,
  input  logic [2:0]  count_accepted,
  input  logic [2:0]  count_lcrc_errors,
  input  logic [2:0]  count_sequence_errors,
  input  logic [2:0]  count_duplicates,
  input  logic [3:0]  count_nullified,
  input  logic [3:0]  count_checker_overflows,
  input  logic [2:0]  count_hold_drops,
  input  logic [3:0]  count_aborted,
  input  logic        set_overflow,
  input  logic        set_header_overflow,
  input  logic [11:0] next_rcv_seq,
  input  logic        nak_scheduled,
  input  logic        buffer_empty,
  output logic [7:0]  ack_latency,
  output logic [3:0]  credit_threshold
);

  localparam logic [7:0] CONTROL_ADDRESS      = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS       = 8'h02;
  localparam logic [7:0] NEXT_RCV_SEQ_ADDRESS = 8'h03;
  localparam logic [7:0] COUNTER_ADDRESS      = 8'h04;
  localparam int         COUNTERS             = 8;

  logic        request_seen;
  logic        ring_unproven;
  logic        ring_held;
  logic        access_armed;
  logic        access_start;
  logic        access_perform;
  logic        register_write;
  logic [1:0]  status_clear;
  logic        overflow;
  logic        header_overflow;
  logic [3:0]  counter_event [COUNTERS];
  logic [15:0] counter [COUNTERS];
  logic [7:0]  counter_offset;
  logic [15:0] read_data;

  // ----------------------------------------------------------------------------
  // Handshake from the ring domain
  // ----------------------------------------------------------------------------

  rxdll_sync u_request_sync (
    .clk (core_clk),
    .d   (access_request),
    .q   (request_seen)
  );

  // The ring domain's flops hold any value from power-up until its reset
  // has acted, and the request level with them. From the cycle in which the
  // ring reset pin is seen low until the ring domain's own reset is seen,
  // the half is held as in a ring reset, so it serves nothing that the ring
  // did not send, whatever the order of the resets and clocks at power-up.
  // The ring domain leaves its reset at least two ring cycles after the pin
  // is seen released, so the ring reset is always seen after the pin.
  always_ff @(posedge core_clk) begin
    if (!ring_pin_at_core) begin
      ring_unproven <= 1'b1;
    end else if (ring_reset_at_core) begin
      ring_unproven <= 1'b0;
    end
  end

  assign ring_held = ring_reset_at_core | ring_unproven;

  // A request still raised from before a ring reset is never served: the
  // half arms only after it has seen the request low outside the ring reset.
  assign access_start   = request_seen & access_armed & ~access_acknowledge & ~ring_held;
  assign access_perform = access_start & core_reset_n;
  assign register_write = access_perform & access_write;

  // The core reset leaves the acknowledge alone. Dropping it early could
  // end a handshake that the ring half has not yet seen.
  always_ff @(posedge core_clk) begin
    if (ring_held) begin
      access_acknowledge <= 1'b0;
      access_armed       <= 1'b0;
    end else if (!request_seen) begin
      access_acknowledge <= 1'b0;
      access_armed       <= 1'b1;
    end else if (access_start) begin
      access_acknowledge <= 1'b1;
    end
  end

  // Answer held with the acknowledge, refused while the core is in reset
  always_ff @(posedge core_clk) begin
    if (access_start) begin
      access_refused   <= ~core_reset_n;
      access_read_data <= core_reset_n ? read_data : 16'h0000;
    end
  end

  // ----------------------------------------------------------------------------
  // CONTROL
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ack_latency <= 8'h10;
    end else if (register_write && access_address == CONTROL_ADDRESS) begin
      ack_latency <= access_write_data;
    end
  end

  // Credit threshold field is reserved in the base revision
  assign credit_threshold = 4'h0;

  // ----------------------------------------------------------------------------
  // STATUS
  // ----------------------------------------------------------------------------

  assign status_clear = (register_write && access_address == STATUS_ADDRESS) ? access_write_data[1:0] : 2'b00;

  // Set wins over a clear in the same cycle
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      overflow        <= 1'b0;
      header_overflow <= 1'b0;
    end else begin
      overflow        <= set_overflow | (overflow & ~status_clear[0]);
      header_overflow <= set_header_overflow | (header_overflow & ~status_clear[1]);
    end
  end

  // ----------------------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------------------

  assign counter_event[0] = {1'b0, count_accepted};
  assign counter_event[1] = {1'b0, count_lcrc_errors};
  assign counter_event[2] = {1'b0, count_sequence_errors};
  assign counter_event[3] = {1'b0, count_duplicates};
  assign counter_event[4] = count_nullified;
  assign counter_event[5] = count_checker_overflows;
  assign counter_event[6] = {1'b0, count_hold_drops};
  assign counter_event[7] = count_aborted;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!core_reset_n) begin
        counter[i] <= 16'h0000;
      end else begin
        counter[i] <= counter[i] + {12'h000, counter_event[i]};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  assign counter_offset = access_address - COUNTER_ADDRESS;

  always_comb begin
    read_data = 16'h0000;
    case (access_address)
      CONTROL_ADDRESS:      read_data = {8'h00, ack_latency};
      STATUS_ADDRESS:       read_data = {12'h000, buffer_empty, nak_scheduled, header_overflow, overflow};
      NEXT_RCV_SEQ_ADDRESS: read_data = {4'h0, next_rcv_seq};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (counter_offset == 8'(i)) begin
            read_data = counter[i];
          end
        end
      end
    endcase
  end

endmodule
