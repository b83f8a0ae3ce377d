============================
Credit return ECO, layout
============================

Run E1 is revision B (specification, section 8.2) built as a functional ECO on the routed top of
revision A, as ``make final-top`` builds it with the power grid of 24 um bump pads (the base below). The ECO's layout stage, ``make eco-layout``, takes the patched RTL's synthesized netlist,
copies the register cones that changed into the routed database, places and routes them there, and
leaves every other cell, the banks, the clock tree and the pins where they were. Its sign-off
configuration is ``signoff/rxdll_eco.toml``.

1. Method
=========

The patched RTL is synthesized with the base top's script and constraints (``make eco-synth``).
Synthesis restructures the whole netlist, so its gate and net names cannot be matched to the base's.
``flow/top/eco_cones.py`` instead simulates both synthesized netlists over 8,192 patterns of
biased random values at every register output, port and bank pin, named alike in both. A register
input whose patterns differ, or that depends on a new register, is a changed end. From each changed
end the patched cone is copied back until it meets a net of the base that survives in the routed
netlist with the same patterns and the same start points, or a register, a port or a bank pin. A net
that matches the complement of a base net is taken through an inverter. Patterns alone are not
enough: in a first run the hold term of CONTROL[11:8], which differs from the core reset only on a
register write to CONTROL, was matched to a net of the reset, and the sign-off's equivalence check
found the four threshold registers wrong. The start points must now agree as well.

``flow/top/eco_function.tcl`` then works on the routed database. It removes the fill and the
clear ring around the credit fence, creates the new registers as scan flops in the fence, copies the
cones, reconnects the changed ends and sweeps every gate that no longer drives anything. The group's
new gates are legalized in the fence, and the gates that serve the register read data next to the
registers that they meet, with every cell of the base locked. The new flops join the two credit
clock leaves from west to east so that both end with the same number of sinks, and they are
stitched into the credit group's run of chain 17 after its last flop. Repair of setup and hold
(margins 40 ps and 10 ps) may touch only the new cells and the nets that the ECO changed, since
every other cell and net is held by ``dont_touch`` while it runs. The changed nets are routed again
by the incremental global router and the detailed router, and the fill is put back.

2. Result
=========

The stage's report, ``build/eco/top/eco_function.rpt``, gives::

    eco_function: 150 cells added (132 gates, of them 0 repair buffers, and 18 flops), 59 removed;
    0 of 37477 cells moved (0.00%, at most 0.000 um); 260 nets rerouted; 0 group cells outside the fence

The following table gives the ECO's figures. The counts of the base's own cells exclude taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Planned
     - E1
   * - Gates added (95 in the credit fence)
     - about 100, at most about 200
     - 132
   * - Flops added (14 credit counts and timer, 4 of CONTROL[11:8])
     - about 10, at most about 20
     - 18
   * - Cells removed (56 gates of the replaced cones, 3 ties)
     - none set
     - 59
   * - Cells of the base that moved
     - at most 2% (567 of the top's 28,372)
     - 0
   * - Nets routed again (wire length changed, router's own moves included)
     - none set
     - 260
   * - Credit fence use, free area
     - the ECO's 14.9 um2
     - 34.1% to 49.1%, 53.9 to 41.6 um2 free
   * - Clock leaves, sinks each
     - 64 at most
     - 29 and 29
   * - Chain 17, flops
     - 700 at most
     - 667 to 685

The ECO's new gates use no SLVT cell. Chain 17 now runs through the 40 group flops at positions
597 to 636 and the 18 new flops after them.

.. image:: eco_credit.png
   :width: 480
   :alt: The credit fence after the ECO of run E1

The picture shows the fence after the ECO, with the base's group cells in green and the ECO's
cells in yellow (``make eco-picture``). The ECO's gates for the register read data lie outside the
picture, next to the read data registers.

3. Timing
=========

The flow's own extraction gives the following worst slacks before and after the ECO, in ps.
Repair on the ECO's nets added no buffer and resized no cell.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
   * - base
     - +40.7
     - +10.3
     - +177.4
     - +10.3
   * - E1 (ECO)
     - +40.7
     - +10.3
     - +164.1
     - +10.3

The sign-off's timing and the project's flat timing across both levels give the following worst
slacks of the ECO revision, in ps, against the base's own sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
   * - base, sign-off
     - +44.8
     - +9.9
     - +205.7
     - +9.9
   * - E1, sign-off
     - +44.8
     - +9.9
     - +178.2
     - +9.9
   * - E1, flat with the bank's run
     - +43.9
     - +9.9
     - +178.2
     - +10.9

The worst func path still ends in the base's own logic (``u_bank0``'s fetch address in the flat
check). At the flow's extraction the worst core_clk path through the ECO's cells runs from
``freed_data[0]`` through the new return decision to ``data_waiting[9]`` at +73.1 ps, and the new
flops' inputs meet at +123.4 ps or more, since the compare and the timer start from registers. The shift
mode's worst path is now the qualified crossing from ``access_address`` through the CONTROL read
data multiplexer to ``access_read_data[9]``, against the 888 ps bound of the specification,
section 11, which is 27 ps shorter than the base's worst shift path and still 178 ps inside it::

    check_flat_timing func: PASS
    PASS  setup_slow         worst 43.89 ps, core_clk -> u_bank0/store.fetch_odd_addr[4]$_DFF_P_/D
    PASS  hold_fast          worst 9.90 ps, core_clk -> u_reader.u_commit_queue.g_entry[126].stored[9]$_DFF_P_/SI
    PASS  setup_slow         worst 178.20 ps, ring_clk -> u_registers.u_core_registers.access_read_data[9]$_DFFE_PP_/D

In an earlier run on the grid before the 24 um pads, the router took a detour on a net next to the
fence, ``rebuffer4186``, and the path to ``u_bank2/rd_select[2]`` lost 7.8 ps (43.5 to 35.6 ps at the
flow's extraction). The ECO leaves such nets to the router, since repair may not touch them.

4. Equivalence and scan
=======================

The equivalence checker proves the ECO's layout netlist equal to the patched RTL
(``make eco-equiv``), with both clocks listed, the banks compared at their pins, ``scan_en`` held
at 0 and the scan outputs left out. The patched synthesis stages guide it. The proof took 50 s on
two threads::

    prove: x in the reference, proved for every value:
      x Index in rxdll
      x Const in rxdll
    prove: rxdll: equivalent

The two x values come from the top's RTL of both revisions, and the job takes them as free. The
checker's certificate was accepted, with registers free (not paired one to one), ``scan_en`` held
at 0, and the eight banks compared at their pins alone. Glitches on the clocks and resets are not
looked for by this proof. Before the
banks' port lists were given to the synthesis stages, the same proof ended in no answer after 15
minutes, and so did a run on the first layout, whose CONTROL[11:8] hold term was wrong.

The scan shift through every chain of the ECO layout (``make eco-scan-shift``) passes, with chain
17 now 685 flops long::

    scan_shift: PASS (28 chains, 89332 bits checked, no mismatch)

5. Sign-off
===========

``signoff/rxdll_eco.toml`` holds the same locked limits, modes, macros and crossings as the base
top's. Its frozen start is the routed base's DEF. It keeps the outline, the pins, their order, the
placement and the clock tree, and lists as exceptions only the 18 added flops, which are new sinks
of the clock tree, and the 59 removed cells. Goals bound the moved cells by 567 and the added
cells by 220. The run without drc, coverage and mutants gives::

    PASS  frozen       6 of 6 items passed, 334 s
            note: placement: frozen.except allows 59 changes
            note: clock_tree: frozen.except allows 18 changes
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  rtl          7 of 7 items passed, 1318 s
            note: not a full proof: 117 of 24269 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 758 s
    PASS  ir           2 of 2 items passed, 1507 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rxdll_eco: run once with --record, and commit it
    SIGNOFF FAIL rxdll_eco (not signed off): 27 passed; failed: record; not applicable: antenna,
    rebuilt, faults; not run: coverage, mutants, drc

The run's figures include ``cells_added`` 150, ``cells_removed`` 59, ``cells_moved`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 325. The sign-off counts more rerouted nets than the
stage's report (260), which compares only the wire length of each net.

The first sign-off run of the ECO, on the earlier grid, failed ``equiv`` and ``rtl`` on the four
CONTROL[11:8] registers (section 1) while its ``gatesim`` passed, so the sign-off bench does not
write that field.

The full run of revision B with the release bars, after the figures were recorded, ended in SIGNOFF
PASS with 31 checks passed (run E2, run record "Release 1.0").
