==========
RTL freeze
==========

The RTL is frozen at the commit "Beats that hold no TLP DW are not stored". From that commit on, every
change to a file under ``rtl/`` names its reason: a sign-off report, a review finding or a failing test.

At the freeze all twelve bench runs pass in Verilator. The bench's mutants are caught at 26 of 30 at
the top (86.7%) and 24 of 30 in the bank (80%, below the bar of 85%; the survivors are stores into a
staging slot of the other parity and view DWs that the top never drives). Coverage at the top is
99.46% of lines and 97.86% of branches, and in the bank 98.98% and 97.44%.

The restructured revisions of the write pointer loop before the freeze were each proved against the
previous one, with registers paired by name, by Yosys's equivalence passes (equiv_make, equiv_simple,
equiv_induct), as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Revision
     - Proof
     - Points
   * - Commit queue pushes selected by constant entry positions
     - combinational, registers paired by name
     - 185 of 185 proved
   * - Beats that hold no TLP DW are not stored, with the new mark tied to 1
     - registers paired by name, induction over 5 cycles
     - 5,372 of 5,372 proved

The held-beat rule ("a held beat is never written") changed the loop's function on purpose and has no
equivalence record; its directed case and assertion are in the bench and the check path.
