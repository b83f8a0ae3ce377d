==================
Revision C, RTL
==================

Revision C is revision B with a second functional ECO (specification, sections 6.3, 7.2 and 8.3).
Its RTL is the patch ``eco/c/rtl.patch``, applied after revision B's. This record gives the four
versions of the reader that were built, the results that decided between them and the checks of the
version that stands. The cases come from the run record "Latency and credit cases", and the layout of
each version from the run record "Revision C, layout".

1. Cause
========

In revisions A and B a line with nothing to present (only a TLP's LCRC DW at DW 0, only the next
TLP's STP token at DW 15, or both, with discarded or unframed DWs otherwise) takes a retire cycle of
its own. A line is kept only when a TLP is accepted in it or is open at its end, so such a line
follows a line with presented DWs or precedes one, and at most two come in a row. The head line and
two lines behind it may therefore have to retire in the cycle in which the last of them becomes
final, so that the next TLP's first line is presented in the next cycle. The trace of
``latency_two_empty_lines`` needs all three.

2. Versions
===========

The following table gives the four versions, each with its results on the committed cases and its
cells in a synthesis of ``rxdll_read_control`` alone (the module was synthesized with the project's
synthesis script and a scratch constraint of 888.88 ps, which is not the top's).

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Version
     - Reader
     - Latency cases
     - Read control, layout
   * - 1
     - Marks set at write time for the eight lines from the head, by the write control's
       ``written_empty`` and ``open_line_empty``
     - 8, 8 and 8 cycles: a mark is lost when its line becomes final more than seven lines ahead of
       the head (line 246 at cycle 324 with the head at 185)
     - 1,188 cells; placed again, +8.4 ps routed
   * - 2
     - Every cycle, from the commit window, the open-TLP record and the write pointer, whether the
       one or two lines after the head are final and hold nothing to present; such lines retire
       with the head and are not fetched
     - 7, 7 and 7
     - 1,355 cells; -40.9 ps routed, on ``rd_follow`` and ``rd_fetch_even_addr``
   * - 3
     - As version 2, with the fetch window trailing the head by the lines skipped at the last edge,
       through a registered skip count, so that the skip count leaves the fetch addresses and
       ``rd_follow``
     - 7, 7 and 7
     - -18.2 ps at global route, -33.6 ps routed
   * - 4
     - As version 3, with the fetch requests, fetch addresses and ``rd_follow`` formed for each of the
       four outcomes of the decision on the two lines after the head, which selects among them last
     - 7, 7 and 7
     - +18.5 ps at global route, +8.2 ps routed

Version 4 stands. In version 3 the fetch and readback still read the same-cycle decision that keeps
a skipped line from being fetched, and a copy that used the decision of the cycle before failed the
pace check of ``latency_rewind_fetch``::

    cycle 358: line 2 cycles after the line before it in TLP 24, at most 1

A read went to a line that became empty at that edge, and the next line of the same SRAM then lost
its read to a write. On version 3's routed layout the worst path to ``u_bank0/rd_fetch_even_addr[4]``
started at the commit window's entry 1, passed revision B's compare against ``head_before`` (776 ps),
the new decision with the open-TLP record and the write pointer (857 ps), and then the wanted lines,
the pick and the base select (1,021 ps), and reached the bank's pin at 1,143.8 ps against 1,110.2 ps.
Version 4 puts the decision behind those steps. A scratch equivalence check of the read control
alone found version 4 equal to version 3, and failed on a copy with two outcomes swapped.

Over 800 random streams of 30 discarded and kept TLPs (``discard_stream`` with seeds 1 to 400, with
``rd_ready`` high and at 70%), version 2 retired lines in one cycle as the following table gives.
The streams were run from a scratch build that is not committed.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Runs
     - 0
     - 1
     - 2
     - 3
   * - 24 directed cases
     - 96,185
     - 41,382
     - 60
     - 1
   * - 800 random streams
     - 1,131,301
     - 240,587
     - 374
     - 10

On the same streams with ``rd_ready`` high, revisions A and B missed the first-line bound on seeds
185, 202, 219 and 312, and revision C on seed 202 only, which became the listed miss
``latency_fetch_pace``.

3. Other fixes
==============

The credit unit takes the lines freed in a cycle as a count of 0 to 3. The header sum has 7 bits, and
the largest values are 62 waiting (59 and three freed in the cycle before the return) and 65 in a
return. OVERFLOW is set only when a held beat holds a DW of a TLP (``check_in_tlp`` of the verdict).
A rewind that writes nothing drops a read of its target that is in flight, which removes the stale
DW 0 of ``stale_rewind_target``.

4. Checks
==========

``make rev-c-function`` ran the sign-off's lock, design, bench, coverage and mutant checks of
revision C with four threads on version 3 (run V9). Version 4 passed the same lint, model tests,
directed runs, twelve sign-off runs and planted faults, and its coverage and mutants are those of
its full sign-off (run record "Revision C, layout"). Lint, the reference model's 70 tests, the
four-state simulation, the directed runs, the planted faults and the protocol model were run with
their make targets. The following table gives the results of version 3.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Bench, twelve sign-off runs (``eco/c/design.json``)
     - 16 of 16 items, 8.4 s of simulation; worst ``commit_latency`` 7 in every exact-mode run, 6 in
       ``workload`` and ``core_reset``
   * - Coverage
     - 99.6% of lines, 99.2% of branches
   * - Mutants, design's own bench
     - 29 of 30 (96.7%), 19 of 20 in control logic; survivor 104 (``open_in_base`` stuck at 1) has no
       test
   * - ``make rev-c-directed``
     - every case passes but the listed misses ``latency_fetch_pace`` (8 cycles) and
       ``line_pairs_stalled`` (15 cycles), which fail as ``signoff/pending`` lists them
   * - ``make rev-c-faults``
     - 7 of 7 planted faults caught by sign-off runs
   * - ``make rev-c-model``
     - 4,891,694 states, no error, 310 s; wrong rules 1 to 9 caught
   * - ``make rev-c-lint``, ``rev-c-test-model``, ``rev-c-four-state``
     - no warning; 70 tests pass; no unknown control output

Gate-level simulation, the equivalence proofs and every layout check of revision C were not run in
this record. They belong to its layout (run record "Revision C, layout").
