===========
Release 1.1
===========

Release 1.1 is commit 875378a. It adds revision C to release 1.0's bank and revisions A and B,
which it rebuilds unchanged. From a clean clone of it, with an empty home folder and no file outside
the checkout but the locked limits, ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
built both levels and all three revisions from the sources to GDS and ran the sign-off with the
release bars on the bank (run B16) and on revisions A, B and C of the top (runs T29, E5 and C21),
then every project check. It took 112 minutes.

The sign-off refuses to record figures in a release run, so the figures of ``runs/signoff.csv``
were written before it by runs with ``--record`` on the same layouts (runs B11, T25, E1 and C19).

1. Verdicts
===========

Each sign-off ran with ``--release``, and each ended in SIGNOFF PASS::

    SIGNOFF PASS rxdll_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxdll: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rxdll_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rxdll_rev_c: 31 passed; not applicable: antenna, rebuilt, faults

The lines of revision C's run that judge the ECO and its equivalence read::

    PASS  frozen       6 of 6 items passed, 420 s
            note: placement: frozen.except allows 1123 changes
            note: clock_tree: frozen.except allows 36 changes
    PASS  equiv        6 of 6 items passed, 1117 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

The project's checks of every revision then ran, and ``make signoff`` ended as follows::

    check_flat_timing func: PASS     (A: setup +43.93 ps, hold +9.90 ps; B: +43.89 ps, +9.90 ps; C: +20.04 ps, +10.01 ps)
    check_flat_timing shift: PASS    (A: setup +205.68 ps, hold +10.93 ps; B: +178.20 ps, +10.93 ps; C: +178.31 ps, +10.41 ps)
    check_targets: PASS              (every revision: IR drop added 2.138% on VDD, 2.243% on VSS; SLVT 0.1%, 0.1%, 5.5%)
    scan_shift: PASS (4 chains, 2942 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 86344 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 89332 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 90948 bits checked, no mismatch)
    prove: rxdll: equivalent                             (revision B)
    prove: rxdll: equivalent                             (revision C)
    PASS same cone: 11 registers, 1026 gates with the same masters and nets, ending at 218 registers and ports
    four_state: PASS, no unknown control output in 444 core cycles, 44 of them before both resets ended
    four_state: PASS, no unknown control output in 444 core cycles, 44 of them before both resets ended
    16 passed, 0 failed

An earlier release-mode run, of commit ed3c879, had ended in SIGNOFF PASS on the bank and on
revisions A and B (runs B15, T28 and E4) and in SIGNOFF FAIL on revision C (run C20): its size,
equiv, gatesim and record checks found no file at ``build/rev_c/synth_like/rxdll.v``, since ``make
signoff`` built revision C's sign-off synthesis only later, for its project checks. Commit 875378a
builds it with the layouts.

2. Figures
==========

The following table gives the figures of the release runs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Bank, B16
     - Revision A, T29
     - Revision B, E5
     - Revision C, C21
   * - Setup and hold slack, sign-off (ps)
     - +16.8, +6.1
     - +44.8, +9.9
     - +44.8, +9.9
     - +21.0, +10.0
   * - Power on the workload (mW)
     - 20.6
     - 183.7
     - 183.8
     - 184.3
   * - Cell area (um2)
     - 570.5
     - 6,125.2
     - 6,138.9
     - 6,311.2
   * - Die area (goal)
     - 3,509.3 um2 (3,530)
     - 52,061 um2 (52,100)
     - 52,061 um2 (52,100)
     - 52,061 um2 (52,100)
   * - Synthesized cells
     - 2,793
     - 28,372
     - 28,581
     - 28,951
   * - Worst commit latency, sign-off runs (goal 7 cycles at the top)
     - 6 (no goal)
     - 7
     - 7
     - 7
   * - Beats per cycle, 32-byte TLPs (goal 1.0 at the top)
     - 1 (no goal)
     - 1
     - 1
     - 1

Every figure equals that of the run with ``--record`` before it, since the layouts are the same:
the DEFs of the bank and of all three revisions, and revision C's two synthesized netlists, came out
byte for byte as in the working build.
Revision C's ECO added 2,191 cells (1,663 by repair, 34 flops and 3 scan enable buffers), removed
689, resized 311 and moved 434, against goals of 2,400 added and 567 moved.

3. What was not run or stays open
=================================

The sign-off's pending rows under its own checks are empty. The project's own rows of
``signoff/pending`` list the cases that revisions A and B fail (the 7-cycle first-line bound in four
streams, stale data after a rewind that writes nothing, OVERFLOW on a held beat of idle DWs, and in
revision B the credit count at a threshold of 15) and the two that revision C fails, whose cause
lies in the bank's SRAM port and staging queue (``latency_fetch_pace`` at 8 cycles,
``line_pairs_stalled`` at 15).

The commits after the release add the case ``token_lines_stalled`` to revision C's ``lcrc_errors``
run, which catches mutant survivor 104, and a third listed miss of the same cause,
``token_lines_3_stalled`` at 8 cycles (run record "Revision C, mutants"). Run C22 signed off revision
C with them, without the release bars, with the same verdict and figures; no release-mode run was
made after them.

The following rest on less than a full check, as the sign-off's own notes say:

* The SRAMs have a typical view only, so every figure that depends on them is an estimate.
* The drc check ran the kit's deck on 112 of the top's 560 windows and 36 of the bank's 42, and left
  out the markers of the rules that stock blocks break too.
* The ``rtl`` check of each top rests about 110 of 24,365 compare points on 20,000 random cycles
  (108 in revision C). The equiv checks are complete.
* Revision C's equiv check compares the layout with its sign-off synthesis, which builds the
  credit decode's data sum as revision B's synthesis did (run record "Revision C, equivalence").
* One mutant survives on each level, proved or argued unobservable (run records "Release bench"
  and "Revision C, mutants").
* The hand-off views were built from the same layouts in the working build (``make handoff``), not
  from the release clone.

.. image:: rev_c_eco.png
   :width: 480
   :alt: Revision C's ECO at the reader's end of the spine, release 1.1
