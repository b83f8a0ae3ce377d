=======================
Revision C, layout
=======================

Revision C is laid as a functional ECO into revision B's routed top (run E1) by ``make
rev-c-layout``. The stage takes the plan of the run record "Revision C ECO, plan", copies the
changed cones into revision B's routed database, places the read control's cells again with the new
ones (the fallback that the plan decided), repairs, routes, repairs the routed wires where they
still miss, and writes ``build/rev_c/final/rxdll.{odb,def,v}`` and the frozen exceptions of the
sign-off (``build/rev_c/top/frozen.toml``). Runs C1 and C2 are given in the plan's record. This
record gives runs C3 to C5 on versions 3 and 4 of the RTL (run record "Revision C, RTL") and the
sign-off of run C5 (run C6).

1. Timing closure
=================

Version 2 decided in the same cycle whether the lines after the head retire with it, and the
decision lay ahead of ``rd_follow`` and the fetch addresses, which cross the spine to all eight
banks. Revision B has +40.7 ps on those ends. The following table gives the runs that closed them,
all at eight threads with the read control placed again. Setup is the func mode's at SS and hold
the worst of both modes at FF, from the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Change
     - Global route
     - Routed
     - Hold
     - Cells added, moved
   * - C2
     - version 2
     - -24.0
     - -40.9
     - +10.3
     - 1,558, 473
   * - C3
     - version 3: the fetch window trails the head by the lines skipped at the last edge
     - -32.2
     - not routed
     - +10.1
     - 
   * - C4
     - as C3, the moving cells spread to 65% density before legalization
     - -18.2
     - -33.6
     - +10.4
     - 1,680, 467
   * - C5
     - version 4: fetch requests, addresses and ``rd_follow`` formed for each outcome of the
       decision, selected last; setup repair priced at 20 area units a period
     - +18.5
     - +8.2
     - +10.4
     - 2,188, 434

Run C4 was routed past the stage's limit of -5 ps at global route (``REV_C_ROUTE_SETUP_LIMIT=-40``)
so that its paths could be read. Its worst path is given in the run record "Revision C, RTL", and
the routed repair found nothing to change on it. Version 4 with the top's own repair settings gave
+3.3 ps at global route and -7.6 ps routed. With setup repair told to price 20 units of area a
period, which the router's own message proposed when repair stopped early, it added 313 more cells
and routed at +8.2 ps. That setting is in revision C's layout hook only (``tools/``), and is
part of the stage's inputs. The stage's default limit reproduces run C5, and the run record's
figures repeat at eight threads.

Run C5's report gives::

    eco_function: at global route setup WNS 18.5 ps, hold WNS 10.4 ps, with u_reader.u_read_control placed again
    eco_function: 2188 cells added (2154 gates, of them 1663 repair buffers, and 34 flops), 567 removed;
    434 of 37571 cells moved (1.16%, at most 76.356 um); 3517 nets rerouted; 0 group cells outside the fence
    eco_fix: routed setup WNS 8.2 ps, hold WNS 10.4 ps, no repair

.. image:: rev_c_eco.png
   :width: 640
   :alt: Revision C's cells and the read control's replaced cells, highlighted on revision B's routed spine, run C5

The picture (``make rev-c-picture``) highlights on revision B's spine the cells that run C5 added,
the read control's cells that it placed again, and the credit unit's fence in the west. The two
clusters lie in the middle of the spine and east of it.

The worst routed ends are ``u_bank2/rd_fetch_odd_addr[1]`` at +8.2 ps, ``u_bank0/rd_fetch_even_addr[4]``
at +10.1 ps and ``u_bank7/rd_follow`` at +12.7 ps. The routed layout has no routing or antenna
violation. Small changes of the RTL moved the flow's result by about 25 ps either way, so the margin
is thin.

2. Sign-off
===========

Run C6 is ``signoff run signoff/rxdll_rev_c.toml --record`` on run C5's layout. It ended in
SIGNOFF FAIL, with 25 checks passed. The following table gives its figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - C6
   * - Setup WNS, func, SS
     - 0
     - +21.0 ps, ``window[2][14]`` of the commit queue to ``u_bank0/rd_fetch_even_addr[4]``
   * - Setup WNS, shift, SS
     - 0
     - +178.3 ps
   * - Hold WNS, FF
     - 0
     - +10.0 ps
   * - Frozen cells: added, removed, resized, moved
     - moved at most 567, added at most 2,400
     - 2,188, 689, 311, 434; outline, pins, pin order, placement and clock tree unchanged outside the
       stage's exceptions
   * - Nets rerouted (the sign-off's count)
     - 
     - 4,285
   * - Coverage, lines and branches
     - 90%
     - 99.7% (876 of 879), 99.2% (263 of 265)
   * - Mutants, all and control
     - 85%, 70%
     - 93.3% (28 of 30), 100% (20 of 20)
   * - Bench goals
     - 32-byte beats per cycle at least 1.0, commit latency at most 7
     - 1.000, 7
   * - DRC
     - 0
     - 0 in 112 of the die's 560 windows

The following checks did not pass::

    FAIL  electrical   slew/func/SS: 37 pins over; worst u_reader.u_credit.lines_waiting[3]$_DFF_P_/SE 0.3424 ns (at most 0.32)
    ERROR equiv        6 of 7454 registers' next states are undecided: u_reader.u_credit_decode.freed_data[10], ...
    ERROR power, ir, levels   macro.report: there is no file build/signoff/rxdll_bank/report.json

The slew fault is the scan enable's branch to the credit unit's flops, which the ECO's new flops of
that unit load and which the stage's repair did not buffer. Why the stage's repair left that net
alone was not traced. The undecided registers lie in the credit
decode, which revision C does not change; the sign-off's own proof of the same module in revisions A
and B decided them. The power, IR drop and levels checks did not run, because the bank's own sign-off
was run again while run C6 started and had emptied its folder. Run C7 ran those three checks alone
(``--only power,ir,levels``) on the same layout, after the bank's run had passed (SIGNOFF PASS,
29 checks, run B13). In C7 the power is 184.3 mW on the workload at TT with every pin annotated,
the static IR drop 1.954% on VDD and 2.053% on VSS (limit 2.4%), and levels passes with the bank's
run. C7 also reported the rows ``rxdll_rev_c:power`` and ``rxdll_rev_c:ir``, which were written in
``signoff/pending`` while C6's errors stood, as having nothing under them, and the rows were
removed.

Survivor 30 of the mutants is new in version 4: ``fetch_rel[0]`` stuck at 0 in the compare of the
even pick's slot against the fetch window's slot, in one of the four outcomes. No run shows it, and
no test was written for it in this record. Survivor 0 is revision A's carried-credit register of the
credit decode (run record "Release bench").

3. Project checks
=================

The following table gives the project's own checks on run C5's layout.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Flat timing with the bank (``make rev-c-flat-timing`` on C6's parasitics and the bank's
       sign-off run B13)
     - func: setup +20.05 ps at SS to ``u_bank0/store.fetch_even_addr[4]``, hold +10.01 ps at FF;
       shift: setup +178.28 ps, hold +10.41 ps; PASS
   * - Scan shift (``make rev-c-scan-shift``)
     - PASS, 28 chains, 90,948 bits, no mismatch
   * - Four-state simulation (``make rev-c-four-state``)
     - PASS, no unknown control output in 444 core cycles
   * - Equivalence of the layout netlist with the patched RTL (``make rev-c-equiv``)
     - no answer: stopped at 2,100 s of its 3,600 s, to free the cores for the sign-off; an earlier
       run on version 2 gave no answer in 3,600 s on ``u_credit_decode.freed_data[10:8]``, while the
       same proof of revision C's synthesized netlist took 24 s
   * - Targets (``make rev-c-check-targets``)
     - not run, since run C6 has no IR drop


4. Open
=======

* The scan enable's slew at the credit unit's flops: a scripted buffer for the new flops' scan
  enable in the stage, then a new layout and sign-off.
* The equivalence of the layout netlist: the sign-off's six undecided registers, and the project's
  proof, which may need the stages of all three syntheses as hints.
* A full sign-off run that passes, and release 1.1 from a clean checkout. The hand-off views of
  revision C were built from run C5's layout (``make handoff REVISION=c``, 39 files with their
  manifest), but they are not signed off.
* The plan's trials (``make rev-c-plan``) were not run again on version 4. Its figures at global
  route come from run C5.
* Mutant survivor 30 has no test.
