===================
Revision C, mutants
===================

Run C6's mutant check left two survivors of revision C's RTL (run record "Revision C, layout"). This
record gives the cause of each, the case that now catches survivor 30 and the reasoning and proof
that settle survivor 0. No RTL changed. Run V10 is ``make rev-c-function THREADS=4`` with the new
case.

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

3. Checks
=========

The following table gives the checks run on this revision.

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

The full sign-off, the layout and the hand-off views were not run again, because no RTL changed.
