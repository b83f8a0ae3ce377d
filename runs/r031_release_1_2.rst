===========
Release 1.2
===========

Release 1.2 is commit e13065a. It adds revision C's layout with spares (``rev_c_spares``) and
revision D, a metal-only ECO on that layout, to release 1.1's bank and revisions A and B, which it
rebuilds unchanged. From a clean clone of it, with an empty home folder and no file outside the
checkout but the locked limits, ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
built both levels and every revision from the sources to GDS, ran the sign-off with the release bars
on the bank (run B17) and on revisions A, B, C with spares and D of the top (runs T30, E6, C24 and
D4), then every project check, and built the hand-off views of every revision in the same clone. It
took 106 minutes and ended::

    21 passed, 0 failed

The sign-off refuses to record figures in a release run, so the figures of ``runs/signoff.csv``
were written before it by runs with ``--record`` on the same layouts: runs B11, T25 and E1 for the
bank and revisions A and B, C23 for revision C with spares, and D2 and D3 for revision D.

An earlier release-mode run, of commit c076edc, started all four top sign-offs side by side. With
about 6 GB in each sign-off's own process and its tools beside them, the 47 GB machine ran out of
memory four minutes into the top sign-offs, and the kernel stopped revision D's sign-off. That run
was stopped. Commit e13065a runs revision D's sign-off after the other three, with all eight
sign-off jobs. The memory in use peaked at 34 GB in the release run.

1. Verdicts
===========

Each sign-off ran with ``--release``, and each ended in SIGNOFF PASS::

    SIGNOFF PASS rxdll_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxdll: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rxdll_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rxdll_rev_c_spares: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rxdll_rev_d: 31 passed; not applicable: antenna, rebuilt, faults

The lines of the runs of revision C with spares and of revision D that judge the ECOs read::

    rxdll_rev_c_spares:
    PASS  frozen       6 of 6 items passed, 235 s
            note: placement: frozen.except allows 1123 changes
            note: clock_tree: frozen.except allows 50 changes
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

    rxdll_rev_d:
    PASS  frozen       12 of 12 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

The project's checks of every revision then ran::

    check_flat_timing func: PASS     (A: setup +43.93 ps, hold +9.90 ps; B: +43.89 ps, +9.90 ps; C with spares: +20.72 ps, +10.00 ps; D: +20.72 ps, +10.00 ps)
    check_flat_timing shift: PASS    (A: setup +205.68 ps, hold +10.93 ps; B: +178.20 ps, +10.93 ps; C with spares: +178.19 ps, +10.41 ps; D: +178.19 ps, +10.41 ps)
    check_targets: PASS              (every revision: IR drop added 2.138% on VDD, 2.243% on VSS; SLVT 0.1%, 0.1%, 5.4%, 5.4%)
    scan_shift: PASS (4 chains, 2942 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 86344 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 89332 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 91256 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 91256 bits checked, no mismatch)
    prove: rxdll: equivalent                             (revision B)
    prove: rxdll: equivalent                             (revision C with spares)
    prove: rxdll: equivalent                             (revision D)
    PASS same cone: 11 registers, 1026 gates with the same masters and nets, ending at 218 registers and ports
    four_state: PASS, no unknown control output in 444 core cycles, 44 of them before both resets ended
    four_state: PASS, no unknown control output in 444 core cycles, 44 of them before both resets ended
    four_state: PASS, no unknown control output in 444 core cycles, 44 of them before both resets ended
    handoff base: 39 files in build/handoff/base
    handoff eco: 39 files in build/handoff/eco
    handoff c_spares: 39 files in build/handoff/c_spares
    handoff d: 39 files in build/handoff/d

The flat timing lines are gathered here from the four runs of the check, one for each revision, in
the order of the log. The scan shift lines are those of the bank, then revisions A, B, C with spares
and D.

2. Figures
==========

The following table gives the figures of the release runs.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 16 15

   * - Figure
     - Bank, B17
     - Revision A, T30
     - Revision B, E6
     - Revision C with spares, C24
     - Revision D, D4
   * - Setup WNS at SS, func and shift (ps)
     - +16.8
     - +44.8, +205.7
     - +44.8, +178.2
     - +21.7, +178.2
     - +21.7, +178.2
   * - Hold WNS at FF (ps)
     - +6.4 (+6.1 at SS)
     - +9.9
     - +9.9
     - +10.0
     - +10.0
   * - Static IR drop, VDD and VSS (limit 0.6% bank, 2.4% top)
     - 0.184%, 0.190%
     - 1.954%, 2.053%
     - 1.954%, 2.053%
     - 1.954%, 2.053%
     - 1.954%, 2.053%
   * - Power on the workload (mW)
     - 20.6
     - 183.7
     - 183.8
     - 184.3
     - 184.3
   * - Cell area (um2)
     - 570.5
     - 6,125.2
     - 6,138.9
     - 6,356.0
     - 6,356.0
   * - Cells added, removed, resized, moved; nets rerouted
     - -
     - -
     - 150, 59, 0, 0; 325 against revision A
     - 2,649, 689, 311, 434; 4,415 against revision B
     - 0, 0, 0, 0; 33 against revision C with spares
   * - Coverage of lines and branches
     - 100%, 100%
     - 99.6%, 99.2%
     - 99.5%, 98.8%
     - 99.7%, 99.2%
     - 99.7%, 99.3%
   * - Mutants caught
     - 96.7%
     - 96.7%
     - 96.7%
     - 96.7%
     - 96.7%

Every layout was rebuilt byte for byte. The DEFs of the bank, revisions A, B, C with spares and D
have the SHA-256 sums 1bfe9837cd480743..., 1c17b14475ab4392..., 814558548db9cbb1...,
7e814ed50de226d8... and fbc53f900f09bd72..., the same as in the working build of runs C23 and D1 to
D3.

3. Hand-off views
=================

``make handoffs`` built the views of revisions A, B, C with spares and D in the release clone, each
39 files under ``build/handoff/NAME/`` with a manifest of their sums (``SHA256SUMS``). Revision C
goes to the chip as ``c_spares``, and revision D's views differ from them in the top's GDS, DEF,
netlists, SPEF and timing views, by the 13 spares connected and the 33 nets rerouted on M1 to M4.
Release 1.1's views of revision C, built without spares, are superseded for tape-out.

4. What stays open
==================

- Revisions C and D fail three committed latency cases of the bank's SRAM port and staging queue,
  listed in ``signoff/pending`` (``line_pairs_stalled`` at 15 cycles, ``latency_fetch_pace`` and
  ``token_lines_3_stalled`` at 8, limit 7); revisions A and B fail the six cases listed for them.
- ``make signoff`` does not run the directed cases of revisions C and D, their planted faults or
  their figure runs (``make rev-c-directed``, ``rev-d-directed``, ``rev-d-faults``,
  ``rev-d-figures``, ``rev-d-return-figures``), which ran in runs V14 and V15.
- Revision C without spares is built as the stage that the spares start from, and ``make signoff``
  no longer signs it off.
- The sign-off's drc check ran the deck on 112 of the top's 560 windows and 36 of the bank's 42,
  and its ``rtl`` check rests 116 of each top's 24,379 compare points on random cycles, as its notes
  say; the equiv check and the project's proofs cover every register.
