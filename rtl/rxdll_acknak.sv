// ============================================================================
// rxdll_acknak.sv : ACK and NAK request scheduler
// ============================================================================

module rxdll_acknak (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        nak_request,
  input  logic        ack_now,
  input  logic        ack_arm,
  input  logic [11:0] next_rcv_seq,
  input  logic [7:0]  ack_latency,
  output logic        tx_acknak_valid,
  output logic        tx_acknak_nak,
  output logic [11:0] tx_acknak_seq
);

  logic       ack_pending;
  logic [9:0] ack_timer;
  logic       ack_keep;
  logic       pending_next;
  logic [9:0] timer_next;
  logic       due_next;
  logic       request_next;

  // AckNak latency timer
  // Any request, a duplicate's ACK too, acknowledges every TLP accepted up to
  // the edge before it, so the pending ACK ends with it.
  assign ack_keep     = ack_pending & ~tx_acknak_valid;
  assign pending_next = ack_keep | ack_arm;
  assign timer_next   = ack_keep ? ack_timer + 10'd1 : 10'd0;

  // Compare with >= so that a CONTROL write below the running count fires
  // at once instead of waiting for the timer to wrap.
  assign due_next     = pending_next & (timer_next >= {ack_latency, 2'b00});

  // Request register
  assign request_next = nak_request | ack_now | due_next;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ack_pending     <= 1'b0;
      ack_timer       <= 10'd0;
      tx_acknak_valid <= 1'b0;
      tx_acknak_nak   <= 1'b0;
      tx_acknak_seq   <= 12'd0;
    end else begin
      ack_pending     <= pending_next;
      ack_timer       <= timer_next;
      tx_acknak_valid <= request_next;
      tx_acknak_nak   <= nak_request;
      tx_acknak_seq   <= request_next ? next_rcv_seq - 12'd1 : 12'd0;
    end
  end

endmodule
