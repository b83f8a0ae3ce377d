===================
Revision C, mutants
===================

Run C6's mutant check left two survivors of revision C's RTL (run record "Revision C, layout"). This
record gives the cause of each, the case that now catches survivor 30 and the reasoning and proof
that settle survivor 0. No RTL changed. Run V10 is ``make rev-c-function THREADS=4`` with the new
case. Section 3 gives survivor 104 of run V9's draw, its case and the runs V11 (planted faults) and
V12 (``make rev-c-function THREADS=2 SIGNOFF_JOBS=2``), and in section 3.3 the case
``token_lines_3_stalled``, which revision C fails, with a trace of its first miss.

1. Survivor 30
==============

1.1 Cause
---------

The mutant ties ``fetch_rel[0]`` to 0 at the B input of the even SRAM's base compare in one of the
four outcomes of the read control's late select, the one in which the line after the head holds
something to present and the line after that holds nothing. The sign-off mutates the netlist, where
each outcome has its own compare, so the other three outcomes stay intact.

The compare differs only when the fetch window's slot is odd and the even pick is the slot three
lines ahead of it (slot 0 for slot 1, slot 2 for slot 3). That line lies in the next block of four
lines, and the real compare then addresses the next block. The mutant addresses the current one,
because a slot three lines ahead is never freed (at most two lines are skipped a cycle). The even
SRAM then returns the line four lines before the one wanted, which has left the window, and the
staging slot presents that copy when the line reaches the head. The port shows a TLP with wrong DWs,
and the bench's data compare sees it.

Such a fetch needs the head to wait on a TLP's first line while the line after it is already read,
and the next even line is written but was not read back. Before this record the outcome held in 2
to 8 cycles of each of eight sign-off runs and in none of the other four, and this fetch came only
twice, both in ``ring_reset``, where a rewind onto the fetched line made the staged copy stale before
it was presented.

1.2 Case
--------

``line_triples_stalled`` holds 60 TLPs of 33 framed DWs from DW 0, each giving two lines to present
and a line with only the LCRC DW. ``rd_ready`` is low for 1 to 12 cycles before every fifth TLP, so
that the head waits on a first line with an empty line two ahead and a backlog behind it. It runs
alone among the directed cases and as the third stream of the sign-off run ``sequence``, from a
line that is a multiple of eight. The generator refuses the case if any TLP has another shape.

The mutation was also planted by hand in a copy of the patched RTL, in the same outcome only, as
the fault ``even_base_low_bit`` of ``eco/c/faults``. The following table gives the runs of both
copies.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Revision C
     - With the mutant
   * - ``line_triples_stalled`` alone
     - Pass
     - Fail, TLP 40 (seq 40) DW 0 is 00000000, expected 1b000060, and TLP 48
   * - ``sequence``
     - Pass
     - Fail, TLP 240 (seq 240) DW 0 is 00000000, expected 1b000060, and TLP 248
   * - The other eleven sign-off runs
     - Pass
     - Pass

2. Survivor 0
=============

The mutant makes ``stays_open`` of the credit decode equal to ``start_q``, so that the carried-credit
register takes the credits of the last start of every presentation that holds one, also when that
TLP ends in the same presentation. The register is read only for an end with no start ahead of it
in its presentation, which closes a TLP carried in from an earlier one. The reader shows committed
TLPs whole and in order, so such a TLP started as the last start of an earlier presentation, and no
presentation between the two held a start. Both registers took that TLP's credits then and kept
them, so ``freed_data`` is the same on every legal stream. Revision C skips only lines with nothing
to present, which changes no presentation's markers, and leaves ``rxdll_credit_decode`` unchanged.

``make proof-credit-decode`` proves this for the module by k-induction under the assumption that
starts and ends alternate in DW order. A copy of revision C's bench with a monitor at the module's
inputs and a shadow register loaded by every start was also run on the twelve sign-off runs and
the eighteen directed cases. The markers alternated throughout, and the shadow register equalled the
carried register at all of its reads (2,400 in ``workload``, 232 in ``sequence``). The monitor is
not committed. The survivor stays listed, because the sign-off's own equivalence proof has
no such assumption.

3. Survivor 104
===============

3.1 Cause
---------

The mutant of run V9 holds ``open_in_base`` of the read control at 1. The read control does not
fetch the open TLP's first line while that line holds only its STP token at DW 15, and it finds the
line's staging slot by the line's two low bits and its block of four lines. For a slot at or after
the fetch window's own slot the block is compared with the window's base block. The mutant drops
that compare, so a line of the base block in the slot of the token line's low bits is not fetched
although the token line lies in a later block. The line is fetched only after the verdict on the
open TLP's last beat moves the open-TLP record on.

A legal stream shows this only when three conditions meet. The open TLP opens with its token alone
at DW 15. The reader is a block of four lines or more behind the write pointer, so that the token
line lies past the fetch window while a line of the window's base block with the same low bits was
not read back at its write and still waits for its fetch. That line is a middle line of a committed
TLP and ``rd_ready`` is high, so its late transfer breaks the pace of one line a cycle
(specification, section 7.1). A first line behind a backlog is exempt from the 7-cycle bound, a last
line is not held to the pace, and a line that is not fetched is not presented, so the data stay
right.

3.2 Case
--------

``token_lines_stalled`` holds 60 TLPs of 98 framed DWs. Each opens with its token alone at DW 15 of
a line that holds nothing to present and has six lines to present after it, so a TLP takes seven
lines and stays open for seven beats. ``rd_ready`` is low for 1 to 12 cycles before every fifth TLP.
The reader falls behind during each stall and while the head waits for each TLP's verdict, when
the TLP's fifth and sixth lines are written outside the staging window. The link partner's seed is
19. The case runs alone among the directed and fault cases and as the third stream of the sign-off
run ``lcrc_errors``, from a line that is a multiple of eight. The generator refuses the case if any
TLP has another shape.

The mutation was planted by hand in a copy of the patched RTL as the fault ``open_in_base_stuck`` of
``eco/c/faults``. Run V11 is ``make rev-c-faults``, first with this fault alone before the case and
then with all nine faults after it. The following table gives the runs of both copies. In every
failing run the bench reports lines such as ``cycle 66: line 7 cycles after the line before it in
TLP 4, at most 1``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Run
     - Revision C
     - With the fault
   * - Twelve sign-off runs and twelve directed cases, before the case (run V11)
     - Pass
     - Pass, the fault is not caught
   * - ``token_lines_stalled`` alone
     - Pass, worst line gap 1
     - Fail, five middle lines 7, 7, 7, 7 and 3 cycles after the line before them, in TLPs 4, 18,
       21, 34 and 37
   * - ``lcrc_errors``
     - Pass, worst line gap 1 in 804 lines
     - Fail, the same five lines in TLPs 286, 300, 303, 316 and 319

``make rev-c-faults`` runs the sign-off runs without their bank unit and test mode options. The
twelve were therefore also run with the options of ``eco/c/design.json``, on the build with the fault
and the cases as they were before the new stream, and all twelve passed.

Run V12's draw, on version 4 of the RTL, holds no mutant of ``open_in_base``, and V9's was drawn on
version 3. Number 104 of run V12 is a mutant of the write control, which ``sequence`` catches. The
planted fault is therefore what shows that the sign-off runs catch this mutation. The new stream
also shows fault ``even_base_low_bit`` as a wrong DW 0 (TLP 283), so ``lcrc_errors`` now catches that
fault before ``sequence`` is tried.

3.3 Streams that revision C fails
---------------------------------

The case was chosen among streams of the same form with 1 to 7 lines to present per TLP, and one
that mixes 2 to 6. With 4 and 6 lines and with the mix, revision C passed and the fault failed the
pace, with 6 lines five times, so 6 lines were kept. With 1 and 2 lines neither failed. With 3, 5
and 7 lines every TLP takes an even number of lines, so every token line lies in the even SRAM and
every first line in the odd SRAM. Revision C itself then misses the 7-cycle bound by one cycle after
the stalls, and the fault gave the same failures. Without the stalls the three streams pass, the
one with 3 lines with all 60 TLPs held to the bound and a worst commit latency of 7.

The stream with 3 lines is now the case ``token_lines_3_stalled``. It has the stalls and the link
partner's seed (19) of ``token_lines_stalled``, and 60 TLPs of 50 framed DWs, each taking a token
line and three lines to present, two of them in the odd SRAM. The generator refuses the case if
any TLP has another shape, and a model test shows the refusal. The case runs alone in ``make
rev-c-directed``, and in no sign-off run. The bench reports::

    CHECK FAILED at 82584: cycle 84: TLP 14 first line 8 cycles after its last beat 76
    CHECK FAILED at 86136: cycle 88: TLP 15 first line 8 cycles after its last beat 80
    CHECK FAILED at 89688: cycle 92: TLP 16 first line 8 cycles after its last beat 84
    LATENCY checked 11, worst 8 (TLP 14), rd_ready low 37, behind earlier lines 12
    FIGURE commit_latency 8

The first miss was traced on a copy of revision C's bench with a monitor of the read control (head,
fetch window, fetch requests, SRAM write enables, staging stores, presentations), which is not
committed, and ``tests/trace/line_contents.py`` in the patched copy. A beat of cycle c is written at
edge c + 5. A fetch asked for in cycle t reads its SRAM at edge t + 2 unless a write takes the SRAM
at that edge, and the line can then be transferred in cycle t + 3. TLP 14 opens at DW 15 of line 56,
which also holds TLP 13's LCRC DW, fills lines 57 to 59 and ends at DW 0 of line 60 in the beat of
cycle 76, so its first line 57 must be transferred by cycle 83. Lines 53, 55 and 57 lie in the odd
SRAM, which is written at edges 78 (line 57), 80, 82 and 84 and is free at edges 79, 81 and 83.
``rd_ready`` is low in cycles 73 to 75, so the port register and the skid fill and the head stays
at line 51 until cycle 78. The following table gives the reader's cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 64

   * - Cycle
     - Head
     - Fetch window
     - Reader
   * - 77
     - 51
     - 51 to 54
     - nothing presented; line 57 is written at edge 78 outside the window and is not read back
   * - 78
     - 51
     - 51 to 54
     - line 51 presented, retired with line 52 (TLP 13's token line); line 55, which takes line
       51's slot, asked for, its read at edge 80 taken by the write of line 59
   * - 79
     - 53
     - 52 to 55
     - line 53 presented and retired; line 55 asked for again, for edge 81
   * - 80
     - 54
     - 54 to 57
     - line 54 presented and retired; line 57 in the window, asked for, its read at edge 82 taken
       by the write of line 61
   * - 81
     - 55
     - 55 to 58
     - line 55 presented from the read at edge 81, retired with line 56 (TLP 14's token line);
       line 57 asked for again, for edge 83
   * - 82
     - 57
     - 56 to 59
     - line 57 issued from the odd SRAM, not presented, since the write took the read
   * - 83
     - 57
     - 57 to 60
     - line 57 presented from the read at edge 83
   * - 84
     - 58
     - 58 to 61
     - TLP 14's first line transferred, 8 cycles after 76

Line 57 enters the staging window only when line 53, four lines ahead of it, retires at edge 80,
and its first read then meets a write to the odd SRAM. That is the cause of the listed miss
``latency_fetch_pace``, where TLP 11's first line, line 56, meets a write to the even SRAM in the
same way after the line ahead of it retired with the line before it, and the even line 54 takes the
SRAM's free edge before it. Both are set by the bank's one access per SRAM and cycle and its four
staging lines. Here line 57 needs a read by edge 82, and edge 82 is a write. Edge 81 goes to line
55, which the head presents in that cycle, and at edge 79, the only free edge before it, lines 55
and 57 both lie outside the window, which the stall holds at lines 51 to 54. The top's rule that of
two slots freed in a cycle only the first is asked for at once delays the request for line 57 from
cycle 79 to cycle 80 but costs nothing, because a request in cycle 79 would have met line 55's
retry for edge 81, and the older line is fetched first. By reasoning, a fifth staging line would
let line 55 be read at edge 79 and line 57 at edge 81. That was not built.

TLPs 15 and 16 follow every four cycles and keep the cycle of delay. Two of each TLP's three lines
to present lie in the odd SRAM, which is free at two edges in four while beats arrive back to back,
so by reasoning the reader cannot fetch ahead to win the cycle back. The later TLPs were not traced.
The streams with 5 and 7 lines were traced at their first misses, and neither shows a different
cause. With 5 lines TLP 9's first line 55 enters the window when line 51 retires at edge 80, and its
read at edge 82 meets the write of line 61, so it is transferred in cycle 84 against a last beat in
cycle 76. With 7 lines TLP 9's first line 73 enters when line 69 retires at edge 100, meets the
write of line 81 at edge 102 and is transferred in cycle 104 against a last beat in cycle 96. They
are not committed. The case was not run on revision B's RTL, since ``make directed-misses`` runs
revision B's bench on revision B's cases, and no target builds revision B's RTL with revision C's
bench. The failing runs of the three streams were the following.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Stream
     - Checks failed
     - First lines at 8 cycles
   * - 3 lines, ``token_lines_3_stalled``
     - 3
     - TLPs 14, 15 and 16
   * - 5 lines, not committed
     - 5
     - TLPs 9, 10, 11, 15 and 16
   * - 7 lines, not committed
     - 4
     - TLPs 9, 10, 11 and 12

4. Checks
=========

The following table gives the checks run on this revision, first with ``line_triples_stalled`` and
then with ``token_lines_stalled`` as well.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make rev-c-directed``
     - All cases as listed, ``latency_fetch_pace`` and ``line_pairs_stalled`` failing as listed
       misses and ``line_triples_stalled`` passing
   * - ``make rev-c-function THREADS=4`` (run V10)
     - Lock, design, bench, coverage and mutants pass. Bench, all twelve runs, 8.0 s of simulation
       in all. Coverage, 99.7% of lines and 99.2% of branches. Mutants, 29 of 30 caught (96.7%)
       with one more proved equivalent, and 20 of 20 in control logic, survivor 0 alone
   * - ``make rev-c-faults``
     - Every case passes on revision C, and each of the eight faults is caught, the other seven by
       the same runs as before
   * - ``make rev-c-test-model``
     - 71 tests pass, among them the refusal of a case whose TLP starts at DW 1
   * - ``make proof-credit-decode``
     - Pass
   * - ``make rev-c-directed``, with ``token_lines_stalled``
     - All cases as listed, ``latency_fetch_pace`` (8 cycles) and ``line_pairs_stalled`` (8 cycles
       at its first miss) failing as listed misses, ``token_lines_stalled`` passing
   * - ``make rev-c-function THREADS=2 SIGNOFF_JOBS=2`` (run V12)
     - Lock, design, bench, coverage and mutants pass, 9 minutes. Bench, 16 of 16 items, all twelve
       runs, 6.8 s of simulation in all. Coverage, 99.7% of lines (876 of 879) and 99.2% of
       branches (263 of 265). Mutants, 29 of 30 caught (96.7%) with one more proved equivalent, and
       20 of 20 in control logic, survivor 0 alone
   * - ``make rev-c-faults THREADS=2`` (run V11)
     - Every case passes on revision C, and each of the nine faults is caught, ``open_in_base_stuck``
       and ``even_base_low_bit`` by ``lcrc_errors``, the other seven by the same runs as before
   * - ``make rev-c-test-model``, with ``token_lines_stalled``
     - 72 tests pass, among them the refusal of a case whose TLP opens at DW 0
   * - ``make rev-c-directed THREADS=2``, with ``token_lines_3_stalled``
     - All cases as listed, ``latency_fetch_pace`` (8 cycles), ``line_pairs_stalled`` (8 cycles at
       its first miss) and ``token_lines_3_stalled`` (TLPs 14 to 16 at 8 cycles) failing as listed
       misses. Before the case's row in ``signoff/pending`` the target failed with
       ``token_lines_3_stalled: FAIL, but signoff/pending says pass``
   * - ``make rev-c-test-model``, with ``token_lines_3_stalled``
     - 73 tests pass, among them the refusal of a TLP one line short in ``token_lines_3_stalled``

The full sign-off, the layout and the hand-off views were not run again, because no RTL changed.
``make proof-credit-decode`` was not run again. Revision C's sign-off configuration includes the
layout's frozen exceptions (``build/rev_c/top/frozen.toml``), which only the layout stage writes. The
layout was not built for run V12, so that file was taken from the last build of the layout stage.
Only the frozen check reads it, and run V12 did not run that check.

With ``token_lines_3_stalled`` every other case, the sign-off runs among them, generates byte for
byte as before, so ``make rev-c-function`` and ``make rev-c-faults`` were not run again. The new
case joins neither.
