=============
Second review
=============

A second review of the plan gave six cases (design review, section 2). Four of them changed the
function after the RTL freeze, each in the commit that names it: credits are returned as PCIe data
credits decoded from the header of every TLP that leaves the buffer, the PCS ends a cut-off TLP with
``pcs_abort``, a beat that keeps no DW of an accepted or open TLP is not written, and the commit queue
holds 128 entries (specification, sections 2, 6.2, 6.4 and 8). The larger top then needed 28 scan
chains. The rewind over staged lines and the short core reset already held on the design and got
directed runs of their own. The bank's RTL did not change; only its package did.

1. Synthesis
============

The following table gives the synthesized netlists before and after (run T20 before, run T21 after).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Cells
     - Registers
     - Area (um2)
   * - top, T20
     - 23,627
     - not recorded
     - not recorded
   * - top, T21
     - 28,380
     - 7,404
     - 20,240
   * - bank, B10
     - 2,795
     - 713
     - 1,812.5

Synthesis estimates the top's clock met by 2 ps, the latest path running from the east end's line
register to ``rd_data``. The loop's function changed on purpose (beats that keep nothing are not
written), so this revision has no equivalence record against the previous one; its directed runs and
the check path's assertion ``idle_beat_not_written`` cover it.

2. Bench
========

The twelve sign-off runs and the two directed runs pass on the new RTL. The sign-off takes at most
twelve bench runs, so the new scenarios run as parts of existing runs: the credit account in
``backpressure`` (128 header credits, 560 data credits, a loop of 128 cycles), the stalled reader
with more than 600 discarded beats in ``lcrc_errors``, and the cut-off TLPs in ``sequence``. The
workload run keeps the same credit account and measures 1.000 beats per cycle.

Each new check was seen to fail on a copy of the current RTL with the old behaviour put back. The
copies were built by hand in a scratch folder and are not part of the project::

    lines_as_credits  backpressure: CHECK FAILED at 44400: cycle 41: 48 data credits returned
                      by cycle 37, 43 delivered 3 lines later
    every_beat_written lcrc_errors: Assertion failed in rxdll_tb.dut.u_check (idle_beat_not_written);
                      with that assertion removed: HOLD_DROPS gave 0060, expected 0000;
                      181 of 205 TLPs delivered
    abort_ignored     sequence: ring: ABORTED gave 0000, expected 0025

The first sign-off function run on the new RTL (``--only lock,design,bench,mutants``) caught 25 of
the top's 30 mutants (83.3%, at least 85 needed)::

    PASS  bench        16 of 16 items passed, 39 s
    FAIL  mutants      1 of 2 items passed, 254 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Two survivors were in the framing's start and end levels. They differ only on beats with a TLP of
fewer than 5 DWs, and the specification lets the PCS end a cut-off TLP at any DW after its last
delivered one, so such a TLP is legal. The ``sequence`` run now also cuts TLPs off within one beat:
as the fourth end of a beat after ends at DW 1, 6 and 12, at DW 0, and ahead of a TLP that starts in
the same beat. The mutants check then caught 27 of 30 (90.0%)::

    PASS  mutants      2 of 2 items passed, 298 s
            note: survivor 0 (all): rtl/rxdll_credit_decode.sv:76: '~(|(end_q & FROM))' stuck at 1
            note: survivor 6 (all): rtl/rxdll_read_control.sv:337: rank[2] inverted in 'rank[3] < rank[1]'
            note: survivor 20 (all): rtl/rxdll_sync.sv:14: u_reset.u_ring_to_core_sync.stage1 stuck at 1

The three survivors stay listed:

* survivor 0 makes the credit decode's carried-credit register also take the credits of a TLP
  that ends in its own presentation. The register is read only for an end with no start ahead of
  it in a presentation, and under the framing rules such an end always follows a presentation whose
  last TLP stays open, which loads the register with the right value. By this reasoning no legal
  stream shows the mutant; no proof was run.
* survivor 6 is the reader's fetch rank of the earlier record "Top sign-off". A scratch copy of the
  design with the mutant, run on all fourteen bench cases, gave the same logs but in
  ``ring_reset``, where 9 TLPs moved from the latency check to those behind earlier lines
  (``LATENCY checked 477`` against 468). No check bounds when such a TLP reaches the port.
* survivor 20 is the ring-to-core reset synchronizer of the same record. By reading the RTL, it
  decides only a request raised in the ring cycle in which the ring reset takes effect, whose
  service the specification leaves open (section 10.2). No proof was run.
