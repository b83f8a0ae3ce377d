=================
Credit return ECO
=================

Revision B adds the credit return threshold in CONTROL[11:8] and the 6-bit idle timer of the
specification, section 8.2, to the frozen revision A. It is kept as patches in ``eco/`` and built
into ``build/eco/src`` by ``make eco-source``. This record gives the function checks of the patched
RTL, the directed runs, the return figures and the faults that the bench was seen to catch. No
layout of revision B was run here.

1. Size
=======

The two changed units were synthesized on their own, in both revisions, with the project's
synthesis script and ideal clocks. The following table gives the cells. The slacks of these runs
are not meaningful, because the units' ports carry no constraints, so only the longest register to
register arrival inside the credit unit is given.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Revision A
     - Revision B
     - Added
   * - ``rxdll_credit``, cells (flops)
     - 201 (40)
     - 278 (54)
     - 77 (14)
   * - ``rxdll_credit``, cell area
     - 25.8 um2
     - 36.0 um2
     - 10.1 um2
   * - ``rxdll_core_registers``, cells (flops)
     - 1,095 (159)
     - 1,110 (163)
     - 15 (4)
   * - Longest arrival in ``rxdll_credit``, SS
     - 221 ps
     - 227 ps
     - 6 ps

The change adds 92 cells, 18 of them flops, against a plan of about 100 gates and 10 flops and a
limit of 20 flops. Of these, 14 flops and 10.1 um2 fall in the credit unit's fenced region, where
the run record "ECO readiness" found 54.1 um2 free. The fence's clock leaves were sized for 10 more
flops. The layout put the 14 on both leaves, 29 sinks each, and the sign-off's clock checks pass
(run record "Credit return ECO, layout"). The threshold's 4 flops sit in the core registers,
outside the fence. The return decision uses only registered counts, so nothing was added behind the
data credit adder that ends the top's worst path.

2. Function checks
==================

``make eco-function`` runs the sign-off's lock, design, bench, coverage and mutant checks on
``signoff/rxdll_eco.toml``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  mutants      2 of 2 items passed, 366 s
    figures: bench_beats_per_cycle=1 bench_credit_returns_per_1000_cycles=199.6 bench_cycles=3966

The lock check passed only after both locked limits files were copied in as the lock holds them.
Coverage reached 99.5% of lines (821 of 825) and 98.8% of branches (250 of 253). The mutants check caught 27 of 30 in the whole draw and 20 of 20 in control logic. The three
survivors are those of revision A, in the credit decode, the reader's fetch rank and the
ring-to-core reset synchronizer, with the reasoning of the run record "Second review". The one
mutant drawn in the ECO's own logic, the idle timer's clear, was caught. Gate simulation, synthesis
and every layout check of revision B were not run.

3. Directed runs and faults
===========================

``make eco-directed`` runs the patched bench on ``threshold_least`` (threshold 0),
``threshold_greatest`` (15), ``idle_timer`` (4, lone TLPs below the threshold), ``field_write``
(writes of 1, 0, 8, 15 and 2 in traffic, from 15), ``core_reset`` and ``ring_reset``. All six pass.
The twelve sign-off runs pass on the same bench, and so do ``backpressure`` and ``reset_pulses``.

The bench's bounds were seen to be tight: with the threshold lag cut from 3 to 2 cycles and the
timer bound from 66 to 65, ``workload``, ``threshold_least``, ``idle_timer`` and
``threshold_greatest`` all failed (40, 40, 28 and 5 failed checks). ``make eco-faults`` plants six
bugs in the patched RTL and runs the cases in turn until one fails. The following table gives the
run that caught each.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Fault
     - Caught by
     - First failed check
   * - ``field_not_written``
     - ``idle_timer``
     - CONTROL read before the traffic gave 0110, expected 0410
   * - ``field_reset_zero``
     - ``workload``
     - return of 2 headers 2 cycles after the last one, threshold 1
   * - ``headers_ignored``
     - ``threshold_greatest``
     - 0 headers returned, 60 delivered by cycle 338, threshold 15
   * - ``lines_ignored``
     - ``backpressure``
     - the stimulus has spent 1216 headers, the design's returns allow 1215
   * - ``threshold_strict``
     - ``backpressure``
     - line return 6 cycles after the last one inside a TLP, threshold 1
   * - ``timer_early``
     - ``idle_timer``
     - return 65 cycles after the first transfer since the last one, expected 66

A seventh fault, which left the timer running through a return, could not be caught, because a
return empties the counts and the empty count clears the timer in the next cycle. The clear on the
return was redundant logic and was taken out of the RTL patch.

The first model of revision B grouped the credits into returns as the design does. The link
partner's account in ``backpressure`` then overran the design's returns by 59 cycles, because the
model, a cycle late, caught a lone 4 KB TLP's header in a line return that the design had already
sent, and the design returned it 65 cycles later by the timer. Grouping depends on timing in this
way, so the model now returns each credit at the latest that the rule allows.

4. Return figures
=================

``make eco-figures`` runs the bench's ``workload`` on revision A (with ``+base_revision``) and the
``workload``, ``workload_threshold_2`` and ``workload_threshold_4`` cases on revision B::

    workload_base: beats_per_cycle 1.000 credit_returns_per_1000_cycles 249.6
    workload: beats_per_cycle 1.000 credit_returns_per_1000_cycles 199.6
    workload_threshold_2: beats_per_cycle 0.996 credit_returns_per_1000_cycles 110.4
    workload_threshold_4: beats_per_cycle 0.964 credit_returns_per_1000_cycles 56.7

At its reset value, CONTROL 0x0110, revision B sends 20% fewer credit returns than revision A and
keeps one beat a cycle. Larger thresholds cut more but cost throughput on this header-limited
workload (specification, section 8.2).
