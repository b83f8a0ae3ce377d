==========================================
Narok-RXDLL design review findings
==========================================

The plan was reviewed against the requirements before any design work, by reviewers who had no part
in it and who worked concrete cases through it. Each finding below failed a worked case. The fix is
in the specification, and the last column names the bench run or layout run that covers it. A run
named here that has not been made yet is marked open.

1. Findings
===========

The following table lists every finding with its failing case, severity, fix and covering test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - ``rd_ready`` falls in cycle N while the port register holds line A. Line B fills the skid and
       line C, issued in cycle N, arrives with no room and is lost.
     - Serious
     - Port register plus a two-line skid at the east end. Presentations are issued against the
       east end's occupancy as known one cycle late.
     - Bench run ``backpressure``: ``rd_ready`` low for 1, 2 and 3 cycles at every phase, every
       delivered TLP checked against the reference model.
   * - DR-2
     - After a 4 KB TLP, 64-byte TLPs at 7 beats in 8 keep a backlogged reader at link rate, because
       every read after a PCS gap meets a write to its SRAM.
     - Serious
     - Each line is read back in the cycle after its write, from the SRAM that the stream does not
       write next. A reader that is behind fetches one line in a cycle with a write and two in a
       cycle without one.
     - Bench run ``backlog``: the backlog drains and the 7-cycle bound returns.
   * - DR-3
     - With three checkers, back-to-back 32-byte TLPs share lines with the next, unresolved TLP, so
       presenting at once gives 1.6 presentations per line.
     - Serious
     - Masks are applied at the port register with every verdict registered by the edge before
       it. The sharing TLP ends in the next valid beat, so each line goes out once.
     - Bench run ``presentation`` prints ``presentations_per_line``.
   * - DR-4
     - A 64-byte TLP followed by a 4 KB TLP that starts in its last line would hold that line for
       74 cycles.
     - Serious
     - A line whose pending TLP ends more than seven lines later, by its STP length, goes out at
       once with that TLP's DWs zeroed, and again when it commits.
     - Bench run ``presentation``.
   * - DR-5
     - A registered bank read output puts the port register at edge 8 for a one-line TLP, one cycle
       over the 7-cycle limit.
     - Serious
     - Read data leaves the bank unregistered through its even/odd select, and the SRAM-to-port
       path is timed in one cycle.
     - Placed timing of that path from the farthest bank (open), and the bench's latency
       assertions in every run.
   * - DR-6
     - A PCS gap inside a TLP advanced the carried remainder twice, so the TLP failed its LCRC.
     - Minor
     - The remainder advances on valid beats only.
     - Bench run ``gaps_random``.
   * - DR-7
     - Back-to-back 80-byte TLPs: a first line meets a write to its SRAM and waits, so a later TLP's
       first line arrives 8 cycles after its last beat. 44 framed sizes from 18 to 139 DWs fail.
     - Serious
     - As DR-2: lines are read back in the cycle after their write into a four-line staging queue.
     - Bench run ``backlog``: every framed size from 18 to 139 DWs, with the 7-cycle assertion.
   * - DR-8
     - A beat holds A's tail (kept) and all of F (bad LCRC). Rewinding to F's first line plus one
       leaves the beat's line stale. Two failures in one beat named no single target.
     - Serious
     - The earliest failed TLP ending in the beat decides. If it started in the beat, the beat
       advances. Otherwise the beat is written at its first line, plus one when that line holds a
       DW of an earlier kept TLP.
     - Bench run ``lcrc_errors`` (a failure at every DW position, two failures in one beat) and the
       cycle-level pipeline model.
   * - DR-9
     - After an odd number of ring writes, a ring reset alone clears the ring toggle and the core
       sees a write that nobody issued. A core reset alone re-applies the last write.
     - Moderate
     - Either reset clears both halves of every handshake through a synchronizer, and the ring node
       refuses core-side accesses until the core domain is out of reset.
     - Bench runs ``ring_reset`` and ``core_reset``: each reset alone in mid-traffic after odd and
       even write counts, with an access in the first cycle after each reset ends, and in
       ``core_reset`` a write taken in the last ring cycle before the node sees each reset, which
       must be refused.
   * - DR-10
     - The top's share of the IR drop cannot be met with one source point per 50 um bump.
     - Serious
     - 0.6% of the drop in each bank's grid and 2.4% in the top's, with bumps on a 40 um pitch
       counted as pad footprints.
     - Sign-off ``ir`` at both levels and the project's script that adds the two levels' drops
       (open).
   * - DR-11
     - The plan's bank stages count about 8,300 cells, so the planned outline sits at 39%
       utilization. Position logic inside every bank would leave seven eighths of it unused.
     - Serious
     - The position factors move to the top, the outlines follow the first synthesis's counts,
       ``CHECKERS`` is set to come nearest the planned total, and no level is padded.
     - First synthesis's counts per level in the run records.

2. Second review
================

A second review worked six more cases through the plan after the first full layout pass. The
following table lists those that held for the plan, each with the bench run that shows it. The
changes are in the specification, and the bench runs were seen to fail on the design before them.
The sign-off takes at most twelve bench runs, so the scenarios of DR-12 to DR-14 run as parts of
existing runs, and those of DR-16 and DR-17 as directed runs of their own (``make bench-directed``,
part of the landing checks).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-12
     - Every stored beat takes a line, and freed lines went back as data credits. 64 memory reads,
       one per beat, spend no data credit but free 64 lines, so the link partner gains 256 data
       credits it never spent, and after a few such groups it can overflow the buffer.
     - Serious
     - The block returns header and data credits in the link partner's units, the data credits
       decoded from each TLP's first header DW. The transmit side's advertisement is bounded by the
       worst-case lines per TLP.
     - Bench run ``backpressure``, its last part (reads and 4 KB writes): the link partner keeps a
       credit account, and the bench checks that no more data credits come back than the delivered
       TLPs carried.
   * - DR-13
     - A TLP cut off by link recovery gets neither an end nor a nullify marker, so it never
       resolves. A line shared with a committed TLP is held, and the reader stops until reset.
     - Serious
     - The PCS ends such a TLP with ``pcs_abort`` on its end marker. It fails on the NAK path and is
       counted in ABORTED.
     - Bench run ``sequence``, its cut-off part: TLPs cut off after one to three beats and within
       one beat, ahead of kept TLPs in their last line.
   * - DR-14
     - A beat whose TLP DWs all belong to discarded TLPs still took a line. With the reader stalled
       and one committed line outstanding, about 511 such beats fill the buffer, and the next TLP is
       dropped although its credit was valid.
     - Serious
     - A beat is written only when a TLP is accepted in it or is still open after it. The pipeline
       protocol model takes the same rule.
     - Bench run ``lcrc_errors``, its last part: more than 600 such beats with the reader stalled
       and no hold.
   * - DR-15
     - 64 header credits let 64-byte TLPs use only 73 ns of the credit loop, so a loop of 200 ns
       carries 184 Gb/s instead of 504.
     - Serious
     - The commit queue holds 128 entries, which with the storage's worst case sustains the link
       rate over a loop of up to 143 ns. Longer loops stay a known limit of the specification.
     - Bench run ``workload``: sustained rate with credits that return 114 ns late.
   * - DR-16
     - After a rewind, staged and fetched lines of the failed TLP stay in the staging queue and
       reading resumes after them, so the next TLP is presented with the failed TLP's old data.
     - Serious
     - A rewind makes every fetched or staged line at or after its target stale, and fetching
       restarts at the target (specification, section 7.1). The pipeline protocol model covers it.
     - Directed run ``rewind_staging``: the plan's case with the staging queue full of the failed TLP's
       lines, and variants of 4 to 8 beats.
   * - DR-17
     - With a toggle handshake, a core reset too short for the ring domain to see leaves the ring
       toggle set, and the core repeats the last register write.
     - Moderate
     - A four-phase level handshake whose core half the core reset leaves alone (specification,
       section 10.1), and a minimum core reset width of one clock edge (section 10.2).
     - Directed run ``reset_pulses``: pulses of 1 to 17 cycles, between ring clock edges or across one,
       after odd and even write counts.

3. Revision C review
====================

A review of the plan for revision C gave the failing cases below, after release 1.0. DR-21 was found
by the random streams that were searched for DR-18 to DR-20. Revisions A and B keep their RTL and fail
DR-18 to DR-23, which stand as listed misses in ``signoff/pending`` and run with ``make
directed-misses``. The cases are committed with the generator's seeds and traced in the
run record "Latency and credit cases". Revision C takes their stimulus into its own sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-18
     - A line that holds only a TLP's LCRC DW and a discarded TLP's start takes a reader cycle of its
       own, so the next TLP's first line reaches the ``rd_`` ports 8 cycles after its last beat.
     - Serious
     - Revision C retires a final line with nothing to present in the same cycle as the line before
       it, up to three lines a cycle (specification, section 7.2).
     - Case ``latency_lcrc_line``, in revision C's ``lcrc_errors`` run
   * - DR-19
     - Two such lines in a row, the second rewritten by a rewind with the next TLP's token at DW 15,
       put a first line 9 cycles after its last beat.
     - Serious
     - As DR-18. The second line is final only with the verdict of the TLP whose token it holds, and
       retires in that cycle with the line ahead of it.
     - Case ``latency_two_empty_lines``, in revision C's ``lcrc_errors`` run, where three lines
       retire in one cycle
   * - DR-20
     - A rewind's SRAM write takes the head's read, and a token-only line then costs a further
       cycle, so three TLPs in a row reach the port 8 cycles after their last beats.
     - Serious
     - As DR-18, and a line that holds only the open TLP's token is not fetched.
     - Case ``latency_rewind_fetch``, in revision C's ``sequence`` run
   * - DR-21
     - After a rewind that writes nothing, a fetch of the target line that is in flight is kept, and
       the next TLP written there is presented with the old DW 0.
     - Serious
     - Revision C drops that fetch as it drops the staged lines at and after the target, and every
       revision does from release 1.4 on.
     - Case ``stale_rewind_target``, in revision C's ``sequence`` run, and
       ``rewind_writes_nothing`` on every revision (``make directed-mends``)
   * - DR-22
     - At CONTROL[11:8] = 15, memory reads free up to three headers a line, so revision B's 6-bit
       header sum reaches 64 or 65 and wraps, and those header credits are never returned.
     - Serious
     - Revision C takes the lines freed in a cycle as a count and sizes every count and sum from
       its largest value, headers to 7 bits (specification, section 8.2).
     - Case ``credit_wrap``, in revision C's ``registers`` run, through the link partner's credit
       account
   * - DR-23
     - A held beat that holds no DW of any TLP sets OVERFLOW although nothing was lost.
     - Moderate
     - Revision C sets OVERFLOW only for a held beat that holds a DW of a TLP.
     - Case ``held_idle``, in revision C's ``checker_overflow`` run
   * - DR-24
     - No sign-off run measures the throughput of 32-byte TLPs with three checkers.
     - Moderate
     - The ``presentation`` run of every revision ends with 2,000 back-to-back 32-byte TLPs on a
       short credit loop and prints ``beats_per_cycle_32``, a locked goal of at least 1.0.
     - Bench run ``presentation``
   * - DR-25
     - A line marked to skip could be rewritten by a later rewind and then skipped with new data.
     - Serious
     - A line is skipped only when it is final: no TLP whose rewind could target it is still open.
       Revision C decides this every cycle from the open-TLP record and keeps no mark.
     - Case ``rewind_empty_line`` (rewinds onto lines that hold only a token), in revision C's
       ``checker_overflow`` run
   * - DR-26
     - ``make signoff`` ran the layouts at four threads while the records were made at eight, so it
       did not rebuild the recorded layouts.
     - Moderate
     - The Makefile's default thread count is 8.
     - Release 1.1 run from a clean checkout

4. Release 1.2 review
=====================

A review of the plan for spare cells in revision C and for revision D, a metal-only ECO on them,
gave the findings below before the spare stage was written. The ids keep the review's own names.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R12-1
     - A spare flop with its scan input tied is on no chain, so the project's scan shift check
       fails, and a spare flop used later would not join a chain.
     - Serious
     - Each spare flop takes its clock from the nearest ungated leaf of the tree, has its data input
       tied, and is stitched into the nearest core chain of its clock beside a flop whose scan
       enable branch has room. Every chain stays under 700 flops (longest 697).
     - ``make rev-c-spares-scan-shift`` and ``make rev-d-scan-shift``, through every chain: 28
       chains, 91,256 bits, no mismatch (run C23; run record "Revision D, metal-only ECO", section
       5; the release run of run record "Release 1.2")
   * - R12-2
     - The spares change revision C's GDS, DEF and netlist under a name that release 1.1 had
       already handed over, and revision D would not be metal-only against a chip built from those
       views.
     - Serious
     - The layout with spares is a layout of revision C of its own name (``rev_c_spares``), with
       its own sign-off, record and views. Release 1.1's views of revision C are superseded for
       tape-out, and revision D's frozen start is the layout with spares.
     - Sign-off of ``rxdll_rev_c_spares`` (run C23, SIGNOFF PASS) and revision D's frozen check
       against it (run D2, 12 of 12 items, 0 cells changed)
   * - R12-3
     - Revision C's bound on added cells (2,400, with 2,191 added) fails once the spares and their
       ties are counted, since the sign-off counts excepted cells too.
     - Minor
     - The bound is 2,858: revision C's 2,400 and the 398 spares and 60 ties of the stage.
     - The goals check of ``rxdll_rev_c_spares``: 2,649 cells added, at most 2,858 (run C23)
   * - R12-4
     - Against a fresh synthesis of revision D the equiv check leaves the credit decode's data sum
       undecided, as it did for revision C, since the layout keeps revision B's adder tree.
     - Minor
     - Revision D's sign-off synthesis builds that one operator as revision B's synthesis did,
       from the same choices as revision C's, and the project's proof takes its stages as hints.
     - The equiv check of ``rxdll_rev_d`` (run D2: every output, 7,468 registers' next states and
       1,392 macro inputs) and ``make rev-d-equiv`` (equivalent, 2,387 points, 23 s; run record
       "Revision D, metal-only ECO", section 3)

5. Release 1.3 review
=====================

A review of the plan for revision E, a stepping of both levels with write capture into a deeper
staging window, gave the findings below before the sign-off bench and the RTL were written. The
ids keep the review's own names.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R13-1
     - A window of eight lines adds about 770 cells a bank, not 300, so the bank would run at
       61.8% in its locked outline of 3,530 um2, outside the target check's 53% to 59%.
     - Serious
     - Revision E is a stepping with its own locked die area goals, 3,810 um2 for the bank and
       56,000 um2 for the top, and its own bank module, ``rxdll_bank_e``, whose outline is derived
       again from its synthesized cells.
     - Bank E's synthesis: 3,395 cells, 600 more than the bank, and an outline of 57.51 x 65.88 um
       (3,788.8 um2, at most 3,810) derived at 56% (run BE1); its sign-off and the target check
       put its utilization at 58.96%, within 53% to 59% (runs BE2 and TE2)
   * - R13-2
     - The reader catches up after stalls well beyond W cycles, about 1.5W by the review's count,
       so a committed case just beyond W would pass while listed as a miss.
     - Serious
     - The specification derives the boundary for both SRAM phases (section 7.4), and the first
       failing stall of each phase is the listed case.
     - ``make rev-e-stall-sweep``, stalls of 1 to 16 cycles in both phases: first failing length 14
       in the even phase and 15 in the odd phase, both listed (run V16)
   * - R13-3
     - A line written at the window's far edge in the cycle of a multi-line retire lies outside the
       window that judges capture and inside the window after the edge, so it would be neither
       captured nor fetched.
     - Serious
     - Capture is judged against the release pointer of cycle 4, and every window line that was
       not captured is fetched, including one that enters the window at its own write edge.
     - Case ``far_edge_write``, in ``signoff_e_lcrc_errors`` and ``make rev-e-directed``, and the
       planted fault ``far_edge_line_not_fetched``, caught (run V16)
   * - R13-4
     - A sign-off bench of the cases that a revision passes drops a case that regresses, and the
       goal on the worst commit latency then judges fewer cases.
     - Serious
     - Revision E's sign-off bench was committed before its RTL with every case that revision D
       passes and the three it misses. A case leaves it only as a row of ``signoff/pending``.
     - ``make rev-e-signoff-judge``: on revision D's RTL the three runs holding the misses fail and
       the other nine pass, on revision E's all twelve pass; ``make rev-e-signoff-cases`` (run V16)
   * - R13-5
     - The bank holds no release pointer, so the capture enable needs a new late input of every
       bank through the spine, as critical as the SRAM write controls.
     - Minor
     - ``wr_capture`` is a bank input on the budget of the SRAM write controls, placed with the
       spine-side pins, and its path to the slots' clock gates is constrained as theirs is.
     - Bank E's sign-off: setup +2.8 ps at SS, worst from ``wr_addr[0]`` to a slot's clock gate
       (run BE2); flat timing of both levels +41.59 ps func, and the top's path to ``wr_capture``
       +73.7 ps in the flow's extraction (run TE2)
