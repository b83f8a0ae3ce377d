==========
Revision C
==========

Revision C is revision B with three changes of the specification. A line that holds nothing to
present retires with the line before it, up to three lines a cycle, so that a TLP's first line meets
the 7-cycle bound behind such lines (sections 5 and 7.2). The credit unit adds the lines freed in a
cycle as a count, and every count is sized from its largest value, the headers of a return to 7
bits (section 8.3). A held beat sets OVERFLOW only when it holds a DW of a TLP (section 6.3).
CONTROL reads 0x0110 after the core reset and ID reads 0x5244, as in revision B.

Revision C is kept as patches against revision B's patched copy. ``make rev-c-source`` copies the
base, applies ``eco/*.patch`` and then ``eco/c/*.patch`` in name order with ``patch -p1``, and
generates every case into ``build/rev_c/src``. The following table gives what each patch changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Change
   * - ``bench.patch``
     - ``rxdll_tb``: returns as soon as three lines freed a cycle allow, and at most 2T + 1 headers
       a return in the run of line pairs, where every TLP frees a line to present and a line that
       holds only its LCRC DW.
   * - ``model.patch``
     - ``rxdll_model``: OVERFLOW by the specification's rule in every case. ``link_partner``: the
       ``line_align`` item. ``generate``: the cases ``rewind_empty_line``, ``line_pairs_stalled``,
       ``line_triples_stalled``, ``token_lines_stalled`` and ``token_lines_3_stalled``, the run of
       line pairs and the four sign-off runs that hold the new cases. ``test_model``: the tests of
       these.
       ``murphi/pipeline.m``: revision C's reader on four buffer lines, and ``murphi/README.rst``
       its section 7.
   * - ``rtl.patch``
     - ``rxdll_read_control``: the one or two lines after the head that are final and hold nothing
       to present retire with it, and are not fetched. The fetch window and the staging slots
       follow the head's own retire at once and the skipped lines one cycle later, through a
       registered skip count, so that the skip count stays out of ``rd_follow``, the fetch
       addresses and the stores. The fetch requests, their addresses and ``rd_follow`` are formed
       for each of the four outcomes of the two lines' emptiness, which selects among them last, so
       that the commit window compares stay out of the priority and address logic.
       ``rxdll_credit``: line counts of up to three a cycle and a 7-bit header sum.
       ``rxdll_verdict``: OVERFLOW only for a held beat with a DW of a TLP.
       ``rxdll_write_control``: the report of a first line that holds only its token. A rewind
       that writes nothing no longer keeps a staged copy of its target.

The bench takes twelve runs, so the cases of revision C's changes run inside four of the sign-off
runs of ``eco/c/design.json``, after the host's own stimulus. Each stream starts on a line that is a
multiple of eight, as it does alone, so that it meets the same SRAMs and staging slots. The
following table gives the runs and what they hold.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Sign-off run
     - Cases added
   * - ``lcrc_errors``
     - The streams of ``latency_lcrc_line``, ``latency_two_empty_lines`` and
       ``token_lines_stalled``
   * - ``sequence``
     - The streams of ``latency_rewind_fetch``, ``stale_rewind_target`` and
       ``line_triples_stalled``
   * - ``checker_overflow``
     - ``held_idle`` ahead of the run, then ``rewind_empty_line`` and 120 line pairs
   * - ``registers``
     - The memory reads of ``credit_wrap``, after the run has written CONTROL[11:8] = 15

The four runs were also built once with revision B's RTL in place of revision C's, before
``token_lines_stalled`` joined ``lcrc_errors``, a probe that no target repeats. Each failed as its
cases fail alone: ``lcrc_errors`` with first lines 8 and 9 cycles after their last beats,
``sequence`` with three first lines at 8 cycles and two TLPs with a wrong DW 0, ``checker_overflow``
with STATUS 0009 against 0008, and ``registers`` with 474 headers returned where 535 had been
delivered.

The make targets, from the repository's root, are the following.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Result
   * - ``rev-c-source``
     - The patched copy in ``build/rev_c/src`` with every case generated again
   * - ``rev-c-lint``
     - Lint of the patched top with every warning enabled
   * - ``rev-c-test-model``
     - The reference model's tests in the patched copy
   * - ``rev-c-function``
     - The sign-off's lock, design, bench, coverage and mutant checks of ``signoff/rxdll_rev_c.toml``
   * - ``rev-c-directed``
     - The cases of revision C's changes alone, ``line_pairs_stalled``, ``line_triples_stalled``,
       ``token_lines_stalled``, ``token_lines_3_stalled``, ``rewind_staging`` and the directed runs
       of revision B. A case listed in ``signoff/pending`` as ``revision_c:NAME`` must fail and
       every other case must pass.
   * - ``rev-c-figures``
     - The workload at three thresholds and the 32-byte segment of ``presentation``, with the
       throughput, the return rate and the commit latency of each
   * - ``rev-c-faults``
     - Each bug of ``eco/c/faults`` planted in the patched RTL, and the first run that catches it
   * - ``rev-c-model``, ``rev-c-model-mutants``
     - The pipeline protocol model of revision C, and its wrong rules
   * - ``rev-c-four-state``
     - The four-state simulation after reset of the patched RTL

``make rev-c-faults`` first runs every listed case on revision C itself, and a case that fails there
judges no fault and fails the target. The following table gives the run that first caught each
planted fault, the sign-off runs being tried first.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Fault
     - Caught by
     - First failed check
   * - ``header_sum_six_bits``
     - ``registers``
     - 474 headers returned, 535 delivered by cycle 2146, threshold 15
   * - ``even_base_low_bit``
     - ``lcrc_errors``
     - TLP 283 (seq 283) DW 0 is ce6ab997, expected 5c000060
   * - ``lines_counted_once``
     - ``checker_overflow``
     - return of 4 headers where each TLP frees two lines, threshold 1
   * - ``one_retire_a_cycle``
     - ``lcrc_errors``
     - TLP 236 first line 8 cycles after its last beat 2702
   * - ``open_in_base_stuck``
     - ``lcrc_errors``
     - line 7 cycles after the line before it in TLP 286, at most 1
   * - ``overflow_every_hold``
     - ``checker_overflow``
     - STATUS gave 0009, expected 0008
   * - ``second_line_unwritten``
     - ``lcrc_errors``
     - unexpected NAK seq 11
   * - ``stale_target_read``
     - ``sequence``
     - TLP 194 (seq 194) DW 0 is 02f61c88, expected 03000060
   * - ``token_line_final``
     - ``lcrc_errors``
     - ACCEPTED gave 0050, expected 0156

A further fault, which dropped the reader's rule that a line counts as holding something to present
when all four entries of the commit queue window end before it, was caught by no case. By reasoning,
that rule never acts: a line holds one beat, and a beat commits at most three TLPs, one for each
checker, so at most three entries end in the head line, and a fourth that ended in the line after
it would have to start in the head line as a fourth segment, which the checkers discard. The fault
was left out of ``eco/c/faults``.

``line_pairs_stalled`` fails on revision C and stays in as a listed miss (specification,
section 15). After short stalls of ``rd_ready`` the first lines of its TLPs reach the ``rd_`` ports
up to 15 cycles after their last beats, because every line to present lies in the even SRAM, which a
write takes every other cycle. Revision B's RTL on the same bench reached 12 cycles. The sign-off run
``checker_overflow`` holds the line pairs without the stalls.

``token_lines_3_stalled`` also fails on revision C and stays in as a listed miss. It is
``token_lines_stalled`` with three lines to present after each token line in place of six, so that
every TLP takes four lines and two of its three lines to present lie in the odd SRAM. After the
stalls of ``rd_ready`` the first lines of TLPs 14, 15 and 16 reach the ``rd_`` ports 8 cycles after
their last beats. A first line enters the staging window only when the line four ahead of it
retires, and its read then meets a write to the odd SRAM, as in ``latency_fetch_pace`` (run record
"Revision C, mutants", specification, section 15). The case runs in ``make rev-c-directed`` alone
and in no sign-off run, and ``make rev-c-faults`` does not run it. It was not run on revision B's
RTL.

``make rev-c-function`` ran the sign-off's lock, design, bench, coverage and mutant checks of
revision C into ``build/signoff/rev-c-function``, with four threads on version 3 of the RTL patch
(run V9, run record "Revision C, RTL") and on version 4 with the case ``line_triples_stalled``
(run V10, run record "Revision C, mutants"), and with two threads on version 4 with the case
``token_lines_stalled`` as well (run V12, same record). Before ``line_triples_stalled``, the full
sign-off of run C6 judged version 4 at 99.7% of lines, 99.2% of branches, and 28 of 30 mutants
(survivors 0 and 30), 20 of 20 in control logic (run record "Revision C, layout"). The following
table gives the results of the three runs.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Check
     - V9
     - V10
     - V12
   * - lock, design
     - Pass
     - Pass
     - Pass
   * - bench
     - Pass, all twelve runs, 8.4 s of simulation in all
     - Pass, all twelve runs, 8.0 s of simulation in all
     - Pass, all twelve runs, 6.8 s of simulation in all
   * - coverage
     - Pass, 99.6% of lines and 99.2% of branches
     - Pass, 99.7% of lines and 99.2% of branches
     - Pass, 99.7% of lines (876 of 879) and 99.2% of branches (263 of 265)
   * - mutants
     - Pass, 29 of 30 caught (96.7%) and 19 of 20 in control logic
     - Pass, 29 of 30 caught (96.7%) and 20 of 20 in control logic, one more proved equivalent
     - Pass, 29 of 30 caught (96.7%) and 20 of 20 in control logic, one more proved equivalent

Survivor 30 of run C6 read the even SRAM's line from the wrong block of four lines in one outcome of
the late select. ``line_triples_stalled`` reaches that fetch and shows the stale line as a wrong DW
0, and the ``sequence`` run catches the mutant. Survivor 0 is revision A's credit decode mutant of
the run record "Second review", which no legal stream can show (run record "Revision C, mutants").
Survivor 104 of run V9 holds ``open_in_base`` of the read control at 1, so that the open TLP's first
line counts as holding only its token when its low bits match a slot of the current block of four
lines although it lies in another block, and the line of that slot is not fetched.
``token_lines_stalled`` opens every TLP with its token alone at DW 15 and stalls ``rd_ready``, so
that such a line is a middle line of a TLP and reaches the port late. Run V12's draw does not hold
the mutant, and its planted copy ``open_in_base_stuck`` is caught by the ``lcrc_errors`` run
(run V11 of ``make rev-c-faults``), so the survivor is no longer open. The earlier survivor 27 read
logic that the trailing fetch window removed.
