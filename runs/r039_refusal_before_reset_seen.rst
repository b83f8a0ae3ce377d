=====================================
Refusal before the core reset is seen
=====================================

A one-line fault in the ring node passed every check of ``make ci`` on commit 603c93e. Commit
590f7ac adds the bench check that catches it and a make target that keeps the fault planted. The
RTL and the layouts are those of release 1.5 (run record "Release 1.5").

1. The fault
============

``rtl/rxdll_ring_node.sv``, line 174, in the branch that answers a pending access at a core reset::

    old: response_refused <= 1'b1;
    new: response_refused <= 1'b0;

The node takes a request for a core-side register in one ring cycle and raises its request level
to the core half in the next, unless its synchronizer then shows the core reset. In that case it
answers the access itself, as refused. With the fault the answer says that the access was made: a
write answer carries the written data, and a read answer carries the request's data field.

The core domain is in reset before the node takes such an access, and the core half never sees
it. The interface specification, section 3, row "A core-side access while the core domain is in
reset", requires a refusal, since the core half had not taken the access before the reset began.

No earlier run reached this branch. The refused access of ``core_reset`` comes 49 core cycles
into each reset, when the node already sees the reset and refuses in the ring cycle that takes the
request. The accesses in flight of ``reset_pulses`` are taken one or two ring edges before the pin
falls, so the node raises them to the core half before its synchronizer shows the reset. The
sign-off's mutant draw of run V18 holds three ring node mutants, none on this line.

2. The check
============

``core_reset_round`` of the bench now places a CONTROL write of 0x0F10 at each core reset after
the first. The pin that falls in cycle ``a`` drives the core reset from core edge ``a`` + 3. The
write is driven just after the first ring edge that samples that reset, at least 0.1 ns after the
core edge, so the node takes it at the next ring edge, one cycle before its synchronizer shows the
reset. The answer must be a write answer with the refused bit set and data 0. The bench fails if
the write cannot be placed this way, or if the reset ends less than three ring cycles after the
first sample. The run's ``RING`` line counts the refused writes.

Specification section 10.2 states the rule and names the run, and the design review's DR-9 lists
the check.

3. Results
==========

The bench was built as ``make bench-directed`` builds it and run with ``+test=core_reset
+bank_unit=reset +bank_seed=3 +period_ns=0.88888``, as the sign-off runs it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - RTL
     - Result
   * - release 1.5
     - BENCH PASS; ``RING 2 CONTROL writes taken just before the node saw a core reset, each
       refused``
   * - with the fault
     - BENCH FAIL, 2 checks failed: ``ring: CONTROL write taken at 333.141 ns, in the core reset
       from cycle 345, answered 6c010f10, not refused``, and the same at 823.141 ns for the reset
       from cycle 900

``make bench-faults`` builds the bench on each patch in ``tests/faults`` and needs the named case
to count failed checks. On 590f7ac it ends::

    refusal_cleared: caught by core_reset: ring: CONTROL write taken at 333.141 ns, in the core reset from cycle 345, answered 6c010f10, not refused

On a copy of the same tree with the bench of 603c93e, the target fails, as it should::

    refusal_cleared: NOT caught by core_reset, log in build/bench/faults/refusal_cleared/core_reset.log

The bench patches of revisions B to E were refreshed to the new line numbers and apply without
fuzz. With them, the ``core_reset`` runs of ``make eco-directed``, ``make rev-c-directed`` and
``make rev-d-directed`` and the run ``signoff_e_core_reset`` of ``make rev-e-signoff-judge`` pass,
each ``core_reset`` log with two refused writes. Every other case of these targets, of ``make
rev-e-directed``, ``make bench-directed`` and ``make directed-mends`` (30 of 30) gives the result
that it gave before, the listed misses included.

Run V18 is the step ``make function-top`` of ``.ci/run`` on a clean clone of f15d57d with an
empty home. It passed lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 3 of 3 (823 of 823
lines, 253 of 254 branches) and mutants 2 of 2 (29 of 30, and 20 of 20 in control logic). Its
survivor is survivor 0 of earlier runs, in the credit decode. The whole ``.ci/run`` ended with
``32 passed, 0 failed`` on clean clones of 590f7ac (12 min 45 s) and of f15d57d (13 min 26 s),
``make bench-faults`` among them.

4. Not run
==========

- The sign-off function checks of revisions B to E (``make eco-function`` and the others) need
  each revision's frozen list, which is built from its layout, and this build tree held no layout.
  Their bench runs of ``core_reset`` were run through the directed targets above, on the benches
  that the sign-off builds, but their coverage and mutant checks were not.
- The layouts were not rebuilt and no level was signed off again, since no RTL, constraint or flow
  file changed.
