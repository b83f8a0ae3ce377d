==================================================
Narok-RXDLL receive data link layer specification
==================================================

1. Design
=========

Narok-RXDLL is the receive data link layer of one x16 PCIe Gen5 port of a nine-port switch. The
PCS delivers one 512-bit beat (16 DWs) per cycle of ``core_clk`` at 1.125 GHz. Every valid beat that
holds a DW of a TLP is written whole, cut-through, into a 32 KB staging buffer before the LCRC of its TLPs is known. The
LCRC and the sequence number of every TLP are checked. TLPs that pass are committed and presented
to the switch core's reader on a 512-bit valid/ready stream. TLPs that fail are discarded and
NAKed, and the space they took is reused. ACK and NAK requests and flow-control credit returns go
to the port's transmit side. A 100 MHz register ring reads and writes the control and status
registers.

The block is built in ASAP7 as eight identical hardened bank partitions and a top. Bank k owns DWs
2k and 2k+1 of every beat (bits 64k+63 to 64k) and stores them in its two 256x64 SRAMs. The top,
in a central spine, combines the banks' partial LCRC terms, checks sequence numbers, moves the
buffer pointers and presents committed lines. No data moves between columns on the way in or out.

The port interface and the registers are given in the interface specification. This document gives
the function, the pipeline, the floorplan, the clocking and the power plan.

The block is delivered in four revisions. Revision A is the base design. Revision B is revision A
with the credit return ECO, which gathers freed credits up to a programmable threshold and returns
them at the latest when an idle timer expires (section 8.2). Revision C is revision B with a second
functional ECO: a line with nothing to present costs the reader no cycle (section 7.2), the credit
counts are sized from their largest values (section 8.3), and only a held beat that holds a DW of a
TLP sets OVERFLOW (section 6.3). Revision D is revision C with a credit return that fires only
while a header waits (section 8.5). Revision E is a stepping of both levels that carries revision
D's function in a bank of its own, ``rxdll_bank_e``, whose staging window of eight lines captures
lines as they are written (section 7.4). The interface specification, section 2.3, gives how
integration tells them apart.

2. Framing
==========

DW i of a beat is ``pcs_data[32i+31:32i]``. Byte 0 of a DW is bits 7 to 0 and is first on the
wire. A framed TLP is an STP token DW, the TLP's DWs (header, data and ECRC) and the LCRC DW. The
PCS marks the STP token DW with ``pcs_start``, the LCRC DW with ``pcs_end``, and qualifies
``pcs_end`` with ``pcs_nullify`` where the TLP was ended by EDB, or with ``pcs_abort`` where the PCS
cut the TLP off (the link left L0, or a framing error ended it early). The PCS has already checked
the frame CRC and parity of the token.

The following table gives the STP token fields that the block uses.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Use
   * - Length
     - ``dw[14:4]``
     - Framed DWs, token and LCRC DW included. Used only to predict where a pending TLP ends
       (section 7.3).
   * - Sequence number
     - ``{dw[23:20], dw[31:24]}``
     - Checked against NEXT_RCV_SEQ.
   * - Token, parity, frame CRC
     - ``dw[3:0]``, ``dw[15]``, ``dw[19:16]``
     - Not used.

A TLP runs from its ``pcs_start`` DW to the next ``pcs_end`` DW. The smallest framed TLP has 5 DWs
(a 3-DW header) and the largest 1031 (4 KB of data, a 4-DW header and an ECRC). TLPs may follow
each other directly, may start at any DW and in the beat in which another ends, and may be
separated by DWs that belong to no TLP. A beat with ``pcs_valid`` low carries nothing, also inside
a TLP. The PCS delivers well-formed markers, so an end without a start or a start inside a TLP does
not occur. A TLP whose LCRC DW never arrives is ended by the PCS on a valid beat, with ``pcs_end``
and ``pcs_abort`` at any DW after the last one it delivered, before any other TLP starts. The DWs of
that beat up to the marked DW are taken as the TLP's and are never presented.

2.1 LCRC
--------

The LCRC covers the sequence number, as the two bytes ``{4'b0000, seq[11:8]}`` and ``seq[7:0]``,
and every byte of the TLP, in wire order, as the PCI Express Base Specification defines for the
data link layer. It is the 32-bit CRC with generator 04C11DB7 and seed FFFFFFFF, processed least
significant bit first (the reflected form of IEEE 802.3), complemented. The LCRC DW holds it with
its least significant byte in byte 0. Run over the sequence bytes, the TLP and the LCRC DW, the
same register leaves the residue DEBB20E3.

The hardware works on whole DWs. With A1(r) = (r >> 1) XOR (r[0] ? EDB88320 : 0), A16 and M =
A32 being A1 applied 16 and 32 times, each DW w moves the register r to M(r XOR w). The token DW
is replaced by ``{dw[31:24], 4'b0000, dw[23:20], 16'h0000} XOR 9A1C9D90`` and the register starts
at zero. The constant 9A1C9D90 is the inverse of A16 applied to FFFFFFFF, which is the seed moved
back over the two zero bytes. The TLP passes when the register after its LCRC DW equals DEBB20E3.
The reference model checks this form against the byte-wise CRC.

3. Segments and checkers
========================

A segment is a run of one TLP's DWs within one beat. Segments are numbered from 0 in DW order, and
a beat that opens inside a TLP has that TLP as segment 0. Segment c is checked by checker c when c
is below ``CHECKERS``. A TLP with a segment of a higher number has no checker for those DWs and is
discarded as a checker overflow: it is counted and NAKed, and the link partner replays it.

``CHECKERS`` is 3, within the accepted range of 2 to 3. With 2, every beat of a stream of TLPs of
64 bytes or more (18 framed DWs or more) holds at most two segments. With 3, TLPs of 32 bytes or
more are enough. One beat per cycle is then accepted with no overflow, 576 Gb/s against the link's
504. The value was set after the first synthesis of both levels: 39,949 cells in all with 2 and
45,931 with 3, so 3 comes nearest the requirements' estimate of 172,000 (run record "First
synthesis and the number of checkers"). Section 12 gives the planned size that replaced it.

Every bank decodes segments itself with the same decoder as the top. A bank has no position input.
The top connects each bank's ``lead_start`` and ``lead_end`` inputs to the beat's markers shifted
left by 14-2k places, so that the bank's own DWs are bits 15 and 14 of that view and the bits below
the bank's column are zero. The whole-beat markers, on ``pcs_start`` and ``pcs_end``, give the bank
its carry from one beat to the next.

4. LCRC check
=============

Each DW's contribution is referred to the end of its beat, which leaves no variable shift. Bank k
multiplies its first DW by M\ :sup:`2` and its second by M and registers, for each checker, the XOR
of the contributions of its DWs in that checker's segment. The top multiplies bank k's terms by
M\ :sup:`14-2k`, XORs the eight products, and for segment 0 of a beat that opens inside a TLP adds
the carried remainder multiplied by M\ :sup:`16`. A segment that ends a TLP at DW e passes when the
sum equals M\ :sup:`15-e` applied to DEBB20E3, one of sixteen constants. The sum of the last segment
becomes the carried remainder when its TLP continues. The remainder changes on valid beats only, so
a PCS gap inside a TLP does not disturb it.

Every matrix product is a fixed XOR tree, one row mask per output bit, computed by constant
functions of the package.

5. Pipeline
===========

Cycle 0 is the cycle in which a beat is on the ``pcs_`` ports, and stage k is registered at clock
edge k. The following table gives each stage.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Edge
     - Bank
     - Top
   * - 1
     - Column, valid and both marker views captured
     - Valid, markers and every DW's STP fields captured
   * - 2
     - Per-checker LCRC terms registered at the bank boundary
     - Segment bounds per checker, length and sequence number of each TLP that starts
   * - 3
     - Column delayed
     - Bank terms multiplied by their position factors
   * - 4
     - Column delayed; this register drives both SRAMs' write data
     - Sums, residue compare, sequence check, verdict, hold decision
   * - 5
     - SRAM write, with address and enables from the top's cycle-4 logic, and in revision E the
       capture of the line into its staging slot (section 7.4)
     - Write pointer, open-TLP record, commit queue
   * - 6
     - SRAM read back of the line written at edge 5, in revisions A to D
     - Reader bookkeeping
   * - 7
     - Read data leaves the bank unregistered
     - Port register at the east end

Two latencies are fixed. A beat that holds a DW of a TLP reaches its SRAM at edge 5, within the
limit of 5 cycles. The first line of a TLP whose last beat is in cycle 0 is transferred on the
``rd_`` ports by cycle 7, its deadline, within the limit of 7 cycles, under the conditions on
``rd_ready`` and on the lines ahead that the interface specification, section 1.2, gives. The
commit latency is the number of cycles from the last beat to the first line's transfer, and the
testbench reports the worst one of the TLPs held to the bound in each run.

6. Verdict and storage
======================

6.1 Verdict
-----------

The TLPs that end in a beat are judged in DW order in one cycle. A later TLP sees the sequence state
as the earlier ones left it. The following table gives the rules, first match first.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Rule
     - Condition
     - Outcome
   * - 1
     - Nullified (``pcs_nullify`` at its LCRC DW)
     - Discarded silently. The LCRC is not checked and the sequence state is unchanged.
   * - 2
     - Cut off (``pcs_abort`` at its LCRC DW), a checker overflow, a DW in a held beat, or marked
       for discard
     - Discarded, NAK path. The LCRC is not checked.
   * - 3
     - LCRC fails
     - Discarded, NAK path
   * - 4
     - Sequence number equals NEXT_RCV_SEQ
     - Accepted. NEXT_RCV_SEQ advances, NAK_SCHEDULED clears, an ACK is pending.
   * - 5
     - (NEXT_RCV_SEQ - seq) mod 4096 is at most 2048
     - Duplicate, discarded, an ACK is requested at once
   * - 6
     - Otherwise
     - Sequence gap, discarded, NAK path

On the NAK path a NAK is requested when NAK_SCHEDULED is clear, and NAK_SCHEDULED is set. The NAK
is requested for the beat whenever NAK_SCHEDULED goes from 0 to 1 at any point in DW order, also
when a later TLP of the same beat is accepted and clears it again. TLPs that end beyond the last
checker are judged after the checked ones. A TLP that falls under several counters is counted once,
in this order: NULLIFIED, ABORTED, CHECKER_OVERFLOWS, HOLD_DROPS, LCRC_ERRORS, SEQUENCE_ERRORS. A DW
with both ``pcs_nullify`` and ``pcs_abort`` ends a nullified TLP. A TLP cut off by the PCS can be
two DWs, its token and the end DW, so up to eight TLPs end in a beat, five of them beyond the last
checker, and each is judged and counted.

6.2 Write pointer
-----------------

The buffer holds 512 lines of 64 bytes. Line n is stored in every bank's even SRAM when n is even
and its odd SRAM otherwise, at address n/2 rounded down. Pointers are line numbers with a wrap bit.

A valid beat keeps something when a TLP is accepted in it or a TLP is still open at its end. Only
such a beat is written. T0 is the TLP of segment 0 when the beat opens inside a TLP. Only T0 can
have started in an earlier beat, so the earliest failed TLP of the beat decides through T0 alone.
The rewind target is T0's first line, or the line after it when that line also holds a DW of an
earlier TLP that was kept. The write stage takes one of the following actions for each valid beat.

1. Rewind. T0 ends in this beat and is not accepted. When the beat keeps something and is not held,
   it is written at the rewind target and the write pointer becomes the target plus one. Otherwise
   nothing is written and the write pointer becomes the target.
2. Hold. The beat was judged held (section 6.3). Nothing is written.
3. Advance. The beat keeps something. It is written at the write pointer, which moves on by one line.
4. Skip. In every other case nothing is written and the write pointer stays.

A beat that keeps nothing holds only DWs outside TLPs and DWs of discarded TLPs: failed, nullified,
cut off, duplicates and checker overflows. Storing it would cost a line and a retire slot of the
reader, so that a stalled reader and a stream of such beats could fill the buffer, and a reader that
had fallen behind could not catch up. In revisions A and B a held beat of this kind still sets
OVERFLOW. In revision C it sets OVERFLOW only when it holds a DW of a TLP (section 6.3).

A failed TLP that started in a beat that keeps something does not rewind. Its DWs stay in the line
and are never presented. A held beat is never written. When T0 fails in a held beat, the write pointer goes back to the
rewind target and nothing is written, and a TLP that opens in a held beat records the write pointer
after that action as its first line and is discarded at its end. Writing the held beat at the
rewind target could overwrite a line that the reader still needs when that target is a line that
was itself never written, which the pipeline's protocol model found.

The rewind target can be a line that holds nothing but T0's STP token at DW 15, with DWs outside
TLPs or of discarded TLPs before it. Such a line has nothing to present whatever T0's verdict. The
reader of revision C still keeps it until T0 is judged, because the rewind may write the beat over
it (section 7.2).

The open-TLP record holds the first DW address of the TLP that continues past the last written beat
and the line of its LCRC DW as predicted from its STP length: the first line plus (first DW + length
- 1) / 16, modulo 512.

The next state of the write pointer is computed in one cycle, because a TLP may start in the beat
that follows a rewind. Every input of that cycle except the pointer itself comes from registers,
and the rewind target and its successor are registered ahead.

6.3 Hold
--------

A beat is held when the line after the write pointer would reach the release pointer, that is when
(wp - rel) mod 1024 is 511 or more. The decision is made in cycle 3 from the registered pointers,
one beat ahead of the write, which keeps it exact while the beat ahead writes one more line. A held
beat is not written. Every TLP with a DW in it is discarded at its end, and the OVERFLOW status bit
is set. With the credits of section 8 a link partner never causes a hold.

In revision C OVERFLOW is set only when the held beat holds a DW of a TLP, discarded or not. A held
beat of DWs outside TLPs loses nothing and leaves OVERFLOW clear. HOLD_DROPS counts as in the other
revisions. The release pointer of revision C can move on by up to three lines in a cycle
(section 7.2). A move between the decision and the write only adds room, so the decision stays
safe.

6.4 Commit queue
----------------

The commit queue holds 128 entries, one for each accepted TLP, with the DW addresses (line and DW,
13 bits) of its token DW and its LCRC DW. Up to ``CHECKERS`` entries are pushed in one cycle. The
link's header credits are at most 128 (section 8), so a link partner that keeps its credits never
fills the queue. A push into a full queue is dropped and sets the HEADER_OVERFLOW status bit, a fatal
link error.

7. Reader
=========

7.1 Fetching lines
------------------

Lines are fetched from the SRAMs in write order into each bank's staging queue of four lines, and
of eight lines in revision E (section 7.4).
Each SRAM makes one access per cycle, with a write first, then a read back, then a fetch. A line
written at edge t is read back at edge t+1 from the same SRAM, which a stream does not write at
t+1, so a reader that keeps up fetches every line in the cycle after its write. A reader that has
fallen behind fetches in order, one line in a cycle with a write to the other SRAM and two lines in
a cycle with no write, which lets it catch up during PCS gaps. The line read at edge t can go from
the SRAM output through the bank's select straight to the port register at edge t+1.

Staging slot k holds the line of the window of four lines from the release pointer whose two low
bits are k. A slot is freed when its line is retired. A line is stored only when its read really took
place, which the reader learns from registered copies of the SRAM write enables. In every cycle the
reader asks for the oldest wanted line of each parity. It takes the line being written from the
cycle-4 write address and enables, and asks for its read back when that line lands in the staging
window and no older line of the same SRAM is wanted.

A rewind makes every fetched or staged line at or after its target stale. Fetching restarts at the
target. A rewind never reaches below the release pointer.

In revision C the release pointer can move on by up to three lines in a cycle (section 7.2). The
staging window, the slots that are freed and the fetch addresses follow it by the number of lines
retired in the cycle.

The fetch order bounds the pace at which a reader that has fallen behind catches up. Writes that
advance alternate between the SRAMs, so each SRAM is free at least every other cycle, and fetching
the oldest wanted line of each parity first stages the lines in write order at one line per cycle.
Only a rewind writes one SRAM at two consecutive edges, and each such edge takes one fetch from that
SRAM. With ``rd_ready`` high from three cycles before line n of a committed TLP is transferred, line
n+1 of the same TLP, unless it is the TLP's last line, is therefore transferred at most 1 + r cycles
after line n. Here r counts the edges at which an SRAM is written for the second cycle running, from
the third edge before line n's transfer to the edge before line n+1's. A TLP's first line waits for
its verdict and its last line can wait for the verdict of a TLP that starts in it (section 7.2), so
neither is held to this pace. The testbench checks the bound in every run but the one that fills
the buffer, whose timing depends on replays.

7.2 Presentation
----------------

Lines are presented in write order, one line per transfer. The presented DWs of a TLP run from the
DW after its token to the DW before its LCRC DW. All other DWs are zero at the port: token and LCRC
DWs, DWs of pending or discarded TLPs and DWs outside TLPs. ``rd_start`` marks a TLP's first
presented DW and ``rd_end`` its last.

The head line is the oldest line not yet retired. It is presented when it holds committed DWs that
have not been presented yet and one of the following holds:

a. It holds the first presented DW of a committed TLP that has not been presented.
b. No pending TLP has a DW in it.
c. The pending TLP in it ends more than seven lines later, by its STP length.

Pending DWs are zero in that presentation, and the line stays at the head to be presented again
when the pending TLP commits. A second presentation shows only the DWs that the first one did not. The line and its source (a staging slot, or an SRAM output read at the
edge before) are chosen one cycle ahead, and the rules are judged in the cycle of the mask, from the
same commit queue window and open-TLP record. A line is retired when it holds no pending DW and all its committed
DWs have been presented. A line with only discarded or unframed DWs is retired without a
presentation. In revisions A and B at most one line is retired per cycle. Masks come from the
commit queue and the open-TLP record as registered by the edge before the port register's, so a TLP
that shares a line and ends in the next valid beat is committed in time and the line goes out once.

In revision C a line that holds nothing to present costs the reader no cycle. Such a line holds
only an accepted TLP's LCRC DW at DW 0, only a TLP's STP token at DW 15, or both, and otherwise
discarded or unframed DWs. The one or two lines after the head line retire in the same cycle as the
head when each is written, final and holds nothing to present, so up to three lines retire in a
cycle. A line is final once the open TLP's token lies beyond it, because a rewind targets the line
of the failed TLP's token or the line after it. A line that holds only an STP token is therefore not
final until that TLP is judged. The reader decides both in the cycle of the retire, from the commit
queue window, the open-TLP record and the write pointer, so it keeps no mark that a rewind would
have to clear. A line counts as holding something to present when all four entries of the window
end before it, since the entries after them are not seen. A run of such lines is at most two long,
because a kept line holds an accepted TLP or one left open, and a TLP that ends at DW 0 has DWs to
present in the line before. A line that retires with the head is not fetched, and neither is the
open TLP's first line while it holds only its token at DW 15.

7.3 East end
------------

``rd_ready`` is used only at the east end, in the cycle in which it arrives, because it cannot reach
the west banks within its budget. The port register drives the ``rd_`` outputs. A two-line skid
takes the lines that are in flight when the port register cannot take them. Reader control issues a
presentation only when the port register and skid, as known one cycle late, have room for it and
the lines in flight: a line is issued only when the registered occupancy plus the line already in
flight is at most 2. A presentation is transferred when ``rd_valid`` and ``rd_ready`` are both high.
No line is lost or repeated whatever ``rd_ready`` does.

With back-to-back beats a TLP that shares a line ends in the next beat and its verdict is in time,
so a stream of 32-byte TLPs with three checkers presents each line once. A PCS gap right after such
a line delays the sharing TLP's verdict past that line's first presentation, so the line is
presented twice. With one gap in eight beats, the reader's unit bench measured 1.086 presentations
per line for 10-DW TLPs, 1.048 for 12 and 1.009 for 15, at 0.88 to 0.95 lines per cycle, which is
still above the link rate.

7.4 Staging window and write capture, revision E
------------------------------------------------

In revision E each bank's staging window holds eight lines, and slot k holds the window's line
whose three low bits are k. A line is staged either by a fetch, as in section 7.1, or by write
capture at its own write edge. The window follows the release pointer as in revision C, by up to
three lines a cycle.

A line written at edge 5 is captured when its number lies from rel to rel + 7, where rel is the
release pointer registered at edge 4. The bank then stores the cycle-4 write data into the line's
slot at edge 5, and the line needs no fetch. The top marks such a write with ``wr_capture``, a late
input of each bank that travels with the SRAM write controls. Two candidates are formed from
registered pointers early in cycle 4, one for an advance from the write pointer and one for a
rewind from the rewind target, each compared with rel. The verdict's rewind selects one of them,
as it selects the line, and the write enable gates it. The write pointer loop keeps revision D's
registers and logic. In the bank the capture enable, the write enable of the line's parity and the
two low bits of ``wr_addr`` open the slot's clock gate. A capture wins over a fetched line that
lands in the same slot at the same edge, which can only be the old copy of a rewind's target.

Every line of the window that was not captured is fetched, in a cycle in which its SRAM is free and
oldest first in each parity, with the same rules for lines that hold nothing to present. This takes
in a line that enters the window at its own write edge. When the reader retires lines in cycle 4,
a line written at edge 5 can lie eight or more lines past the rel of cycle 4 and still inside the
window after the edge. It is not captured, and it is fetched from cycle 5 on. Revisions A to D read
such a line back at the edge after its write. Revision E has no read back, because capture stores
every other line that the read back served two cycles sooner.

A rewind makes every staged or captured line after its target stale. The target stays staged when
its rewrite was captured, and is fetched again otherwise. A fetched line that arrives after the
rewind is dropped when it lies after the target, or at the target when the rewind wrote nothing. A
hold writes nothing and captures nothing.

The read data still leaves the bank unregistered. It passes a select of the eight slots and both
SRAM outputs whose control, ``rd_select``, is registered in the bank a cycle ahead. Bit 3 picks an
SRAM output by bit 0, and otherwise bits 2 to 0 pick a slot. The slots are selected first, so the
SRAM outputs pass one AND-OR level on their way to the east pins.

The window lifts the misses of revisions C and D that follow a stall of ``rd_ready`` (section 15)
up to a boundary. Take the line-pair stream of ``line_pairs_stalled``: each TLP holds one line to
present and one line with only its LCRC DW, one line is written each cycle, and every line to
present lies in the same SRAM, which the stream writes every other cycle. During a stall of S
cycles the release pointer stands still and about S lines are written. The first W of them lie in
the window when written and are captured, W/2 lines to present among them. When ``rd_ready``
returns, the reader presents one line and retires the line after it in each cycle while it has a
line to present staged, so the release pointer gains two lines a cycle on the write pointer's one
and the backlog shrinks by a line a cycle. The W/2 captured lines carry it for W/2 cycles. The
lines behind them come from their SRAM, one in every other cycle, and each only after it has
entered the window and two cycles after its fetch was asked for. They arrive in time for about
W/2 - 1 more cycles, one cycle fewer when the SRAM is written in the first cycle after the stall.
From then on the reader presents no faster than its SRAM is free, a line every two cycles, which is
the rate at which TLPs arrive. It catches up only if the backlog has by then fallen below W lines,
because only then are the new lines captured again. The backlog has shrunk by about W - 1 lines
by then, so by this count the reader catches up after a stall of up to about 2W - 2 cycles, one
cycle less in the phase in which the SRAM is written first.

``make rev-e-stall-sweep`` ran the line-pair stream with one stall of every length from 1 to 16
cycles (1.5W + 4) in both SRAM phases (run V16). Stalls of up to 13 cycles in the even phase and up
to 14 in the odd phase pass, so the boundary is 13 and 14 cycles against a count of 13 and 14. After
a stall of 14 cycles in the even phase or 15 in the odd phase every later first line reaches the
port 12 cycles after its last beat and no TLP meets the bound while the stream goes on. The cases
``pair_stall_14_even`` and ``pair_stall_15_odd`` are listed in ``signoff/pending``. The committed
stalls of ``line_pairs_stalled`` last 2 to 7 cycles.

No staging depth lifts a longer stall with two single-port SRAMs per bank. Beyond the boundary the
backlog stays at W lines or more, so every line to present is written at least W lines past the
release pointer and must come from its SRAM, which the stream leaves free only every other cycle.
The reader then presents exactly as fast as TLPs arrive, and the backlog never shrinks while the
stream lasts. A deeper window only moves the boundary. Memories that give the lines of one parity
more than one read in two cycles would lift it, for example four 128x64 SRAMs per bank, the same
32 KB, with the lines spread over four.

8. Credits
==========

The block returns the link partner's flow-control credits. Every committed TLP frees one header
credit and its data credits, counted as the PCI Express Base Specification counts them in units of
16 bytes of payload. They are taken from the TLP's first header DW, which is its first presented DW:
when Fmt bit 1 (bit 6 of the DW) is set, the TLP has ceil(Length/4) data credits, with Length in
bits 17:16 and 31:24 and 0 meaning 1024 DWs, and otherwise none. A TLP's header and data credits are
freed together, when its commit queue entry retires after its last presented DW has been presented.
The line that holds that DW can then still wait in the port register or skid while ``rd_ready`` is
low, so a credit return can come before that line is transferred. TLP prefixes are not supported.
A TLP that begins with a prefix is checked and presented whole, but its data credits are decoded
from the prefix, whose Fmt bit 1 is clear, so it frees no data credit. A discarded TLP never takes
an entry and frees nothing. A line is freed when it is retired.

8.1 Credit return, revision A
-----------------------------

A credit return fires for one cycle when the lines freed since the last return reach 4, or the
headers freed reach 4. It carries the headers and data credits freed since the last return and
clears the three counts. The east end decodes the data credits from the presented line, so a return
fires in the third cycle after the retire that completes it. At most 3 lines and 3 headers, with the
data credits of those headers, wait unreturned, so no kind starves.

8.2 Credit return, revision B
-----------------------------

Revision B gathers more freed space into each return, which cuts the link's UpdateFC traffic. The
threshold T is the CONTROL field ``credit_threshold`` (bits 11:8), in units of four lines. Its reset
value is 1, the four lines of revision A. A threshold of 0 returns whenever anything freed waits, so
nothing is gathered.

The block keeps registered counts of the lines and the headers freed since the last return and of
the data credits of those headers. A return fires for one cycle when something waits and either
count, as registered at the edge before, has reached 4T, or when the idle timer expires. It carries
the headers and data credits waiting and those freed in the same cycle, and clears the counts.
Because the decision uses registered counts, the return that a retire completes fires in the fourth
cycle after that retire, one cycle later than in revision A. Headers count against the same 4T as
lines, so headers freed with little space, such as memory reads three to a line, reach the threshold
before their lines do. A return carries at most 65 headers, which ``tx_credit_headers`` holds.

The idle timer is a 6-bit count of ``core_clk`` cycles. It is held at 0 while nothing waits. It
starts when a freed line or header is first counted after a return or a reset, and counts every cycle
from then on. Credits freed while it runs do not restart it, so it times the oldest waiting credit. A
return takes everything that waits, which stops the timer and clears it, so it starts again from 0
with the next freed line or header. It fires when it holds 63 and something waits. Every freed header
and data credit therefore leaves the block at the latest in the 67th cycle after the retire that
frees it, whatever the threshold and the traffic, so no kind of credit starves. Seen at the ports,
the credits of a TLP leave within 66 cycles of the transfer of its last line on the ``rd_`` ports.

A CONTROL write of the threshold in traffic keeps the counts and the timer. The new threshold
applies from the cycle after the write reaches the core domain, so a threshold at or below a waiting
count fires a return in that cycle, and a higher one lets the counts grow on.

The core reset clears the counts and the timer and sets the field to 1. The ring reset leaves the field, the counts and the timer alone, as it leaves every core-domain
register (section 10.2).

The return rate and the throughput of the bench's sustained workload, 64-byte TLPs with H = 128,
D = 560 and a credit loop of 128 cycles (section 8.4), were measured by ``make eco-figures``, which
runs the bench's ``workload`` case on revision A and the ``workload``, ``workload_threshold_2`` and
``workload_threshold_4`` cases on revision B. The following table gives them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 22 22

   * - Revision
     - CONTROL
     - Bench run
     - Returns per 1,000 cycles
     - Beats per cycle
   * - A
     - 0x0010
     - ``workload``
     - 249.6
     - 1.000
   * - B
     - 0x0110
     - ``workload``
     - 199.6
     - 1.000
   * - B
     - 0x0210
     - ``workload_threshold_2``
     - 110.4
     - 0.996
   * - B
     - 0x0410
     - ``workload_threshold_4``
     - 56.7
     - 0.964

At its reset value revision B returns a fifth less often than revision A and keeps one beat a cycle,
because each return also takes the frees of its own cycle. The workload's link partner already
spends all 128 header credits, so a larger threshold holds back headers that it needs, and the
throughput falls as the threshold rises. A threshold above 1 therefore suits a link whose credit
loop is shorter than the longest loop of section 8.4 for its advertisement. The link partner of these
runs spends only credits that the reference model has returned, and the model returns each credit
as late as the rule allows, so the throughput at thresholds above 1 is a lower bound.

8.3 Credit return, revision C
-----------------------------

Revision C returns credits by the rule of revision B, with the same threshold field, reset value
and idle timer. Its reader frees up to three lines in a cycle (section 7.2), and the credit unit
adds the lines freed in a cycle as a count. A return still fires in the fourth cycle after the
retire that completes it.

Every count and sum of the credit unit is sized from its largest value. A count registered below
4T can grow by three in a cycle, and a return carries the headers freed in its own cycle as well.
The following table gives the largest values at T = 15.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Count
     - Largest value
     - Bits
   * - Lines freed in a cycle
     - 3
     - 2
   * - Lines waiting, registered
     - 62
     - 6
   * - Headers waiting, registered
     - 62
     - 6
   * - Headers returned, waiting and freed in the cycle
     - 65
     - 7
   * - Data credits waiting and returned
     - 1,766
     - 11

The data credits are bounded by the most that an advertisement of section 8.4 allows with at least
one header credit. Revision B sums the waiting and the newly freed headers in 6 bits, so that a
return that falls due with 64 or 65 headers carries 0 or 1 (section 15).

Every line of the sustained workload holds DWs to present, so revision C returns its credits as
revision B does. ``make rev-c-figures`` gave 199.6, 110.4 and 56.7 returns per 1,000 cycles at
thresholds of 1, 2 and 4, at 1.000, 0.996 and 0.964 beats per cycle, the figures of section 8.2.

8.4 Advertisement
-----------------

A TLP with d data credits has at most 7 + 4d framed DWs (a 4-DW header and an ECRC) and takes at most
ceil((7+4d)/16)+1 lines, which is at most 2.375 + d/4. One TLP that holds no credit can be open at a
time, such as a replayed duplicate or a nullified TLP, and it takes up to 66 lines before it is
discarded. Of the 512 lines, 510 can hold data without a hold. The transmit side therefore
advertises H header credits and D data credits with H at most 128 and 2.375H + D/4 at most 444, so
that a hold never occurs.

The credit loop is the time from a TLP's last beat on the ``pcs_`` ports until the link partner can
spend its returned credits. At the link's 504 Gb/s a TLP of 64 bytes (18 framed DWs, 4 data credits)
arrives every 1.143 ns and a 4 KB TLP (256 data credits) every 65.5 ns. The following table gives
three advertisements and the longest credit loop at which each sustains the link rate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Headers H
     - Data credits D
     - Loop, 64-byte TLPs
     - Loop, 4 KB TLPs
   * - 64
     - 1168
     - 73 ns
     - 299 ns
   * - 96
     - 864
     - 110 ns
     - 221 ns
   * - 128
     - 560
     - 146 ns
     - 143 ns

The bench's sustained workload runs with H = 128, D = 560 and returns that reach the link partner
128 cycles (114 ns) after they leave the block (section 15 gives the figure).

8.5 Credit return, revision D
-----------------------------

Revision D returns credits with the threshold field, reset value and idle timer of revision C, but a
return fires only while a header waits. In revisions B and C the lines of a long TLP reach 4T long
before its last presented DW frees its header, and each such return carries no header and no data
credit. Revision D removes these empty returns.

A return fires for one cycle when the registered header count is not zero and either the registered
line count or the registered header count has reached 4T, or the idle timer holds 63. It carries the
headers and data credits waiting and those freed in the same cycle, and clears the counts. Data
credits are freed with their headers, so every return carries at least one header and no data
credit waits without one.

The line count stops at 4T. Once the registered count has reached 4T it keeps its value until the
next return, and lines freed meanwhile are not counted. Below 4T it grows by at most 3 in a cycle,
so it stops at 4T + 2 at most and never passes 62, the value at T = 15, which the 6-bit register of
section 8.3 holds. A lower threshold written later leaves a stopped count as it is.
A header freed behind a stopped count fires its return in the fourth cycle after the retire that
frees it, as a return at the threshold does in revisions B and C.

The idle timer runs only while a header waits. It starts when the first header after a return or a
reset is counted, and a return clears it. Every freed header and data credit therefore leaves the
block at the latest in the 67th cycle after the retire that frees it, and within 66 cycles of the
transfer of its TLP's last line on the ``rd_`` ports. Lines that wait with no header never start the
timer.

A threshold of 0 returns whenever a header waits. A CONTROL write in traffic keeps the counts and
the timer, as in revision B. A threshold at or below a stopped count leaves the count stopped, so
the next freed header fires a return. Under a higher threshold a stopped count grows on from the
value at which it stopped, and the lines freed while it was stopped are not counted.

``make rev-d-figures`` ran the sustained workload at thresholds of 1, 2 and 4 (run V15) and gave
199.6, 110.4 and 56.7 returns per 1,000 cycles at 1.000, 0.996 and 0.964 beats per cycle, the
figures of revision C, since no return of that workload is empty. The 32-byte segment of
``presentation`` went at 1.000 beats per cycle, and the worst commit latency of these runs was 7
cycles, which meets the goals of 1.000, 1.000 and 7. ``make rev-d-return-figures`` ran the workload
and the 4 KB workload in the same run, 60 writes of 4 KB at the reset threshold with 64 header
credits, 1,168 data credits and a loop of 128 cycles, on both revisions with the same bench. The
following table gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 22 18

   * - Revision
     - Bench run
     - Returns per 1,000 cycles
     - Returns with no header
     - Beats per cycle
   * - C
     - ``workload``
     - 199.6
     - 0
     - 1.000
   * - D
     - ``workload``
     - 199.6
     - 0
     - 1.000
   * - C
     - ``workload_4kb``
     - 190.5
     - 720
     - 0.953
   * - D
     - ``workload_4kb``
     - 14.4
     - 0
     - 0.953

Revision C sends 12 empty returns for each 4 KB write, and revision D one return, at the same
throughput. In both runs the link partner held up to 1,024 of its 1,168 data credits, so the 4 KB
workload's throughput is set by its credit account and not by the returns.

9. ACK and NAK
==============

The block requests ACK and NAK DLLPs from the port's transmit side. A request is one cycle of
``tx_acknak_valid``, and the transmit side takes every request. The sequence number of a request is
NEXT_RCV_SEQ minus one, as registered at the previous edge.

For a TLP whose last beat is in cycle 0 the requests are as follows.

* A NAK goes out in cycle 5 when the TLP takes the NAK path with NAK_SCHEDULED clear. A NAK drops
  any pending ACK, because it acknowledges the same sequence number.
* A duplicate's ACK goes out in cycle 5.
* An accepted TLP arms the AckNak latency timer if no ACK is pending. The ACK goes out in cycle
  5 + 4 x ``ack_latency`` (the CONTROL register field, 64 cycles after reset). Later accepts do not
  restart the timer.
* At most one request goes out in a cycle, and a NAK wins.
* Any request, a duplicate's ACK included, ends the pending ACK, because it acknowledges every TLP
  accepted up to the edge before it. A TLP accepted in the cycle of the request is not covered and
  arms the timer anew.
* The timer fires when its count reaches 4 x ``ack_latency``. The compare is not-less-than, so a
  CONTROL write below the running count fires at once.

10. Register ring and resets
============================

10.1 Register ring
------------------

The ring node runs on ``ring_clk`` at 100 MHz, asynchronous to ``core_clk``. A request for this
node is answered by a response in place. Every other frame passes through with a latency of one
ring cycle, and a waiting response goes out in the first cycle with no passing frame. The ID
register is answered in the ring domain. Other registers are core-side and are reached through a
toggle handshake into ``core_clk`` and a reverse handshake back, with the address and data held
stable while the toggle crosses. A second request for this node while one is outstanding, and any
core-side access while the core domain is in reset, is answered at once with the refused bit set.

The handshake is four-phase on two levels: a request level from the ring node to the core half and
an acknowledge level back, each through ``rxdll_sync``. The address, the write flag and the write
data bits that a register can hold (8 in revision A, 12 in revision B) go into the core domain
without synchronizers, and the read data
and refused flag come back the same way. Each set of fields is held stable for as long as its level
is high. A reset can only pull a level low, and only a rising request starts an access. The core
half performs an access only when it sees the request high, its own acknowledge low and its armed
flag set. A ring reset clears the armed flag, and the flag is set again only after the core half has
seen the request low outside that reset, so a request that was high before a ring reset is never
served twice, whatever order the synchronizers resolve in. The core reset leaves the acknowledge and
the armed flag alone, so it never makes the core see an old request as new. The node answers only a
request that it consumed, and a ring reset clears that record.

Two conditions bound how long a stale acknowledge can exist: the ring reset must be held for at
least one ring cycle, and the ``ring_clk`` period must exceed four ``core_clk`` periods (it is 11.25
in ``func``). ``shift`` carries no ring traffic.

Every address but ID is answered by the core half, so an unmapped address reads 0 through the
handshake. A refusal goes out in the next ring cycle. A core-side answer waits for the first ring
cycle with no passing frame or refusal.

10.2 Resets
-----------

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously at the pins. Each goes
through a two-flop synchronizer and one pipeline flop in its own domain. Every flop of the domain,
in the top and in the banks, sees the same delayed reset as a synchronous reset, because ASAP7's
scan flops have no asynchronous one. In ``test_mode`` the synchronizers are bypassed.

If ``core_rst_n`` is low in cycle a, the core domain is in reset from edge a+4. ``rd_valid`` and the
``tx_`` outputs are low from cycle a+4, and ``rd_data``, ``rd_start`` and ``rd_end`` from cycle a+5.
After power-up the outputs hold any value until then. Beats on the ``pcs_`` ports up to cycle a+2
may be partly processed and are lost. If ``core_rst_n`` is high from cycle c on, the core domain
leaves reset at edge c+4 and the beat in cycle c+3 is the first one accepted. The ring domain
follows the same timing in ring cycles. The eight bank reset copies switch at the same edge as the
top's reset. In ``test_mode`` only the synchronizer is bypassed, so the reset reaches the flops one
cycle after the pin.

A core reset alone returns all core-domain state to its reset value: pointers, commit queue,
sequence state, counters and the CONTROL and STATUS registers. SRAM contents are kept and never read
before they are written. The ring node refuses core-side accesses from the ring cycle in which it
sees the core reset through its synchronizer until it sees the reset end, at most two ``ring_clk``
edges after the core domain leaves reset. An access that the node takes in the last ring cycle
before it sees the core reset is never passed to the core half, and the node answers it as refused.
The ``core_reset`` bench run places a CONTROL write in that cycle at both of its core resets. The
core half answers an access that it takes while the core domain is in reset as refused. An access
that it took before the reset is answered with its result, and a write made then is undone by the
reset. The core reset leaves the handshake's acknowledge and armed flag alone, so a core reset of
any length never makes the core perform an access that nobody issued. ``core_rst_n`` must be low
across at least one rising edge of ``core_clk`` to be seen. A shorter pulse can be missed, by the
whole core domain at once, because one synchronizer feeds every core reset flop.

A ring reset alone returns the ring node and the ring half of each handshake to reset. The core half
is reset through a synchronizer and the core registers keep their values. Neither reset alone ever
produces a transfer that nobody issued, after any number of accesses, and an access in the first
ring cycle after a reset ends is served, or refused while the core domain is still in reset.

A request for this node that the node takes in the ring cycle before the ring reset takes effect
raises its request level at the edge at which the reset takes effect. Such a request is dropped. The
reset clears the node's record before the core half can answer, so the node sends neither a response
nor a refusal, and the ring master must treat it as lost. The core half synchronizes the
``ring_rst_n`` pin itself and is held from the cycle in which it sees the pin low, at least two ring
cycles before the request level rises, until it sees the ring domain's own reset. It does not
perform the access, and a write leaves its register unchanged. The ``ring_reset`` bench run places
a CONTROL write in that cycle at both of its ring resets.

11. Modes and clocks
====================

The following table gives the two modes.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - Case analysis
   * - ``func``
     - 888.88 ps
     - 10 ns, asynchronous
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

All flops are scan flops. Each chain holds one clock domain and at most about 700 flops. Each bank
has four chains on its own ports. The top joins chain j of banks 2i and 2i+1 into its chain 4i+j,
adds eleven core chains and one ``ring_clk`` chain, and gates every scan output with ``scan_en``.
Clock gates are ASAP7 ICG cells with their test enable on ``scan_en``. No chain ends on a
synchronizer's first stage.

Timing is closed at SS, 0.63 V, 100 C with 5% on-chip variation, and hold also at FF. The following
table gives the budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - Setup and hold uncertainty
     - 27 ps and 8 ps
   * - PCS inputs (adjacent)
     - 355 ps
   * - Reader ports (far), each way
     - 445 ps
   * - ACK/NAK and credit outputs
     - 400 ps
   * - Ring ports
     - 4 ns
   * - Scan ports
     - 40% of the period

Crossings between ``ring_clk`` and ``core_clk`` are bounded by a maximum delay of 888 ps with the
hold check removed, because the specification's longest bound on a crossing is 0.888 ns. The reset
pins have no input delay of their own clock beyond 0 and the same 888 ps bound, and keep their hold
check. There is no other timing exception, and none on the write pointer loop.

12. Size
========

The planned size of each level is its synthesized size with ``CHECKERS`` = 3 (runs B10 and T23). It
replaces the requirements' estimate of about 20,000 cells for each bank, 12,000 for the top and
172,000 in all, which came before the design review. The following table gives both, in standard
cells.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - Level
     - Estimate
     - Planned (synthesized)
     - Difference
   * - Bank, each
     - 20,000
     - 2,793 and two SRAMs
     - -17,207
   * - Top, own cells
     - 12,000
     - 28,372
     - +16,372
   * - In all
     - 172,000
     - 50,716 and 16 SRAMs
     - -121,284

The cells of each level are counted by function from its flat synthesized netlist
(``make cell-counts``). A register counts in the module that its name gives. Every other cell counts
in the module whose registers read its output, in the one that reads it most where there are
several, and in the module that drives it where only ports and blocks read it.

12.1 Bank
---------

The following table gives the bank's cells by function.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Function
     - Cells
     - Registers
     - Module
   * - Column delay, SRAM write and fetch, staging queue
     - 1,500
     - 488
     - ``store``
   * - LCRC terms of three checkers
     - 1,157
     - 97
     - ``lcrc``
   * - Column and marker capture
     - 136
     - 128
     - ``rxdll_bank``
   * - Bank
     - 2,793
     - 713
     -

The bank holds only its column pipeline, its LCRC terms and its staging queue of four lines. Its
share of the buffer lies in the two SRAMs, which count as two cells. The plan placed the
position factors in every bank. They moved to the top (design review, DR-11), where the factors of
all eight banks take 5,524 cells, about 690 a bank. The plan's own bank stages counted about 8,300
cells in that review, so about 11,700 cells of the estimate stood for no stage of the plan. The plan
does not divide its 8,300 cells by function, so the rest of the difference cannot be assigned.

12.2 Top
--------

The following table gives the top's own cells by function.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Function
     - Cells
     - Registers
     - Module
   * - Commit queue, 128 entries
     - 10,104
     - 3,459
     - ``u_reader.u_commit_queue``
   * - Port register and two-line skid
     - 6,328
     - 1,635
     - ``u_reader.u_port``
   * - Position factors and LCRC sums
     - 5,524
     - 896
     - ``u_check.u_lcrc_combine``
   * - Markers, STP fields and segment bounds
     - 1,812
     - 576
     - ``u_check.u_framing``
   * - Data credit decode
     - 1,468
     - 228
     - ``u_reader.u_credit_decode``
   * - Sequence check and verdict
     - 1,095
     - 187
     - ``u_check.u_verdict``
   * - Core registers and ring node
     - 922
     - 225
     - ``u_registers``
   * - Read control
     - 556
     - 51
     - ``u_reader.u_read_control``
   * - Write pointer and open-TLP record
     - 270
     - 64
     - ``u_check.u_write_control``
   * - Credit return
     - 132
     - 40
     - ``u_reader.u_credit``
   * - ACK and NAK requests
     - 123
     - 25
     - ``u_acknak``
   * - Reset synchronizers
     - 38
     - 18
     - ``u_reset``
   * - Top
     - 28,372
     - 7,404
     -

The commit queue's registers do not include its 128 clock gates. Four functions hold 23,424 cells,
83% of the top, and account for the difference from the estimate. Each was sized after the estimate
was made. The position factors of all eight banks moved into the top (design review, DR-11). The
east end holds three 544-bit lines, because a two-line skid follows the port register (DR-1). The
commit queue holds 128 entries of two 13-bit DW addresses, 3,328 registers, so that the link's
header credits can reach 128 (section 8). Credits are returned as data credits decoded from each
TLP's header (second review). The other eight functions take 4,948 cells.

12.3 Revision E
---------------

Revision E's bank, ``rxdll_bank_e``, holds a staging window of eight lines with a write data input
on every slot bit, and its top holds the wider read control. The following table gives the
functions that changed, counted from revision E's synthesized netlists as above (runs BE1 and TE1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Function
     - Revisions A to D
     - Revision E
     - Module
   * - Column delay, SRAM write and fetch, staging window
     - 1,500
     - 2,066 (736 registers)
     - ``store``
   * - Bank
     - 2,793
     - 3,393 (961 registers)
     -
   * - Read control
     - 556
     - 1,476 (87 registers)
     - ``u_reader.u_read_control``
   * - Top
     - 28,372
     - 29,517 (7,462 registers)
     -

The window adds 248 registers a bank: 256 slot bits and three more bits of slot and select, less
the 11 registers of the read back that revision E drops. It adds 600 cells, fewer than the 770
estimated before the RTL was written, but 142.1 um2 of synthesized cells, 170.5 um2 with the growth
to placement, against the estimate's 158 um2. The top's read control nearly triples, from the fetch
picks and the written and staged state of eight slots.

13. Floorplan
=============

The floorplan follows the data flow from west to east. Two rows of four banks lie on either side of
a central spine. The south row holds ``u_bank0`` to ``u_bank3`` and the north row ``u_bank4`` to
``u_bank7``, each from west to east. North banks are mirrored about the x axis, so every bank's pins
face the spine. Pins of bank k's column lie on the west edge (``pcs_``) and east edge (``rd_``) level
with its row. The SRAMs sit flush with the bank's outer edge with a 5 um halo. The column datapath
lies between the SRAMs and the spine-side pins. Banks route on M1 to M5 and the top on up to M7.
M8 and M9 carry power.

The top's logic lies in the spine: the marker and segment decode at its west end, the LCRC combine,
sequence check, verdict, pointers, commit queue, ACK/NAK and credit logic at its centre with the
ring node south of them, and reader control and the ``rd_`` port registers at its east end.

Utilization is counted as the sign-off tool counts it: cells, taps and macros over the core. The
bank's core area is its synthesized cell area, grown by the 1.20 measured from synthesis to
placement, plus both SRAMs, over 0.56. Its height is the larger of that area's height and the
height that its west pins need above the SRAM keep-out. With three checkers this gives 57.51 x
60.48 um. The SRAMs stand in the south corners, flush with the outer edge behind a 5 um halo, the
west one mirrored, so that both pin edges face a 14 um centre channel. Pins are placed after the
grid, between the M5 supply straps. The top's die follows the bank outlines, with 9.99 um channels
and a 5 um margin, and its spine is sized from the top's synthesized cell area grown by the 1.45
measured from synthesis to placement.

Revision E's bank is derived the same way from its own synthesized cells: (578.6 x 1.20 +
1,404.5) / 0.56 = 3,747.9 um2 of core. It keeps the bank's width, the 14 um centre channel, the
SRAMs and the pin edges, and grows in height to 57.51 x 65.88 um (3,788.8 um2). Its new input
``wr_capture`` lies with the write controls on the spine-side edge. The top's die follows, with the
same channels, margins and spine, at 270.05 x 204.12 um (55,123 um2).

The credit logic is placed ready for a functional ECO of about 100 gates and 10 flops. Its cells
share a fenced region with the compare of the write and release pointers that feeds the hold
decision. The region is sized so that the group and the ECO fill half of it, and a ring of
2.16 um around it is kept clear of cells for the ECO's buffers. The group's 40 flops hang on two
clock leaf buffers of their own, 20 on each, so that each leaf can take the ECO's flops within the
tree's slew target, and they lie in one run of one core scan chain.

14. Clock and power
===================

``core_clk`` enters at the south edge's centre. The top's tree runs a trunk along the spine and taps
each bank's clock pin at the centre of its spine-side edge. The top balances its own registers to
the bank's insertion delay from the bank's timing views. Every bank output is registered at the
bank boundary except the read data. Bank inputs are registered too, except the SRAM write controls
of cycle 4, which come from top registers through the loop's logic and must reach the SRAM pins in
the same cycle.

The static IR drop limit of 3% per rail is shared as 0.6% in each bank's grid and 2.4% in the
top's, because the drops of the two levels add. M8 and M9 carry the top's power alone. Each holds a
VDD and a VSS strap of 1.9 um, 1.1 um apart, in every 6 um, as dense as the rule of 1 um beside long
edges allows. The mesh is fed at bumps on a 40 um grid, VDD and VSS alternating, each counted as a
24 um pad on the M9 straps under it. The top's M8 reaches each bank's M5 supply pins through via
stacks where they cross. The sign-off's drop analysis takes each bank's current in at the midpoints
of its M5 straps, so the M8 pairs are spaced 6.07 um apart to straddle the midpoints of both bank
rows, 1.5 um from each. With 10 um pairs of 1.6 um straps and 16 um pads the top's drop was 4.93% on
VDD (run T24). The grid above gives 1.95% on VDD and 2.05% on VSS (run T25). Each SRAM counts
6 mW. The SRAM views are typical only, so every figure that depends on them is an estimate.

15. Known limits
================

The following limits were found by probes, protocol models or reasoning. The first six fail
committed cases, and ``signoff/pending`` lists them. ``make directed-misses`` runs the first four and
the sixth on revisions A and B. Revision C passes the first four in ``make rev-c-directed`` and in its
sign-off runs, and fails the fifth and the sixth, the sixth in two cases, in ``make rev-c-directed``.
Revision D passes and fails the same cases in ``make rev-d-directed``, with the same figures, since
it changes only the credit unit. Revision E passes all six in its sign-off runs and in ``make
rev-e-directed``, and fails the line-pair stream only after stalls beyond the boundary of section
7.4. The others are not covered by a committed test.

* In revisions A and B a line that holds nothing to present (only a TLP's STP token, or only an
  earlier TLP's LCRC DW) still takes one reader cycle to retire. When the reader has no slack, the
  next TLP's first line then reaches the port 8 cycles after its last beat, and 9 after two such
  lines in a row. Of 3,999 random streams of 30 TLPs with failed, nullified and duplicate TLPs, 38
  missed the bound, 37 of them by one cycle. The cases ``latency_lcrc_line``,
  ``latency_rewind_fetch`` and ``latency_two_empty_lines`` hold such streams. A reader that retires,
  in one cycle, the line it finishes and up to two lines with nothing to present behind it meets the
  bound in all three (run record "Latency and credit cases").
* In revisions A and B a held beat that holds no DW of any TLP still sets OVERFLOW. The case
  ``held_idle`` holds one.
* In revision B a return that falls due with 64 or 65 headers carries 0 or 1, because the sum of the
  waiting and the newly freed headers has 6 bits. At a threshold of 15, memory reads three to a line
  reach it, and the lost header credits never return. The case ``credit_wrap`` shows it.
* After ``rd_ready`` is low for a few cycles in a stream of TLPs that each hold one line to present
  and one line with only their LCRC DW, every line to present lies in the same SRAM, which a write
  takes every other cycle. The reader then presents a TLP every two cycles, as fast as they arrive,
  and never catches up, so the bound does not return while the stream goes on (interface
  specification, section 1.2). The revision C case ``line_pairs_stalled`` reaches 15 cycles.
  Revision B's RTL, run on revision C's bench, reached 12 in the same case. Revision A was not run
  on that case. In revisions A and B the bound does not return after a stall of 5 cycles in one
  SRAM phase and 6 in the other, a figure that no recorded run gives.
  Revision E meets the bound in this case, worst 6 cycles, and after stalls of up to 13 cycles in
  one SRAM phase and 14 in the other. Beyond that it meets the same limit, because the lines to
  present then come from one single-port SRAM (section 7.4).
* A line can enter the staging window only when the line four ahead of it retires, and its read
  then waits for a cycle in which its SRAM is not written. In the case ``latency_fetch_pace`` the
  line ahead of TLP 11's first line holds nothing to present and retires with the line before it in
  revision C, but TLP 11's first line then meets a write to its SRAM and reaches the port 8 cycles
  after its last beat, in all three revisions. The revision C case ``token_lines_3_stalled`` meets
  the same limit after ``rd_ready`` is low for a few cycles. Each of its TLPs takes four lines, a
  line with only its STP token and three lines to present, two of them in the odd SRAM, which a
  write takes every other cycle. TLP 14's first line enters the staging window only when the line
  four ahead of it retires, meets a write to the odd SRAM and reaches the port 8 cycles after its
  last beat, and TLPs 15 and 16 keep the delay (run record "Revision C, mutants"). Revisions A and B
  were not run on this case. The staging queue and the SRAM port lie in the bank, so only a new
  bank could lift this. ``make directed-misses`` runs ``latency_fetch_pace``, and
  ``make rev-c-directed`` runs both cases. Revision E's bank captures these lines as they are
  written, and both cases meet the bound, worst 7 cycles.
* When the buffer is completely full, a TLP that opens in a held beat records a first line whose
  9-bit number equals the head line's. The reader then drops its staged lines and fetches them again,
  which costs a few cycles and loses no data.
* One of the bank's 30 sign-off mutants survives the design's own bench, which catches 29 (96.7%,
  run V6 of the run record "Release bench"). It counts an STP token at DW 7 of the bank's marker
  view as a further segment begin, which changes the bank's own DWs only when DW 8 of the view also
  holds an STP token. A TLP ends at least one DW after its token and no TLP starts inside another,
  so no legal stream holds STP tokens in adjacent DWs, at the top's ports or at the bank's. Five
  other bank mutants are caught only by the bank unit test of the testbench, which drives one bank
  at its whole interface. Three change a staging store into a slot of the other parity than its
  SRAM, which the reader never issues because slot k holds the line whose two low bits are k. One
  drops the reset of the read-back flag, which adds one SRAM read at the start of a core reset whose
  data no output uses. One puts the bank's first DW into the segment of a TLP whose STP token is
  three DWs ahead of it, past a marker between them, which only a TLP cut off within two DWs of its
  token can show, and then only in the term of a checker whose LCRC is never checked. By the
  reasoning of the run record, these five change nothing at the top's ports.
* The storage of 512 lines bounds the credits that can be advertised (section 8), so no
  advertisement sustains the link rate for both 64-byte and 4 KB TLPs over a credit loop longer than
  about 143 ns. Over a loop of 200 ns, 128 header credits carry 64-byte TLPs at 369 Gb/s, 73% of the
  link rate. Only a separate header store would lift this.
* A credit return does not say which flow-control type (posted, non-posted or completion) freed its
  credits. A transmit side that advertises the three types separately cannot tell which type to
  replenish from it.
* In revisions B and C a return that the line count fires inside a long TLP carries no header and
  no data credit, because a TLP frees its credits only with its last presented DW. At the reset
  threshold a 4 KB TLP gives about 13 such empty returns. The revision B bench times 218 such
  returns in ``backlog``. They are revision C's documented behaviour, and its bench counts them
  without failing. Revision D fires only while a header waits and stops the line count at 4T
  (section 8.5), and its bench fails any return with no header. On the 4 KB workload at the reset
  threshold revision C gave 720 empty returns of 780 and revision D none (section 8.5, run V15).
* The testbench sees a freed line only as a transfer on the ``rd_`` ports. It times a return of lines
  alone only inside a long TLP that goes out a line a cycle while no beat is written, and elsewhere
  bounds the line count only through the link partner's credit account in ``workload`` and
  ``backpressure``. A fault that fires returns one line late passed ``idle_timer``,
  ``threshold_least``, ``threshold_greatest``, ``field_write`` and ``workload``, and was caught by
  ``backpressure`` (``make eco-faults``).
* Revision D has no returns of lines alone, so its bench bounds the line count in two other ways. A
  return below 4T headers, sooner than any idle timer, needs 4T lines out since the last return, and
  this is checked only where every written beat holds a presented DW and ``rd_ready`` stays high.
  Once 4T lines and the three that the east end can hold have gone out since the last return,
  every TLP delivered must be returned within three cycles of its last transfer. A count that stops
  above 4T in place of at 4T, or an idle timer that runs on at a threshold of 0, differs from
  revision D only after a CONTROL write raises the threshold, which the bench can place only to
  within 8 cycles. The cases ``stopped_count_raised`` and ``zero_threshold_raised`` place such raises
  so that both faults fail them, and ``make rev-d-faults`` catches all eight planted faults of
  revision D (run V14).
* The reference model of revision B returns each credit as late as the threshold and the idle timer
  allow, which is never sooner than the design, but it does not group credits into returns as the
  design does. The bench therefore checks the design's returns against the bounds of section 8.2 and
  the link partner's account, not return by return. Revisions C and D keep this model. Revision D
  returns a header no later than the model does, because the lines freed after the header are
  counted unless the count has already stopped at 4T, and then the header fires a return at once.
  The model's ``CreditUnit`` gives the credit unit's returns of revisions C and D cycle by cycle
  from given frees, for its own tests, and is not driven by the reader bound.
