===============================
Revision D, metal-only ECO
===============================

Revision D is revision C with one change of the specification: a credit return fires only while a
header waits, the line count stops at 4T, and the idle timer runs only while a header waits
(specification, section 8.5). Its RTL, model and bench are the third patch set of ``eco/``
(``eco/d/README.rst``). Its layout is a metal-only ECO on revision C's layout with spares,
``rev_c_spares`` (run record "Revision C with spares", run C23): the new logic is made of spare
cells, and no cell is added, removed, moved or resized.

1. The change, counted and planned
==================================

``flow/top/eco_rectify.py`` compares the layout netlist with a synthesis of revision D's RTL
(``make rev-d-synth``) at every register input and output port, finds the ends whose function
changed, and searches the layout nets near them for the fewest nets to rewire. Each rewired net is
fed by a cone of new gates that reuses layout nets, found with the don't-care masks of the ends that
it feeds and a one-gate resubstitution. The cones are then mapped by the synthesis tool onto the
spare gates' masters alone. Against revision C's layout netlist (``make rev-d-need``), and against
the layout with spares (``make rev-d-plan``), it gives the same change::

    eco_rectify: 39 changed ends
    eco_rectify: 179 layout nets and 286 functions near the changed ends
    eco_rectify: credit_eco_net_10 rewired at 4 loads puts 33 ends right, 3 gates, 5 ends left
    eco_rectify: rev_c_net_723 rewired at 2 loads puts 3 ends right, 1 gates, 2 ends left
    eco_rectify: rev_c_net_q_4 rewired at 2 loads puts 1 ends right, 3 gates, 1 ends left
    eco_rectify: rev_c_net_q_5 rewired at 1 loads puts 1 ends right, 3 gates, 0 ends left
    eco_rectify: 4 nets rewired, 8 gates copied, 13 spare gates after the remap: 4 inv, 4 nand2, 4 nor2, 1 oai21

The count against revision C's layout netlist, doubled, is the need that the spare stage reads
(``build/rev_d/top/spare_need.tsv``: 8 inverters, 8 NAND2, 8 NOR2 and 2 OAI21), and the credit
cluster holds at least that many of each type (8, 8, 8 and 4).

2. Run D1: the metal-only stage
===============================

Run D1 is ``make rev-d-gds rev-d-masks`` on the layout with spares of run C23. The stage is three
sessions and a splice:

- ``flow/top/eco_metal.tcl`` reads the routed database with spares and finds, by query, the free
  spares of each master. It takes for each planned gate the nearest free spare of its master to the
  cells of its nets, takes the tie off each input that it uses, connects it, and moves the 9 load
  pins of the 4 rewired nets onto the new nets.
- ``flow/top/eco_metal_route.tcl`` reads that layout's DEF in a scratch session, makes every other
  net special with its shapes as special wires (42,882 nets, 969,854 shapes), and routes the 33
  changed nets with M2 to M4 as their layers.
- ``flow/top/def_splice.py`` takes the wiring of those 33 nets into the edited DEF and keeps the
  rest as it was.
- ``flow/top/eco_metal_final.tcl`` reads the spliced DEF, checks wiring, routing and antennas, and
  writes the final views and the timing of each scene.

The 13 gates went onto the following spares, 10 of the credit cluster and 3 of the ACK/NAK
cluster, each within 3.1 um of the cells of its nets.

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 14 12

   * - Spare
     - Master
     - Place (um)
     - Gate
     - Distance (um)
   * - ``spare_credit_31``
     - OAI21x1_ASAP7_75t_R
     - 62.640, 109.215
     - rev_d_0
     - 2.13
   * - ``spare_credit_8``
     - NOR2x1_ASAP7_75t_R
     - 63.666, 109.215
     - rev_d_1
     - 2.36
   * - ``spare_credit_19``
     - INVx1_ASAP7_75t_R
     - 63.207, 106.245
     - rev_d_2
     - 1.11
   * - ``spare_credit_11``
     - NOR2x1_ASAP7_75t_R
     - 63.990, 109.215
     - rev_d_3
     - 2.78
   * - ``spare_credit_18``
     - INVx1_ASAP7_75t_R
     - 66.231, 106.245
     - rev_d_4
     - 2.89
   * - ``spare_credit_3``
     - NAND2x1_ASAP7_75t_R
     - 64.260, 105.435
     - rev_d_5
     - 2.40
   * - ``spare_acknak_14``
     - INVx1_ASAP7_75t_R
     - 61.641, 104.085
     - rev_d_6
     - 3.08
   * - ``spare_acknak_5``
     - NAND2x1_ASAP7_75t_R
     - 62.208, 104.355
     - rev_d_7
     - 2.83
   * - ``spare_credit_7``
     - NAND2x1_ASAP7_75t_R
     - 62.154, 108.945
     - rev_d_8
     - 2.41
   * - ``spare_credit_1``
     - NAND2x1_ASAP7_75t_R
     - 64.530, 108.405
     - rev_d_9
     - 2.08
   * - ``spare_credit_14``
     - NOR2x1_ASAP7_75t_R
     - 62.964, 108.675
     - rev_d_10
     - 0.38
   * - ``spare_credit_23``
     - INVx1_ASAP7_75t_R
     - 63.045, 108.945
     - rev_d_11
     - 0.35
   * - ``spare_acknak_6``
     - NOR2x1_ASAP7_75t_R
     - 61.884, 104.355
     - rev_d_12
     - 2.57

The 33 changed nets are the 13 new nets of the spares' outputs, ``credit_eco_net_10``, which lost
its 4 loads, the 7 tie nets whose spare inputs were taken off, and 12 nets that gained a spare's
input, three of which also lost loads. The stage's own checks read::

    eco_metal_route: 0 routing violations left
    eco_metal_route: 0 antenna violations
    def_splice: wiring of 33 nets taken from build/rev_d/top/metal_route.def, 42882 nets kept
    eco_metal_final: 0 wiring faults
    eco_metal_final: 0 routing violations
    eco_metal_final: 0 antenna violations

``flow/top/def_compare.py`` compares the wires and vias of every net, layer by layer, with the
layout with spares (``build/rev_d/top/masks.tsv``), and fails if a held layer or a net outside the
list changed. The masks that changed are M1 to M4 and V1 to V3. M5 to M9 and V4 to V8 did not
change, and the sign-off's frozen check holds M6 to M9 and V6 to V8::

    def_compare: M1    33 nets changed
    def_compare: M2    33 nets changed
    def_compare: M3    32 nets changed
    def_compare: M4    15 nets changed
    def_compare: V1    33 nets changed
    def_compare: V2    32 nets changed
    def_compare: V3    14 nets changed
    def_compare: 33 nets with changed wiring, 33 with changed pins, 33 allowed
    def_compare: held layers M6 V6 M7 V7 M8 V8 M9 unchanged, and only the ECO's nets changed

The router takes the layer range as a preference. A trial with M2 alone as the range routed
without violations, with 24 of the nets on M3 and M4 all the same, so the held masks rest on the
compare and not on the range. The timing of the final views per scene, from the flow, equals that
of the layout with spares: no path of the change is the worst of any scene, and no spare buffer or
second spare was needed::

    timing: scene slow       setup WNS     7.6 ps, hold WNS   28.7 ps
    timing: scene fast       setup WNS   219.9 ps, hold WNS   10.4 ps
    timing: scene shift_slow setup WNS   164.1 ps, hold WNS   28.7 ps
    timing: scene shift_fast setup WNS   532.8 ps, hold WNS   10.4 ps

The DEF of run D1 has the SHA-256 sum fbc53f900f09bd72..., the same as that of the first build of
the stage, and every build since has given it byte for byte. The picture (``make rev-d-picture``)
zooms on the credit unit and shows the spares used, the new nets, the nets that lost or gained pins
and the ties' nets, each in a highlight colour of its own.

.. image:: rev_d_eco.png
   :width: 480
   :alt: Revision D's changed nets on the layout with spares

3. Equivalence
==============

``make rev-d-equiv`` proves the layout netlist of run D1 equal to revision D's patched RTL with the
project's equivalence tool, guided by the 24 stages of revision D's sign-off synthesis (``make
rev-d-synth``, R12-4), which builds the credit decode's data-credit sum as revision B's synthesis
did. The proof's depth is that ladder of 24 stages from the RTL to the netlist, whose last rung is
paired with the layout by instance name. The synthesis adds an enable to the six registers of
``lines_waiting``, which the metal-only layout keeps as revision C's instances, so
``tools/ladder_names.py`` gives the ladder the layout's names for them before the proof::

    ladder_names: 6 registers take the layout's instance names

The proof ended with the verdict equivalent: a certificate that the tool's checker accepted, with
the registers free rather than paired one to one, the ladder's hints used, and scan_en held at 0. It
compared 2,387 points, 611 outputs, 384 register inputs and 1,392 pins of the eight banks, with no
difference, in 19.8 s of wall time (54 s of processor time on 4 threads) and 23 s for the target in
all. With the ladder's stages as the synthesis names them, it gave no answer after 1,172 s.

4. Runs D2 and D3: sign-off with ``--record``
===============================================

Run D2 is the full sign-off of ``signoff/rxdll_rev_d.toml`` with ``--record`` on the layout of run
D1, with revision D's sign-off synthesis as its netlist and revision C's layout with spares as its
frozen start. It was started in the same minute as the bank's sign-off in a build that held no
bank report yet, and its power, ir and levels checks, which read the bank's report, ended in
ERROR::

    ERROR power        0 of 1 items passed, 671 s
            error run: macro.report: there is no file build/signoff/rxdll_bank/report.json
    SIGNOFF FAIL rxdll_rev_d (not signed off): 27 passed; failed: power, ir, levels; not applicable: antenna, rebuilt, faults, record

Run D3 ran those three checks again with ``--only power,ir,levels --record``, once the bank's
report stood, and renewed the power figure in ``runs/signoff.csv``. Every other check of run D2
passed::

    PASS  frozen       12 of 12 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  drc          3 of 3 items passed, 1353 s
    PASS  mutants      2 of 2 items passed, 1354 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared

Run D3 then read::

    PASS  power        4 of 4 items passed, 371 s
    PASS  ir           2 of 2 items passed, 602 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=184.34

The frozen check kept base_layers, pins, pin order, outline and clock tree, and M6, V6, M7, V7,
M8, V8 and M9, with 0 changes each. It counted 0 cells added, removed, resized or moved, and 33
nets rerouted. The equiv check proved all 611 outputs, 7,468 registers' next states and 1,392 macro
inputs equal to the sign-off synthesis. The following table gives the figures against revision C
with spares.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision C with spares (C23)
     - Revision D (D2, D3)
   * - Setup WNS, func, SS, TT and FF
     - +21.7 ps at SS
     - +21.7 ps, +163.6 ps, +222.8 ps
   * - Hold WNS, func, SS, TT and FF
     - +10.0 ps at FF
     - +28.6 ps, +16.7 ps, +10.0 ps
   * - Setup and hold WNS, shift, SS and FF
     - +178.2 ps setup at SS
     - +178.2 ps and +28.6 ps at SS, +545.8 ps and +10.0 ps at FF
   * - Static IR drop, VDD and VSS (limit 2.4%)
     - 1.954%, 2.053%
     - 1.954% (13.7 mV at bank 3), 2.053% (14.4 mV at bank 7)
   * - Power on the sign-off workload
     - 184.3 mW
     - 184.3 mW (184.34), of which the eight banks 165.1 mW
   * - Cells added, removed, resized, moved
     - 2,649, 689, 311, 434 against revision B
     - 0, 0, 0, 0 against revision C with spares
   * - Nets rerouted
     - 4,415 against revision B
     - 33 against revision C with spares
   * - Coverage, lines and branches
     - 99.7%, 99.2%
     - 99.7% (876 of 879), 99.3% (265 of 267)
   * - Mutants
     - 29 of 30, 20 of 20 control
     - 29 of 30, 20 of 20 control, one more proved equivalent
   * - Returns per 1,000 cycles and returns with no header, ``workload``
     - 199.6, not counted
     - 199.6, 0 in every sign-off run
   * - Worst commit latency over the sign-off runs (goal 7)
     - 7
     - 7

The survivor is revision A's credit decode mutant that no legal stream can show (run record
"Revision C, mutants"). The worst setup path at SS is the read address of bank 0 from the commit
queue's window, and no worst path of the 36 slack items starts or ends in the credit unit. The worst
slew is 312.4 ps, against 320 ps, at the scan enable of ``lines_waiting[3]``.

In release 1.2 the same layout, rebuilt byte for byte from a clean clone, ended in SIGNOFF PASS
with 31 checks under the release bars, its record check comparing 22 figures with the rows of runs
D2 and D3 (run D4, run record "Release 1.2").

5. Project checks
=================

The project's checks on the layout of run D1 with the bank of run B16, in the same build, gave the
following. The release run repeated each of them on the same layout with the bank of run B17, with
the same results (run record "Release 1.2").

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make rev-d-equiv``
     - equivalent, as in section 3
   * - ``make rev-d-flat-timing``
     - func: setup +20.72 ps at SS, hold +10.00 ps at FF; shift: setup +178.19 ps, hold +10.41 ps
   * - ``make rev-d-scan-shift``
     - PASS, 28 chains, 91,256 bits, no mismatch; the longest core chain 697 flops
   * - ``make rev-d-four-state``
     - PASS, no unknown control output in 444 core cycles
   * - ``make rev-d-check-targets``
     - in this build it read run D2's report, which its failed power and ir checks left without
       the IR figures, and failed; in the release run (run D4, run record "Release 1.2") it passed:
       SLVT 5.4% of the top's cells, IR drop added 2.138% on VDD and 2.243% on VSS

6. Function
===========

The function checks of revision D on commit ba16cd0 (``eco/d/README.rst``):

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Run
     - Target
     - Result
   * - V14
     - ``make rev-d-test-model``, ``rev-d-directed``, ``rev-d-faults``
     - 85 model tests passed. Every directed case passed but the three listed in
       ``signoff/pending`` (``line_pairs_stalled`` 15 cycles, ``latency_fetch_pace`` and
       ``token_lines_3_stalled`` 8 cycles, limit 7), which fail as listed. All 8 planted faults
       were caught, ``stop_above_threshold`` by ``stopped_count_raised`` and
       ``timer_kept_at_zero_threshold`` by ``zero_threshold_raised``.
   * - V15
     - ``make rev-d-figures``, ``rev-d-return-figures``, ``rev-d-four-state``, ``rev-d-lint``
     - ``workload`` at T = 1, 2 and 4: 1.000, 0.996 and 0.964 beats per cycle, 199.6, 110.4 and
       56.7 returns per 1,000 cycles, commit latency 6, no empty return. ``presentation``: 1.000
       beats per cycle at 32 bytes, latency 7. ``workload_4kb``: 0.953 beats per cycle, 14.4
       returns per 1,000 cycles and none empty on revision D, 190.5 and 720 empty (12 a write) on
       revision C. No unknown control output after reset, no lint warning.

The 4 KB workload's throughput is 0.953 on both revisions: the link partner held up to 1,024 of its
1,168 data credits, so its credit account sets the rate, not the returns.

7. What is open
===============

- The three latency misses of revision C stay, as listed in ``signoff/pending`` for revision D.
- None of revision D's new directed cases joins a sign-off run: they run in ``make
  rev-d-directed`` and ``make rev-d-faults``, which ``make signoff`` does not call.
- The bench checks the bound of 67 cycles from a retire as 66 cycles from the transfer of the TLP's
  last line, since it sees the retire only through the ``rd_`` ports.
- The reference model's own returns keep revision B's rule; revision D's rule is modelled cycle by
  cycle in ``CreditUnit`` and checked by the bench.
- The sign-off's ``rtl`` check rests 116 of 24,379 compare points on 20,000 random cycles, as in
  the earlier revisions; the equiv check and ``make rev-d-equiv`` prove every register.
