==============================
Revision E, function and bench
==============================

Revision E is a stepping of both levels that lifts the commit latency misses of revisions C and D.
Each bank's staging window grows from four lines to eight, and a line written within eight lines of
the release pointer is stored into its slot from the write data at its own write edge
(specification, section 7.4). It carries revision D's function at the ports and registers. Its
RTL, model and bench are the fourth patch set of ``eco/``, described in the notes "Revision E".

1. Sign-off bench first
=======================

Revision E's sign-off bench was committed before its RTL (commit 03c2372). Its twelve runs hold
every run and directed case that revision D passes and the three that revision D misses, folded
after the hosts' own streams. Five cases of revision D can run in no host, because their bench
rules judge every return of a run or their credit account holds for the whole run, and each is a
row ``revision_e:signoff_bench:NAME`` of ``signoff/pending``. ``make rev-e-signoff-judge`` runs the
twelve runs on both RTLs:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Revision D
     - Revision E
     - Case it holds
   * - ``signoff_e_lcrc_errors``
     - fail (8)
     - pass (7)
     - ``latency_fetch_pace``
   * - ``signoff_e_sequence``
     - fail (8)
     - pass (7)
     - ``token_lines_3_stalled``
   * - ``signoff_e_core_reset``
     - fail (15)
     - pass (7)
     - ``line_pairs_stalled``
   * - the other nine
     - pass (6 or 7)
     - pass (6 or 7)
     -

The folded streams of revision D's own sign-off runs start while the reader is still behind, and
folded that way ``token_lines_3_stalled`` passed on revision D's RTL. Revision E's folds wait for an
empty reader first.

2. Run V16: directed cases, sweep, faults and proofs
====================================================

Run V16 is ``make rev-e-lint rev-e-test-model rev-e-signoff-cases rev-e-signoff-judge
rev-e-directed rev-e-stall-sweep rev-e-figures rev-e-latency-table rev-e-faults
rev-e-write-side-proof test-rev-e-write-side-proof`` on commit 8f672c7. Every target passed: lint
clean, 95 model tests, every directed case but the two listed stall lengths, and the following
figures.

Only three committed latency cases differ between revisions D and E, each run on its own, in
cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Revision D
     - Revision E
   * - ``line_pairs_stalled``
     - 15, listed miss
     - 6
   * - ``latency_fetch_pace``
     - 8, listed miss
     - 7
   * - ``token_lines_3_stalled``
     - 8, listed miss
     - 7

Every other exact case of revisions A to D gives the same worst latency on both: 6 in six cases, 7
in 27, and none in ``stopped_count_raised``. The throughput figures equal revision D's: 1.000 beats
per cycle on ``workload``, 1.000 on the 32-byte TLPs of ``presentation``, 0.996 and 0.964 at
thresholds of 2 and 4, and 0.953 on ``workload_4kb``.

The line-pair stall sweep ran one stall of every length from 1 to 16 cycles in both SRAM phases.
Every length up to 13 cycles in the even phase and 14 in the odd phase passes, worst 7. From 14 and
15 cycles every later first line reaches the port 12 cycles after its last beat, and the two first
failing lengths are listed. The specification derives the boundary (section 7.4).

.. code-block:: text

    even phase: first failing length 14
    odd phase: first failing length 15

Five of the six planted faults in the new logic are caught. ``stale_target_kept`` is caught by no
case and listed, since it can change only when a line goes out (notes "Revision E", section 7).

.. code-block:: text

    capture_slot_off_by_one: caught by workload:  cycle 24: TLP 0 (seq 0) DW 0 is 00000000, expected 0c000060
    capture_window_nine_lines: caught by lcrc_errors:  cycle 2382: TLP 218 (seq 218) DW 0 is 46784d8c, expected 9c000060
    far_edge_line_not_fetched: caught by lcrc_errors:  cycle 3291: TLP 287 (seq 287) DW 16 is 5c000060, expected 826c6dae
    sram_select_by_bit_one: caught by lcrc_errors:  cycle 3433: TLP 307 (seq 307) DW 32 is c5906ade, expected d786bff6
    stale_target_captured: caught by lcrc_errors:  cycle 2710: TLP 236 first line 8 cycles after its last beat 2702
    stale_target_kept: NOT caught, as listed

The write side proof compares revision E's ``rxdll_check`` (framing, verdict, write pointer,
open-TLP record and SRAM write controls, without ``wr_capture``) and commit queue with revision D's,
register by register in both directions. It is a combinational proof between paired registers, with
no unrolling:

.. code-block:: text

    prove_rtl: rxdll_check reference_as_golden: equivalent (eqcheck exit 0), 3636 points compared (186 outputs, 3450 register and clock gate pins), mode strict register by register, 1.6 s
    prove_rtl: rxdll_commit_queue reference_as_golden: equivalent (eqcheck exit 0), 7411 points compared (109 outputs, 7302 register and clock gate pins), mode strict register by register, 1.5 s

The whole target took 34 s. Its test inverts ``wr_addr`` bit 0 in a copy and sees both directions
fail at that output.

3. Run V17: the sign-off's function checks
==========================================

Run V17 is ``make rev-e-function`` on the same commit, the sign-off's lock, design, bench, coverage
and mutants checks of ``signoff/rxdll_rev_e.toml``:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 299 s

Lines and branches are covered at 99.7% and 99.2%, and the mutants check caught 28 of 30 of the
whole draw and 20 of 20 of the control draw. A first run on commit b8a1ca3 left survivor 90, a line
from the odd SRAM's output confirmed by the even read's status, which no run then showed. The case
``token_lines_odd``, the token-line stream one line later so that its lines to present lie in the
odd SRAM, now runs in ``signoff_e_lcrc_errors`` and catches it: the line goes out two cycles after
the line before it. Survivor 0 is the credit decode's, which revisions A to D leave too (run record
"Revision C, mutants"). Survivor 2 holds ``rewound`` at 0. Every line that a rewind makes stale in
revision E is written again within the window and captured before it is issued or fetched, so the
mutant only presents some lines a cycle sooner. A copy with the mutant matched every verdict of
revision E in 138 streams, and no proof was run (notes "Revision E", section 9).

4. Open
=======

The latency rule that the stall sweep uses, at least eight TLPs held to the bound after the longest
wait, acts in no sign-off run, since three runs keep ``rd_ready`` random or toggling to their end. A
sign-off run whose reader never catches up after a stall would therefore pass its latency check
unless a later TLP is held to the bound. Survivor 2 and the fault ``stale_target_kept`` rest on
reasoning alone.
