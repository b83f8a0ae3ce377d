// ============================================================================
// rxdll_registers.sv : register ring node and core-side registers
// ============================================================================

module rxdll_registers (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_reset_at_ring,
  input  logic        ring_reset_at_core,
  input  logic        ring_pin_at_core,
  input  logic [3:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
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
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic [7:0]  ack_latency,
  output logic [3:0]  credit_threshold
);

  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [7:0]  access_write_data;
  logic        access_acknowledge;
  logic        access_refused;
  logic [15:0] access_read_data;

  rxdll_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .core_reset_at_ring (core_reset_at_ring),
    .ring_node_id       (ring_node_id),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_refused     (access_refused),
    .access_read_data   (access_read_data)
  );

  rxdll_core_registers u_core_registers (
    .core_clk                (core_clk),
    .core_reset_n            (core_reset_n),
    .ring_reset_at_core      (ring_reset_at_core),
    .ring_pin_at_core        (ring_pin_at_core),
    .access_request          (access_request),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data),
    .access_acknowledge      (access_acknowledge),
    .access_refused          (access_refused),
    .access_read_data        (access_read_data),
    .count_accepted          (count_accepted),
    .count_lcrc_errors       (count_lcrc_errors),
    .count_sequence_errors   (count_sequence_errors),
    .count_duplicates        (count_duplicates),
    .count_nullified         (count_nullified),
    .count_checker_overflows (count_checker_overflows),
    .count_hold_drops        (count_hold_drops),
    .count_aborted           (count_aborted),
    .set_overflow            (set_overflow),
    .set_header_overflow     (set_header_overflow),
    .next_rcv_seq            (next_rcv_seq),
    .nak_scheduled           (nak_scheduled),
    .buffer_empty            (buffer_empty),
    .ack_latency             (ack_latency),
    .credit_threshold        (credit_threshold)
  );

endmodule
