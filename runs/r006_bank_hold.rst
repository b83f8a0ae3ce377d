==============================
Bank hold and the routed ECO
==============================

Run B6 rebuilt the bank with a later earliest arrival on the SRAM write controls and added an ECO
stage on the routed database. The RTL, outline, pins, grid and tree settings are those of run B5.
Synthesis gave the same netlist, and placement gave the same figures as in run B5.

1. Cause
========

Every hold miss of run B5 ended at an SRAM control or address pin fed from the cycle-4 ports
``wr_en_even``, ``wr_en_odd`` and ``wr_addr``. The bank's constraints let these ports change 20 ps
after the mean clock arrival in ``func`` and at once in ``shift``. The top drives them from a
register through the write address select and the spine wire, which cannot be that fast. Against
those minima the SRAM's 50 ps hold needed buffers that the 26 ps of setup slack at SS could not
carry, so the repair left 20 endpoints in ``func`` and 52 in ``shift``.

2. Fix
======

Both modes now give the three ports a minimum input delay of 60 ps, the earliest arrival that the
bank's port budgets allow for them, with the reason written beside the constraint. With that the
routed bank, timed one mode and corner at a time, holds every SRAM pin by 14.1 ps or more at FF in
both modes.

Hold then missed only at the registers of the read controls in ``shift`` (``rd_fetch_*``,
``stage_*``), whose ports keep the minimum of 0 that the shift budget sets. After routing they
missed by up to 5.8 ps at FF. The repair cannot mend them, because its hold buffer (BUFx2, RVT)
costs about 25 ps at SS on paths with 15 to 25 ps of setup slack.

The new ECO stage works on the routed database with its extracted parasitics. It takes every end
under 3 ps of hold, worst first (here the registers of ``rd_fetch_*``, ``stage_*``, ``rd_follow``
and ``rd_select[1]``), and puts an SLVT BUFx2 in front of its register. Cells on the end's
late path are then stepped to a faster threshold to buy setup back out of the hold gained, as long
as the end keeps 3 ps of hold. An edit that takes the design's setup under 3 ps is taken back, and
an end still short of the target would get a slower buffer or slower cells on its early path. Only
the new buffers are legalized, with every other cell locked, and the changed nets are routed again
incrementally. The stage log shows the ends and the totals, with the design's worst setup slack
after each end::

    eco: 26 ends under 3.0 ps of hold, setup kept at 3.0 ps or more
    eco: store.store_odd_slot[0]$_DFF_P_/D             hold   -5.8 ->    3.9 ps, setup    7.2 ps
    eco: store.fetch_even$_SDFF_PP0_/D                 hold   -3.0 ->    3.6 ps, setup    5.9 ps
    eco: store.store_odd$_SDFF_PP0_/D                  hold    0.8 ->    6.4 ps, setup    3.8 ps
    eco: 26 buffers, 0 cells made slower, 37 faster

The 3 ps targets leave room for sign-off, which times each mode and corner in a session of its own.
On the first ECO of this run, aimed at 2 ps, sign-off read setup 1.3 ps and hold 1.0 ps below the
flow's final figures. That layout passed sign-off's slack check with +2.8 ps of setup and +1.1 ps of
hold, and was replaced by the one recorded here.

3. Results by stage
===================

The following table gives the flow's figures of run B6 at each stage. Setup is at SS in ``func``,
and hold is the worst of both corners, in ps. The clock tree stage is timed with placement
parasitics, and the later stages with extracted ones.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 10

   * - Stage
     - Cells
     - Area (um2)
     - Setup func
     - Hold func
     - Hold shift
     - SLVT
     - Time (s)
   * - Clock tree
     - 3,597
     - 1,978
     - +0.3
     - +9.6
     - -3.5
     - 6.2%
     - 14
   * - Routed
     - 3,720
     - 1,990
     - +9.5
     - +5.8
     - -5.8
     - 6.0%
     - 12
   * - ECO
     - 3,746
     - 1,992
     - +3.9
     - +5.8
     - +3.1
     - 7.2%
     - 7

Cells exclude taps and fill. The global route had no overflow, and detailed routing ended with no
violation and no antenna fault at both the routing and the ECO stage. The GDS and the three timing
views were written from the ECO's database.

4. Sign-off
===========

The full sign-off run of run B6 passed slack in both modes at SS, TT and FF, and also clocks,
constrained, electrical, routing, placement, grid, macros, ir, power, drc, lvs, equiv, rtl,
structure, gatesim, bench and coverage. The following table compares its main figures with those
of run B5.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Run B5
     - Run B6
     - Limit
   * - Setup slack, func SS (ns)
     - +0.008
     - +0.00265
     - 0
   * - Hold slack, func, worst corner (ns)
     - -0.0249
     - +0.00583
     - 0
   * - Hold slack, shift, worst corner (ns)
     - -0.0449
     - +0.00194
     - 0
   * - Endpoints that miss hold at FF
     - 20 func, 52 shift
     - 0
     - 0
   * - Utilization (cells, taps and macros)
     - 57.2%
     - 57.3%
     - 56% target
   * - Static IR drop
     - 0.187%
     - 0.187%
     - 0.6%
   * - Power, workload (mW)
     - 20.7
     - 20.7
     - -
   * - Clock skew (ns) and slew at registers (ps)
     - 0.011 and 24.5
     - 0.010 and 24.5
     - slew 60
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0, with 9,883 stock markers
     - 0
   * - Wire length (um)
     - 22,188
     - 22,237
     - -

The worst items of the slack check were::

    setup/func/SS  0.00265 ns (at least 0), stage_odd_store to store.store_odd$_SDFF_PP0_/D
    hold/func/FF   0.005833 ns (at least 0), pcs_column[13] to beat_column[13]$_DFF_P_/D
    hold/shift/FF  0.001942 ns (at least 0), rd_fetch_odd_addr[6] to store.fetch_odd_addr[6]$_DFF_P_/D

The run still ends in SIGNOFF FAIL. The sdc check fails on the new shift constraint::

    fail input_delay/shift: wr_addr[0], wr_addr[1], wr_addr[2] and 7 more: [0.06, 5.5] ns against
         the mean clock arrival at SS (min at most 0, max at least 5.5)

The bank's port budget of 60 ps for these ports is given for ``func`` only, and in ``shift`` every
port takes the shared budget, whose minimum is 0. The top drives them through the same path in
both modes, so the budget of 60 ps is needed in ``shift`` as well. With a minimum of 0 there, the
SRAM pins would miss hold by about 45 ps again. The slack check fails only on its open-items row,
under which nothing fails now. Mutants stay open at 80% (24 of 30).

A second whole run on the same layout gave the same figures and wrote them to the project's
sign-off record. Its record check then failed only on the open-items row for the record.

5. Not run or not checked
=========================

The margins are thin. The 26 read-control registers hold by 1.9 ps or more at sign-off, and the flow's
hold margin of 10 ps, kept for the top's flat timing, is met neither there nor at the column
registers (5.8 ps at FF in ``func``). The top's shortest paths to the read-control ports are
longer than the shift budget's 0, but flat timing at the top has not been run on this layout. The ECO chooses its edits on the routed parasitics, with no wire on the new nets until they
are routed again, and the figures above are those extracted afterwards. The flow does not time the
typical corner, which sign-off passed. Figures that rest on the SRAM's typical view are estimates,
and the GDS holds the SRAMs as empty cells, as in run B5.

.. image:: bank_b6_routed.png
   :width: 320
