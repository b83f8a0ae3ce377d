===================
Bank outline at 56%
===================

The sign-off tool reads utilization as cells, taps and macros over the core. Runs B2 and B3 sized
the bank with the SRAM keep-outs counted as used, so the placed bank read 42% against the
specification's 56%. The outline rule now divides the grown cell area plus both SRAMs by 0.56,
with the growth from synthesis to placement measured on run B3 (436.5 to 522.5 um2, a factor of
1.20). The height is the larger of that area's height and the height that the 129 west pins need
above the keep-out line. The SRAMs stay flush with the south edge, behind their 5 um halos, with
their pin edges facing the centre channel.

Two faults of run T5 were fixed in the same pass. Fourteen of the bank's north-edge M5 pins lay on
its own supply straps (``lcrc_term[12]`` on VDD at x 6.612 to 6.732), and the top's grid generator
reported shorts there (PDN-0252). Pins are now placed after the grid, between straps found in the
database, and the stage fails on a pin within the wide-wire spacing of a strap. The 16 top scan
outputs that run through the banks had no timing arcs, because the bank's chains were not yet
stitched and its views were written with scan held off. The bank's four chains are now stitched by
location after global placement (178 or 179 flops each), each scan output is gated by
``scan_en``, and the views are written without the case analysis.

The following table gives the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Bank B3
     - Bank B4
     - Top T5
     - Top T6
   * - Outline or die (um)
     - 57.51 x 79.38
     - 57.51 x 60.48
     - 270.05 x 218.16
     - 270.05 x 180.36
   * - Utilization (sign-off measure)
     - 42%
     - 55.4%
     - -
     - -
   * - Setup WNS, func (ps)
     - +27.8
     - +36.4
     - +26.2
     - +56.3
   * - Hold, ideal clock (ps)
     - +17.0
     - +15.0
     - +23.5
     - +23.9
   * - SLVT share
     - not recorded
     - 7.9%
     - 0%
     - 0%
   * - Spine use
     - -
     - -
     - 44.7%
     - 47.2%

The top's placed spine holds 37,352 cells against 23,928 synthesized; about 1,240 are port buffers
and the rest come from timing repair, which inserted 2,068 buffers and removed 2,333. The cause of
the rest of that growth was not investigated yet.

.. image:: bank_placed.png
   :width: 320

.. image:: top_placed.png
   :width: 480
