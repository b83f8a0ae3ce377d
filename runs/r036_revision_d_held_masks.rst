=============================
Revision D on its held masks
=============================

Revision D is a metal-only change of revision C's layout with spares, allowed M1 to M5 and their
vias, with M6 to M9 held by the sign-off's frozen check. Run D6 failed that check: revision D moves
all four loads of ``credit_eco_net_10`` to new nets, and the metal stage then routed the net anew
on M2 to M4 and dropped its wires, among them the M6 wire and the two VIA56 that the layout with
spares (run C26) takes it through. The project's mask compare failed the same way, on M1 to M6 and
V1 to V5.

1. The stage
============

The metal stage now cuts every net that loses a pin back to the pins that it keeps, in a step of
its own between the netlist edit and the routing session (``flow/top/def_prune.py``):

- The netlist edit keeps every changed net's wiring and writes the shapes of the pins that each net
  keeps after the change.
- A net whose wiring reaches a held layer is read from the edited DEF as segments, vias and
  patches. Loose ends, elements whose neighbours all join one another and that touch none of the
  kept pins, are removed until none is left. An element on a held layer is never removed, and a held
  via at a removed branch's end keeps the element that touched it on its lower metal, so that its
  pad there keeps the area that the rules ask (a first trial without that left a 1,320 nm2 pad of
  M5 under the VIA56, and the router session failed on its minimum area of 2,000 nm2).
- A net whose wiring stays below the held layers is cleared and routed anew. Holding such nets'
  cut wiring was tried first: the kept M2 wires of ``spare_tie_net_credit_1`` shut in pin A2 of
  ``spare_credit_29``, and the router stopped with DRT-0073.
- A net that the cut leaves whole to all its pins is held with the other nets in the routing
  session and spliced from the cut DEF. The others are routed on from what is left.
- The final stage counts the dead ends of held wiring on the nets kept whole apart, and fails on
  every other wiring fault, as before. Before that split it failed on the 12 dead ends that
  ``check_wiring`` lists on ``credit_eco_net_10``.

``make test-def-prune`` (in CI) runs the cut on a small DEF: a branch to a lost pin through M6 ends
at the held VIA56 with its M5 pad, a branch on M1 to M3 goes, a net below the held layers is
cleared, a pin that no wire reaches leaves its net to the router, and a path with a word that the
cut cannot read (TAPER) fails it.

2. Run D7
=========

Run D7 is the stage on the layout with spares as rebuilt in this build from the sources. The layout
with spares was not signed off again here; the sign-off of revision A's rebuilt layout in the same
build passed its record check against run T32's figures, and the release run compares every level
with its recorded figures. The stage's report (``build/rev_d/top/metal.rpt``)::

    timing: scene slow       setup WNS    34.4 ps, hold WNS   24.5 ps
    timing: scene fast       setup WNS   220.3 ps, hold WNS   10.4 ps
    checks: 0 wiring faults, 0 routing violations, 0 antenna violations
    kept: 12 dead ends of held wiring on credit_eco_net_10, each net whole to its pins

    pruned: net                      elements  removed  held_kept  loose_ends  complete
    pruned: credit_eco_net_10              35       21          3           1  yes
    pruned: rev_c_net_748                  16       16          0           0  no
    pruned: rev_c_net_q_4                  11       11          0           0  no
    pruned: rev_c_net_q_5                  11       11          0           0  no
    pruned: spare_tie_net_credit_0         50       50          0           0  no
    pruned: spare_tie_net_credit_1         62       62          0           0  no
    pruned: spare_tie_net_credit_2         59       59          0           0  no

``credit_eco_net_10`` keeps 14 of its 35 elements: the wiring from its driver, ``credit_eco_10``,
up through VIA56 and along its M6 wire, the VIA56 at the wire's far end and the M5 wire under it.
The driver's gate is left with no load in revision D, and the net ends there as a stub. The other
six nets lie below M6 and were routed anew, with the 13 new nets.

The mask compare (``make rev-d-masks``) against the layout with spares::

    def_compare: M1    29 nets changed
    def_compare: M2    29 nets changed
    def_compare: M3    28 nets changed
    def_compare: M4    21 nets changed
    def_compare: M5     2 nets changed
    def_compare: V1    29 nets changed
    def_compare: V2    28 nets changed
    def_compare: V3    21 nets changed
    def_compare: V4     2 nets changed
    def_compare: held layers M6 V6 M7 V7 M8 V8 M9 unchanged, and only the ECO's nets changed

The sign-off with ``--record`` (``signoff run signoff/rxdll_rev_d.toml --record``, sign-off
version 1.6d)::

    PASS  frozen       12 of 12 items passed
        layer/M6 ... layer/M9: 0 changes; base_layers, pins, pin_order, outline, clock_tree: 0 changes
    PASS  slack        36 of 36 items passed
        setup/func/SS   0.046213 ns   u_reader.u_credit_decode.length_q[55] to freed_data[10]
        setup/shift/SS  0.19357 ns
        hold/func/FF    0.009795 ns
    PASS  routing      6 of 6 items passed   (0 of 43015 signal nets open, 0 shorts, 0 violations)
    PASS  ir           2 of 2 items passed   (VDD 1.9541 %, VSS 2.0529 %, at most 2.4)
    PASS  coverage     lines 99.661 %, branches 99.259 %
    PASS  mutants      29 of 30 and 20 of 20 caught
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS rxdll_rev_d: 30 passed; not applicable: antenna, rebuilt, faults, record

Power on the sign-off workload is 184.53 mW. Against run D6, only the signal wire length moved
(489,823 to 489,826 um in ``runs/signoff.csv``).

.. image:: d7_rev_d_metal.png
   :width: 480
   :alt: Revision D's spares and the nets that it changes, run D7

3. Open
=======

- ``credit_eco_net_10`` carries about 2.4 um of M6 and its vias as a stub on a gate with no load.
  It adds load to that gate only, which drives nothing in revision D.
- The cut reads only the path forms that the layout tool writes (segments, vias and patches, no
  extension or taper) and fails on any other.
