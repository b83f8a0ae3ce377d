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
bench. Section 5 brings the bank-level bench into the top's testbench, with runs V5 to V10.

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
Section 5 brings this stimulus into the design's own bench.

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

5. Bank unit test in the design's bench
=======================================

The bank-level bench now forms the module ``rxdll_bank_unit`` in ``tb/``, with a start input and
done and failed outputs. The top's testbench instantiates one of its own as ``bank_unit``, outside
``dut``, and the sign-off instruments every copy of ``rxdll_bank`` for mutants, so the unit test
judges the bank's mutants under the design's own bench. The standalone bank bench is a wrapper of
the same module and runs with ``make bench-bank``.

5.1 Runs
--------

Three of the twelve sign-off runs carry the unit test, selected by a plusarg added to the run's
string. Both design descriptions keep the same list of twelve runs. The following table gives the
three runs.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Sign-off run
     - Unit test, seed
     - Stimulus at the bank
   * - ``test=lcrc_errors,bank_unit=random``
     - ``random``, 1
     - TLPs of 2 to 1031 DWs
   * - ``test=registers,bank_unit=dense,bank_seed=2``
     - ``dense``, 2
     - mostly TLPs of 5 to 7 DWs
   * - ``test=core_reset,bank_unit=reset,bank_seed=3``
     - ``reset``, 3
     - core reset pulses of 1 to 4 cycles

Each unit test runs 30,000 cycles on a clock of its own beside the top's traffic. After its final
checks the top's run waits for it, with the core monitors stopped because the cycle count no longer
advances. A failed unit test fails the run with ``bank unit test NAME failed`` and BENCH FAIL. In
the other nine runs the unit's clock stands still and its inputs are constant, so nothing in the
unit's bank switches in the workload run, which gives the bank's power and the top's power and IR
drop. No power figure was measured in this record. The unit test keeps its
own random generator, so the ring draws of the top's bench do not move its stimulus. It showed the
same counts of stores, checked selects, reset pulses and cut-off TLPs in the top's runs as in ``make
bench-bank``.

The base bench printed its failed checks with ``$error`` ahead of its verdict, and the simulator
stops at the first ``$error``, so a failed run ended without BENCH FAIL. The verdict now goes out
first, as revision B's bench already did, and the bench patch of revision B lost that hunk. ``make
eco-directed`` passes its six runs on the patched bench.

5.2 Cut-off TLPs
----------------

Run V5 took the bank-level bench's stimulus as it stood and left survivors 0 and 24, as V3 did.
That stimulus drew no TLP shorter than 5 DWs. The PCS ends a TLP whose LCRC DW never arrives on any
DW after its token (specification, section 2), so a TLP of 2 to 4 DWs is legal at the bank's markers,
and it is the only way for two markers to fall within three DWs. The unit test now draws 4% of its
TLPs that way. Mutant 24 then adds the bank's first DW to the cut-off TLP's term at ``lcrc_term``.
The bench with cut-off TLPs, built on V5's mutant netlist, failed all three unit tests with mutant
24 and passed them with no mutant on, for example::

    ERROR cycle 4338: lcrc_term 27b6b5eb7d6004d000000000, expected 27b6b5eb0000000000000000

5.3 Results
-----------

V5 and V6 ran the bank's function checks on a copy of its configuration without the bank-level
bench, V5 on the unit test before the cut-off TLPs, a state of the working copy that was not
committed, and V6 on the final bench. V7 ran the committed
configuration of the same revision, which still held the bank-level bench as an extra bench. V8 is
``make function-top`` and V9 ``make function-bank`` on the final revision. The following table gives
the figures against V2 of section 1.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - Bank, V2
     - Bank, V5
     - Bank, V6
     - Bank, V7
     - Top, V2
     - Top, V8
   * - Mutants caught (bar 85%)
     - 24 of 30
     - 28 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - Control mutants caught (bar 70%)
     - 16 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Lines and branches covered (bar 90%)
     - 99.0%, 97.4%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 99.5%, 98.8%
     - 99.6%, 99.2%
   * - Survivors
     - 0, 1, 12, 18, 24, 26
     - 0, 24
     - 0
     - 0
     - 0
     - 0

V6 ends as follows::

    PASS  bench        15 of 15 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  mutants      2 of 2 items passed, 199 s
            note: survivor 0 (all): rtl/rxdll_segment_decode.sv:72: lcrc.lead_decode.ahead[39] stuck at
            1 in 'begins & ahead[k-1]', in the logic of lcrc.lead_decode.ahead (Yosys's $and, pin B, bit
            7 of 8)

with the mutant item ``96.667 % (at least 85), 29 of 30 caught (7 others proved equivalent)``. The
``core_reset`` run caught mutant 1 and the ``registers`` run mutants 12, 18, 24 and 26. V7 reports
the same figures and adds::

    note: all: 96.7% by the design's own bench alone, which is what binds at a release

V9 repeats V6's figures on the committed configuration. The top's survivor 0 of V8 is its survivor
0 of section 2.3. The top's coverage rose because the
bank's modules count once for all copies, the unit's included.

5.4 Survivor 0
--------------

Survivor 0 stays. Neither the bank-level bench nor the unit test reaches it, because it changes the
bank's DWs only with STP tokens in two adjacent DWs of the bank's view (section 3). A TLP ends at
least one DW after its token, and no TLP starts inside another, so such markers are not legal input
at the bank either, and the interface specifies no result for them. The unit test keeps to legal
markers.

5.5 A failed unit test
----------------------

A scratch copy of the RTL outside the repository with the change of survivor 12 (the odd store's
slot bit 0 held at 1) in every bank ran through the top's bench. The ``workload`` run passed, since
the top never issues such a store, and ``core_reset`` with the unit test failed::

    ERROR cycle 37: rd_column 1f2d9b334f7fff88 with rd_select 3, expected d32775938b662e75
    bank unit test reset: 20 errors
    CHECK FAILED at 2088182: bank unit test reset failed
    1 checks failed
    BENCH FAIL

The runs ``registers`` and ``lcrc_errors`` with their unit tests failed the same way.

5.6 Bank-level bench
--------------------

The bank-level bench is no longer an extra bench of the bank's configuration. Its three runs drive
the same tests with the same seeds and stimulus as the three unit tests in the top's bench, and V7,
which still held it, gave the same figures and survivor as V6. The committed configuration is now
the one that V6 ran.

5.7 Checks
----------

``make bench-directed`` (both directed cases), ``make bench-bank`` (all three tests) and ``make
eco-directed`` pass on the final revision, and every one of the twelve runs passes on the RTL in
V6 to V9. The sign-off's gate-level simulation runs the unit test on the bank's netlist as well.
Run V10 tried it with ``--only gatesim`` after ``make synth-bank``. Every run, the three with the
unit test included, passed on the synthesized netlist from three random starts and from all ones.
The item of the final netlist failed, since the build holds no layout of the bank::

    ERROR gatesim      12 of 13 items passed, 79 s
            error final/build: files.def: there is no file build/bank/final/rxdll_bank.def

The gate-level simulation on the final netlist was therefore not run. The ``--release`` runs need
the layouts of both levels and were not run. Revision B's function checks (``make eco-function``)
were not run either. Its bench holds the unit test, but its run list carries none. The rest of
``make ci`` was not run, since nothing that it reads changed.
