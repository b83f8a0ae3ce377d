===========
Release 1.5
===========

Release 1.5 is commit 0dc78c1. Its design, constraints and layout scripts are those of release 1.4
(run record "Release 1.4"); its Makefile builds the hand-offs so that the makes that run side by
side never share a temporary file of a fixed name, and builds the flow's stages that the hand-offs
read one revision after another before them. From a clean clone of it, with an empty home folder
and no file outside the checkout but the locked limits, ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` built both levels of every revision from the sources to GDS, ran the
sign-off with the release bars on both banks (runs B21 and BE6) and on revisions A, B, C with
spares, D and E of the top (runs T34, E10, C28, D9 and TE6), then every project check, and built
the hand-off views of every revision in the same clone. The sign-off command was version 1.6d. The
run took 120 minutes and ended::

    33 passed, 0 failed

The sign-off refuses to record figures in a release run, so the figures of ``runs/signoff.csv``
were written before it by runs with ``--record``: B11 and BE2 for the banks, T32, E8, C26 and TE4
for revisions A, B, C with spares and E, and D7 for revision D.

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

Every level's record check compared the release figures with its recorded run's and passed (19,
21, 20, 21, 21, 22 and 22 items in the order above). Revision D's frozen check passed 12 of 12
items, M6 to M9 with their vias among them.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 16 14 16

   * - Run
     - Level
     - Setup, func (ps)
     - Setup, shift (ps)
     - Hold (ps)
     - Power (mW)
   * - B21
     - bank
     - +16.8
     - +4,223.6
     - +6.1
     - 20.64
   * - BE6
     - bank E
     - +2.8
     - +4,254.0
     - +4.5
     - 20.99
   * - T34
     - revision A
     - +46.2
     - +186.7
     - +9.8
     - 184.02
   * - E10
     - revision B
     - +46.2
     - +194.0
     - +9.8
     - 184.06
   * - C28
     - revision C with spares
     - +46.2
     - +193.6
     - +9.8
     - 184.53
   * - D9
     - revision D
     - +46.2
     - +193.6
     - +9.8
     - 184.53
   * - TE6
     - revision E
     - +44.3
     - +244.8
     - +8.9
     - 187.34

2. Project checks
=================

The project's checks of every revision then ran. The flat timing lines are gathered from the five
runs of the check, and the scan shift lines are those of the bank, revisions A, B, C with spares and
D, then bank E and revision E::

    check_flat_timing func: PASS   (A: +46.16 / +9.82 ps; B: +46.16 / +9.82; C with spares and D: +45.60 / +9.79; E: +44.29 / +8.91)
    check_flat_timing shift: PASS  (A: +186.71 / +11.33 ps; B: +194.03 / +11.33; C with spares and D: +193.57 / +10.38; E: +244.75 / +9.13)
    check_targets: PASS            (A to D: bank 57.2%, IR drop added 2.138% and 2.243%; E: bank E 59.0%, 2.107% and 2.179%)
    scan_shift: PASS (4 chains, 2942 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 86492 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 89480 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 91404 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 91404 bits checked, no mismatch)
    scan_shift: PASS (4 chains, 3954 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 83860 bits checked, no mismatch)
    prove: rxdll: equivalent (eqcheck exit 0)           (revisions B, C with spares, D and E)
    prove: rxdll_bank_e: equivalent (eqcheck exit 0)
    PASS same cone: 11 registers, 1044 gates with the same masters and nets, ending at 218 registers and ports
    four_state: PASS, no unknown control output in 444 core cycles of the held order, 44 of them before both resets ended, and 456 of the power-up order   (A, C, D and E)
    even phase: first failing length 14
    odd phase: first failing length 15
    stale_target_kept: NOT caught, as listed            (the other five planted faults caught)
    rev-e-write-side-proof: revision E's write side is equivalent to revision D's
    directed-mends: 30 of 30 pass                       (counted from the step's lines)
    bench-power-up: 20 of 20 pass                       (counted from the step's lines)
    handoff base: 51 files in build/handoff/base
    handoff eco: 51 files in build/handoff/eco
    handoff c_spares: 51 files in build/handoff/c_spares
    handoff d: 51 files in build/handoff/d
    handoff e: 51 files in build/handoff/e

``make rev-e-signoff-judge`` ran revision E's twelve sign-off runs on revision E's RTL, all passing,
and on revision D's, where the three runs holding its misses failed at 8, 8 and 15 cycles.

3. Hand-off step
================

Before the five hand-offs start side by side, ``make handoffs`` builds the flow's stages that each
reads, one revision after another. In this run that step wrote revision E's copy of the top's
abstract script, which only revision E's hand-off reads, and rebuilt nothing else. The five
hand-offs then each wrote 51 files. The side-by-side makes still run the stamps of the stages that
they share, revision C's layout stamp among them, and every such recipe writes through a temporary
file of its own.

On a built tree, before the change, two makes of ``build/rev_c/top/layout.sha256`` side by side
failed in 6 of 20 trials and two of ``build/rev_d/top/layout.sha256`` in 10 of 20, each with ``mv:
cannot stat`` or ``rm: cannot remove`` on the fixed temporary file. After it, both passed 20 of 20,
and the stage options, the metal layers and both stamps kept their content.

4. Rebuilt layouts and views
============================

Every layout of the clean clone is byte for byte that of release 1.4. The DEF files' sums begin as
follows.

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
     - T32
     - 0ef5a6a371fcac31
   * - Revision B
     - E8
     - 03fd1f96c19a0b6c
   * - Revision C with spares
     - C26
     - 33d82ba7fbf75093
   * - Revision D
     - D7
     - cacd2b969f0a654b
   * - Revision E
     - TE4
     - a0ad6929f3c5da71

The sums of the layouts of runs T32, E8, C26 and TE4 were not written down when they were
recorded, so those four are compared with their runs by the record checks' figures alone.

Every hand-off file of every revision except the GDS files is byte for byte that of the project's
build in which run D7 was signed off. The GDS files carry the dates at which they were written in
their library and structure headers; read record by record with those dates set aside, they are
equal too. The run's log is that of release 1.4 line for line, when the lines of the parallel
checks are taken in sorted order and the times and dates are set aside, but for the commit, the run
time and the one line of the hand-off step's first part.

5. Open
=======

What is open stands in ``signoff/pending``: the six listed misses of revisions A and B, the three of
revisions C and D, revision E's two first failing stall lengths, the five cases of revision D that
revision E's sign-off bench cannot hold, and the planted fault ``stale_target_kept``. The run
records "Mends of release 1.4" and "Revision D on its held masks" give the weaknesses found there:
the first two ``core_clk`` edges after power-up, a ring reset pulse while ``ring_clk`` is stopped
(from the RTL, not simulated), ``test_mode`` following the ring domain's reset alone, revision C's
ECO margin at global route over base layouts, and the M6 stub of ``credit_eco_net_10`` in revision
D.

The GDS stages of both banks are redone when their database or stream script is newer by date, not
when the content of their inputs changes, unlike the other stages. On a build tree that is older
than its checkout they run again the first time that a step reaches them.
