===============================
Bank outline clear of its metal
===============================

The top's router found every spine-side pin of every bank blocked (run T9 of the record "Top clock
tree and routing"). The bank's M1 and M2 rails of the outermost rows are centred on its north and
south edges, so they reached 9 nm past the outline, and the M5 straps and vias that land on them
reached 23 nm past it. The abstract's obstruction follows the bank's metal, so it covered a 23 nm
strip beyond the outline in which every approach to a north pin ends.

Run B7 keeps the rows one row (0.27 um) clear of the north and south edges. The SRAMs stay on the
south edge, now placed through the database because the macro placer keeps macros over the rows.
The outline grows to 57.51 x 61.02 um and its obstruction is exactly the outline. The strap columns
no longer reach the north edge, so the pin placer excludes them there by hand.

The same run gives the registered read controls the functional minimum arrival of 20 ps in shift
mode too, since the same top registers drive them in both modes. Run B6 had needed 21 ECO buffers
and 18 faster cells for them, with setup left at +3.9 ps. Run B7 needs no ECO buffer.

The following table gives the sign-off figures of runs B6 and B7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - B6
     - B7
   * - Outline (um)
     - 57.51 x 60.48
     - 57.51 x 61.02
   * - Obstruction past the outline
     - 0.023 um north and south
     - none
   * - Setup slack (ns)
     - 0.00265
     - 0.016668
   * - Hold slack (ns)
     - 0.001942
     - 0.005094
   * - Utilization (sign-off measure)
     - 57.2%
     - 57.3%
   * - ECO buffers
     - 26
     - 0
   * - Static IR drop
     - 0.187%
     - 0.191%

The sign-off run of B7 ends in SIGNOFF OPEN with every check passed but mutants::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN rxdll_bank (not signed off): 27 passed; open: mutants

Figures that rest on the SRAM's typical-only view (its clock-to-output and setup, and the 6 mW of
each SRAM in the IR drop) are estimates.
