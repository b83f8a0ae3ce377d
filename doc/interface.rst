==================================================
Narok-RXDLL interface specification
==================================================

1. Ports
========

``rxdll`` has the ports below, grouped by the die edge on which they lie. Every output is driven by
a flop except ``scan_out``, which is gated by ``scan_en``. Cycle n is the ``core_clk`` cycle that
starts at clock edge n.

1.1 West edge, PCS
------------------

The following table gives the PCS inputs. They are sampled at every rising edge of ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``pcs_valid``
     - in
     - 1
     - The beat is valid. Markers and data are ignored when it is low.
   * - ``pcs_data``
     - in
     - 512
     - Beat. DW i is bits 32i+31 to 32i.
   * - ``pcs_start``
     - in
     - 16
     - Bit i marks DW i as the STP token of a framed TLP.
   * - ``pcs_end``
     - in
     - 16
     - Bit i marks DW i as the LCRC DW, the last DW of a framed TLP.
   * - ``pcs_nullify``
     - in
     - 16
     - Bit i marks the TLP ending at DW i as nullified. Ignored where ``pcs_end`` bit i is low.
   * - ``pcs_abort``
     - in
     - 16
     - Bit i marks the TLP ending at DW i as cut off by the PCS. Ignored where ``pcs_end`` bit i is
       low.

The PCS cannot be stalled. Every valid beat is accepted unless the core domain is in reset
(section 4).

1.2 East edge, reader
---------------------

The following table gives the reader stream. A line is transferred at a rising edge at which
``rd_valid`` and ``rd_ready`` are both high. ``rd_valid`` and the data hold until the transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``rd_valid``
     - out
     - 1
     - A line is presented.
   * - ``rd_ready``
     - in
     - 1
     - The reader takes the line. It may fall and rise in any cycle.
   * - ``rd_data``
     - out
     - 512
     - The line. DWs of committed TLPs are shown from the DW after the token to the DW before the
       LCRC DW, at their own DW positions. Every other DW is zero.
   * - ``rd_start``
     - out
     - 16
     - Bit i marks DW i as the first presented DW of a TLP.
   * - ``rd_end``
     - out
     - 16
     - Bit i marks DW i as the last presented DW of a TLP.

Every committed TLP is delivered once, in sequence-number order, and no discarded TLP is delivered.
A line may be presented twice when a TLP that shares it is still pending (specification, section
7.2). Each DW is shown in exactly one presentation.

The first line of a TLP whose last beat is on the ``pcs_`` ports in cycle 0 is transferred by cycle
7, its deadline, when ``rd_ready`` is high in every cycle from cycle 0 to the deadline. A line ahead
of it that is transferred in the deadline cycle or later lifts the bound, unless that line is late
only because an earlier TLP missed its own deadline. After a stall of ``rd_ready`` the reader
catches up: while the stream goes on, at least eight TLPs after the one with the longest wait from
its last beat to its first line are held to the bound again. In the line-pair stream of the
specification, section 7.4, revision E catches up after stalls of up to 13 cycles in one SRAM phase
and 14 in the other. Longer stalls, and those after which revisions A to D do not catch up, are
known limits (specification, section 15).

1.3 North edge, transmit side
-----------------------------

The following table gives the requests to the port's transmit side. Each request is high for one
cycle, and the transmit side must take every request.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``tx_acknak_valid``
     - out
     - 1
     - An ACK or NAK DLLP is requested.
   * - ``tx_acknak_nak``
     - out
     - 1
     - 1 for a NAK, 0 for an ACK. Zero when ``tx_acknak_valid`` is low.
   * - ``tx_acknak_seq``
     - out
     - 12
     - AckNak sequence number, NEXT_RCV_SEQ minus one as registered at the previous edge. Zero when
       ``tx_acknak_valid`` is low.
   * - ``tx_credit_valid``
     - out
     - 1
     - A credit return.
   * - ``tx_credit_headers``
     - out
     - 7
     - Header credits freed since the last return. Zero when ``tx_credit_valid`` is low. In
       revision D never zero when ``tx_credit_valid`` is high.
   * - ``tx_credit_data``
     - out
     - 11
     - Data credits (16 bytes each) freed since the last return. Zero when ``tx_credit_valid`` is
       low.

The cycle of every ACK and NAK request is given in the specification, section 9. In revision A a
credit return fires when 4 lines or 4 headers have been freed since the last one. In revisions B
and C it fires when the lines or headers freed reach the CONTROL threshold, or when the idle timer
expires, so that a return fired by lines alone carries no header and no data credit. In revision D
it fires by the same counts and timer, but only while a header waits, so that every return carries
at least one header. The credits, the return rules and the advertisement that keeps the buffer from
overflowing are given in the specification, section 8. ``tx_credit_headers`` is 7 bits wide, which
revision A does not need, so that it holds the largest return of revisions B, C and D. Revision B's
return can lose header credits at a threshold of 15 (specification, section 15), and revisions C
and D cannot.

In revision D every header and data credit leaves in the 67th cycle after the retire that frees it
at the latest, and within 66 cycles of the transfer of its TLP's last line on the ``rd_`` ports.
Once the lines freed since the last return reach four times the threshold, a TLP's credits leave
in the fourth cycle after its retire, which is at most three cycles after that transfer
(specification, section 8.5).

1.4 South edge
--------------

The following table gives the clocks, resets, ring and scan ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 888.88 ps.
   * - ``core_rst_n``
     - in
     - 1
     - Core domain reset, active low, asynchronous assertion.
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 10 ns, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring domain reset, active low, asynchronous assertion.
   * - ``ring_node_id``
     - in
     - 4
     - This node's ring address. Static.
   * - ``ring_in_valid``
     - in
     - 1
     - A frame is on ``ring_in_data``, sampled by ``ring_clk``.
   * - ``ring_in_data``
     - in
     - 32
     - Incoming frame.
   * - ``ring_out_valid``
     - out
     - 1
     - A frame is on ``ring_out_data``.
   * - ``ring_out_data``
     - out
     - 32
     - Outgoing frame.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also holds every clock gate open.
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 28
     - Scan chain inputs. Bits 0 to 15 run through the banks, 16 to 26 through the top's core flops,
       27 through the ring domain.
   * - ``scan_out``
     - out
     - 28
     - Scan chain outputs, zero while ``scan_en`` is low.

2. Register ring
================

2.1 Frames
----------

A frame is one 32-bit word. The following table gives its fields.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Function
   * - 31:28
     - Node
     - Ring address of the node that is asked or that answers.
   * - 27:26
     - Kind
     - 0 read request, 1 write request, 2 read response, 3 write response.
   * - 25
     - Refused
     - In a response: the access was not made.
   * - 24
     - Reserved
     - 0.
   * - 23:16
     - Address
     - Register address.
   * - 15:0
     - Data
     - Write data, or read data in a read response. A write response returns the written data. A
       refused response carries 0.

A request whose node field equals ``ring_node_id`` is consumed and answered by a response with the
same node and address. Every other frame, responses included, passes to ``ring_out`` one ring cycle
later, unchanged.

2.2 Registers
-------------

The following table gives the registers. Every register is 16 bits wide. Addresses not listed read
as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 12 48

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5244
     - Block identifier. Answered in the ring domain.
   * - 0x01
     - CONTROL
     - RW
     - 0x0010 (A), 0x0110 (B, C, D)
     - [7:0] ``ack_latency``, the AckNak latency in units of 4 cycles (0 requests the ACK at once).
       [11:8] in revision A reserved, reads 0 and ignores writes. In revisions B, C and D
       ``credit_threshold``,
       the credit return threshold in units of four lines or four headers, reset value 1. At 0
       revisions B and C return whatever waits at once, and revision D returns whenever a header
       waits. A write in traffic keeps the counts and the idle timer. [15:12] reserved, 0.
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x0008
     - [0] OVERFLOW, a beat was held (W1C). In revision C only a held beat that holds a DW of a
       TLP sets it. [1] HEADER_OVERFLOW, a commit was dropped (W1C).
       [2] NAK_SCHEDULED (RO). [3] buffer empty (RO), every written line has been retired. Lines
       in the port register and skid may still wait for ``rd_ready``. Other bits 0.
   * - 0x03
     - NEXT_RCV_SEQ
     - RO
     - 0x0000
     - [11:0] the next expected sequence number.
   * - 0x04
     - ACCEPTED
     - RO
     - 0x0000
     - TLPs accepted, 16-bit wrapping count.
   * - 0x05
     - LCRC_ERRORS
     - RO
     - 0x0000
     - TLPs discarded for a failed LCRC.
   * - 0x06
     - SEQUENCE_ERRORS
     - RO
     - 0x0000
     - TLPs discarded for a sequence gap.
   * - 0x07
     - DUPLICATES
     - RO
     - 0x0000
     - Duplicate TLPs.
   * - 0x08
     - NULLIFIED
     - RO
     - 0x0000
     - Nullified TLPs.
   * - 0x09
     - CHECKER_OVERFLOWS
     - RO
     - 0x0000
     - TLPs discarded for a segment beyond the last checker.
   * - 0x0A
     - HOLD_DROPS
     - RO
     - 0x0000
     - TLPs discarded because a beat with one of their DWs was held.
   * - 0x0B
     - ABORTED
     - RO
     - 0x0000
     - TLPs discarded because the PCS cut them off.

Every register except ID is in the core domain and is reset by the core reset alone.

2.3 Revisions
-------------

The block exists as revision A, the base design, revision B, which adds the credit return threshold
and idle timer of the specification, section 8.2, revision C, which is revision B with the reader,
credit count and OVERFLOW fixes of the specification, sections 6.3, 7.2 and 8.3, and revision D,
which is revision C with the credit return of the specification, section 8.5. Revision E is a
stepping of both levels with revision D's function and registers and a deeper staging window in
each bank (specification, section 7.4). ID reads 0x5244 in all five. Integration tells revision A
from the others by CONTROL, as the following table gives. Revisions B to E read the same at every
register, so the revision of a hand-off is named by its views, and revision E's also by its bank
``rxdll_bank_e`` (integration notes, sections 8 and 9).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Access
     - Revision A
     - Revision B
     - Revision C
     - Revisions D and E
   * - CONTROL read after the core reset
     - 0x0010
     - 0x0110
     - 0x0110
     - 0x0110
   * - CONTROL read after a write of 0x0F10
     - 0x0010
     - 0x0F10
     - 0x0F10
     - 0x0F10

3. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - A write and a read at one SRAM in one cycle
     - The write is made and the read is not. The read is retried in a later cycle. Only the
       reader's latency can show it.
   * - Several TLPs ending in one beat
     - Judged in DW order. Each later TLP sees the sequence state that the earlier ones left.
   * - A failed TLP and a kept TLP in one beat
     - The earliest failed TLP that started in an earlier beat decides a rewind. A failed TLP that
       started in the beat is dropped without a rewind.
   * - A rewind and a release in one cycle
     - Both take effect. The rewind target is never below the release pointer, so the release cannot
       free a line that the rewind reuses.
   * - A hold and a rewind for one beat
     - The write pointer goes back to the rewind target and the held beat is not written. OVERFLOW is
       set.
   * - A NAK and an ACK in one cycle
     - The NAK is requested and the ACK is dropped.
   * - Lines and headers reaching 4 in one cycle (4T in revisions B, C and D)
     - One credit return carries the headers and data credits.
   * - Revisions C and D: up to three lines retired in one cycle
     - The credit unit counts them together in that cycle's return decision.
   * - Revisions B, C and D: the threshold and the idle timer reached in one cycle
     - One credit return carries the headers and data credits. The timer starts again from 0 with
       the next freed line or header, in revision D with the next freed header.
   * - Revisions B, C and D: a ring write of CONTROL and a return decision in one cycle
     - The decision uses the old threshold. The new one applies from the next cycle, with the counts
       kept.
   * - Revision D: lines reaching 4T while no header waits
     - No return. The line count keeps its value until the next return, and the next freed header
       fires a return in the fourth cycle after its retire.
   * - Revision D: a ring write of CONTROL while the line count is stopped
     - A threshold at or below the stopped count leaves it stopped, and the next freed header fires
       a return. A higher threshold lets the count grow on from the stopped value.
   * - ``pcs_nullify`` and ``pcs_abort`` on one DW
     - The TLP is nullified.
   * - A ring write of 1 to a STATUS bit and the core setting it in one cycle
     - The bit stays set.
   * - A ring write to CONTROL and the core reading it
     - The core sees the old value until the cycle after the handshake completes.
   * - A ring write to ID
     - Answered with the written data. ID does not change.
   * - Both staging stores naming one slot
     - Not issued by the reader. A bank stores the even SRAM's line.
   * - A second request for this node while one is outstanding
     - Answered at once with refused set. The first is answered normally.
   * - A response and a passing frame for ``ring_out`` in one cycle
     - The passing frame goes first and the response waits.
   * - A core-side access while the core domain is in reset
     - Answered with refused set when the core half had not taken it before the reset began. An
       access that the core half took before the reset is answered with its result.
   * - A beat in the first cycle after the core reset ends
     - Accepted (specification, section 10.2).
   * - A ring frame in the first ring cycle after the ring reset ends
     - Taken and answered.
   * - A request for this node taken one ring cycle before the ring reset takes effect
     - Dropped, neither answered nor refused. The core half does not perform it (specification,
       section 10.2).

4. Resets
=========

The reset timing is given in the specification, section 10.2. While the core domain is in reset,
``rd_valid``, ``tx_acknak_valid`` and ``tx_credit_valid`` are low and beats are ignored. While the
ring domain is in reset, ``ring_out_valid`` is low and frames are ignored.
