=======================
Bank clock tree and GDS
=======================

Run B5 took the bank from placement through the clock tree, routing, fill, GDS and the routed
timing views, and then through its first full sign-off run. The outline, pins and grid are those of
run B4. Every stage after placement times both modes at both corners in one session, with the
SRAM's typical view at each.

1. Clock tree
=============

The tree was built of BUFx12f cells with its wires estimated on M5. It holds 713 registers under 26
leaf buffers and five levels, with an insertion of 182 to 186 ps at SS. The four slot clock gates
hang at the second level, and their registers were measured at a mean arrival of 193.9 ps against
192.1 ps for the ungated ones, so they were left where the tree builder put them.

The SRAM clock pins were taken off the clock net before the tree was built and then hung on the
register tree. Hung directly on the nearest leaf, the 25 fF pin made that leaf 12.6 ps slower at FF,
and the SRAM was clocked 30 ps after the reference register of the port budgets. Each SRAM now has
its own BUFx12f beside the nearest leaf buffer, driven from the same net.

2. Results by stage
===================

The following table gives the figures of run B5 at each stage. Setup is at SS and hold is the worst
of both corners, in ps. Placement is timed with ideal clocks, and routing with extracted
parasitics from the kit's extraction rules.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Stage
     - Cells
     - Area (um2)
     - Setup func
     - Hold func
     - Hold shift
     - SLVT
     - Time (s)
   * - Placement
     - 3,087
     - 1,927
     - +36.4
     - +15.0
     - not timed
     - 7.9%
     - 5
   * - Clock tree
     - 3,591
     - 1,977
     - +0.3
     - -21.5
     - -41.5
     - 6.2%
     - 19
   * - Global route
     - 3,591
     - 1,977
     - +2.2
     - -21.4
     - -41.4
     - 6.2%
     - 17 with detailed routing
   * - Routed
     - 3,715
     - 1,990
     - +9.2
     - -25.4
     - -45.4
     - 6.0%
     -

Cells exclude taps and fill. The global route had no overflow, with the highest layer use 19.8% on
M4, and detailed routing ended with no violation and no antenna fault. The GDS took 3 s and the three
timing views 8 s.

3. Sign-off
===========

The full sign-off run of run B5 passed setup in both modes, clocks, constrained, sdc, electrical,
routing, antenna, placement, grid, macros, ir, drc, lvs, equiv, rtl, gatesim, bench and coverage,
apart from pending rows that no longer fail. The following table gives its main figures.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run B5
     - Limit
   * - Setup slack, func SS (ns)
     - +0.008
     - 0
   * - Hold slack, func and shift, worst (ns)
     - -0.045
     - 0
   * - Clock latency, SS (ns)
     - 0.167
     - -
   * - Clock skew (ns)
     - 0.011
     - -
   * - Clock slew at registers (ps)
     - 24.5
     - 60
   * - Utilization (cells, taps and macros)
     - 57.2%
     - 56% target
   * - Static IR drop
     - 0.187%
     - 0.6%
   * - Power, workload (mW)
     - 20.7, of which SRAMs 18.4
     - -
   * - Router and DRC violations
     - 0 and 0, with 9,867 stock markers
     - 0
   * - Wire length (um) and vias
     - 22,188 and 31,705
     - -

Two checks failed on the design itself. The first is hold into the SRAMs::

    hold/func/SS:   -0.024916 ns, wr_en_odd to store.odd_sram.macro/we_in; 20 of 1578 endpoints miss
    hold/func/FF:   -0.02433 ns,  wr_en_odd to store.odd_sram.macro/we_in; 20 of 1578 endpoints miss
    hold/shift/FF:  -0.04433 ns,  wr_en_odd to store.odd_sram.macro/we_in; 52 of 1578 endpoints miss

Every failing endpoint is an SRAM control or address pin fed from the cycle-4 write controls
(``wr_en_even``, ``wr_en_odd``, ``wr_addr``). These inputs arrive 660 ps after the mean clock
arrival in ``func``, so about 150 ps are left at SS for the input buffer, the address select and the
SRAM setup. The SRAM needs 50 ps of hold at every corner, and the inputs may change 20 ps after the
clock in ``func`` and at once in ``shift``. A buffer delay of 1 ps at FF costs 2.3 to 2.6 ps at SS,
so the 21 ps still missing at FF at ``ce_in`` would need about 50 ps that the 26 ps of setup slack
there cannot give. Moving the SRAM clock does not help, because the tree's cells scale less between
the corners than the data path does. The timing repair therefore left these misses rather than break
setup. They can be closed only with a larger share of the cycle for the write controls in the bank
or a later minimum arrival at its pins, which the bank's port budgets fix.

The following table gives the attempts on these misses, all after the clock tree at SS and FF with
placement parasitics, in ps. The last three rows were session probes whose layouts were not kept.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Attempt
     - Setup func SS
     - Hold func FF
     - Hold shift FF
   * - SRAM clock pins on the nearest leaf
     - +0.1
     - -30.0
     - -50.0
   * - Each SRAM on its own buffer beside the nearest leaf (kept)
     - +0.3
     - -21.5
     - -41.5
   * - As above, setup repaired to a margin of 30 ps before hold repair
     - +0.6
     - -21.7
     - -41.7
   * - As above, with a margin of 60 ps
     - +0.2
     - -22.2
     - -42.2
   * - SRAM clocks from a chain of seven BUFx2 cells off the root, before repair
     - -44.1
     - -60.4
     - -80.4
   * - SRAM clock pins on the nearest leaf, hold repaired with setup allowed to break
     - -129.1
     - +9.3
     - +0.5
   * - As above, with SLVT hold buffers only
     - -93.3
     - not recorded
     - not recorded

The chain and the two repairs that break setup started from the tree with the SRAMs on the nearest
leaf.

The second is a single unread input, ``lead_end[15]``, which synthesis leaves unconnected. Apart
from the layout, the mutant check caught 23 of 30 mutants (76.7% against 85%), and the sign-off
record has no row for the bank yet.

4. Not run or not checked
=========================

The SRAMs have no layout in the kit, so the GDS holds them as empty cells and both drc and lvs
treat them as black boxes. Figures that rest on the SRAM's typical view are estimates. No ECO
stage was run on the routed database, because the remaining misses cannot be met within the port
budgets.

.. image:: bank_routed.png
   :width: 320
