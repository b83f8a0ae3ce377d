=================
Credit return ECO
=================

The block ships in two revisions. Revision A is the frozen base in ``rtl/``, ``tb/``, ``model/`` and
``tests/``. Revision B adds the credit return threshold in CONTROL[11:8] and the 6-bit idle timer of
the specification, section 8.2. CONTROL reads 0x0010 after the core reset in revision A and 0x0110
in revision B, and only revision B reads back the threshold field as written. ID is 0x5244 in both.

Revision B is kept as patches against revision A, applied with ``patch -p1`` from the repository's
root. The following table gives what each patch changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Change
   * - ``rtl.patch``
     - ``rxdll_credit``: registered line and header counts of 6 bits, the idle timer, and the return
       decision on the registered counts against four times the threshold. ``rxdll_core_registers``:
       the threshold field, reset to 1, written and read at CONTROL[11:8]. ``rxdll_ring_node`` and
       ``rxdll_registers``: 12 write data bits to the core half. ``rxdll`` and ``rxdll_reader``: the
       field reaches the credit unit. The register and signal names of revision A are kept.
   * - ``model.patch``
     - ``rxdll_model``: each freed credit is returned as late as the threshold and the timer allow,
       which is never sooner than the design. ``generate``: the threshold of a case, its CONTROL
       writes, and the cases ``threshold_least``, ``threshold_greatest``, ``idle_timer``,
       ``field_write``, ``workload_threshold_2``, ``workload_threshold_4`` and ``credit_wrap``.
       ``test_model``: the return tests of revision B.
   * - ``bench.patch``
     - ``rxdll_tb``: CONTROL of revision B, CONTROL writes before and during the traffic, the return
       bounds at the threshold and the idle timer, the spacing of returns below the threshold's
       headers, the timer of lone TLPs, every credit returned at a quiet epoch's end, and the figure
       ``credit_returns_per_1000_cycles``. With ``+base_revision`` it runs revision A and checks only
       what revision A promises.

The make targets, from the repository's root, are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``eco-source``
     - The patched copy in ``build/eco/src``, with the cases that the credit rule changes (``workload``
       and ``backpressure``) and the new cases generated again. It is redone only when the content of
       a base file or a patch changes.
   * - ``eco-lint``
     - Lint of the patched top with every warning enabled.
   * - ``eco-test-model``
     - The reference model's tests in the patched copy.
   * - ``eco-function``
     - The sign-off's lock, design, bench, coverage and mutant checks of revision B, configured in
       ``signoff/rxdll_eco.toml`` with ``eco/design.json``.
   * - ``eco-directed``
     - The directed runs of revision B: ``threshold_least``, ``threshold_greatest``, ``idle_timer``,
       ``field_write``, ``core_reset`` and ``ring_reset``.
   * - ``eco-figures``
     - The sustained workload on revision A and at three thresholds of revision B, with the return
       rate and the throughput of each.
   * - ``eco-faults``
     - Each bug of ``eco/faults`` planted in the patched RTL, and the first bench run that catches it.
