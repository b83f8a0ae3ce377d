=============
Bank sign-off
=============

Run B8 is the layout of run B7 under the bank's full sign-off, with the bank-level bench added as an
extra bench of the configuration. The bench drives the bank's interface directly, so it reaches the
stores into a staging slot of the other parity, the reads without a request and the lost reset of the
read-back flag that the top's reader never shows. The bank's mutants went from 24 to 28 of 30 caught
and its control mutants from 16 to 20 of 20. The two survivors need TLPs shorter than the 5-DW minimum
(two STP tokens in adjacent DWs, or a marker within three DWs of a start), which the framing rules
exclude.

The run ends as follows::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rxdll_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The following table gives the bank's sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Outline
     - 57.51 x 61.02 um (3,509.3 um2)
   * - Synthesized cells
     - 2,793
   * - Placed cells, SRAMs aside
     - 3,737 (573.27 um2)
   * - Utilization (sign-off measure)
     - 57.3%
   * - Setup and hold slack, worst mode and corner
     - +16.7 ps and +5.1 ps
   * - Clock skew and insertion at SS
     - 9.4 ps and 171 ps
   * - Power on the workload, TT
     - 20.7 mW, of which the SRAMs' 6 mW each is an estimate on their typical view
   * - Static IR drop
     - 0.191% (limit 0.6%)

An extra bench does not count at a release, where only the design's own bench is judged; with it alone
the bank catches 24 of 30.
