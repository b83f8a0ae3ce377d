============
Top sign-off
============

Run T20 is the top's layout on the frozen RTL, with every flop on a chain (record "Scan chains through
every flop"), built by ``make final-top`` and then run through the top's full sign-off with
``--record``. The first run passes 25 checks, leaves power and IR drop open and fails the mutants::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    FAIL  mutants      1 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL rxdll (not signed off): 25 passed; failed: mutants; open: power, ir; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

1. Mutants
==========

The full run caught 25 of 30 mutants (83.3%, at least 85 needed). One survivor (18) inverted the
reset pin at the test-mode select's bypass input, which the bench could not see, since every run
kept ``test_mode`` low and so went through the synchronizers. The bench's sequence run now also runs
with ``test_mode`` high, so that the resets bypass the synchronizers and the select's bypass input
is exercised; it is seen to fail on a copy of the design whose bypass was broken. The mutants check
alone, run afterwards on that bench (``signoff run --only mutants``), catches 26 of 30 (86.7%) and
all 20 control mutants::

    PASS  mutants      2 of 2 items passed, 199 s

A second full run on that bench, with ``--record``, ends in SIGNOFF OPEN with 26 checks passed and
only power and IR drop open; its recorded figures equal the first run's::

    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN rxdll (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The four survivors stay listed:

* survivor 5, ``rtl/rxdll_read_control.sv`` line 337: one bit of a fetch rank inverted in the reader's
  choice of the odd slot. No bench run shows a difference at the ports; the cause has not been traced.
* survivor 28, ``rtl/rxdll_framing.sv`` line 136: DW 4 counted as having two starts before it
  whenever DW 3 holds one. It changes a segment number only when a start at DW 4 follows exactly one
  earlier start in the same beat, which takes a TLP of fewer than 5 DWs.
* survivor 6, ``rtl/rxdll_framing.sv`` line 150: an end at DW 12 left out of the third end level at
  DW 14. The levels at DW 14 are read only where DW 14 holds an end, and an end at DW 14 after one at
  DW 12 takes a TLP of at most 2 DWs. The framing rules exclude both, so no legal stream kills them.
* survivor 19, ``rtl/rxdll_sync.sv`` line 14: the ring-to-core reset synchronizer's first stage stuck
  at 1, so the core never sees the ring domain in reset. The core half of the register handshake
  uses that state to disarm and drop its acknowledge. The bench's ``ring_reset`` run resets the ring
  domain alone, yet no run shows a difference at the ports; the cause has not been traced.

2. Power and IR drop
====================

The locked limits name ``fakeram_256x64`` in the top's ``power.macro_mw``. The SRAMs lie inside the
hardened banks and the top's layout holds none, so both checks stop before they measure anything::

    error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

Both stay open in ``signoff/pending``. The banks' own runs count each SRAM at 6 mW (run B9: 20.7 mW
per bank, static IR drop 0.191% of the bank's 0.6% share). The project's check of the two levels'
drops added per rail cannot run without the top's figure and is listed open too.

3. Figures
==========

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die
     - 270.05 x 181.44 um (48,998.6 um2); spine core 260.01 x 46.98 um
   * - Synthesized cells, top only
     - 23,627, of which 5,431 registers
   * - Placed cells in the spine
     - 30,820 (4,833.1 um2)
   * - Setup slack, func, SS / TT / FF
     - +47.2 / +170.4 / +227.1 ps
   * - Setup slack, shift, SS / TT / FF
     - +222.4 / +445.2 / +565.9 ps
   * - Hold slack, worst (FF)
     - +10.2 ps
   * - Clock skew, insertion at SS, clock slew
     - 17.7 ps, 366.9 ps, 30.5 ps
   * - Wire length, vias
     - 433,223 um, 380,094
   * - Router and DRC violations
     - 0 and 0 (48,418 markers in 12 rules that stock blocks break too, not judged; the deck ran on
       107 of 532 windows)
   * - Line and branch coverage
     - 99.46% and 98.70%
   * - Bench throughput
     - 1 beat per cycle, 1.01 presentations per line

The project's flat timing check, on both levels' sign-off netlists and extracted parasitics
(``make flat-timing FLAT_SOURCE=signoff``), gives in func mode a worst setup slack of +47.2 ps at
SS and a worst hold slack of +9.75 ps at FF, both on top paths; the worst path into a bank holds by
+31.0 ps at SS. In shift mode the worst setup slack is +222.4 ps at SS and the worst hold slack
+10.24 ps at FF, on a scan path of the reader's port registers. Both modes pass::

    PASS  setup_slow         worst 47.23 ps, core_clk -> u_check.u_framing.segment_continues[1]$_SDFF_PP0_/D
    PASS  hold_fast          worst 9.75 ps, pcs_data[452] -> u_check.u_framing.length_1[154]$_DFF_P_/D
    check_flat_timing func: PASS
    PASS  setup_slow         worst 222.39 ps, ring_clk -> u_registers.u_core_registers.access_read_data[8]$_DFFE_PP_/D
    PASS  hold_fast          worst 10.24 ps, core_clk -> u_reader.u_port.skid1_line[258]$_DFFE_PP_/SI
    check_flat_timing shift: PASS

The placed estimate's hold miss of -0.05 ps at a bank SRAM's write data is gone on the routed levels.

The same check now also writes the clock latency and skew across the hierarchy into its report
(``report_clock_latency`` and ``report_clock_skew`` on the flat netlist, a report and not judged). In
func mode at SS, ``core_clk`` reaches the registers and SRAM clock pins of both levels between 324.8 ps
(a bank register) and 410.5 ps (a top register), a spread of 85.7 ps. At FF the spread is 171.6 to
214.3 ps. ``ring_clk`` lies between 124.8 and 145.8 ps at SS. The tree balances the top's registers
to the banks' mean insertion, so the top's registers stand later than the earliest bank registers
(record "Top clock tree and routing").
