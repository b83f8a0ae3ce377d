=============
ECO readiness
=============

The top's layout now leaves room for a functional ECO of the credit return, of about 100 gates and
10 flops (specification, section 13). Placement fences the credit logic with the compare of the
write and release pointers that feeds the hold decision, in a region that the group and the ECO fill
to half, inside a ring of 2.16 um kept clear of cells. The clock tree gives the group's flops leaf
buffers of their own, and stitching keeps the group's flops in one run of one core chain.
``make eco-ready-top`` reports the four items on the routed database, with a trial placement of the
ECO's cells, and draws the region (``runs/eco_room.png``). ``make final-top`` runs it.

1. Runs
=======

Run T21, the first with the fence, failed the readiness check on its clock leaf. One leaf buffer
drove all 40 group flops at 37.7 ps of slew, already over the tree builder's own target of
37.5 ps, and an estimated 42.5 ps with the ECO's flops::

    eco routed: clock leaf clock_eco_leaf_buffer (BUFx12f_ASAP7_75t_R) drives 40 sinks, 40 of the group, slew 37.7 ps
    eco routed: with 10 more flops 50 of 64 sinks, slew 42.5 ps (36.9 now, estimated) against 37.5 ps
    eco_ready: FAIL (clock leaf)

Run T22 splits the flops by x over two leaves of 20 and passes. The first full sign-off of T22,
run by ``make signoff`` from a clean checkout, failed lvs in the fence::

    FAIL  lvs          6 of 7 items passed, 585 s
            fail wells: 17 n-wells reach no tap (fill every row): 63.774,106.92 um, 63.774,111.24 um, ...

The ring stays empty, fill included, and no tap column of the spine falls inside the 9.18 um wide
fence, so the wells of its 17 row pairs reach no tap. Placement of run T23 puts a tap at the fence's
west edge in each of its 33 rows. The ECO's leaves were copies of the leaf that had driven most
group flops. With the taps that leaf was a BUFx8 (33.0 ps, 37.0 ps with the ECO), in a run whose
readiness check then stopped on the taps, which have no timing view. T23 builds the leaves from the
tree's BUFx12f and leaves the taps out of the trial. The following table gives the readiness check
of each run on the routed top.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - T21
     - T22
     - T23
   * - Fence use (group cells over fence area)
     - 32.6%
     - 33.0%
     - 33.9%
   * - Free in the fence, against the ECO's 15 um2
     - 55.1 um2
     - 54.8 um2
     - 54.1 um2
   * - Clock leaves, sinks and slew now
     - 1, 40, 37.7 ps
     - 2, 20 each, 23.4 and 22.2 ps
     - 2, 20 each, 22.9 and 21.9 ps
   * - Slew with the ECO's flops (estimate, target 37.5 ps)
     - 42.5 ps
     - 25.5 ps
     - 25.2 ps
   * - Group flops on the scan chains
     - one run on chain 17
     - one run on chain 17
     - one run on chain 17
   * - Trial placement of 100 gates and 10 flops
     - 0 outside the fence, 0 cells moved
     - 0 outside the fence, 0 cells moved
     - 0 outside the fence, 0 cells moved
   * - Check
     - FAIL (clock leaf)
     - PASS
     - PASS
   * - Routed setup at SS, func; hold at FF
     - +23.8 ps; +10.1 ps
     - +26.3 ps; +10.1 ps
     - +12.6 ps; +10.2 ps

2. Release run from a clean checkout
====================================

``make signoff`` was run twice in a fresh clone with an empty home folder, on eight threads and
eight sign-off jobs, with ``SIGNOFF_FLAGS=--record``: first on T22 (73 min, 7 of 9 steps passed,
the top's lvs failing as above), then on T23 (56 min). The second run rebuilt both levels from the
sources to GDS, with routed DEFs equal byte for byte to those of the working tree, and wrote
``runs/signoff.csv``::

    SIGNOFF PASS rxdll_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN rxdll (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    8 passed, 1 failed

The top's lines of that run::

    PASS  slack        36 of 36 items passed, 438 s
    PASS  lvs          7 of 7 items passed, 531 s
    PASS  routing      6 of 6 items passed, 711 s
    OPEN  power        0 of 1 items passed, 1151 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    PASS  drc          3 of 3 items passed, 2069 s
    PASS  mutants      2 of 2 items passed, 2102 s

The project's own checks on the final netlists::

    check_flat_timing func: setup_slow worst 23.20 ps (u_reader.u_credit_decode.freed_data[10]), hold_fast worst 9.97 ps
    check_flat_timing shift: setup_slow worst 188.79 ps, hold_fast worst 10.38 ps
    PASS  utilization      bank 57.2%, target 56% within 53 to 59%
    PASS  channels         8 banks in rows of 4 and 4, 6 channels, widest 9.978 um (u_bank6 to u_bank7), at most 12 um
    PASS  slvt_bank        226 of 3709 cells SLVT (6.1%), at most 28%
    PASS  slvt_top         0 of 37413 cells SLVT (0.0%), at most 28%
    check_targets: FAIL (cannot run: build/signoff/rxdll/report.json: no figure ir_drop_pct)
    scan_shift: PASS (4 chains, 2942 bits checked, no mismatch)
    scan_shift: PASS (28 chains, 86344 bits checked, no mismatch)
    four_state: PASS, no unknown control output in 444 core cycles, 44 of them before both resets ended

The one failed step is the added IR drop, which cannot run without the top's figure; it stands in
``signoff/pending`` with the top's power and IR drop. The following table gives both levels' areas
from the run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Die
     - Core
   * - bank (B10)
     - 57.51 x 61.02 um, 3,509.3 um2
     - 3,478.2 um2
   * - top (T23)
     - 270.05 x 192.78 um, 52,061.0 um2
     - 260.01 x 58.32 um spine, 15,163.8 um2

The top's die grew from 181.44 um to 192.78 um in height with the larger spine of the second
review's RTL. The setup slack of the top fell from +47.2 ps (T20) to +23.2 ps; its worst path now
ends in the credit decode's adder tree.
