========================
Latency and credit cases
========================

This record adds two bench figures to the sign-off runs of both revisions and commits the cases that
the released RTL fails: three streams whose first lines miss the 7-cycle bound, one stream that
delivers stale data, a held beat of idle DWs, and a credit count that wraps in revision B. No RTL
changed. Run L1 is ``signoff run signoff/rxdll.toml --only bench,goals`` and run L2 the same with
``signoff/rxdll_eco.toml`` after ``make eco-source``. Run L3 is ``make directed-misses``.

1. Bench figures
================

Every exact-mode run now prints ``FIGURE commit_latency``, the worst number of cycles from a TLP's
last beat to the transfer of its first line, over the TLPs that the first-line check holds to the
bound. A run that holds none prints no figure and says so in its LATENCY line, and ``buffer_full``,
which is not an exact-mode run, prints that it is not measured. The ``presentation`` case gains
2,000 back-to-back 32-byte TLPs (10 framed DWs each) after its released stimulus, which is
unchanged. The link partner keeps a credit account of 128 headers and 560 data credits on a 32-cycle
loop there, and the generator refuses the case if it ever waits for a credit. A pause of 60 cycles
ahead of the segment lets the reference model's reader bound drain the case's 4 KB TLPs first. The
bench prints ``FIGURE beats_per_cycle_32``, the transfers per cycle from the segment's first transfer
to its last.

The following table gives the bench figures of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A, L1
     - Revision B, L2
   * - ``bench_beats_per_cycle_32`` (goal at least 1.0)
     - 1.000, 1,250 transfers in 1,250 cycles
     - 1.000
   * - ``bench_max_commit_latency`` (goal at most 7)
     - 7
     - 7
   * - ``bench_commit_latency`` of ``workload``
     - 6
     - 6
   * - ``bench_presentations_per_line``
     - 1.00 (1.01 before the segment)
     - 1.00
   * - Simulation time of the twelve runs
     - 7.2 s
     - 2.5 s

Both runs end with these goal items::

    bench_beats_per_cycle_32: 1 (at least 1)
    bench_max_commit_latency: 7 (at most 7)

The other goals need a layout and report no figure in these runs. Revision A's ``presentation``
run prints::

    ACCOUNT 128 headers and 560 data credits with a loop of 32 cycles: at most 70 and 519 outstanding, 0 cycles over
    SEGMENT TLPs 86 to 2085, 1250 transfers in cycles 300 to 1549
    FIGURE beats_per_cycle_32 1.000

With the segment's indices taken out of the expected results the run fails with ``the case names no
32-byte segment to measure``, and with a last index past the delivered TLPs it fails with ``TLPs 86
to 2304 of the 32-byte segment not all delivered``.

Revision B's sign-off bench already writes CONTROL[11:8]. The ``registers`` run writes and reads back
0x0F10, so the threshold is 15 for the rest of its traffic, and ``core_reset`` and ``ring_reset``
write the same value before their resets. The fault ``field_not_written`` of ``make eco-faults``,
run through the sign-off's ``registers`` run, fails 13 checks, the first being::

    CHECK FAILED at 427128: cycle 472: return of 2 headers 5 cycles after the last one, threshold 15

The gate-level simulation of revision B was not run, because this build holds no netlist of it.
``runs/signoff.csv`` has no rows for the two new figures yet.

2. Cases
========

The latency and stale-data streams come from ``discard_stream`` in the case generator: random TLPs
of 5 to 1031 framed DWs with LCRC errors, dropped and nullified TLPs, duplicates and bursts of two or
three failed TLPs carried over several beats, with ``rd_ready`` high throughout. The generator made
the streams of 30 TLPs with seeds 1 to 3,999, and each ran on revision A's bench. Of these 3,999
streams, 37 first missed the bound by one cycle, one by two cycles (seed 2795), and two delivered a
TLP with a wrong DW (seeds 1936 and 3833). The search script was not committed, and the seeds that
became cases are fixed in the generator.

The following table gives the committed cases and their results on both revisions.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Case
     - Seed, TLPs
     - Result on revisions A and B
   * - ``latency_lcrc_line``
     - 185, 30
     - TLP 24's first line 8 cycles after its last beat
   * - ``latency_rewind_fetch``
     - 10592, 40
     - TLPs 16, 17 and 18 in a row at 8 cycles
   * - ``latency_two_empty_lines``
     - 2795, 30
     - TLP 24's first line 9 cycles after its last beat
   * - ``stale_rewind_target``
     - 1936, 30
     - TLPs 22 and 23 delivered with a wrong DW 0
   * - ``held_idle``
     - none
     - STATUS 0009, expected 0008
   * - ``credit_wrap``
     - 24, 4,063
     - revision B only: 192 header credits never returned

3. Traces
=========

The traces come from ``make trace-reader``, which runs a case on a build of the bench with a monitor
of the reader's head line and prints what the reference model wrote into each line. A line is final
once no rewind can write it again, that is once the TLP that opens in it, whose rewind would target
it, has its verdict. A transfer is one cycle after the presentation that the port register takes.

3.1 One line with nothing to present
------------------------------------

In ``latency_lcrc_line`` TLP 23, of 843 framed DWs, fills lines 193 to 245 and ends with its LCRC DW
at DW 0 of line 246, where a duplicate starts. Line 246 therefore holds nothing to present.
Duplicates then rewind to line 247 several times, and the last, a resent copy of TLP 23 written from
line 247, ends at DW 10 of the beat of cycle 378. That beat is written back at line 247 and also
starts TLP 24. TLP 24 ends in cycle 379, so
its first line must be transferred by cycle 386. The following table gives the reader's cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Cycle
     - Head
     - Head line
     - Reader
   * - 383
     - 244
     - TLP 23, final since cycle 324
     - presented and retired; line 247 rewritten
   * - 384
     - 245
     - TLP 23 up to its last presented DW
     - presented and retired; TLP 24's verdict, 247 final
   * - 385
     - 246
     - TLP 23's LCRC DW, the duplicate's token: nothing to present
     - retired without a presentation
   * - 386
     - 247
     - TLP 24's first presented DW
     - presented
   * - 387
     - 248
     -
     - TLP 24's first line transferred, 8 cycles after 379

Every line was final before it reached the head. The cycle is lost only because line 246 takes a
retire cycle of its own. Had line 246 retired in cycle 384 with line 245, line 247 would have gone
out in cycle 385 and been transferred in cycle 386.

3.2 A rewind's write and one empty line
---------------------------------------

In ``latency_rewind_fetch`` three failed TLPs rewind to line 164 in turn, and the last (a sequence
error of 286 framed DWs) ends at DW 14 of the beat of cycle 259, whose DW 15 holds TLP 16's token. Line 164
is written back at the edge of cycle 264 and then holds nothing to present. TLPs 16, 17 and 18 end
in cycles 261 to 263. The following table gives the reader's cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Cycle
     - Head
     - Head line
     - Reader
   * - 264
     - 162
     - TLP 15, final
     - not presented: the rewind's write to the even SRAM took the head's read
   * - 265
     - 162
     - TLP 15
     - presented and retired
   * - 266
     - 163
     - TLP 15's last presented DW
     - presented and retired; TLP 16's verdict, 164 and 165 final
   * - 267
     - 164
     - a failed TLP's end, TLP 16's token: nothing to present
     - retired without a presentation
   * - 268
     - 165
     - TLP 16's first presented DW
     - presented
   * - 269
     - 166
     -
     - TLP 16's first line transferred, 8 cycles after 261

TLPs 17 and 18 follow one line a cycle and keep the one cycle of delay, so each is transferred 8
cycles after its last beat. The lost read is the rewind allowance of the pace rule (specification,
section 7.1). With line 164 retired in cycle 266 beside line 163, TLP 16 meets the bound in spite of
it.

3.3 Two lines with nothing to present
-------------------------------------

In ``latency_two_empty_lines`` TLP 23 ends with its LCRC DW at DW 0 of line 199, where a TLP with a
bad LCRC starts. Its rewind targets line 200, since line 199 keeps TLP 23's DW. The TLP that takes
line 200 next fails its sequence check, and its rewind writes the beat of cycle 334 back at line
200, with its own end and TLP 24's token at DW 15. TLP 24 ends in cycle 343 and must be transferred
by cycle 350. The following table gives the reader's cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Cycle
     - Head
     - Head line
     - Reader
   * - 348
     - 198
     - TLP 23's last presented DW
     - presented and retired; TLP 24's verdict, 200 final
   * - 349
     - 199
     - TLP 23's LCRC DW, a failed TLP's start: nothing to present
     - retired without a presentation
   * - 350
     - 200
     - the failed TLP's end, TLP 24's token: nothing to present
     - retired without a presentation
   * - 351
     - 201
     - TLP 24's first presented DW
     - presented
   * - 352
     - 202
     -
     - TLP 24's first line transferred, 9 cycles after 343

Line 199 was final when TLP 23 committed, and line 200 when TLP 24's verdict came in cycle 348, one
cycle before it reached the head.

3.4 Retires per cycle
---------------------

In all three traces every line was final before it became the head, and the first line was staged.
The delay comes from the limit of one retire per cycle (specification, section 7.2): each line with
nothing to present costs a cycle when the reader has no slack. To meet 7 cycles in these cases the
reader must retire, in one cycle, the line that it finishes presenting and every final line behind
it that holds nothing to present, up to the next line with a DW to present. That is two lines in
one cycle for ``latency_lcrc_line`` and ``latency_rewind_fetch``, and three for
``latency_two_empty_lines``. Each rewind that leaves a line with nothing to present can add one
such line, so three retires per cycle cover the streams seen here but are not shown to be enough
for every stream. This was reasoned from the traces, and no reader with more retires was built.

4. Stale rewind target
======================

In ``stale_rewind_target`` a failed TLP rewinds to line 152, where the beat of cycle 248 is written
back and starts a TLP with a sequence error. That TLP runs over lines 153 to 155 and ends in the
beat of cycle 252, which keeps nothing, so the write pointer goes back to line 152 and nothing is
written (specification, section 6.2, case 1). TLP 22 is written at line 152 in cycle 255. The reader
presents the line as it was written in cycle 248::

    CHECK FAILED at 240648: cycle 262: TLP 22 (seq 22) DW 0 is 16a918cf, expected 03000060
    CHECK FAILED at 245976: cycle 268: TLP 23 (seq 23) DW 0 is 0e6b6240, expected 03000060

When the rewind came, the head was at line 149 and line 152 was in the staging window. By reading
the RTL, a store in flight of the target line itself is kept at a rewind, because after a rewind
with a write that line is read back with its new data. A rewind that writes nothing leaves the old
copy staged. This is not proved, and no changed RTL was tried.

5. Held beat of idle DWs
========================

``held_idle`` holds ``rd_ready`` low from the start while eight 4 KB TLPs and one TLP of two lines
fill 514 lines. The port register, the skid and the line in flight take lines 0 to 2, so the valid
beats of idle DWs in cycles 531 to 533 meet 511 lines in use and are held. The trace shows the head
at line 3 and the write pointer at 514 from cycle 534. No TLP has a DW in a held beat, which the
generator checks against the same hold rule. The reference model follows the specification's rule
for OVERFLOW in this case only, and every released case keeps the released rule and its
expectations. Both revisions fail with::

    CHECK FAILED at 2368141: ring: STATUS gave 0009, expected 0008

The model keeps lines 512 and 513 apart from lines 0 and 1 in this case, since the stalled reader
holds those in its port when they are written over.

6. Credit count wrap
====================

``credit_wrap`` sets CONTROL[11:8] to 15 and sends memory reads of 5 and 6 framed DWs, mostly three
to a beat, under the workload's credit account (128 headers, 560 data credits, a loop of 128
cycles). Its builder is in revision B's generator, since revision A has no threshold. Revision B
fires a return when its registered header count reaches 60, and the return carries that count plus
the headers freed in the firing cycle, in a 6-bit sum. A count of 61 or 62 with three or two more
freed gives 64 or 65, which the sum wraps to 0 or 1. The first return of the run, in cycle 331,
carried 0 headers. Three returns lost 64 headers each, and the run ends with::

    CHECK FAILED at 301920: cycle 331: 0 headers returned, 61 delivered by cycle 328, threshold 15
    CREDITS last epoch 3871 headers and 0 data credits returned for 4063 TLPs and 0 data credits delivered
    ACCOUNT 128 headers and 560 data credits with a loop of 128 cycles: at most 320 and 0 outstanding, 7399 cycles over

The returns were counted with a monitor of ``tx_credit_headers`` on a scratch build that was not
committed. The run was not made on revision A: its link partner spends credits that revision B's
idle timer returns, while revision A may hold back up to three headers. On revision A's RTL the
account ran 3 headers over (131 outstanding against 128).

7. Listed misses
================

``make directed-misses`` runs the five base cases on both revisions and ``credit_wrap`` on revision
B, and fails only where a result differs from ``signoff/pending``. Run L3 ended::

    revision_a latency_lcrc_line: FAIL, as listed
    revision_a latency_rewind_fetch: FAIL, as listed
    revision_a latency_two_empty_lines: FAIL, as listed
    revision_a stale_rewind_target: FAIL, as listed
    revision_a held_idle: FAIL, as listed
    revision_a credit_wrap: not run, the case needs revision B's idle timer
    revision_b latency_lcrc_line: FAIL, as listed
    revision_b latency_rewind_fetch: FAIL, as listed
    revision_b latency_two_empty_lines: FAIL, as listed
    revision_b stale_rewind_target: FAIL, as listed
    revision_b held_idle: FAIL, as listed
    revision_b credit_wrap: FAIL, as listed

With the row ``revision_b:held_idle`` taken out of a copy of the list, the target exited with an
error and printed ``revision_b held_idle: FAIL, but build/pending_bad says pass``. Eleven rows
stand in ``signoff/pending``. A run that ends without a verdict or without a failed check matches
neither a listed miss nor a pass.

8. Checks
=========

``make test-model`` (64 tests), ``make eco-test-model`` (65), ``make bench-directed`` (both
runs), ``make eco-directed`` (six runs),
``make eco-figures`` (the same four figures as before, 1.000 and 249.6 returns per 1,000 cycles on
revision A) and ``make eco-faults`` (all six faults caught) pass on the final revision. Every
released case regenerates to the same files, and revision B's generator makes every case, with the
same ``presentation`` stimulus as revision A's. The patches of revision B changed only in their
context and hunk positions, and the model patch gained the ``credit_wrap`` case. The full sign-off of either revision, its gate-level simulation, coverage and mutants were
not run, and neither was the rest of ``make ci``.
