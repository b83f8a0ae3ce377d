=============
Release bench
=============

At a release the sign-off counts only the design's own bench, which for both levels is the top's
testbench. The bank sees it as ``dut.u_bank0`` and its seven siblings. The bank-level bench of the
bank's configuration counts for neither coverage nor mutants there. This record takes the surviving
mutants of both levels under the top's bench alone and answers each with a test, a proof or the
reasoning that keeps it. The bench keeps its twelve sign-off runs, and no RTL changed.

``signoff run --release`` runs every check and refuses ``--only``, and the top's full run needs a
layout. The function checks were therefore run with ``--only lock,design,bench,coverage,mutants``.
For the bank a copy of its configuration without the bank-level bench stood in for the release's
view, kept in ``build/`` and not committed. Run V1 is a clean copy of the revision before this
record, V2 the revision with the changes below. V3 and V4 are ``make function-bank`` and ``make
function-top`` on the final revision, as ``make ci`` runs them, the bank's with its bank-level
bench.

1. Results
==========

The following table gives the function checks of each run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Top, V1
     - Top, V2
     - Bank, V1
     - Bank, V2
   * - Mutants caught (bar 85%)
     - 27 of 30, 90.0%
     - 29 of 30, 96.7%
     - 24 of 30, 80.0%
     - 24 of 30, 80.0%
   * - Control mutants caught (bar 70%)
     - 20 of 20
     - 20 of 20
     - 16 of 20
     - 16 of 20
   * - Lines and branches covered (bar 90%)
     - 99.5%, 98.8%
     - 99.5%, 98.8%
     - 99.0%, 97.4%
     - 99.0%, 97.4%
   * - Survivors
     - 0, 6, 20
     - 0
     - 0, 1, 12, 18, 24, 26
     - 0, 1, 12, 18, 24, 26

The top's V2 run ends as follows::

    PASS  bench        16 of 16 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 311 s
            note: survivor 0 (all): rtl/rxdll_credit_decode.sv:76: '~(|(end_q & FROM))' stuck at 1 in
            'start_q[p] & ~(|(end_q & FROM))', in the logic of u_reader.u_credit_decode.stays_open

and the bank's V2 run as follows::

    PASS  bench        15 of 15 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 105 s
    FAIL  mutants      1 of 2 items passed, 160 s
            fail all: 80 % (at least 85), 24 of 30 caught (7 others proved equivalent)
            note: survivor 1 (all): rtl/rxdll_bank_store.sv:60: lcrc.core_rst_n stuck at 1 in
            'if (!core_rst_n) begin', in the logic of store.follow

V3 catches 28 of the bank's 30 mutants with the bank-level bench, leaving survivors 0 and 24, and
reports the release's view itself::

    PASS  mutants      2 of 2 items passed, 188 s
            note: all: 80.0% by the design's own bench alone, which is what binds at a release

V4 repeats V2's figures for the top, with survivor 0 alone.

The lock check failed in every run in the worktree: the locked limits of both levels differ from
the project's copies in ``signoff/``. That is outside this record and was not changed. The V1 copies
had no lock to compare with, which the sign-off reports as not applicable.

2. Top survivors
================

2.1 Ring-to-core reset synchronizer (survivor 20)
-------------------------------------------------

The mutant holds the first stage of the synchronizer that carries the ring reset into the core
domain at 1, so the core half never sees a ring reset. By the RTL this matters only for a request
that the node raises at the edge at which the ring reset takes effect. The request level and the
reset leave the ring domain at that edge, and with synchronizers of equal depth the core half sees
both at the same ``core_clk`` edge and does not perform the access. The specification now settles
the case in section 10.2 and in the interface specification's table of requests that meet. The
request is dropped, neither answered nor refused, and the core half does not perform it unless
metastability lets it see the request one cycle before the reset.

The ``ring_reset`` run now sends a CONTROL write of ``0x0021`` so that the node takes it one ring
cycle before each of its two ring resets takes effect. The frame is not entered as outstanding, so
any answer fails the run, and the read after the reset expects CONTROL at its reset value. A scratch
copy of the RTL with the core half blind to the ring reset fails::

    CHECK FAILED at 608141: ring: CONTROL read after 1 writes and a ring reset gave 0021, expected 0010
    CHECK FAILED at 694416: cycle 773: unexpected ACK seq 250

The sign-off's V2 run catches the mutant in ``ring_reset`` with the same lines. On the RTL the run
reports::

    RING 16 accesses, 0 refused, 2 dropped by a ring reset, 21 frames passed, 2 reset rounds

2.2 Fetch rank (survivor 6)
---------------------------

The mutant inverts bit 2 of the odd slot's rank in ``rank[3] < rank[1]``, so that of two wanted
lines of the odd SRAM the newer one is fetched first. It changes only timing, and only when the
reader is behind and a rewind has written one SRAM at two consecutive edges, which is when two odd
lines can be wanted at once. The specification now bounds the pace of a reader that is behind
(section 7.1): with ``rd_ready`` high, a line inside a TLP follows the line before it within 1 + r
cycles, where r counts the edges at which an SRAM is written for the second cycle running. The bound
follows from the fetch order, since advancing writes alternate between the SRAMs and only a rewind
takes a second edge in a row.

The bench learns the SRAM writes from the reference model, which now writes one ``W`` record for
every written beat into each case's expected results, and checks every line between a TLP's first
and last line in every run but ``buffer_full``, whose expected results hold no timing. On the RTL the worst gap is 2 cycles, in ``ring_reset`` and
``registers``, both where an SRAM was written three times in a row. A scratch copy with the mutant
fails ``ring_reset`` and ``registers``, where the RTL reports::

    ring_reset  PACE 1174 lines inside TLPs checked, worst gap 2, 14 with rewind fetches allowed for
    registers   PACE 839 lines inside TLPs checked, worst gap 2, 33 with rewind fetches allowed for

and the copy with the mutant::

    CHECK FAILED at 69264: cycle 69: line 3 cycles after the line before it in TLP 15, at most 2
    CHECK FAILED at 1806192: cycle 2025: line 4 cycles after the line before it in TLP 460, at most 3

The sign-off's V2 run catches the mutant in ``ring_reset``. The bound is not proved. Beyond the
fourteen bench cases it was tried on 21 random streams built with the reference model outside the
project, with more failed, nullified and duplicate TLPs and bursts of carried failures. It held on
all of them on the RTL, where up to 66 of the checked lines of a stream had an allowance for rewind
fetches, and the mutant broke it on 14.

Two of those streams failed the existing latency check on the RTL, with first lines 8 cycles after
the last beat for two TLPs and 9 cycles for three TLPs in a row. The 9-cycle case was traced: the
reader, one line behind, retired two lines with nothing to present in consecutive cycles. The first
held a kept TLP's LCRC DW and the start of a TLP that was later nullified. The second was written
by the rewind of that TLP and held its end and the next TLP's STP token at DW 15. The known limit
on such lines now gives this case. The 8-cycle cases were not traced.

2.3 Carried data credits (survivor 0)
-------------------------------------

The mutant makes the credit decode's carried-credit register take the credits of the last start of
every presentation, also when that TLP ends in the same presentation. The register is read only for
an end with no start ahead of it, and the reader shows TLPs whole and in order, so no stream of
legal presentations can show the difference. No stream was found, so the case is settled by a proof
instead: ``make proof-credit-decode`` runs a SymbiYosys harness (``tests/formal/``) that assumes
presentations in which starts and ends alternate and proves by k-induction, in about 2 s, that every
read of the register returns the credits of the last start of the latest presentation that held one,
which is the mutant's register. A scratch copy that loads the register only on starts that end fails
the proof in its base case at step 3. The survivor stays listed, because the sign-off's own
equivalence proof has no such assumption.

3. Bank survivors
=================

None of the six bank survivors is reachable from the top's ports under legal streams, so the bank
stays at 24 of 30 under its own bench, below the release bar. The specification lists them as a
known limit. The reasons are as follows.

* Survivors 12, 18 and 26 change a staging store whose slot is of the other parity than its SRAM
  (``store_odd_slot[0]`` stuck at 1, ``store_odd`` stuck at 0 in the term of an even slot,
  ``store_even_slot[0]`` stuck at 0). The reader names slot k only for the line whose two low bits
  are k, so an even line never goes to slot 1 or 3 and an odd line never to slot 0 or 2.
* Survivor 1 drops the reset of the read-back flag ``follow``. A core reset then keeps one read-back
  request from the cycle before it, which reads one SRAM line in the first cycle of the reset. No
  store follows, because the store enables are reset, and every line is read again before it is
  presented.
* Survivor 0 counts an STP token at DW 7 of the bank's marker view as a third segment begin at DW 8.
  It changes the bank's own DWs only when DW 8 of the view is also a start, that is with STP tokens
  in two adjacent DWs, which no legal stream holds.
* Survivor 24 lets an STP token three DWs ahead of the bank's first DW reach it past a marker in
  between. Only a cut-off TLP can end one or two DWs after its token. The bank's first DW then holds
  no TLP, and its LCRC term joins only the cut-off TLP's checker, whose LCRC is never checked.

The mutants 0, 1, 12, 18, 24 and 26 were also run on the directed cases ``reset_pulses`` and
``rewind_staging`` with the sign-off's mutant build, and survived. With the bank-level bench the
bank catches 28 of 30 (V3, as in the run record "Bank sign-off"), and only survivors 0 and 24
remain.

4. Checks
=========

``make test-model``, ``make bench-directed`` (both directed cases pass), ``make
proof-credit-decode``, ``make four-state`` and ``make test-four-state`` pass on the final revision.
``make function-bank`` and ``make function-top`` (V3, V4) pass design, bench, coverage and mutants
and fail only the lock check named in section 1, as they did before this record. The rest of ``make
ci`` (the bank's flow to placement and its checks, the early sign-offs) was not run, since nothing
that it reads changed.

The bank's release bar stays unmet: its own bench catches 24 of 30 (80.0%) against 85%. The top's
bench survivor 0 stays listed, answered by the proof above, and the pace bound of section 7.1 is
checked by the bench but not proved. The full ``--release`` runs of both levels need their layouts
and were not run.
