==========================
Top clock tree and routing
==========================

The top now runs from placement to GDS in five more stages: scan stitching, the clock tree with its
repair, routing with fill, an ECO stage on the extracted layout, and the GDS merge. Run T17 took
5 min 20 s from synthesis to the picture on eight threads. Routing and the ECO took 2 min 10 s of it,
the GDS merge 68 s.

The top's own flops are stitched by location into eight ``core_clk`` chains of 669 or 670 flops and
one ``ring_clk`` chain of 71, after the package moved to 25 scan ports. Runs T7 to T12 had seven
core chains of 753 to 757 flops, above the limit of about 700, and left out 81 flops that repair had
sized to SDFHx4. Scan flops are now found by their SI pin. A synchronizer's first stage is always
followed by its own second stage, so no chain ends on it.

``core_clk`` runs from the pin at the south edge's centre to a trunk buffer in the middle of the spine,
two half-trunk buffers and four taps, one between the two clock pins of each bank column. The top's
registers and clock gates get one tree from the same pin. The side that is early, the banks or the
registers, is then delayed by whole buffers until the mean arrivals meet or cross. The banks' arrival
is the tap's arrival plus the insertion that the bank's slow view gives at that slew (181.9 ps at
28.0 ps in run T17). One buffer moves the registers by 54 ps, so in run T17 they stand 28.4 ps after
the banks' registers, against 34.1 ps before them without it.

1. Clock tree on a list of nets
===============================

Run T7 built the register tree on a list of nets, the clock gates' outputs among them. The tree builder
then built each gated branch apart from the rest, and the gated registers came 200 to 270 ps after the
others::

    [WARNING CTS-0928] By the timer the registers of core_clk lie 270.0 ps apart, over all ways and
    edges, derates included.

The bank pins now leave the clock net while the builder runs on the whole clock, and the trunk is added
afterwards. At the slow corner the top's registers now lie within 41 ps of each other, and the registers
on port paths within 15.1 ps of the mean (run T17).

2. Bank pins off the routing tracks
===================================

Run T8's router found no access to any bank pin::

    [ERROR DRT-0073] No access point for u_bank0/lcrc_term[0] (rxdll_bank). 2704 pins have none

The banks sat on the placement grid, off the M4 and M5 tracks that their pins follow. The floorplan now
moves each bank to the nearest place inside the core where its own tracks fall on the top's, a mirrored
bank by its top edge.

3. Bank abstract past its outline
=================================

Run T9 routed with 4,770 violations, 1,161 of them shorts on M5 between top nets and the banks, one at
every spine-side pin::

    violation type: Short
        srcs: net:net16443 inst:u_bank0
        bbox = (5.5680, 65.5250) - (5.5920, 65.6160) on Layer M5

The bank's abstract blocked M1 to M5 from y = -0.023 to 60.503 um, past its outline, because the
bank's M5 straps ran 0.023 um beyond its edges. Every approach to a pin that ends at the edge crossed
that strip. A copy of the abstract cut back to the outline, used in test runs T10 and T11 only, removed
all of these shorts. The bank's views of run T15 have an outline of 57.51 x 61.02 um with the
obstruction inside it, and the top routes with no violation from then on.

4. Repair against crosstalk
===========================

In run T9 the setup slack also fell from -18.6 to -37.9 ps during repair on global routes. Every PCS net
into the east banks carried up to 18 buffers in a row, each driving 5 to 10 fF::

    1    3.6    9.3   21.5 1170.1 v load_slew21601/Y (BUFx12f_ASAP7_75t_L)
                 9.5    0.8 1170.9 v u_bank3/pcs_column[26] (rxdll_bank)

The layout tool's repair buffers nets into and over hardened blocks against crosstalk, which no limit of
the specification asks for. Taking 1,218 such buffers out of the nets into the east banks, in a session
on run T9's global routes, lifted those ends from -41.9 to +17.7 ps. Keeping the nets on M6 and M7 (run
T10) did not help and crowded M6 in the spine (123,799 violations). With those cures turned off
(``tools/``), run T11 routed with no violation, and the top's cells at global route fell from 42,775
to 31,024.
The same setting keeps the port buffers, after setup repair had taken the one on ``rd_ready`` away and
sign-off had failed it (run T14).

5. Power grid vias
==================

The full sign-off of run T14 found two rules broken by the top's grid, where the M5 straps of the spine
and of the banks meet the M8 mesh::

    fail rule/M6.W.2: 455 of 'Max. vertical width of M6 : 640nm' at (146.29, 77.63) in rxdll ...
    fail rule/V7.M7.EN.1: 33 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The stacked via's M6 pad was as tall as its array, 1.6 um under a full-width M8 strap, and the arrays
from M6 to M7 and from M7 to M8 had different row counts. The arrays now keep to seven rows (0.50 um),
the same in every layer of the stack. Sign-off's netlist checks in run T12 had also stopped on the
trunk's buffers, which bore the names of their nets (``Cannot add cell `\clock_tap_0'``). They are now
named ``clock_tap_0_buffer`` and so on.

6. Figures
==========

The following table gives the figures of each run at its last stage. Slacks are in ps, setup at SS
and hold at FF, in the functional mode, from the extracted layout for routed runs.

.. list-table::
   :header-rows: 1
   :widths: 7 37 12 12 10 12 10

   * - Run
     - Change
     - Stage
     - Setup WNS
     - Hold WNS
     - Violations
     - Top cells
   * - T7
     - first tree, on a list of nets
     - tree
     - -52.0
     - +0.7
     - -
     - not recorded
   * - T9
     - banks on their tracks
     - global route
     - -37.9
     - +11.6
     - 4,770
     - 42,775
   * - T10
     - side nets on M6 and M7 (test)
     - global route
     - -66.8
     - +10.2
     - 123,799
     - 42,980
   * - T11
     - crosstalk cures off (test)
     - route
     - +44.5
     - +11.1
     - 0
     - 31,024
   * - T14
     - bank views of 00:47
     - route
     - +25.4
     - +10.4
     - 4,288
     - 31,774
   * - T15
     - bank outline 61.02 um, port buffers kept
     - route
     - +36.3
     - +6.4
     - 0
     - not recorded
   * - T17
     - seven-row grid vias, ECO stage
     - ECO
     - +43.1
     - +10.1
     - 0
     - 31,485

Runs T10 and T11 used a copy of the bank's abstract cut back to the outline and are not sign-off
layouts. Run T7 read the placed bank's views, whose clock pin still had 263 fF. Top cells count the
spine's standard cells without taps and fill.

The following table gives run T17 stage by stage in both modes, with slacks in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Stage
     - Setup func SS
     - Setup shift SS
     - Hold func SS
     - Hold func FF
     - Hold shift FF
     - Spine use
   * - placement
     - +56.2
     - -
     - +23.5 (ideal)
     - -
     - -
     - 39.2%
   * - stitch
     - +53.1
     - -
     - +23.5 (ideal)
     - -
     - -
     - -
   * - clock tree
     - +26.8
     - +149.7
     - +24.3
     - +9.9
     - +9.9
     - 40.7%
   * - global route
     - +30.2
     - +143.9
     - +35.2
     - +11.8
     - +11.8
     - 42.4%
   * - route
     - +43.1
     - +149.4
     - +30.8
     - +8.3
     - +8.3
     - 42.4%
   * - ECO
     - +43.1
     - +149.4
     - +33.3
     - +10.1
     - +10.1
     - 42.4%

The die is 270.05 x 181.44 um. Global routing ended with no overflow, its tightest gcell at 118% of
what detailed routing can fill, and 515,270 um of wire. No total negative slack remained at any stage
after repair. The ECO stage added six hold buffers at two ends. No SLVT cell is used at the top.

7. Sign-off of run T17
======================

The full sign-off of run T17 took 29 min 47 s with eight jobs and ended in ``SIGNOFF FAIL``. Every
layout check (placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks
and electrical) failed only on a row of the open items that no longer fails::

    FAIL  drc          3 of 4 items passed, 1677 s
            fail pending/*: nothing fails under the pending row rxdll:drc: remove the row

The following table gives the sign-off figures of the layout.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Run T17
   * - Setup slack, SS (func / shift)
     - +46.8 / +166.1 ps
   * - Hold slack, FF (func / shift)
     - +10.6 / +10.6 ps
   * - Clock skew / latency at SS / slew
     - 31.8 ps / 384.5 ps / 26.5 ps
   * - Port skew
     - 10.2 ps
   * - Router violations / DRC violations
     - 0 / 0 (50,382 markers of stock rules)
   * - Wire / vias
     - 440,120 um / 386,191
   * - Placed cells / cell area
     - 31,485 / 4,953 um2

The drc deck ran on 107 of the die's 532 windows, as the sign-off tool chooses. What stayed open does
not come from the layout: ``gatesim`` fails test ``backlog`` on the synthesized and on the final
netlist alike, ``mutants`` stops because test ``lcrc_errors`` fails on the RTL as Yosys reads it,
``crossings`` leaves ``core_rst_n`` and ``ring_rst_n`` unmatched, ``power`` and ``ir`` stop on the
limit ``macro_mw.fakeram_256x64``, which names a macro that the top does not place, ``levels`` needs a
passing run of the bank, and ``record`` needs a recorded run. The static IR drop of the top was
therefore not measured.

After the RTL freeze the top was built again (run T18, 5 min 14 s). Its eight core chains hold 670
flops each. On extracted wires at the ECO stage it reads +19.3 ps of setup slack at SS, +29.5 ps of
hold slack at SS and +10.3 ps at FF, with no routing violation and 33,263 cells in the spine (43.0%).
The full sign-off above was run on run T17, before the freeze.

A sign-off of run T18 limited to slack, clocks, electrical and routing passed slack (36 of 36) and
routing (6 of 6), and failed electrical on ``rd_ready``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rd_ready

Setup repair had rebuilt the logic behind ``rd_ready`` onto the port's own net (``OR2x2_ASAP7_75t_L
remap7301 (.A(rd_ready)``), although the port buffers are kept. The ECO stage now puts a buffer back on
each input that meets anything but a lone buffer or inverter. In run T19 it did so on ``rd_ready``
alone, and the ECO stage reads +12.3 ps of setup slack at SS and +10.3 ps of hold slack at FF, with no
routing violation. The clocks check of run T18 was stopped unfinished, because run T19's files
replaced those of run T18 while it ran. Run T19 has had no sign-off run.

The picture ``runs/top_routed.png`` shows run T19.
