==============================
Scan chains through every flop
==============================

The project's scan shift check traced the routed bank of run B8 and found six flops on no chain,
although the shift through the four chains passed::

    rxdll_bank: 4 chains, 707 flops on them (707 on core_clk)
    scan_shift: flop \beat_lead_start[14]$_DFF_P_ is on no chain
    scan_shift: FAIL (shift passed, 2906 bits checked, but 6 faults in the chains)

The scan swap ties each flop's SI to its own QN until the chains are stitched. The stitching, after
global placement, took the flops whose master was on the swap list, but timing-driven global placement
had already resized six of them to a drive that the list does not name, so their SI stayed on their
own QN (through two inverters that repair had added). The stitching now takes every cell with an SI
pin. The top's stitching had met the same fault with 81 flops and was changed the same way.

The following table gives the chains before and after, on the routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Run
     - Flops on chains
     - Shift check
   * - bank
     - B8
     - 707 of 713
     - FAIL, 6 flops on no chain
   * - bank
     - B9
     - 713 of 713
     - PASS, 2,942 bits
   * - top
     - T20
     - 11,135 (25 chains, 71 on ring_clk)
     - PASS, 78,680 bits

Run B9 signs off again (SIGNOFF PASS, setup +16.8 ps, hold +6.1 ps).
