===============================
Revision C, equivalence
===============================

Revision C's sign-off stayed open on one check (run record "Revision C, sign-off"): its equiv check
left six registers of the credit decode's data sum, ``u_reader.u_credit_decode.freed_data[5]`` to
``[10]``, undecided between run C8's layout and revision C's synthesis. The layout keeps revision
B's cells for that sum, whose source revision C does not change, and revision C's synthesis had
built the same source as another adder tree. This record gives the fourth attempt, which builds
the sign-off's netlist with that one operator as revision B's synthesis built it, and the runs that
followed.

1. The synthesis option
=======================

The synthesis tool can build a design's operators as an earlier run of the same tool built them,
where an operator and the registers that it leads to are the same, from the file in which that run
reports how it built each one ("Narok-RXDLL tool set", section 4). Its manual gives the use: after a
small change of the text, when the new netlist is to be proved against the old one or its layout. Every synthesis of the project now writes that file
(``choices.txt``). Adding the report left revision B's synthesized netlist the same, byte for byte.

The operator is found by what the file says of it: one operator of 153 input bits and 11 output
bits, which the synthesis log lists as an 11-bit sum of 17 rows, that is the 16 gated data credits
of nine bits and the carried credit. Its name in revision B's file is ``ceafa51bd033f691``.

2. Runs
=======

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - What ran
     - Result
   * - C14
     - sign-off ``--only equiv`` of run C8's layout against a synthesis of revision C's RTL with the
       whole of revision B's file (52 of 64 operators built alike), from a copy of the
       configuration outside the repository that changed ``files.synth`` alone
     - PASS, 6 of 6 items, 73 s: every register, output, clock, reset and macro input proved
   * - C15
     - ``make rev-c-layout`` planned from that synthesis (eight threads)
     - 276 changed ends, 34 registers and 914 gates added, 587 cells removed. Repair at global
       route from -675.8 ps to -38.3 ps, with 647 buffers, and stopped there, the miss being over 8%
       of the period, beyond which it tries no further steps; hold +10.8 ps. Detailed routing was not started. The operators built alike
       take revision B's timing too, which the new logic ahead of the fetch select no longer fits
   * - C16
     - sign-off ``--only equiv`` as in run C14, against a synthesis that builds only the data sum
       alike (1 of 65 operators)
     - PASS, 6 of 6 items, 73 s
   * - C17
     - ``make rev-c-layout`` planned from that synthesis (eight threads)
     - 276 changed ends, 34 registers and 916 gates added, 578 cells removed. Repair from -638.6 ps
       to -35.2 ps with 939 buffers, and stopped as in run C15; hold +10.2 ps. Not routed
   * - C18
     - ``make rev-c-layout`` planned from the first synthesis again, under the committed flow
     - plan and frozen exceptions the same as run C8's, and the DEF the same, byte for byte
   * - ``make rev-c-equiv``
     - the project's proof of the layout netlist against the patched RTL, guided by the sign-off
       synthesis's stages
     - equivalent, in under three minutes, where the first synthesis's stages gave
       no answer in an hour

Run C17's repair began 126 ps nearer than the stage's run on the first synthesis, which repaired
from -764.3 ps to +18.5 ps with 1,141 buffers (runs C8 and C18). The difference lies in how the two
syntheses drew the read control's new logic, which the plan copies into the layout; the stage's
settings were not changed to close it.

3. What the flow does now
=========================

Revision C is synthesized twice from the same RTL:

- ``build/rev_c/synth``, built anew as before, gives the changed cones that the ECO copies into
  revision B's routed top (``make rev-c-plan``, ``make rev-c-layout``). Its layout is run C8's.
- ``build/rev_c/synth_like`` builds the data sum as revision B's synthesis did, and every other
  operator anew. ``tools/select_choices.py`` takes that operator's lines from revision B's file,
  and the step fails unless the synthesis reports that operator as built alike. It is the
  sign-off's ``files.synth`` (``signoff/rxdll_rev_c_layout.toml``), and its stages guide ``make
  rev-c-equiv``.

Both are syntheses of revision C's patched RTL, and the synthesis tool's own check proved each step
of both from the design as read to the netlist. The sign-off's equiv check proves the layout equal
to the second, and ``make rev-c-equiv`` proves the layout equal to the RTL. ``make
rev-c-same-cone``, which stood in for the equiv check, stays as a project check.

4. Sign-off
===========

Run C19 is ``signoff run signoff/rxdll_rev_c.toml --record`` on run C8's layout with the new
``files.synth``. It ended in SIGNOFF PASS with 30 checks, record not applicable. Its equiv check
reads::

    PASS  equiv        6 of 6 items passed, 379 s

    registers  7454 of 7454 registers' next states proved equal to the synthesised netlist
    outputs    611 of 611 outputs proved equal to the synthesised netlist
    macros     1392 of 1392 macro inputs proved equal to the synthesised netlist

Its other figures are those of run C11 (setup +21.0 ps func and +178.3 ps shift, hold +10.0 ps,
power 184.3 mW, IR drop 1.954% on VDD and 2.053% on VSS, 99.7% of lines and 99.2% of branches, 29
of 30 mutants), and ``runs/signoff.csv`` changed only in ``synth_cells`` (28,951 for 28,825). The
pending row ``rxdll_rev_c:equiv`` was removed. Run C22 repeated the full sign-off after the case for
mutant survivor 104 joined the ``lcrc_errors`` run (run record "Revision C, mutants"), with the same
verdict and figures.

The release-mode runs of commits ed3c879 and 875378a are given in the run record "Release 1.1".

.. image:: rev_c_eco.png
   :width: 480
   :alt: Revision C's ECO at the reader's end of the spine, run C8's layout, which runs C18 to C22 keep
