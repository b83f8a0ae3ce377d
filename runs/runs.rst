================
Narok-RXDLL runs
================

Every flow run that decided something is listed below, with the stage it reached. Slacks are at
SS with 5% derates and 27 ps setup uncertainty, with ideal clocks before the clock tree. Hold is
the worst hold slack at the same stage. Area is the placed cell area, macros included. A dash
marks a figure that the stage does not produce.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 8 9 8 8 6 6 9 20

   * - Run
     - Level
     - Stage
     - CHECKERS
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - B1
     - bank
     - placement
     - 2
     - -7.7
     - -58.5
     - +18.8
     - -
     - -
     - not recorded
     - Bank placement
   * - B2
     - bank
     - placement
     - 2
     - +23.7
     - 0
     - +14.7
     - -
     - -
     - not recorded
     - Bank placement
   * - T1
     - top
     - placement
     - 2
     - +46.2
     - 0
     - -
     - -
     - -
     - 4,483 (spine)
     - Top placement
   * - T4
     - top
     - placement
     - 2
     - +56.2 func, +170.8 shift
     - 0
     - +22.9
     - -
     - -
     - 4,484 (spine)
     - Top placement
   * - B3
     - bank
     - placement
     - 3
     - +27.8
     - 0
     - +17.0
     - -
     - -
     - 1,934
     - First synthesis and the number of checkers
   * - T5
     - top
     - placement
     - 3
     - +26.2 func, +198.5 shift
     - 0
     - +23.5
     - -
     - -
     - 5,225 (spine)
     - First synthesis and the number of checkers
   * - B4
     - bank
     - placement
     - 3
     - +36.4
     - 0
     - +15.0
     - -
     - -
     - 1,927
     - Bank outline at 56%
   * - T6
     - top
     - placement
     - 3
     - +56.3 func, +185.6 shift
     - 0
     - +23.9
     - -
     - -
     - 5,520 (spine)
     - Bank outline at 56%
   * - B5
     - bank
     - routed, signed off once
     - 3
     - +9.2
     - 0
     - -25.4 func, -45.4 shift
     - none
     - 0
     - 1,990
     - Bank clock tree and GDS
   * - B6
     - bank
     - ECO on the routed bank
     - 3
     - +3.9
     - 0
     - +5.8 func, +3.1 shift
     - none
     - 0
     - 1,992
     - Bank hold and the routed ECO
   * - B7
     - bank
     - routed, signed off (open: mutants)
     - 3
     - +16.7
     - 0
     - +5.1
     - none
     - 0
     - 573 cells + SRAMs
     - Bank outline clear of its metal
   * - B8
     - bank
     - signed off (SIGNOFF PASS)
     - 3
     - +16.7
     - 0
     - +5.1
     - none
     - 0
     - 573 cells + SRAMs
     - Bank sign-off
   * - T17
     - top
     - routed, ECO, signed off once
     - 3
     - +46.8 func, +166.1 shift
     - 0
     - +10.6
     - none
     - 0
     - 31,485 cells in the spine
     - Top clock tree and routing
   * - B9
     - bank
     - signed off (SIGNOFF PASS), every flop on a chain
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 571 cells + SRAMs
     - Scan chains through every flop
   * - T20
     - top
     - routed, ECO, frozen RTL
     - 3
     - +38.1 func, +194.4 shift
     - 0
     - +10.2
     - none
     - 0
     - 30,820 cells in the spine
     - Top sign-off
   * - T21
     - top
     - routed, ECO; readiness check failed (clock leaf)
     - 3
     - +23.8 func, +175.2 shift
     - 0
     - +10.1
     - none
     - 0
     - 37,208 cells in the spine
     - Second review; ECO readiness
   * - T22
     - top
     - routed, ECO, ECO room ready; full sign-off failed lvs (wells in the fence)
     - 3
     - +26.3 func, +182.5 shift
     - 0
     - +10.1
     - none
     - 0
     - 37,373 cells in the spine
     - ECO readiness
   * - B10
     - bank
     - signed off (SIGNOFF PASS), rebuilt from a clean checkout
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 571 cells + SRAMs
     - ECO readiness
   * - T23
     - top
     - routed, ECO, ECO room ready, taps in the fence
     - 3
     - +12.6 func, +160.9 shift
     - 0
     - +10.2
     - none
     - 0
     - 37,413 cells in the spine
     - ECO readiness
   * - B11
     - bank
     - signed off (SIGNOFF PASS), the layout of B10 run again for the top's levels check
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 571 cells + SRAMs
     - Top power and IR drop
   * - T24
     - top
     - routed, ECO with SLVT setup repair; sign-off: IR drop 4.93% on VDD
     - 3
     - +40.1 func, +160.9 shift
     - 0
     - +10.2
     - none
     - 0
     - 37,414 cells in the spine
     - Top power and IR drop
   * - T25
     - top
     - routed, ECO, dense M8 and M9 mesh, 24 um pads; sign-off: IR drop 1.95% and 2.05%
     - 3
     - +40.7 func, +177.4 shift
     - 0
     - +10.3
     - none
     - 0
     - 37,608 cells in the spine
     - Top power and IR drop
   * - E1
     - top
     - revision B as a functional ECO on the routed top of revision A
     - 3
     - +40.7 func, +164.1 shift
     - 0
     - +10.3
     - none
     - 0
     - 37,699 cells in the spine
     - Credit return ECO (layout)
   * - B12
     - bank
     - release 1.0 from a clean checkout: SIGNOFF PASS with the release bars, DEF equal to B11's
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 571 cells + SRAMs
     - Release 1.0
   * - T26
     - top
     - release 1.0, revision A: SIGNOFF PASS with the release bars, DEF equal to T25's
     - 3
     - +40.7 func, +177.4 shift
     - 0
     - +10.3
     - none
     - 0
     - 37,608 cells in the spine
     - Release 1.0
   * - E2
     - top
     - release 1.0, revision B: SIGNOFF PASS with the release bars, DEF equal to E1's
     - 3
     - +40.7 func, +164.1 shift
     - 0
     - +10.3
     - none
     - 0
     - 37,699 cells in the spine
     - Release 1.0
   * - L1
     - top
     - revision A, sign-off bench and goals with the 32-byte segment and the commit latency
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Latency and credit cases
   * - L2
     - top
     - revision B, the same as L1
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Latency and credit cases
   * - L3
     - top
     - ``make directed-misses``: the failing cases on revisions A and B, each as listed
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Latency and credit cases
   * - L4
     - top
     - revision A, full sign-off on the released layout with the new bench: FAIL on ``levels`` (the
       bank's GDS was streamed again, so no run of its own had judged it) and ``record`` (two new
       figures not recorded)
     - 3
     - +44.8
     - 0
     - +9.9
     - none
     - 0
     - 52,061 die
     - Revision C, layout
   * - L5, L6
     - top
     - revisions A and B, ``--record`` runs of the bench alone, writing the new figures
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision C, layout
   * - V9
     - top
     - revision C, version 3 of its RTL: sign-off lock, design, bench, coverage and mutants
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision C, RTL
   * - C1
     - top
     - revision C, RTL version 1, on revision B's routed top, read control placed again, routed
     - 3
     - +8.4
     - 0
     - +10.2
     - none
     - 0
     - 400 cells moved
     - Revision C ECO, plan
   * - C2
     - top
     - revision C, RTL version 2, read control placed again, routed past the stage's limit
     - 3
     - -40.9
     - -858.1
     - +10.3
     - none
     - 0
     - 473 cells moved
     - Revision C ECO, plan
   * - C3
     - top
     - revision C, RTL version 3, read control placed again, stopped at global route
     - 3
     - -32.2
     - -842.8
     - +10.1
     - none
     - 
     - 
     - Revision C, layout
   * - C4
     - top
     - revision C, RTL version 3, read control spread to 65% density, routed past the stage's limit
     - 3
     - -33.6
     - -868.7
     - +10.4
     - none
     - 
     - 467 cells moved
     - Revision C, layout
   * - C5
     - top
     - revision C, RTL version 4, read control placed again, repair priced at 20 area units a
       period,
       routed
     - 3
     - +8.2
     - 0
     - +10.4
     - none
     - 0
     - 434 cells moved
     - Revision C, layout
   * - B13
     - bank
     - sign-off of the released bank again, after its GDS was streamed again and its bench gained
       the
       32-byte segment: SIGNOFF PASS, 29 checks
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 3,509.3 die
     - Revision C, layout
   * - C6
     - top
     - revision C, full sign-off of run C5 with ``--record``: FAIL on scan enable slew and six
       undecided registers; power, IR drop and levels did not run
     - 3
     - +21.0 func, +178.3 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Revision C, layout
   * - C7
     - top
     - revision C, power, IR drop and levels of run C5 alone
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision C, layout
   * - V10
     - top
     - revision C, version 4 of its RTL with the case ``line_triples_stalled``: sign-off lock,
       design, bench, coverage and mutants
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision C, mutants
   * - C8
     - top
     - revision C, layout stage of run C5 with scan enable buffers for the new flops, routed
     - 3
     - +8.2
     - 0
     - +10.4
     - none
     - 0
     - 434 cells moved
     - Revision C, sign-off
   * - C9
     - top
     - revision C, sign-off electrical and timing groups of run C8: scan enable slew 0.312 ns
     - 3
     - +21.0 func, +178.3 shift
     - 0
     - +10.0
     - none
     - 
     - 
     - Revision C, sign-off
   * - C10
     - top
     - revision C, sign-off equiv of run C8 at patience 16: the same six registers undecided
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision C, sign-off
   * - C11
     - top
     - revision C, full sign-off of run C8 with ``--record``: SIGNOFF OPEN, 29 checks passed, equiv
       open as a 'tool:' row
     - 3
     - +21.0 func, +178.3 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Revision C, sign-off
   * - C12
     - top
     - revision C, the plan's two trials on version 4 of the RTL, four threads, to global route:
       base locked, and the read control placed again
     - 3
     - -101.9 locked, +18.5 placed again
     - 
     - +7.4, +10.4
     - 
     - 
     - 
     - Revision C, sign-off
   * - B14
     - bank
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 1664c19: SIGNOFF PASS,
       29 checks
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 3,509.3 die
     - Revision C, sign-off
   * - T27
     - top
     - revision A in the same run: SIGNOFF PASS, 30 checks
     - 3
     - +44.8 func, +205.7 shift
     - 0
     - +9.9
     - none
     - 0
     - 52,061 die
     - Revision C, sign-off
   * - E3
     - top
     - revision B in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +44.8 func, +178.2 shift
     - 0
     - +9.9
     - none
     - 0
     - 52,061 die
     - Revision C, sign-off
   * - C13
     - top
     - revision C in the same run: SIGNOFF FAIL, 30 checks passed, equiv failed, since the release
       bars allow no open row
     - 3
     - +21.0 func, +178.3 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Revision C, sign-off
   * - V11
     - top
     - revision C, planted faults of ``make rev-c-faults``: ``open_in_base_stuck`` alone before the
       case ``token_lines_stalled``, not caught; all nine faults with the case, each caught
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision C, mutants
   * - V12
     - top
     - revision C, version 4 of its RTL with the case ``token_lines_stalled``: sign-off lock,
       design,
       bench, coverage and mutants
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision C, mutants
   * - C14
     - top
     - revision C, sign-off equiv of run C8's layout against a synthesis with revision B's operators
       built alike (52 of 64), from a configuration copy outside the repository: every register
       proved
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision C, equivalence
   * - C15
     - top
     - revision C, the ECO stage planned from that synthesis, to global route: repair stopped, not
       routed
     - 3
     - -38.3
     - -760.2
     - +10.8
     - 
     - 
     - 
     - Revision C, equivalence
   * - C16
     - top
     - revision C, sign-off equiv of run C8's layout against a synthesis with only the data sum
       built alike: every register proved
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision C, equivalence
   * - C17
     - top
     - revision C, the ECO stage planned from that synthesis, to global route: repair stopped, not
       routed
     - 3
     - -35.2
     - -656.1
     - +10.2
     - 
     - 
     - 
     - Revision C, equivalence
   * - C18
     - top
     - revision C, ``make rev-c-layout`` planned from the first synthesis under the committed flow:
       run C8's DEF, byte for byte
     - 3
     - +8.2
     - 0
     - +10.4
     - none
     - 0
     - 434 cells moved
     - Revision C, equivalence
   * - C19
     - top
     - revision C, full sign-off of run C8's layout with ``--record``, against the sign-off
       synthesis: SIGNOFF PASS, 30 checks
     - 3
     - +21.0 func, +178.3 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Revision C, equivalence
   * - C22
     - top
     - revision C, full sign-off with ``--record`` after the cases for survivor 104 joined the
       ``lcrc_errors`` run: SIGNOFF PASS, 30 checks, figures as in run C19
     - 3
     - +21.0 func, +178.3 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Revision C, equivalence
   * - B15
     - bank
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit ed3c879: SIGNOFF PASS,
       29 checks
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 3,509.3 die
     - Release 1.1
   * - T28
     - top
     - revision A in the same run: SIGNOFF PASS, 30 checks
     - 3
     - +44.8 func, +205.7 shift
     - 0
     - +9.9
     - none
     - 0
     - 52,061 die
     - Release 1.1
   * - E4
     - top
     - revision B in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +44.8 func, +178.2 shift
     - 0
     - +9.9
     - none
     - 0
     - 52,061 die
     - Release 1.1
   * - C20
     - top
     - revision C in the same run: SIGNOFF FAIL, size, equiv, gatesim and record found no sign-off
       synthesis, which ``make signoff`` built only later
     - 3
     - +21.0 func, +178.3 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Release 1.1
   * - B16
     - bank
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 875378a, release 1.1:
       SIGNOFF PASS, 29 checks
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 3,509.3 die
     - Release 1.1
   * - T29
     - top
     - revision A in the same run: SIGNOFF PASS, 30 checks
     - 3
     - +44.8 func, +205.7 shift
     - 0
     - +9.9
     - none
     - 0
     - 52,061 die
     - Release 1.1
   * - E5
     - top
     - revision B in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +44.8 func, +178.2 shift
     - 0
     - +9.9
     - none
     - 0
     - 52,061 die
     - Release 1.1
   * - C21
     - top
     - revision C in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +21.0 func, +178.3 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Release 1.1
   * - C23
     - top
     - revision C with spares: the spare stage on run C8's layout (398 spares, 60 ties) and its full
       sign-off with ``--record``: SIGNOFF PASS, 30 checks
     - 3
     - +21.7 func, +178.2 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Revision C with spares
   * - V14
     - top
     - revision D on commit ba16cd0: ``make rev-d-test-model``, ``rev-d-directed`` and
       ``rev-d-faults``: 85 tests, every case but the three listed, all 8 planted faults caught
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision D, metal-only ECO
   * - V15
     - top
     - revision D on commit 73dd567: ``make rev-d-figures``, ``rev-d-return-figures``,
       ``rev-d-four-state`` and ``rev-d-lint``: 4 KB writes at T = 1, 720 empty returns on revision
       C and none on revision D
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision D, metal-only ECO
   * - D1
     - top
     - revision D, the metal-only stage on run C23's layout: 13 spares, 33 nets routed again, M1 to
       M4 and V1 to V3 changed
     - 3
     - +7.6 (flow)
     - 
     - +10.4 (flow)
     - none
     - 0
     - 0 cells changed
     - Revision D, metal-only ECO
   * - D2
     - top
     - revision D, full sign-off with ``--record``: 27 checks passed, power, ir and levels in ERROR
       for want of the bank's report
     - 3
     - +21.7 func, +178.2 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Revision D, metal-only ECO
   * - D3
     - top
     - revision D, power, ir and levels with ``--record`` on the same layout: PASS
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision D, metal-only ECO
   * - B17
     - bank
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit e13065a, release 1.2:
       SIGNOFF PASS, 29 checks
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 3,509.3 die
     - Release 1.2
   * - T30
     - top
     - revision A in the same run: SIGNOFF PASS, 30 checks
     - 3
     - +44.8 func, +205.7 shift
     - 0
     - +9.9
     - none
     - 0
     - 52,061 die
     - Release 1.2
   * - E6
     - top
     - revision B in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +44.8 func, +178.2 shift
     - 0
     - +9.9
     - none
     - 0
     - 52,061 die
     - Release 1.2
   * - C24
     - top
     - revision C with spares in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +21.7 func, +178.2 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Release 1.2
   * - D4
     - top
     - revision D in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +21.7 func, +178.2 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Release 1.2
   * - V16
     - top
     - revision E on commit 8f672c7: ``make rev-e-lint``, ``rev-e-test-model``, ``rev-e-signoff-cases``,
       ``rev-e-signoff-judge``, ``rev-e-directed``, ``rev-e-stall-sweep``, ``rev-e-figures``,
       ``rev-e-latency-table``, ``rev-e-faults``, ``rev-e-write-side-proof`` and its test: the three
       cases of revision D's misses at 6, 7 and 7 cycles, first failing stalls 14 and 15 cycles, 5 of
       6 planted faults caught
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision E, function and bench
   * - V17
     - top
     - revision E on the same commit: ``make rev-e-function``, the sign-off's function checks: 99.7%
       of lines, 99.2% of branches, mutants 28 of 30 and 20 of 20
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision E, function and bench
   * - V18
     - top
     - revision A on commit f15d57d, with the bench check of a write taken just before the node sees
       a core reset: ``make function-top`` in CI, the sign-off's function checks: 100% of lines,
       99.6% of branches, mutants 29 of 30 and 20 of 20
     - 3
     - 
     - 
     - 
     - 
     - 
     - 
     - Refusal before the core reset is seen
   * - BE1
     - bank E
     - ``make layout-bank-e`` at four threads: synthesis to the final layout with 44 spares and 6
       ties, and its views
     - 3
     - +2.8
     - 0
     - +4.5
     - none
     - 0
     - 3,788.8 die
     - Revision E, layout
   * - BE2
     - bank E
     - full sign-off of run BE1's layout with ``--record``: SIGNOFF PASS, 28 checks
     - 3
     - +2.8
     - 0
     - +4.5
     - none
     - 0
     - 3,788.8 die
     - Revision E, layout
   * - TE1
     - top
     - revision E: ``make rev-e-top-gds`` at eight threads on run BE1's views: synthesis to the routed
       top, its ECO, the scan enable stage and 398 spares and 60 ties
     - 3
     - +40.6 func, +193.3 shift (flow)
     - 0
     - +10.7
     - none
     - 0
     - 55,123 die
     - Revision E, layout
   * - TE2
     - top
     - full sign-off of run TE1's layout with ``--record``: SIGNOFF PASS, 29 checks; flat timing with
       bank E +41.59 ps func, +207.74 ps shift, hold +9.41 ps
     - 3
     - +42.5 func, +207.7 shift
     - 0
     - +9.4
     - none
     - 0
     - 55,123 die
     - Revision E, layout
   * - B18
     - bank
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 3887037, release 1.3:
       SIGNOFF PASS, 29 checks
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 3,509.3 die
     - Release 1.3
   * - BE3
     - bank E
     - bank E in the same run: SIGNOFF PASS, 29 checks
     - 3
     - +2.8
     - 0
     - +4.5
     - none
     - 0
     - 3,788.8 die
     - Release 1.3
   * - T31
     - top
     - revision A in the same run: SIGNOFF PASS, 30 checks
     - 3
     - +44.8 func, +205.7 shift
     - 0
     - +9.9
     - none
     - 0
     - 52,061 die
     - Release 1.3
   * - E7
     - top
     - revision B in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +44.8 func, +178.2 shift
     - 0
     - +9.9
     - none
     - 0
     - 52,061 die
     - Release 1.3
   * - C25
     - top
     - revision C with spares in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +21.7 func, +178.2 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Release 1.3
   * - D5
     - top
     - revision D in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +21.7 func, +178.2 shift
     - 0
     - +10.0
     - none
     - 0
     - 52,061 die
     - Release 1.3
   * - TE3
     - top
     - revision E in the same run: SIGNOFF PASS, 30 checks
     - 3
     - +42.5 func, +207.7 shift
     - 0
     - +9.4
     - none
     - 0
     - 55,123 die
     - Release 1.3
   * - B19
     - bank
     - sign-off on the mended RTL, same layout: SIGNOFF PASS, 28 checks
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 3,509.3 die
     - Mends of release 1.4
   * - BE4
     - bank E
     - sign-off on the mended RTL, same layout: SIGNOFF PASS, 28 checks
     - 3
     - +2.8
     - 0
     - +4.5
     - none
     - 0
     - 3,788.8 die
     - Mends of release 1.4
   * - T32
     - top
     - revision A from synthesis, sign-off: SIGNOFF PASS, 29 checks
     - 3
     - +46.2 func, +186.7 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Mends of release 1.4
   * - E8
     - top
     - revision B's ECO on T32, sign-off: SIGNOFF PASS, 30 checks
     - 3
     - +46.2 func, +194.0 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Mends of release 1.4
   * - C26
     - top
     - revision C's ECO on E8 and spares, sign-off: SIGNOFF PASS, 30 checks
     - 3
     - +46.2 func, +193.6 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Mends of release 1.4
   * - D6
     - top
     - revision D's metal-only change on C26, sign-off: SIGNOFF FAIL, frozen M6
     - 3
     - +46.2 func, +193.6 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Mends of release 1.4
   * - TE4
     - top
     - revision E from synthesis on bank E, sign-off: SIGNOFF PASS, 29 checks
     - 3
     - +44.3 func, +244.7 shift
     - 0
     - +8.9
     - none
     - 0
     - 55,561 die
     - Mends of release 1.4
   * - D7
     - top
     - revision D's metal-only change on C26, nets that lose pins cut back to the pins they keep,
       sign-off: SIGNOFF PASS, 30 checks, frozen M6 to M9 unchanged
     - 3
     - +46.2 func, +193.6 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Revision D on its held masks
   * - B20
     - bank
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit e004127, release 1.4:
       SIGNOFF PASS, 29 checks
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 3,509.3 die
     - Release 1.4
   * - BE5
     - bank E
     - bank E in the same run: SIGNOFF PASS, 29 checks
     - 3
     - +2.8
     - 0
     - +4.5
     - none
     - 0
     - 3,788.8 die
     - Release 1.4
   * - T33
     - top
     - revision A in the same run: SIGNOFF PASS, 30 checks
     - 3
     - +46.2 func, +186.7 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Release 1.4
   * - E9
     - top
     - revision B in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +46.2 func, +194.0 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Release 1.4
   * - C27
     - top
     - revision C with spares in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +46.2 func, +193.6 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Release 1.4
   * - D8
     - top
     - revision D in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +46.2 func, +193.6 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Release 1.4
   * - TE5
     - top
     - revision E in the same run: SIGNOFF PASS, 30 checks
     - 3
     - +44.3 func, +244.8 shift
     - 0
     - +8.9
     - none
     - 0
     - 55,561 die
     - Release 1.4
   * - B21
     - bank
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 0dc78c1, release 1.5:
       SIGNOFF PASS, 29 checks
     - 3
     - +16.8
     - 0
     - +6.1
     - none
     - 0
     - 3,509.3 die
     - Release 1.5
   * - BE6
     - bank E
     - bank E in the same run: SIGNOFF PASS, 29 checks
     - 3
     - +2.8
     - 0
     - +4.5
     - none
     - 0
     - 3,788.8 die
     - Release 1.5
   * - T34
     - top
     - revision A in the same run: SIGNOFF PASS, 30 checks
     - 3
     - +46.2 func, +186.7 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Release 1.5
   * - E10
     - top
     - revision B in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +46.2 func, +194.0 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Release 1.5
   * - C28
     - top
     - revision C with spares in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +46.2 func, +193.6 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Release 1.5
   * - D9
     - top
     - revision D in the same run: SIGNOFF PASS, 31 checks
     - 3
     - +46.2 func, +193.6 shift
     - 0
     - +9.8
     - none
     - 0
     - 52,061 die
     - Release 1.5
   * - TE6
     - top
     - revision E in the same run: SIGNOFF PASS, 30 checks
     - 3
     - +44.3 func, +244.8 shift
     - 0
     - +8.9
     - none
     - 0
     - 55,561 die
     - Release 1.5

Revision B's function checks, directed runs and return figures are given in the run record
"Credit return ECO" of its RTL, and its layout in the record of run E1. The bench figures of both
revisions' sign-off runs and the cases that the released RTL fails are given in the run record
"Latency and credit cases". Revision C's RTL versions are given in the run record "Revision C, RTL",
its plan in "Revision C ECO, plan", its first layout and sign-off in "Revision C, layout", the cases
that catch mutant survivors 30 and 104 in "Revision C, mutants", its last layout and sign-off in
"Revision C, sign-off", and the sign-off synthesis that decides its equivalence in "Revision C,
equivalence". Release 1.1 and its two release-mode runs are given in "Release 1.1". Revision C's
layout with spares is given in "Revision C with spares", revision D's function checks, metal-only
layout and sign-off in "Revision D, metal-only ECO", and release 1.2 in "Release 1.2".

The mends of every revision after release 1.3, their cases and the layouts and sign-offs of runs
B19, BE4, T32, E8, C26, D6 and TE4 are given in "Mends of release 1.4". Revision D's layout on its
held masks, run D7, is given in "Revision D on its held masks", release 1.4 with its
release-mode runs in "Release 1.4", and release 1.5 with its release-mode runs in "Release 1.5".
The bench check of a core-side write taken just before the node sees a core reset, the fault that
it catches and run V18 are given in "Refusal before the core reset is seen".
