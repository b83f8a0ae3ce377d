=====================
Revision C, sign-off
=====================

Run C6 failed on two checks (run record "Revision C, layout"): the slew of the scan enable at the
credit unit's flops and six registers that the equivalence check left undecided. This record gives
the cause and fix of the first, the attempts on the second, and the full sign-off of the new layout
(run C11).

1. Scan enable slew
===================

1.1 Cause
---------

The ECO's new flops join the scan enable net of their module's flops. In the credit unit that is
``net1277``, a BUFx2 branch that the base had sized for its own loads. Revision B left 33 loads on
it. Revision C removed one of them and added four new flops, which left 36 loads and 47.6 fF, and
the slew at SS rose to 0.342 ns against the limit of 0.32 ns.

Both modes hold ``scan_en`` by case analysis (0 in func, 1 in shift), and the layout tool's timer
then reads a nominal slew on the whole enable tree (68 ps at SS on ``net1277``, against the
sign-off's 0.342 ns), so the stage's repair never saw the fault.

1.2 Fix
-------

``flow/top/eco_fix.tcl`` now gives each base branch that new flops joined a buffer of its
driver's master, placed beside the driver and fed from the driver's input net, and moves the new
flops' SE pins onto it. No base branch then carries more loads than in the base. Branches that the
ECO's own buffers drive are left to the repair that sized them. Run C8 is ``make rev-c-layout``
with this step::

    eco_fix: scan enable branch net1313 (21 loads, driven by rebuffer1313) gave its new flops (1) to a BUFx3_ASAP7_75t_R of their own
    eco_fix: scan enable branch net7619 (23 loads, driven by rebuffer7836) gave its new flops (1) to a BUFx3_ASAP7_75t_R of their own
    eco_fix: scan enable branch net1277 (36 loads, driven by rebuffer1277) gave its new flops (4) to a BUFx2_ASAP7_75t_R of their own
    eco_fix: routed setup WNS 8.2 ps, hold WNS 10.4 ps; after 3 cells added and 0 resized or moved, setup WNS 8.2 ps, hold WNS 10.4 ps; 0 routing violations

The step was the first of ``eco_fix.tcl`` to legalize cells, and it showed that the script locked
the fill before removing it, which leaves the legalizer no free site (DPL-0038). Fill is now
removed first. In run C9 (``--only electrical,timing``) the worst scan enable slew is 0.312 ns at
SS on ``net1277``, with 32 loads left, one fewer than in revision B. That is 8 ps under the limit.

2. Equivalence of the credit decode's data sum
==============================================

The six undecided registers, ``u_reader.u_credit_decode.freed_data[5]`` to ``[10]``, hold the sum
of the data credits of up to 17 TLPs a presentation. The credit decode is the same source in all
three revisions, and the layout keeps revision A's cells for it, which revision B's sign-off proved
against its own synthesis. Revision C's synthesis of the same source built the sum as another adder
tree (110 full adders and 33 XOR2x2 cells in its cone, against 117 full adders in the layout's).
The check compares the layout with that synthesis. The following attempts were made.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Result
   * - Sign-off ``--only equiv`` at patience 16, four times the configured patience (run C10)
     - the same six registers undecided after 302 s; the check's SAT search still stops at 50,000
       conflicts, so patience does not reach it
   * - The check's own miter of the cone in run C6 (2,610 AND nodes) in ABC, by hand: ``&fraig -x
       -C 1000000`` and ``&sat``, ``iprove``, ``dprove``
     - no answer from any of the three in 25 minutes each
   * - The project's proof against the patched RTL with the stages of all three syntheses as hints
     - no answer in 3,000 s: no relation between the registers was found
   * - The same proof with both resets named and held for four cycles, and revision C's stages
       alone as hints
     - no answer at the end of its 3,600 s budget: no relation between the registers was found

The two proofs ran by hand on run C8's netlist, with the job of ``make rev-c-equiv`` changed as
the table says, and neither change was kept. Copying revision C's synthesis of the cone into the
layout was not tried. The plan builds the ECO's cones from the layout's own nets wherever a net of
the same function exists, so it would not take that structure, and the cone holds 1,026 cells, more
than the 209 that the goal on added cells leaves.

The sign-off's check cannot decide this cone, so ``signoff/pending`` holds it as a 'tool:' row.
``make rev-c-same-cone`` stands in. It checks that the cone behind ``freed_data`` holds the same
1,026 cells with the same masters and nets in revision C's layout as in revision B's, ending at the
same 218 registers and ports, and that the module's source is the same. Revision B's sign-off (run
E2) and its proof against the patched RTL proved that cone, and the registers where it ends are
decided by revision C's check. A faulty netlist and a changed source make the check fail
(``make test-check-same-cone``, in CI).

3. Full sign-off (run C11)
==========================

Run C11 is ``signoff run signoff/rxdll_rev_c.toml --record`` on run C8's layout. It ended in
SIGNOFF OPEN with 29 checks passed, the equiv check open under its 'tool:' row, and antenna,
rebuilt, faults and record not applicable. The following table gives its figures against run C6.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - C6
     - C11
   * - Setup WNS, func and shift, SS
     - 0
     - +21.0 ps, +178.3 ps
     - +21.0 ps, +178.3 ps
   * - Hold WNS, FF
     - 0
     - +10.0 ps
     - +10.0 ps
   * - Scan enable slew, SS
     - 0.32 ns
     - 0.342 ns at 37 pins
     - 0.312 ns
   * - Cells added, removed, resized, moved
     - added at most 2,400, moved at most 567
     - 2,188, 689, 311, 434
     - 2,191, 689, 311, 434
   * - Power on the workload, TT
     - 
     - not run (184.3 mW in C7)
     - 184.3 mW
   * - Static IR drop, VDD and VSS
     - 2.4%
     - not run (1.954%, 2.053% in C7)
     - 1.954%, 2.053%
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 99.2%
     - 99.7% (876 of 879), 99.2% (263 of 265)
   * - Mutants, all and control
     - 85%, 70%
     - 93.3% (28 of 30), 100%
     - 96.7% (29 of 30), 100% (20 of 20)
   * - Bench goals: 32-byte beats per cycle, worst commit latency
     - at least 1.0, at most 7
     - 1.000, 7
     - 1.000, 7
   * - Equivalence with the synthesized netlist
     - every register decided
     - 6 undecided
     - the same 6 undecided, open as a 'tool:' row
   * - DRC
     - 0
     - 0 in 112 of 560 windows
     - 0 in 112 of 560 windows

Timing is unchanged, since the three buffers sit on constant nets. The mutant score rose by the case
``line_triples_stalled`` of run V10 (run record "Revision C, mutants"), which catches survivor 30.
Survivor 0 is the credit decode's carried-credit register, which ``make proof-credit-decode``
proves unobservable under legal presentations. The sign-off's ``rtl`` check rests 108 of 24,365
compare points on 20,000 random cycles, among them all eleven bits of ``freed_data``.

4. Project checks
=================

The following table gives the project's own checks on run C8's layout, run in the working build
after run C11.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Targets (``make rev-c-check-targets``)
     - PASS: utilization 57.2%, widest channel 9.978 um, SLVT 5.5% of the top's cells, IR drop added
       per rail 2.138% on VDD and 2.243% on VSS (limit 3%)
   * - Same cone (``make rev-c-same-cone``)
     - PASS: 11 registers, 1,026 gates with the same masters and nets as in revision B's layout,
       ending at 218 registers and ports; the module's source is the same
   * - Hand-off views (``make handoff REVISION=c``)
     - 39 files with their manifest, from run C8's layout
   * - The plan's trials on version 4 of the RTL (``make rev-c-plan THREADS=4``, run C12), to
       global route
     - 276 changed ends, 34 registers and 870 gates added, 567 cells removed. With the base locked:
       setup -101.9 ps, hold +7.4 ps, 1,804 repair buffers. With the read control placed again (the
       fallback): setup +18.5 ps, hold +10.4 ps, 1,663 repair buffers, as in the stage's run at
       eight threads, which therefore takes the fallback


5. Release-mode run
===================

From a clean clone of commit 1664c19, with an empty home folder and no file outside the checkout but
the locked limits, ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` built both
levels and all three revisions from the sources to GDS and ran the sign-off with the release bars
on the bank (run B14) and on revisions A, B and C of the top (runs T27, E3 and C13), then every
project check. Its DEFs of the bank and of all three revisions are identical to those of the
working build (runs B13, T25, E1 and C8), byte for byte. It ended as follows::

    SIGNOFF PASS rxdll_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxdll: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rxdll_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL rxdll_rev_c (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, faults

The release bars allow no open row, so revision C's 'tool:' row fails its run, and every other check
of revision C passes, the record check among them. The project's checks gave:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Flat timing with the bank, func and shift (all three revisions)
     - PASS. Revision A: func +43.93 ps, hold +9.90 ps; shift +205.68 ps, hold +10.93 ps. Revision
       B: +43.89 ps, +9.90 ps; +178.20 ps, +10.93 ps. Revision C: +20.04 ps to
       ``u_bank0/store.fetch_even_addr[4]``, hold +10.01 ps; shift +178.31 ps, hold +10.41 ps
   * - Targets (all three revisions)
     - PASS; IR drop added per rail 2.138% on VDD and 2.243% on VSS; SLVT 0.1% of revision A's and
       B's top cells, 5.5% of revision C's
   * - Scan shift
     - PASS: bank 4 chains, 2,942 bits; revision A 28 chains, 86,344 bits; revision B 89,332 bits;
       revision C 90,948 bits
   * - Revision B's layout netlist against its patched RTL (``make eco-equiv``)
     - equivalent
   * - Revision C's layout netlist against its patched RTL (``make rev-c-equiv``)
     - no answer within its 3,600 s budget (failed)
   * - Same cone (``make rev-c-same-cone``)
     - PASS, 1,026 gates
   * - Four-state simulation, revisions A and C
     - PASS, no unknown control output in 444 core cycles

``make signoff`` ended ``14 passed, 2 failed`` after 164 minutes: the step of the tops' sign-offs,
with revision C's, and ``rev-c-equiv``.

Release 1.1 is therefore not named. Revisions A and B stay as released in 1.0.

6. Open
=======

* The sign-off's equiv check of revision C, open as a 'tool:' row. The project's proof of the layout
  netlist against the patched RTL (``make rev-c-equiv``) gives no answer either, so the data-credit
  sum's six high bits rest on ``make rev-c-same-cone`` and revision B's proofs.
* The scan enable branch of the credit unit stays 8 ps under its slew limit, with one load fewer
  than in revision B.
* Revision C is not signed off, and release 1.1 has not been named. The hand-off views of revision
  C were built in the working build from run C8's layout, which the release-mode run rebuilt byte
  for byte, but they are not signed-off views.

.. image:: rev_c_eco.png
   :width: 480
   :alt: Revision C's ECO on revision B's routed top, run C8
