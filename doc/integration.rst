=================================
Narok-RXDLL integration notes
=================================

Narok-RXDLL is the receive data link layer of one x16 PCIe Gen5 port. It is delivered as a hard
macro, ``rxdll``, of 270.05 x 192.78 um in ASAP7, which holds eight instances of the hard bank
``rxdll_bank`` (57.51 x 61.02 um, two 256x64 SRAMs each) around a central spine. Revision E is a
stepping of both levels with a taller outline, 270.05 x 205.74 um, whose eight banks are
``rxdll_bank_e`` (57.51 x 65.88 um), and it is the stepping to integrate now (section 9). Its function, ports
and registers are given in the specification and the interface specification. These notes give
what the chip needs to place, route, time, test and power the macro, and the credits that its link
partner may be given. Each measured figure names the run that made it. The delivered layouts are
revision A's run T32, revisions B, C with spares and D's runs E8, C26 and D7 on it, and revision E's
run TE4, with the bank of runs B11 and B19 and bank E of runs BE2 and BE4 (one layout each, byte for
byte).

1. Hand-off views
=================

``make handoff`` builds the views of both levels under ``build/handoff/base/``, and ``make handoff
REVISION=NAME`` those of another revision under ``build/handoff/NAME/`` (section 8). ``make
handoffs`` builds those of every revision to integrate. The views of revision E name its bank
``rxdll_bank_e`` in place of ``rxdll_bank``, file names included. A view is built again when the content of its
inputs changes. The following table gives the views of each level.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - View
     - Top
     - Bank
     - Source
   * - GDS
     - ``gds/rxdll.gds``
     - ``gds/rxdll_bank.gds``
     - final layout, kit cells merged
   * - LEF
     - ``lef/rxdll.lef``
     - ``lef/rxdll_bank.lef``
     - abstract of the final database
   * - Liberty
     - ``lib/rxdll_CORNER.lib``
     - ``lib/rxdll_bank_CORNER.lib``
     - timing model, one session a corner
   * - Netlist
     - ``netlist/rxdll.v``
     - ``netlist/rxdll_bank.v``
     - final netlist of the layout
   * - SPEF
     - ``spef/rxdll_CORNER.spef``
     - ``spef/rxdll_bank_CORNER.spef``
     - extraction of the final database
   * - SDC
     - ``sdc/rxdll_MODE_CORNER.sdc``
     - ``sdc/rxdll_bank_MODE_CORNER.sdc``
     - constraints by mode (``func``, ``shift``, and ``views`` for those of the timing views) and
       corner, with each budget's reference pin written out
   * - Pin order
     - ``pins/rxdll_EDGE.pins``
     - ``pins/rxdll_bank_EDGE.pins``
     - pins of the final DEF
   * - Clock insertion
     - ``reports/rxdll_clocks_CORNER.rpt``
     - ``reports/rxdll_bank_clocks_CORNER.rpt``
     - timing of the final database
   * - Bump sites
     - ``power/rxdll_bumps.txt``
     - none
     - power grid

``SHA256SUMS`` lists every file of the folder with its SHA-256 sum, in the format that
``sha256sum -c`` reads. The top's GDS holds the bank's GDS in all eight places. The SRAMs are black
boxes in both, because the kit has no layout for them. The netlists leave out tap and fill cells,
and hold the scan chains.

The following table gives the three corners. Both levels are closed at SS with 5% on-chip
variation, and hold also at FF. The SRAM has a typical view only, which stands in at every corner,
so every figure that depends on it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Kit corner
     - Supply
     - Temperature
     - Closed for
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
     - setup and hold
   * - ``typical``
     - TT
     - 0.70 V
     - 25 C
     - none
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C
     - hold

The kit's extraction rules hold a single RC model, so the three SPEF files of a level carry the
same wires. The timing views of the top are written from ``rxdll_views_CORNER.sdc``, the functional
constraints with no driving cell on ``core_clk`` and ``ring_clk`` and no case analysis, so that the
scan ports keep their arcs. A driving cell on a clock port would be counted into every arc of the
view. The bank's views are written from ``rxdll_bank_views_CORNER.sdc``, which drops every driving
cell. The views leave out path exceptions given with ``-through`` or ``-to``, so they can be tighter
than the design's own constraints.

Every port budget counts from the mean clock arrival at the level's registers, not from the clock
port, which lies the clock tree's insertion delay earlier. The signed-off constraints find that
reference on the routed layout. The handed-off files name, for each clock, the register clock pin
whose arrival lies nearest the mean at that corner (``-reference_pin``), so they read in any timing
tool with the delivered netlist, SPEF and Liberty views, and the pin differs between corners. A
file is handed off only when the worst setup and hold slack of the port paths at every endpoint,
read with it alone, is within 0.01 ps of that with the signed-off constraints on the same views.

2. Ports and pins
=================

Pin positions are those of the pin shape's centre, in um from the macro's lower left corner. Each
pin order file lists the pins of one edge in order, with the layer and both coordinates, and says
so in its first line. The top's buses are not placed in bit order along an edge, so the order files,
not the bit numbers, give the order.

2.1 Top
-------

The top's pins lie on M6 on the west and east edges and on M7 on the north and south edges, so
that their wires pass over the banks, which route on M1 to M5. The following table gives the port
groups of each edge and the span that each takes along it.

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 24 32

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Note
   * - West
     - ``pcs_data[255:0]``
     - 256
     - y 33.42 to 66.06
     - level with the south banks (``u_bank0`` to ``u_bank3``)
   * - West
     - ``pcs_valid``, ``pcs_start``, ``pcs_end``, ``pcs_nullify``, ``pcs_abort``
     - 65
     - y 72.34 to 117.78
     - level with the spine
   * - West
     - ``pcs_data[511:256]``
     - 256
     - y 126.61 to 159.25
     - level with the north banks (``u_bank4`` to ``u_bank7``)
   * - East
     - ``rd_data[255:0]``
     - 256
     - y 33.42 to 66.06
     - level with the south banks
   * - East
     - ``rd_valid``, ``rd_ready``, ``rd_start``, ``rd_end``
     - 34
     - y 92.82 to 100.50
     - level with the spine
   * - East
     - ``rd_data[511:256]``
     - 256
     - y 126.61 to 159.25
     - level with the north banks
   * - North
     - ``tx_acknak_valid``, ``tx_acknak_nak``, ``tx_acknak_seq``
     - 14
     - x 90.13 to 91.79
     -
   * - North
     - ``tx_credit_valid``, ``tx_credit_headers``, ``tx_credit_data``
     - 19
     - x 114.83 to 179.98
     -
   * - South
     - ``ring_clk``, ``ring_rst_n``, ``ring_node_id``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data``
     - 72
     - x 90.13 to 99.34
     -
   * - South
     - ``core_rst_n``
     - 1
     - x 96.78
     -
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 58
     - x 99.47 to 179.98
     -
   * - South
     - ``core_clk``
     - 1
     - x 135.06
     - centre of the edge, below the clock trunk

The following table gives the timing budgets of the ports in ``func``, counted from the mean clock
arrival at the top's registers, and the loads and drivers that the constraints assume.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Budget outside the macro
     - Constraint
   * - ``pcs_`` inputs
     - 355 ps
     - driven by a BUFx2
   * - ``rd_ready`` and every ``rd_`` output
     - 445 ps
     - input driven by a BUFx2, outputs load 20 fF
   * - ``tx_`` outputs
     - 400 ps
     - load 10 fF
   * - Ring ports, on ``ring_clk``
     - 4 ns
     - inputs driven by a BUFx2, outputs load 10 fF
   * - Scan ports, on the clock of their chain
     - 40% of the period
     - inputs driven by a BUFx2, outputs load 10 fF
   * - ``core_rst_n``, ``ring_rst_n``
     - at their clock's edge, within 888 ps
     - driven by a BUFx2

2.2 Bank
--------

The bank's pins lie on M4 on the west and east edges and on M5 on the north edge. In the top, the
south banks stand as drawn and the north banks are mirrored about the x axis, so that the north
edge of every bank faces the spine. The following table gives the port groups of each edge.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 20 20

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Note
   * - West
     - ``pcs_column[63:0]``
     - 64
     - y 47.00 to 53.05
     - in bit order, bit 0 lowest
   * - West
     - ``pcs_valid``, ``pcs_start``, ``pcs_end``, ``lead_start``, ``lead_end``
     - 65
     - y 53.15 to 60.44
     -
   * - East
     - ``rd_column[63:0]``
     - 64
     - y 47.00 to 53.05
     - in bit order, bit 0 lowest
   * - North
     - ``core_clk``, ``core_rst_n``, ``lcrc_term``, SRAM write and fetch controls, staging and
       select controls, ``scan_en``, ``scan_out``
     - 141
     - x 13.02 to 36.16
     - ``core_clk`` at x 28.62
   * - North
     - ``scan_in[3:2]`` and ``scan_in[1:0]``
     - 4
     - x 0.54 to 0.64 and 56.60 to 56.70
     - at the corners
   * - South
     - none
     - 0
     -
     -

The following table gives the cycle at which each control input of both banks acts and the cycle
in which each output holds its result. Cycle t starts at edge t, so an input asked in cycle t is
sampled at edge t+1.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - ``rxdll_bank``
     - ``rxdll_bank_e``
   * - ``wr_en_even``, ``wr_en_odd``, ``wr_addr``
     - Asked in cycle t, write at edge t+1 the column that was on ``pcs_column`` in cycle t-4
     - as ``rxdll_bank``
   * - ``wr_capture``
     - none
     - Asked with a write in cycle t, stores the written column into slot {``wr_addr[1:0]``,
       parity} at edge t+1, over a fetched line that lands in that slot at the same edge
   * - ``rd_follow``
     - Asked with a write in cycle t, reads that line back at edge t+2 unless its SRAM is written
       at that edge
     - none
   * - ``rd_fetch_even``, ``rd_fetch_odd`` and their addresses
     - Asked in cycle f, read at edge f+2 unless that SRAM is written or read back at that edge,
       and the line is on the SRAM output in cycle f+2
     - as ``rxdll_bank``, with no read back
   * - ``stage_even_store``, ``stage_odd_store`` and their slots
     - Asked in cycle t, store the SRAM output of cycle t+1 into the slot at edge t+2, and leave
       the slot as it was when that SRAM made no read at edge t+1
     - as ``rxdll_bank``, with 3-bit slots
   * - ``rd_select``
     - Asked in cycle t, drives ``rd_column`` in cycle t+1: codes 0 to 3 a slot, 4 and 5 the even
       and odd SRAM output, 6 and 7 zero
     - Asked in cycle t, drives ``rd_column`` in cycle t+1: codes 0 to 7 a slot, 8 to 15 the SRAM
       output picked by bit 0
   * - ``lcrc_term``
     - In cycle t+2, the terms of the beat on the bank's ``pcs_`` inputs in cycle t, checker c in
       bits 32c+31 to 32c, with the token DW already replaced as the specification, section 2.1,
       gives it
     - as ``rxdll_bank``

3. Clocks
=========

The following table gives the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``core_clk``
     - 888.88 ps
     - 10 ns
     - enters at the south edge's centre
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``core_clk``; its period must exceed four ``core_clk`` periods

The top's tree runs a trunk along the spine from ``core_clk`` and taps each bank's clock pin. The
top's own registers are balanced to the banks' registers, whose insertion the bank's timing view
gives. Crossings between the clocks are bounded inside the macro to one ``core_clk`` period, so the
chip needs no timing relation between them beyond the ratio of their periods.

The following tables give the insertion delay of each clock, from the port to the clock pins of the
registers, as minimum, mean and maximum of the late rising edge over the clock pins. They are the
clock reports of the hand-off views (``reports/LEVEL_clocks_CORNER.rpt`` of ``make handoff``),
measured with the layout tool's timing on the delivered databases and their extracted wires, with
the functional constraints, which drive each input port with a BUFx2: revision A's layout of run
T32 with the bank of run B19, and revision E's layout of run TE4 with bank E of run BE4. The row of
the bank's registers from the top's port adds the bank's own mean insertion to the mean arrival at
its pin. The bank's own figure was measured with a BUFx2 at its clock pin, not the top's tap
buffer, so that row is an estimate.

Revisions A to D (run T32, bank run B19):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock pins
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``, 7,343 top registers
     - 388.9, 401.8, 419.2
     - 267.4, 274.6, 285.1
     - 198.1, 203.0, 209.8
   * - ``core_clk``, 8 bank clock pins
     - 213.1, 213.5, 214.1
     - 145.5, 145.9, 146.4
     - 107.5, 107.8, 108.2
   * - ``core_clk`` inside a bank, 713 registers
     - 186.2, 191.4, 197.2
     - 132.5, 135.2, 140.6
     - 99.5, 103.7, 108.8
   * - ``core_clk`` inside a bank, 2 SRAMs
     - 201.0
     - 142.6
     - 109.8
   * - ``core_clk``, bank registers from the top's port (mean)
     - 404.9
     - 281.1
     - 211.5
   * - ``ring_clk``, 71 top registers
     - 150.6, 151.9, 152.8
     - 101.0, 102.6, 103.5
     - 72.6, 74.4, 75.3

Revisions B, C with spares and D keep revision A's clock trunk and tree. Their views' reports, built
in the release 1.4 run on the layouts of runs E8, C26 and D7, give the following differences from the
table above. Revision B: 7,361 top registers, every figure within 0.1 ps. Revisions C with spares
and D, which read alike: 7,407 top registers, within 1.5 ps at every figure; the 8 bank clock pins
at a mean of 220.8, 151.1 and 111.5 ps at SS, TT and FF, 7.3, 5.2 and 3.7 ps later than revision
A's, within 2.2 ps of one another; ``ring_clk`` within 0.1 ps.

Revision E (run TE4, bank E run BE4):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock pins
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``, 7,415 top registers
     - 389.5, 413.6, 472.6
     - 266.2, 284.8, 324.6
     - 197.8, 213.1, 242.3
   * - ``core_clk``, 8 bank clock pins
     - 220.2, 225.5, 231.7
     - 149.6, 154.6, 160.3
     - 110.3, 115.1, 120.4
   * - ``core_clk`` inside bank E, 963 registers
     - 173.3, 204.3, 237.2
     - 122.2, 145.1, 167.8
     - 93.6, 111.9, 128.7
   * - ``core_clk`` inside bank E, 2 SRAMs
     - 254.9, 256.3, 257.7
     - 179.1, 180.6, 182.0
     - 136.6, 138.1, 139.6
   * - ``core_clk``, bank E registers from the top's port (mean)
     - 429.8
     - 299.7
     - 227.0
   * - ``ring_clk``, 71 top registers
     - 164.3, 165.8, 166.9
     - 112.1, 112.9, 114.1
     - 82.3, 83.2, 84.5

The top's Liberty views give the insertion of each clock as a table over the input slew at the port
(``max_clock_tree_path``). The chip's clock tree should balance against those tables, not against
the figures above, which include the BUFx2.

4. Resets
=========

The following table gives the resets. Each is synchronized inside the macro, so after power-up it
may be asserted and released at any time.

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Reset
     - Active
     - Minimum width
     - Latency
   * - ``core_rst_n``
     - low
     - low across at least one rising edge of ``core_clk``; a shorter pulse can be missed
     - low in cycle a: core domain in reset from edge a+4; high from cycle c: the beat in cycle c+3
       is the first one accepted
   * - ``ring_rst_n``
     - low
     - low for at least one ``ring_clk`` cycle
     - as ``core_rst_n``, in ``ring_clk`` cycles

Each reset goes through a two-flop synchronizer and one pipeline flop of its own domain. Either
reset alone leaves the other domain running. In ``test_mode`` the synchronizers are bypassed, and a
reset reaches the flops one cycle after the pin.

At power-up both resets must be asserted while ``core_clk`` runs, for at least the core reset's
minimum width. They may be released in either order, and ``ring_clk`` may start after the core
domain has left reset. From the cycle in which the core domain sees ``ring_rst_n`` low until it sees
the ring domain's own reset, which needs ``ring_clk`` edges, the core half of the register
handshake is held as in a ring reset. The register ring is therefore served only once ``ring_clk``
has run with ``ring_rst_n`` low for at least one ``ring_clk`` cycle and ``ring_rst_n`` has been
released. Until then the core half performs no register access, and the data path runs normally.

5. Scan and test
================

Every flop is a scan flop, and every clock gate opens while ``scan_en`` is high. The chains are
shifted in the ``shift`` mode, with both clocks at 10 ns and ``scan_en`` and ``test_mode`` at 1. The
following table gives the chains of each level.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Level
     - Chains
     - Flops
     - Path
   * - Bank
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - 178, 178, 178, 179
     - within the bank
   * - Top
     - 0 to 15
     - 356 (chain 4i+3: 358)
     - chain 4i+j: chain j of bank 2i, then of bank 2i+1
   * - Top
     - 16 to 26
     - 666 or 667
     - top's own ``core_clk`` flops
   * - Top
     - 27
     - 71
     - ``ring_clk`` flops

``test_mode`` bypasses the reset synchronizers. Each ``scan_out`` bit is the last flop's output
ANDed with ``scan_en``, so it is 0 in functional mode. The kit's scan flop has only an inverting
output, and each scan input takes the previous flop's inverted output, so every link of a chain
inverts. The chain description for test generation must give that inversion. No chain ends on a
synchronizer's first stage. Chain 17 holds the credit logic's 40 flops at positions 512 to 551.

6. Power
========

The following table gives the supply pins of each level and the share of the static IR drop limit
of 3% per rail that each level may take.

.. list-table::
   :header-rows: 1
   :widths: 12 38 15 35

   * - Level
     - Supply pins
     - IR share
     - Measured
   * - Bank
     - ``VDD``, ``VSS``: M5 straps at a 2.592 um pitch
     - 0.6%
     - 0.184% VDD, 0.190% VSS (run B11)
   * - Top
     - ``VDD``, ``VSS``: M8 and M9 mesh, a pair of 1.9 um straps in every 6 um (M8 every 6.07 um)
     - 2.4%
     - 1.95% VDD, 2.05% VSS (run T32)

The drops of the two levels add, because the top's M8 mesh feeds each bank's M5 straps where they
cross. The top's share assumes bumps on a 40 um grid, VDD and VSS alternating, each counted as a
24 um pad footprint on the M9 straps under it. ``power/rxdll_bumps.txt`` lists the feed points. A
chip that feeds the mesh otherwise must check the top's drop again. The bank draws 20.6 mW on the
bench's sustained workload (run B11), with each SRAM counted as 6 mW, an estimate. The top draws
184.0 mW in all on the same workload, banks included (run T32), and revision B 184.1 mW (run E8).

7. Credits
==========

The macro returns the link partner's flow-control credits on ``tx_credit_valid``,
``tx_credit_headers`` and ``tx_credit_data``. A return fires when 4 lines or 4 headers have been
freed since the last one, and the transmit side must take every return. Data credits are counted in
units of 16 bytes of payload, and one header credit is freed for each TLP.

The transmit side advertises H header credits and D data credits. They must keep H at most 128 and
2.375H + D/4 at most 444 lines, which keeps the buffer from ever holding a beat (specification,
section 8). The credit loop is the time from a TLP's last beat on the ``pcs_`` ports until the link
partner can spend the credits that it freed. Its part inside the macro is the TLP's presentation to
the reader and the return, which fires in the third cycle after the retire that completes the 4
lines or headers.

At the link's 504 Gb/s a 64-byte TLP (18 framed DWs, 4 data credits) arrives every 1.143 ns and a
4 KB TLP (1,031 framed DWs, 256 data credits) every 65.46 ns. A loop of L ns is sustained for
64-byte TLPs with H of at least L/1.143 and for 4 KB TLPs with D of at least 256L/65.46, that is
3.911L, which also covers the 3.5L that 64-byte TLPs need. The following table gives the credits
that each loop needs for both and the lines that they take.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Loop (ns)
     - Headers H
     - Data credits D
     - 2.375H + D/4
     - Both sustained
   * - 50
     - 44
     - 196
     - 153.5
     - yes
   * - 73
     - 64
     - 286
     - 223.5
     - yes
   * - 100
     - 88
     - 392
     - 307.0
     - yes
   * - 110
     - 97
     - 431
     - 338.1
     - yes
   * - 120
     - 105
     - 470
     - 366.9
     - yes
   * - 130
     - 114
     - 509
     - 398.0
     - yes
   * - 140
     - 123
     - 548
     - 429.1
     - yes
   * - 143
     - 126
     - 560
     - 439.3
     - yes
   * - 145
     - 127
     - 568
     - 443.6
     - yes
   * - 146
     - 128
     - 571
     - 446.8
     - no, over 444
   * - 200
     - 175
     - 783
     - 611.4
     - no, H over 128

Lines left over by a row may go to more data credits. The longest loop that sustains both is 145
ns, with H = 127 and D = 568. The specification's known limit of about 143 ns is its row H = 128,
D = 560. Over a longer loop one kind gives way. With H = 128, 64-byte TLPs run at 146 ns / L of the
link rate (73% at 200 ns). With H = 7 and D = 1,709, 4 KB TLPs are sustained up to 437 ns.

8. Revisions
============

Revisions A to D share one outline and one bank, and revision E, a stepping of both levels, is
given in section 9. The macro ships in four revisions of that first stepping. Revision A is the base design. Revision B is revision A with the
credit return ECO (specification, section 8.2), built as a functional ECO on revision A's routed
top. Revision C is revision B with a second functional ECO, built on revision B's routed top: lines
with nothing to present cost the reader no cycle (specification, section 7.2), the credit counts are
sized from their largest values (section 8.3), and only a held beat that holds a DW of a TLP sets
OVERFLOW (section 6.3). Revision D is revision C with a credit return that fires only while a header waits, so that no
UpdateFC is empty (section 8.5), made as a metal-only ECO.

Revision C goes to the chip in its layout with spares, ``rev_c_spares`` (run record "Revision C
with spares", and run C26 of the run record "Mends of release 1.4" for its present layout):
revision C's routed top with 398 spare cells and 60 tie cells in free sites, in
clusters over the spine, with no cell of revision C moved or resized. Its function is revision C's.
Release 1.1's views of revision C carry no spares, so they are superseded for tape-out, and a chip
is built from the views of ``rev_c_spares`` (``make handoff REVISION=c_spares``). Revision D
changes that layout in metal alone: its 13 gates are spare cells of the credit cluster, and every
cell, the fill, the pins and the clock tree stay (run record "Revision D, metal-only ECO"). Its
present layout (run D7) changes M1 to M5 and V1 to V4 alone, so a chip built from ``rev_c_spares``
takes revision D by new masks of those layers. One net that it rewires, ``credit_eco_net_10``,
loses all its loads, and keeps the wiring from its driver up to and along its M6 wire in the layout
with spares as a dead-end stub, since M6 is held (run record "Revision D on its held masks"). The
bank carries no spares, because
its one layout serves every revision, so a change in the bank needs a new layout of every layer.

The bank, the outline, the pins, the pin order and the clock trunk are the same in all four. ID
reads 0x5244 in all four. CONTROL reads 0x0010 after the core reset in revision A and 0x0110 in
revisions B, C and D, and only revisions B, C and D read back a write to bits 11:8 (interface
specification, section 2.3). Revisions B, C and D read the same at every register, so a hand-off
names its revision in its views.

``make signoff`` builds every revision from a clean checkout and signs off the bank and revisions
A, B, C with spares and D. Revision C's layout without spares is built as the stage that the spares
start from. The sign-offs of revisions C and D compare the layout with a second synthesis of their
RTL, which builds the unchanged data-credit sum of the credit decode as revision B's synthesis did,
since the layouts keep revision B's cells for it (run record "Revision C, equivalence"). The views
are built with::

    make handoff REVISION=base
    make handoff REVISION=eco
    make handoff REVISION=c_spares
    make handoff REVISION=d

The following table gives what differs.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Item
     - Revision A
     - Revision B
     - Revision C
     - Revision D
   * - Credit return
     - at 4 lines or 4 headers freed
     - at 4T lines or 4T headers freed, T in CONTROL[11:8] (reset 1), or when the 6-bit idle timer
       expires
     - as revision B
     - as revision B, and only while a header waits; the line count stops at 4T
   * - Largest return
     - 7 headers
     - 65 headers due, but a return due with 64 or 65 carries 0 or 1 (see below)
     - 65 headers, carried in full
     - as revision C
   * - Longest wait of a freed credit
     - unbounded while fewer than 4 lines and 4 headers are freed
     - 67 cycles after the retire that frees it
     - as revision B
     - as revision B
   * - Returns with no header, 60 writes of 4 KB at T = 1
     - not run
     - not run
     - 720: 12 a write
     - none: one return a write
   * - Returns per 1,000 cycles, sustained 64-byte workload
     - 249.6
     - 199.6 at T = 1, 110.4 at T = 2
     - as revision B (``make rev-c-figures``)
     - as revision B (``make rev-d-figures``)
   * - Returns per 1,000 cycles, 4 KB writes at T = 1
     - not run
     - not run
     - 190.5
     - 14.4 (``make rev-d-return-figures``)
   * - First line at the ``rd_`` ports, worst in the sign-off runs (limit 7 cycles)
     - 7
     - 7
     - 7
     - 7
   * - Misses of the 7-cycle bound in committed cases (``signoff/pending``)
     - 4 cases, up to 9 cycles (``line_pairs_stalled`` not run)
     - 4 cases, up to 9 cycles, and 12 cycles in revision C's case ``line_pairs_stalled``
     - 3 cases, 8 cycles (``latency_fetch_pace``, ``token_lines_3_stalled``) and 15 cycles
       (``line_pairs_stalled``)
     - as revision C
   * - Layout
     - run T32
     - run E8: 126 gates and 18 flops added, 58 cells removed, no other cell moved
     - run C26, ``rev_c_spares``: revision C's ECO on revision B and 398 spares and 60 ties in free
       sites (2,277 cells added, 499 removed, 506 moved against revision B)
     - run D7: 13 spares connected and 29 nets changed on M1 to M5, no cell changed
   * - Build
     - ``make final-top``
     - ``make eco-gds`` (the patches of ``eco/`` on a copy of the sources, then the ECO stage on
       revision A's routed top)
     - ``make rev-c-spares-gds`` (the patches of ``eco/`` and ``eco/c/``, the ECO stage on
       revision B's routed top, then the spare stage)
     - ``make rev-d-gds`` (the patches of ``eco/d/`` as well, then the metal-only stage on the
       layout with spares)

Revision B has a credit fault. Its return adds the waiting headers and the headers freed in the
cycle of the return in a 6-bit sum. At CONTROL[11:8] of 15 (a return at 60 headers), memory reads of
5 or 6 framed DWs free up to three headers a line, so a return can fall due with 64 or 65 headers,
and it then carries 0 or 1. Those header credits are never returned, and the link partner's credits
run down until it stops. A return falls due with at most 4T + 5 headers (61 at T = 14), so revision B
is safe with CONTROL[11:8] at 14 or below. Revision C sums in 7
bits and carries every return in full.

To use revision B, C or D the transmit side must take returns that carry up to 65 headers with their
data credits, program CONTROL[11:8] for the UpdateFC rate that it wants, and keep the credits that it
advertises within section 7 at the chosen threshold, since up to 4T lines and 4T headers may wait in
the block.

The ``presentation`` run of every revision ends with 2,000 back-to-back 32-byte TLPs (10 framed DWs,
2 data credits each) on a credit loop of 32 cycles (28.4 ns), and each revision carries them at
1.000 beats a cycle. At the link's 504 Gb/s such a TLP arrives every 0.635 ns, so 128 header credits
carry 32-byte TLPs at the link rate over a credit loop of up to 128 x 0.635 = 81.3 ns, with at least
256 data credits (2.375 x 128 + 256 / 4 = 368 lines, within the 444 of section 7). The threshold of
revisions B, C and D holds up to 4T headers back, 2.5 ns of that loop at T = 1.

9. Revision E
=============

Revision E is a stepping of both levels that carries revision D's function and lifts the commit
latency misses of revisions C and D. Each bank's staging window holds eight lines in place of four,
and a line written within eight lines of the release pointer is stored into its slot at its own
write edge (specification, section 7.4). It is the stepping to integrate now: its views are built
with ``make handoff REVISION=e`` under ``build/handoff/e/``, and every layer of both levels is new.
Revisions A to D stay as released, for chips that are already built from them.

The bank of revision E is a macro of its own, ``rxdll_bank_e``, so that both banks' views can stand
side by side. Its outline is 57.51 x 65.88 um (3,788.8 um2), 4.86 um taller than the bank's, with
the SRAMs, the pin edges and the pin layers as in the bank. The top's outline grows in height with
it to 270.05 x 205.74 um (55,561 um2), with the same channels, pin edges, clock trunk and power
grid design. Its spine holds 228 rows at 47% of the synthesized cells' area grown for repair, in
place of the first stepping's 45%, so that the die stays under its limit of 56,000 um2. The following table gives the bank's ports that differ from ``rxdll_bank``'s. Every
other port is the same.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Port
     - Change
     - Function
   * - ``wr_capture``
     - new input
     - Asked with a write, stores the written line into its staging slot at the write edge
       (section 2.2). It is a late input on the budget of the SRAM write controls and is placed
       with them on the north edge.
   * - ``rd_follow``
     - removed
     - Revision E has no read back of the line just written.
   * - ``stage_even_slot``, ``stage_odd_slot``
     - 3 bits, were 2
     - Slot of a fetched line
   * - ``rd_select``
     - 4 bits, were 3
     - Bit 3 picks an SRAM output by bit 0, else bits 2 to 0 pick a slot

Revision E passes the three committed cases that revisions C and D miss: ``line_pairs_stalled``
at 6 cycles, and ``latency_fetch_pace`` and ``token_lines_3_stalled`` at 7 (run V16). It keeps
the bound after stalls of ``rd_ready`` of up to 13 cycles in one SRAM phase and 14 in the other in
the line-pair stream, and beyond them it meets the limit of revisions C and D, first lines 12
cycles after their last beat. The two first failing stalls are listed in ``signoff/pending``, and
only other memories would lift them (specification, section 7.4). The other limits of section 15 of
the specification stand as in revision D, and so do the credits of section 7 and the registers:
CONTROL reads 0x0110 after the core reset and ID 0x5244.

Both levels are signed off (runs BE2 and TE4). The following table gives their figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rxdll_bank_e``
     - ``rxdll`` of revision E
   * - Setup slack, func, SS / TT / FF
     - +2.8 / +21.2 / +49.1 ps
     - +44.3 / +168.6 / +220.0 ps
   * - Setup slack, shift, SS
     - over 4 ns
     - +244.7 ps
   * - Hold slack, SS / TT / FF
     - +4.5 / +15.7 / +10.1 ps
     - +14.0 / +13.4 / +8.9 ps
   * - Static IR drop, VDD / VSS
     - 0.184% / 0.190% (limit 0.6%)
     - 1.923% / 1.989% (limit 2.4%)
   * - Power on the sign-off workload
     - 20.99 mW
     - 187.3 mW, banks included
   * - Spare cells
     - 44 and 6 ties, at the store's controls
     - 398 and 60 ties in 14 clusters, as in revision C

The bank's own setup margin is small, and its worst paths run from ``wr_addr``, ``wr_en_odd`` and
``wr_capture`` to the slots' clock gates and the SRAM pins. The bank clocks its slot registers
about 45 ps after its other registers to pay for the capture decode, and the top's registers lead
the banks' latest registers by about 70 ps in place of being balanced to them. Timed flat across
both levels with their extracted wires, revision E has +44.29 ps of setup and +8.91 ps of hold in
``func`` (run TE4). The top's clock insertion therefore differs from the first stepping's (section
3).
