===========
Release 1.3
===========

Release 1.3 is commit 3887037. It adds revision E, a stepping of both levels with its own bank,
``rxdll_bank_e``, to release 1.2's bank and revisions A, B, C with spares and D, which it rebuilds
unchanged. From a clean clone of it, with an empty home folder and no file outside the checkout but
the locked limits, ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` built both
levels of every revision from the sources to GDS, ran the sign-off with the release bars on both
banks (runs B18 and BE3) and on revisions A, B, C with spares, D and E of the top (runs T31, E7,
C25, D5 and TE3), then every project check, and built the hand-off views of every revision in the
same clone. It took 132 minutes and ended::

    31 passed, 0 failed

The sign-off refuses to record figures in a release run, so the figures of ``runs/signoff.csv``
were written before it by runs with ``--record`` on the same layouts: runs B11, T25 and E1 for the
bank and revisions A and B, C23 for revision C with spares, D2 and D3 for revision D, and BE2 and
TE2 for bank E and revision E.

The four top sign-offs of release 1.2 ran as before, three side by side and then revision D, now
beside revision E, each with half the jobs. Both banks' sign-offs ran beside the tops' layouts.
The highest memory reading taken during the top sign-offs was 27 GB of the machine's 47 GB.

1. Verdicts
===========

Each sign-off ran with ``--release``, and each ended in SIGNOFF PASS::

    SIGNOFF PASS rxdll_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxdll_bank_e: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxdll: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rxdll_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rxdll_rev_c_spares: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rxdll_rev_d: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rxdll_rev_e: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks of both levels of revision E compared the release figures with those of runs
BE2 and TE2::

    rxdll_bank_e:
    PASS  record       21 of 21 items passed, 0 s
    rxdll_rev_e:
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

The project's checks of every revision then ran. The flat timing lines are gathered from the five
runs of the check, and the scan shift lines are those of the bank, revisions A, B, C with spares and
D, then bank E and revision E::

    check_flat_timing func: PASS   (A: +43.93 / +9.90 ps; B: +43.89 / +9.90; C with spares and D: +20.72 / +10.00; E: +41.59 / +9.41)
    check_flat_timing shift: PASS  (A: +205.68 / +10.93 ps; B: +178.20 / +10.93; C with spares and D: +178.19 / +10.41; E: +207.74 / +10.93)
    check_targets: PASS            (A to D: bank 57.2%, IR drop added 2.138% and 2.243%; E: bank E 59.0%, 2.108% and 2.123%)
    scan_shift: PASS (4 chains, 2942 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 86344 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 89332 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 91256 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 91256 bits checked, no mismatch)
    scan_shift: PASS (4 chains, 3954 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 83712 bits checked, no mismatch)
    prove: rxdll: equivalent (eqcheck exit 0)           (revisions B, C with spares, D and E)
    prove: rxdll_bank_e: equivalent (eqcheck exit 0)
    PASS same cone: 11 registers, 1026 gates with the same masters and nets, ending at 218 registers and ports
    four_state: PASS, no unknown control output in 444 core cycles, 44 of them before both resets ended   (A, C, D and E)
    even phase: first failing length 14
    odd phase: first failing length 15
    stale_target_kept: NOT caught, as listed            (the other five planted faults caught)
    rev-e-write-side-proof: revision E's write side is equivalent to revision D's
    handoff base: 39 files in build/handoff/base
    handoff eco: 39 files in build/handoff/eco
    handoff c_spares: 39 files in build/handoff/c_spares
    handoff d: 39 files in build/handoff/d
    handoff e: 39 files in build/handoff/e

``make rev-e-signoff-judge`` ran revision E's twelve sign-off runs on revision E's RTL, all passing,
and on revision D's, where the three runs holding its misses failed at 8, 8 and 15 cycles.

2. Rebuilt layouts
==================

Every layout of the clean clone is byte for byte the one whose figures were recorded. The DEF
files' sums begin as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Recorded in
     - SHA-256
   * - Bank
     - B11
     - 1bfe9837cd480743
   * - Bank E
     - BE2
     - fdd214fec912306b
   * - Revision A
     - T25
     - 1c17b14475ab4392
   * - Revision B
     - E1
     - 814558548db9cbb1
   * - Revision C with spares
     - C23
     - 7e814ed50de226d8
   * - Revision D
     - D2
     - fbc53f900f09bd72
   * - Revision E
     - TE2
     - 0803819a5bab817b

Bank E's stages run at four threads, at which it was closed, and the rest at eight. The views of
revision E built in the clone equal those of the recorded build in every file but the two GDS
files, whose headers carry the time of writing.

3. Open
=======

What is open stands in ``signoff/pending``: the six listed misses of revisions A and B, the three of
revisions C and D, revision E's two first failing stall lengths, the five cases of revision D that
revision E's sign-off bench cannot hold, and the planted fault ``stale_target_kept``. The run
records "Revision E, function and bench" and "Revision E, layout" give revision E's weaknesses:
bank E's own setup margin rests on the register that the sign-off takes as the budget reference,
while flat timing gives about 80 ps on the same paths, and the latency rule of the stall sweep acts
in no sign-off run.
