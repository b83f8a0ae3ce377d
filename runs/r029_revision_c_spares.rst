==========================
Revision C with spares
==========================

Revision C is the revision that goes to the chip, and a taped-out block is changed in metal alone.
The layout ``rev_c_spares`` is revision C's routed top (run C8) with spare cells added by a stage of
its own, ``flow/top/spares.tcl`` (``make rev-c-spares-layout``). Every earlier stage stays byte for
byte. The function is revision C's, so the layout is a second, separately named layout of revision
C, and release 1.1's views of revision C are superseded for tape-out.

1. Stage
========

The stage reads revision C's routed database, removes the fill and locks every placed cell. It
places the spares at the centre of each cluster and legalizes them into free sites with every other
cell locked, ties their inputs to tie-low cells of the cluster, routes only the new nets, and puts
the fill back. It then compares the master, place and orientation of every cell of revision C with
the start and fails if one changed. It writes the inventory ``build/rev_c_spares/top/spares.tsv``,
one line a spare or tie with its master, instance, place and cluster.

The mix comes from the top's own control netlist, RVT as 27,386 of its 39,201 cells are. The kit has
no 2:1 multiplexer cell and the top builds its muxes from AND-OR cells, so the spare multiplexer is
an AO22x1 with a spare inverter for its select. Revision D's change, mapped onto spare masters
against revision C's layout netlist (``make rev-d-need``), takes 4 NAND2, 4 NOR2, 4 inverters and 1
OAI21, so the credit cluster holds at least twice that of each type. The following table gives the
clusters.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Clusters
     - Each
     - Spares of each cluster
   * - credit
     - 43 and 6 ties
     - 8 NAND2x1, 8 NOR2x1, 8 INVx1, 4 AOI21x1, 4 OAI21x1, 2 AOI22x1, 2 OAI22x1, 2 XOR2x1, 2 AO22x1,
       2 BUFx2, 1 SDFHx1
   * - read_control, commit_queue, verdict, acknak, registers
     - 39 and 6 ties
     - as the credit cluster with 6 NAND2x1 and 6 NOR2x1
   * - framing_west, framing_east, lcrc, queue_west, queue_east, port_west, port_middle, port_east
     - 20 and 3 ties
     - 3, 3, 4, 2, 2, 1, 1, 1, 1, 1 and 1 of the same types

That is 398 spares (1.02% of the top's cells) and 60 ties. A control cluster is centred on its
module's cells, found by instance name, and a spine cluster on a point of the spine. The credit and
ACK/NAK clusters fall inside the credit unit's fence and join its group.

The picture (``make rev-c-spares-picture``) shows the spine with the spare gates, spare flops and
ties highlighted, as the inventory lists them, in the 14 clusters. The credit and ACK/NAK clusters
lie inside the credit unit's fence, the framed area in the left quarter.

.. image:: rev_c_spares.png
   :width: 640
   :alt: Revision C's spine with the spare clusters highlighted

Each of the 14 spare flops takes its clock from the nearest ungated leaf of the tree and its scan
enable from the nearest flop whose enable branch is estimated under 280 ps at SS, has its data input
tied, and is stitched into that flop's chain ahead of it. The longest core chain holds 697 flops. A
spare flop on the credit unit's enable branch took that branch from 312 to 326 ps, over the
sign-off's 320 ps, in the first trial, so the credit cluster's flop sits 4.2 um away beside an LCRC
flop.

2. Run C23
==========

Run C23 is the stage and the full sign-off with ``--record``
(``signoff/rxdll_rev_c_spares.toml``), against revision B's routed top as revision C's sign-off is::

    spares: 398 spares and 60 ties in 14 clusters, against 39201 cells of revision C without fill, taps and banks (1.02%)
    spares: longest core chain 697 flops; 0 routing violations, 0 antenna violations
    PASS  frozen       6 of 6 items passed, 511 s
            note: clock_tree: frozen.except allows 50 changes
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rxdll_rev_c_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

The spare gates and ties change no item that the frozen check keeps, and listed as exceptions they
failed it as names that match no change, so its exceptions list revision C's changes and the 14
spare flops. The inventory names the rest. The goal on added cells is re-derived with them: 2,400
for revision C and the 398 spares and 60 ties, 2,858. Run C23 started under a bound of 2,854, for a
first mix of 394 spares. The following table gives the figures against revision C's release run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision C (C21)
     - With spares (C23)
   * - Setup WNS, SS, func and shift
     - +21.0 ps, +178.3 ps
     - +21.7 ps, +178.2 ps
   * - Hold WNS, FF
     - +10.0 ps
     - +10.0 ps
   * - Static IR drop, VDD and VSS (limit 2.4%)
     - 1.954%, 2.053%
     - 1.954%, 2.053%
   * - Power on the sign-off workload
     - 184.3 mW
     - 184.3 mW
   * - Cells added, removed, resized, moved against revision B
     - 2,191, 689, 311, 434
     - 2,649, 689, 311, 434
   * - Nets rerouted against revision B
     - 4,291
     - 4,415
   * - Coverage, lines and branches
     - 99.7%, 99.2%
     - 99.7%, 99.2%
   * - Mutants
     - 29 of 30, 20 of 20 control
     - 29 of 30, 20 of 20 control

The project's checks on the layout passed. ``make rev-c-spares-equiv`` proved the layout netlist
equal to revision C's RTL. ``make rev-c-spares-scan-shift`` shifted through all 28 chains, 91,256
bits, with no mismatch. ``make rev-c-spares-flat-timing`` with the bank of run B16 gave setup +20.72
ps and hold +10.00 ps in func. In release 1.2 (run C24 with the bank of run B17, run record "Release
1.2") the same layout passed its sign-off with ``--release``, and the flat timing gave +20.72 ps and
+10.00 ps in func and +178.19 ps and +10.41 ps in shift.

The sign-off counts 4,415 nets rerouted against revision B, 124 more than revision C's 4,291. They
are the spares' own nets and existing nets whose wires the router moved beside the new ones, which
this stage allows, since it is not metal-only and the frozen check keeps no wire of revision C.
