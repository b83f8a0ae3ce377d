==============
Bank placement
==============

The bank's outline is set by its two SRAMs. Each is 16.72 x 42 um with its pins on one long edge,
so both stand in the south corners, flush with the outer edge behind a 5 um halo, the west one
mirrored so that both pin edges face a 14 um centre channel. The first outline, 57.51 x 77.76 um,
took its height from the cell count with the keep-outs counted as used.

Run B1 (two checkers, LVT and RVT only) missed by 7.7 ps. The failing path ran from the cycle-4
write controls, which arrive 660 ps into the cycle from the top's loop, to the even SRAM's address::

    wr_en_even (660 ps) -> input buffer -> rebuffer -> NOR2 -> AO332x2 (71 ps) -> even_sram/addr_in

The path is four cells deep and short of wire, so it was slow cells, not structure. Run B2 let
timing repair use SLVT cells: WNS went to +23.7 ps with 8.2% SLVT cells, within the 28% limit.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
   * - B1
     - -7.7
     - -58.5
     - +18.8
     - 0%
   * - B2
     - +23.7
     - 0
     - +14.7
     - 8.2%

The placed netlist was proved equal to the RTL with scan held off (equivalence proof, exit 0), and a copy
with one XOR2 changed to XNOR2 failed the proof.

.. image:: bank_b2_placed.png
   :width: 320

Open after these runs: the sign-off tool reads the placed bank at 42% utilization (cells, taps
and macros over the core) against the specification's 56%, because the keep-outs were counted as
used when the outline was sized. The outline is corrected in the next run.
