==================
Revision E, layout
==================

Revision E is a new stepping of every layer of both levels: bank E, ``rxdll_bank_e``, and revision
E's top on it, each from synthesis with the scripts of its level. The function is given in the run
record "Revision E, function and bench".

1. Run BE1: bank E
==================

``make layout-bank-e`` builds bank E with the bank's stage scripts, each copied with bank E's
settings in place of the bank's, so the bank's own build stays as it was. Synthesis gave 3,393
cells with 961 registers and 550.1 um2 of cells, 600 cells and 142.1 um2 more than the bank. The
floorplan derives the outline from that count at 56% (specification, section 13)::

    outline: cell area 578.6 um2, macros 1404.5 um2, core 3747.9 um2
    outline: height 65.170 um for area, 59.980 um for 129 west pins
    outline: 57.510 x 65.880 um, core 65.340 um high

The bank grows in height, so that its width, 14 um centre channel, SRAMs and pin edges stay as they
are. ``wr_capture`` joins the write controls on the north edge and in their budget.

The read data path was not the risk: it read +60.6 ps at placement. The worst paths ran from the
late write inputs (``wr_capture``, ``wr_en_*`` and ``wr_addr``) into the enables of the eight slot
clock gates and the selects of 512 slot flops, at -43.5 ps after the clock tree. A balanced tree
clocks each gate one gate delay and one leaf ahead of its flops, about 140 ps before the mean clock
arrival that the input budget counts from. Four changes, each aimed at that cause, closed it:

- the slot clock gates may be resized and are SLVT, since an LVT gate's enable setup was 51 ps
  against 36 ps;
- a new stage after the clock tree (``flow/bank/slot_clocks_e.tcl``) puts two tree buffers ahead of
  each slot gate, so the slot flops are clocked about 45 ps after the other registers, within the
  sign-off's port skew (30.8 ps against 44.4 ps);
- the same stage puts three buffers ahead of each SRAM clock, back to the mean;
- the routed bank is sized again for setup (``flow/bank/setup_e.tcl``).

A cluster of 44 spare cells and 6 tie cells, 0.93% of the bank's cells, lies at the store's read
and staging controls, placed before routing so that routing and the hold repair treat their nets
like any other (``flow/bank/spares_e.tcl``): 8 NAND2, 8 NOR2, 8 inverters, 4 AOI21, 4 OAI21, 2
each of AOI22, OAI22, XOR2, AO22 and BUFx2, and two SDFH flops on the nearest chains, clocked from
an ungated leaf. The chains hold 240, 240, 241 and 242 flops, and ``make scan-shift-bank-e`` shifts
3,954 bits through them with no mismatch. Bank E's stages run at four threads whatever the make
command gives, since the layout was closed at four.

.. image:: bank_e_routed.png
   :width: 320
   :alt: Routed bank E, run BE1

2. Run BE2: bank E's sign-off
=============================

``signoff run signoff/rxdll_bank_e.toml -j 4 --record`` on run BE1's layout ended::

    PASS  slack        36 of 36 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 646 s
    SIGNOFF PASS rxdll_bank_e: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the slacks of the sign-off, in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +2.8, ``wr_addr[0]`` to slot 7's gate enable
     - +4.5, ``wr_en_odd`` to the odd SRAM
   * - func
     - TT
     - +21.2, ``wr_en_odd`` to the odd SRAM
     - +15.7, a slot's scan link
   * - func
     - FF
     - +49.1, ``wr_addr[0]`` to the even SRAM
     - +10.1, a slot's scan link
   * - shift
     - all
     - over 4 ns
     - as func

The read data leaves with +15.4 ps at SS to the output budget of 0.38 ns. IR drop is 0.184% on
VDD and 0.190% on VSS, power 20.99 mW, and the sign-off counts 58.96% utilization, inside the target
check's 53% to 59% with 0.04% to spare. Lines and branches are covered in full. The mutants check
caught 29 of 30 and 20 of 20, and the survivor is the marker decode's that the bank has always left
(specification, section 15).

The bank's input budgets count from one register near the mean clock arrival, and the slot
registers are clocked late on purpose. Trial sign-offs of earlier layouts whose reference was a
slot register read -26.8 and -35.4 ps on the same paths, so the bank's own margin depends on that
choice. Timed flat with the top's real arrivals (section 4), the same paths have about 80 ps.

3. Runs TE1 and TE2: revision E's top
=====================================

``make rev-e-top-gds`` builds revision E's top with the top's stage scripts and
``flow/top/settings_e.tcl`` on bank E's views of run BE1. Synthesis gave 29,517 cells with 7,462
registers. The die follows the grown banks: 270.05 x 204.12 um, 55,123 um2 against 56,000, with
9.99 um channels and a spine of 62.1 um, used to 40.9% after the ECO.

The first trials balanced the top's registers to bank E's latest registers, as the base top does,
and missed by 79 to 132 ps after the clock tree into about 230 bank inputs (fetch address,
``rd_select``, ``wr_capture`` and ``pcs_column``). In bank E's view the registers that take those
inputs sit 137 to 194 ps down its tree, while the latest ones, which drive the read data, sit 229
to 285 ps down. Balanced to the latest, the top launched late into the bank's inputs. In revision E
the top's registers lead bank E's latest registers by about 70 ps (``clock_balance_rounds 0``), and
repair may use SLVT cells from placement on: 3,082 cells, 7.9% of the top's. A trial sign-off then
found a 374 ps slew on the ``scan_en`` tree against 320 ps, which case analysis had hidden from the
repair, so a stage on the routed top (``flow/top/scan_enable_e.tcl``) repairs the scan enable and
test mode trees with both released. The spare stage of revision C then placed 398 spares and 60
ties in 14 clusters with the same mix and plan. Its longest chain holds 676 flops.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage of run TE1
     - Setup, func, SS (ps)
     - Setup, shift, SS (ps)
     - Hold, FF (ps)
   * - Placement, ideal clocks
     - +42.8
     - +163.9
     - 
   * - After the clock tree's repair
     - +10.4
     - +181.4
     - +8.4
   * - Global route, repaired
     - +22.6
     - +183.9
     - +10.7
   * - Routed, extracted
     - +26.7
     - +193.5
     - +8.6
   * - After the ECO and the spares
     - +40.6
     - +193.3
     - +10.7

Global routing ended with no overflow, and the routed top has no violation.

.. image:: rev_e_top_routed.png
   :width: 480
   :alt: Routed top of revision E, run TE1

Run TE2 is ``signoff run signoff/rxdll_rev_e.toml -j 8 --record`` on it::

    PASS  slack        36 of 36 items passed, 206 s
    PASS  ir           2 of 2 items passed, 1004 s
    SIGNOFF PASS rxdll_rev_e: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +42.5, ``rd_ready`` to the skid
     - +25.4, a commit queue scan link
   * - func
     - TT
     - +151.1
     - +15.8
   * - func
     - FF
     - +209.2
     - +9.4, a commit queue scan link
   * - shift
     - SS
     - +207.7, the ring crossing
     - +25.4
   * - shift
     - FF
     - +551.7
     - +9.4

IR drop is 1.924% on VDD and 1.933% on VSS against 2.4%, power 187.4 mW with the banks, and the
goals hold: die area 55,123 um2, 1.000 beats per cycle at 64 and 32 bytes and a worst commit
latency of 7 cycles over the twelve runs.

4. Project checks
=================

On runs BE2 and TE2 every project check of revision E passed: ``make rev-e-flat-timing``,
``rev-e-check-targets``, ``rev-e-scan-shift``, ``rev-e-top-equiv``, ``rev-e-bank-equiv`` and
``rev-e-four-state``::

    PASS  setup_slow         worst 41.59 ps, rd_ready -> u_reader.u_port.skid0_line[358]$_DFFE_PP_/D
    PASS  hold_fast          worst 9.41 ps, core_clk -> u_reader.u_commit_queue.g_entry[90].stored[13]$_DFF_P_/SI
    check_flat_timing func: PASS
    check_flat_timing shift: PASS
    PASS  utilization      bank 59.0%, target 56% within 53 to 59% (utilisation_pct of build/signoff/rxdll_bank_e/report.json)
    PASS  channels         8 banks in rows of 4 and 4, 6 channels, widest 9.978 um (u_bank6 to u_bank7), at most 12 um
    PASS  ir_VDD           bank 0.184% at store.odd_sram.macro (49.1500, 21.1680) + top 1.924% at u_bank3 (236.2510, 58.2950) = 2.108%, at most 3%
    PASS  ir_VSS           bank 0.190% at store.odd_sram.macro (49.1500, 20.7840) + top 1.933% at u_bank7 (236.2260, 145.7430) = 2.123%, at most 3%

Shift through every chain found no mismatch: 3,954 bits in bank E and 83,712 at the top. The same
flat timing session, asked for the capture path, gave its worst at +79.9 ps, from the release
pointer through the compare with the write pointer and the verdict's select into a slot's clock
gate in bank 4:

.. code-block:: text

    u_bank4/store.g_slot[4].slot_gate.gate/ENA (ICGx5_ASAP7_75t_SL) 1134.0 1054.1   79.9 (MET)
    u_bank7/store.even_sram.macro/addr_in[0] (fakeram_256x64) 1212.3 1091.5  120.8 (MET)
    u_reader.u_port.port_line[285]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1173.9 1080.4   93.4 (MET)

The last line is the read data through the wider select into the east port registers.

5. Open
=======

Hold is +9.4 ps at FF, 0.6 ps less than revision D's. The top's clock is no longer balanced to the
banks, and its lead of about 70 ps rests on bank E's late slot clocks, so a change of bank E's views
needs the top judged again. The bank's utilization is 0.04% under the top of its band. The
sign-off's drc samples 118 of the top's 588 windows.
