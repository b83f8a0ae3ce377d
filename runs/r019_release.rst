===========
Release 1.0
===========

Release 1.0 is commit e60da6a. From a clean clone of it, with an empty home folder and no file
outside the checkout but the locked limits, ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` built both levels and both revisions from the sources to GDS and ran the
sign-off with the release bars on the bank (run B12), on revision A's top (run T26) and on revision
B's top (run E2), then every project check on both revisions. It took 98 minutes.

The sign-off refuses to record figures in a release run, so the figures of ``runs/signoff.csv``
were written before it, by runs with ``--record`` on the same layouts (runs B11, T25 and E1). The
release's DEFs are identical to theirs, byte for byte, because the flow repeats exactly at a fixed
thread count, so the release's record check compares like with like.

1. Verdicts
===========

Each sign-off ran with ``--release``, and each ended in SIGNOFF PASS::

    SIGNOFF PASS rxdll_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxdll: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rxdll_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lines of revision B's run that judge the ECO itself read::

    PASS  frozen       6 of 6 items passed, 365 s
            note: placement: frozen.except allows 59 changes
            note: clock_tree: frozen.except allows 18 changes
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The project's checks of both revisions all passed, and ``make signoff`` ended ``11 passed, 0
failed``::

    check_flat_timing func: PASS     (revision A: setup +43.93 ps, hold +9.90 ps; revision B: +43.89 ps, +9.90 ps)
    check_flat_timing shift: PASS    (revision A: setup +205.68 ps, hold +10.93 ps; revision B: +178.20 ps, +10.93 ps)
    check_targets: PASS              (both revisions: IR drop added 2.138% on VDD, 2.243% on VSS)
    scan_shift: PASS (4 chains, 2942 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 86344 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 89332 bits checked, no mismatch)
    prove: rxdll: equivalent
    four_state: PASS, no unknown control output in 444 core cycles, 44 of them before both resets ended

2. Figures
==========

The following table gives the figures of the release runs against the runs of the closure that
came before them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Bank, B12
     - Revision A, T26
     - Revision B, E2
   * - Setup and hold slack, sign-off (ps)
     - +16.8, +6.1
     - +44.8, +9.9
     - +44.8, +9.9
   * - Power on the workload (mW)
     - 20.6
     - 183.7
     - 183.8
   * - Static IR drop, worst rail (limit)
     - 0.190% (0.6%)
     - 2.05% (2.4%)
     - 2.05% (2.4%)
   * - Die area (goal)
     - 3,509.3 um2 (3,530)
     - 52,061.0 um2 (52,100)
     - 52,061.0 um2 (52,100)
   * - Synthesized cells
     - 2,793
     - 28,372
     - 28,581
   * - Lines and branches covered
     - 100%, 100%
     - 99.6%, 99.2%
     - 99.5%, 98.8%
   * - Mutants caught by the design's own bench
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - Cells added, removed and moved by the ECO
     -
     -
     - 150 (132 gates, 18 flops), 59, 0

Every figure equals that of the run before it (B11, T25, E1), since the layouts are the same.

3. What was not run or stays open
=================================

Nothing is open: ``signoff/pending`` holds no row. The following were not run or rest on less than a
full check, as the sign-off's own notes say:

* The SRAMs have a typical view only, so every figure that depends on them (the bank's timing through
  the SRAM pins, and each SRAM's 6 mW) is an estimate.
* The drc check ran the kit's deck on a sample of windows (112 of the top's 560, 36 of the bank's 42),
  and left out the markers of the rules that stock blocks break too.
* The sign-off's ``rtl`` check of both tops rests 109 (A) and 117 (B) of about 24,000 compare points on
  20,000 random cycles rather than a proof. The netlists' own equivalence proofs (``equiv``) are
  complete.
* One mutant survives at each level. The top's (the credit decode's carried-credit register) is
  proved unobservable under legal presentations by ``make proof-credit-decode``; the bank's needs
  STP tokens in two adjacent DWs, which the framing rules exclude (run record "Release bench").
* The drop analysis feeds the mesh at ideal bump sites with 24 um pads. A package that feeds it
  otherwise must judge the top's drop again.
* The hand-off views of both revisions were built from the same layouts in the working build
  (``make handoff``, 39 files each), not from the release clone.

.. image:: top_routed.png
   :width: 480
   :alt: The routed top of revision A, release 1.0

.. image:: eco_credit.png
   :width: 480
   :alt: The credit fence of revision B, release 1.0
