========================
Top power and IR drop
========================

The top's power and static IR drop did not run before run T24, because its power entry named the
banks' SRAMs, which its layout does not hold. With that entry gone, the bank declared as the
hardened block that it is (GDS and its own passing run), and the bump sites of the power grid stage
given to the sign-off as feed points, the top's power passed at once and its drop failed. Three
grids were then judged in the sign-off's own drop analysis on the power grid stage's database with
the banks' power alone (183.7 mW of which 165.1 mW is in the banks), which gave the run's figure
within 0.05%. The third went into the layout as run T25. Run T24 also carries the setup repair of
the routed top with SLVT cells.

1. Setup margin on the credit decode
====================================

The worst path of run T23 ran from a TLP length register through the credit decode's adder tree to
``u_reader.u_credit_decode.freed_data[10]``, 20 cells of LVT, at +12.6 ps in the flow's own
extraction. That adder tree is where the credit return ECO lands. Setup repair on the routed top
may now take SLVT cells, to a margin of 40 ps. It swapped 63 cells (0.2% of the top's), and the
sign-off's setup slack went from +23.2 to +33.4 ps (T24) and +44.8 ps (T25). Hold stayed at
+9.9 ps.

2. Drop
=======

The first analysis (T24) gave::

    OPEN  ir           0 of 2 items passed, 1317 s
            fail drop/VDD: 4.9329 % (at most 2.4), 34.5 mV at u_bank4 (33.785, 137.843)
            fail drop/VSS: 3.1567 % (at most 2.4), 22.1 mV at u_bank7 (236.216, 137.708)

The mesh near each bank lay within 1% of the supply, and the rest fell at the banks. The analysis
takes each bank's current in at the midpoint of each of its M5 supply straps, 0.12 um wide, and
the current then runs along the strap to the nearest M8 strap of its net, up to 5 um away. Dividing
the resistance of M5 by ten brought the drop to 2.25%, and that of M8 and M9 to 2.50%. Both parts
had to shrink.

The following table gives the grids that were tried, each on the power grid stage of the same
floorplan, VDD with the banks' power alone.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Grid
     - VDD
     - VSS
     - Outcome
   * - T24: 1.6 um pairs every 10 um on M8 and M9, 16 um pads
     - 4.88%
     -
     - the run's own 4.93% with the cells' power
   * - 1.6 um every 4 um
     - 1.91%
     -
     - breaks the 1 um spacing beside long edges (M8.S.8, M9.S.8)
   * - 1.92 um pairs every 6 um, the densest legal mesh
     - 2.92%
     -
     - too high
   * - 1.6 um pairs every 10.12 um, straddling the bank straps' midpoints
     - 4.14%
     - 3.69%
     - the M5 part gone, the mesh too thin
   * - 1.9 um pairs every 6.07 um straddling the midpoints, 16 um pads
     - 2.75%
     - 2.39%
     - too high
   * - the same with 20 um pads
     - 2.51%
     - 2.29%
     - too high
   * - the same with 24 um pads (T25)
     - 1.95%
     - 2.06%
     - taken

M8 and M9 carry power alone, so the mesh costs no signal tracks. Each layer now holds a VDD and a
VSS strap of 1.9 um, 1.1 um apart, in every 6 um. The power grid stage finds the banks' strap
midpoints by query and spaces the M8 pairs so that a pair straddles the midpoints of both bank rows,
1.5 um from each, and it fails when a row leaves its pair. The check failed once on a copy whose M8
offset was moved by 1 um::

    Error: pdn.tcl, 160 the M8 straps nearest the bank strap midpoint 35.646 lie 2.502 and 0.498 um from it

Each bump pad is now counted as 24 um on its 40 um grid, which feeds three M9 straps of its net
instead of two. The bump sites and the feed points of the sign-off (``signoff/rxdll.sources.toml``,
369 points) are generated from the grid, and ``make signoff-top`` fails when the committed points
differ from the layout's (``make power-sources`` writes them).

3. Results
==========

The following table gives the top's sign-off figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - T23
     - T24
     - T25
   * - Setup slack, func at SS (ps)
     - +23.2
     - +33.4
     - +44.8
   * - Hold slack at FF (ps)
     - +9.97
     - +9.97
     - +9.90
   * - Power on the workload (mW)
     - not run
     - 183.6
     - 183.7
   * - IR drop, VDD and VSS (limit 2.4%)
     - not run
     - 4.93%, 3.16%
     - 1.95%, 2.05%
   * - Spine cells, SLVT
     - 37,413, 0
     - 37,414, 63
     - 37,608, 40

The T25 run ends with power and IR drop passing, the bank's own run B11 (the layout of B10, run
again) judged in ``levels``, and the die area within its goal::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       15 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
            fail setup_slack_ns: 0.044833, recorded as 0.023199 (within 0.0178)

Power and IR drop were still listed in ``signoff/pending`` during that run, and the sign-off failed
them for passing under a pending row. The rows are gone, and the record figures were renewed by a
``--record`` run on the same layout before release 1.0 (run record "Release 1.0"). The drop analysis is the sign-off's, with ideal supplies at the bump sites. A chip
whose package feeds the mesh otherwise must judge the top's drop again.

.. image:: top_routed.png
   :width: 480
   :alt: The routed top of run T25
