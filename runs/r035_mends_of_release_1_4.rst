=========================
Mends of release 1.4
=========================

Four faults of release 1.3 were mended in every revision that is handed off: a stale line after a
rewind that writes nothing (revisions A and B), the counts and NAKs of short TLPs beyond the third
checker, an access performed at power-up that nobody issued, and hand-off constraints that could
not be read without the sign-off installation. The first three change the top's RTL of every
revision, so every top was laid out again and signed off. The banks' RTL did not change, and their
layouts rebuilt byte for byte.

1. Faults and their cases
=========================

Each case below was written from the filed input and run on the RTL of release 1.3 and on the
mended RTL, on the main bench (``make directed-mends``, ``make bench-power-up``).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Release 1.3
     - Mended
   * - ``rewind_writes_nothing``
     - revision A: TLPs 3 and 4 presented with the DWs of the beat of cycle 6, wrong DW 0
     - pass on A to E
   * - ``short_ends_cut``
     - CHECKER_OVERFLOWS 7, expected 0 (A and E)
     - pass on A to E
   * - ``short_ends_eight``
     - CHECKER_OVERFLOWS 4 and ABORTED 0, expected 0 and 8 (A and E)
     - pass on A to E
   * - ``short_ends_nullified``
     - a NAK that is not due, then the ACK late (A and E)
     - pass on A to E
   * - ``short_ends_mixed``
     - no NAK where one is due, CHECKER_OVERFLOWS 7 (A and E)
     - pass on A to E
   * - ``stale_rewind_target``
     - wrong DW 0 in TLPs 22 and 23 (A and B, a listed miss)
     - pass on A to E
   * - power-up, ``filed`` order
     - CONTROL read 0x00ff, ACK after 1,025 cycles, in every revision
     - pass on A to E, CONTROL at its reset value, ACK after 69 cycles
   * - power-up, three other orders
     - fail in every revision
     - pass on A to E
   * - ``make four-state-netlist``, power-up order
     - CONTROL answered ``380100xx`` (synthesized top of revision A)
     - pass

The causes and mends:

- The read control of revisions A and B kept a fetched copy of a rewind's target when the rewind
  wrote nothing. It now drops it, as revision C's already did, and revision C's read control is
  unchanged.
- The framing counted the ends beyond the third checker with a thermometer of four levels, on the
  assumption that no more than four TLPs end in a beat. A TLP cut off by the PCS can be two DWs, so
  up to eight end in a beat. The ends beyond the checkers are now counted directly, and the
  nullified, aborted and checker overflow counts of a beat have four bits.
- The core half of the register handshake acted on any request level once the core domain was out
  of reset, even when the ring domain had not yet been reset since power-up. The ring reset pin is
  now also synchronized into the core domain, and the core half is held as in a ring reset from the
  cycle it sees that pin low until it sees the ring domain's own reset. In ``test_mode`` that copy
  of the pin reads as released. A first version took the pin past its synchronizer in
  ``test_mode``. The sign-off bench's ``sequence`` run in ``test_mode`` of both banks then never
  had its first ring request answered, and the shift constraints had a new path from
  ``ring_rst_n`` into ``core_clk`` that neither a false path nor a bound within the specification's
  limit could constrain.
- The hand-off copied the constraints, which source the sign-off's helper. Section 4 gives the new
  hand-off SDC.

The power-up bench ran 100 random power-up states a order on the mended base, in addition to the
filed one. In 35 of 400 the core half took one access in the first two ``core_clk`` edges, before
any synchronizer had settled. In all 400 the core reset, still asserted, left CONTROL at its reset
value and the ACK timer at 69 cycles. A ring reset pulse while ``ring_clk`` is stopped leaves the
core half held until a ring reset is seen, so register accesses go unanswered until then. That
follows from the RTL and was not simulated.

2. Layouts
==========

Every stage ran at eight threads. The bank and bank E rebuilt byte for byte (DEF sums 1bfe9837 and
fdd214fe). Revision A's top was laid out from synthesis, revision B as its ECO on it, revision C as
its ECO on revision B with the read control placed again, revision C with spares from it, revision D
as its metal-only change on that, and revision E's top from synthesis on bank E.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Run
     - Level
     - Cells (synthesis)
     - Die (um2)
     - Flow result
   * - T32
     - revision A
     - 28,474
     - 52,061
     - setup +40.2 ps, hold +10.4 ps after the last repair
   * - E8
     - revision B
     - 28,530
     - 52,061
     - 126 gates and 18 flops added, 58 cells removed, none moved
   * - C26
     - revision C with spares
     - 28,983
     - 52,061
     - revision C +27.7 ps at global route and +1.2 ps routed; 398 spares and 60 ties
   * - D6
     - revision D
     - 28,886
     - 52,061
     - 13 spare gates (4 inverters, 4 NAND2, 4 NOR2, 1 OAI21)
   * - TE4
     - revision E
     - 32,025
     - 55,561
     - setup +40.1 ps, hold +10.1 ps after the last repair

.. image:: t32_top_routed.png
   :width: 480
   :alt: Revision A's routed top, run T32

Revision C's ECO on revision B has thin margin at global route, and that margin moved with
changes that touch no path of it. The same RTL, on base layouts that differed only in how the shift
constraints treated the ring reset pin, gave the following at global route (setup WNS at SS, with
the read control placed again):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Base layout
     - Revision C at global route
   * - a false path from ``ring_rst_n`` into ``core_clk`` (sign-off's crossing check failed)
     - +22.7 ps
   * - a bound of 4,888 ps from the pin (over the limit on ``set_max_delay``)
     - +2.6 ps
   * - the pin taken at its clock's edge, as in functional mode
     - -29.8 ps, stopped before detailed routing
   * - release 1.3's shift constraints, with the pin held released in ``test_mode`` (run C26)
     - +27.7 ps

The worst ends are the fetch addresses of the east banks 3 and 7, through revision C's fetch
decision and revision B's buffer trees across the spine. This is listed as a weakness: a later
change of the base can push revision C's ECO below its limit again, and the cure is in revision C's
RTL or a layout of revision C from synthesis, not in the ECO's settings. A second setup repair with
the base cells of the failing paths released did not change the result, because those cells were
not held.

Revision E's synthesized top grew from 29,517 to 32,025 cells and to 5,169 um2 of cells, 7% more.
Synthesis picked larger structures (801 more OA22x2, 742 more OA332x1 and 490 more OA331x1 than a
synthesis of release 1.3's revision E RTL) on paths whose slack the mends moved. At the base top's
spine density of 45% the die would have been 270.05 x 208.44 um = 56,289 um2, over the limit of
56,000, so revision E's spine is derived at 47%: 228 rows and 270.05 x 205.74 um = 55,561 um2. The
power grid then needed its M8 pitch rounded down to a divisor of the bank rows' distance (6.169 um),
where rounding to the nearest gave 5.889 um, under the rule's 6 um. The base top's grid is the same
either way, byte for byte.

Revision C with spares needed revision D's change at 4 inverters, 4 NAND2, 4 NOR2 and 1 OAI21, and
the credit cluster holds twice that, as before.

3. Sign-off
===========

Each top ran ``signoff run signoff/NAME.toml --record`` on its layout, after both banks' sign-offs
on the same RTL (runs B19 and BE4, SIGNOFF PASS, their figures unchanged).

The following table gives the verdicts and figures of the sign-off. Setup is at SS and hold at
FF, both in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 10 10 10 12

   * - Run
     - Revision
     - Setup func, shift
     - Hold, flat setup and hold
     - IR VDD, VSS
     - Power
     - Coverage
     - Verdict
   * - T32
     - A
     - +46.2, +186.7
     - +9.8; +46.16, +9.82
     - 1.954%, 2.053%
     - 184.0 mW
     - 99.6%, 99.2%
     - PASS, 29 checks
   * - E8
     - B
     - +46.2, +194.0
     - +9.8; +46.16, +9.82
     - as A
     - 184.1 mW
     - 99.5%, 98.8%
     - PASS, 30 checks
   * - C26
     - C with spares
     - +46.2, +193.6
     - +9.8; +45.60, +9.79
     - as A
     - 184.5 mW
     - 99.7%, 99.3%
     - PASS, 30 checks
   * - D6
     - D
     - +46.2, +193.6
     - +9.8; +45.60, +9.79
     - as A
     - 184.5 mW
     - 99.7%, 99.3%
     - FAIL: frozen
   * - TE4
     - E
     - +44.3, +244.7
     - +8.9; +44.29, +8.91
     - 1.923%, 1.989%
     - 187.3 mW
     - 99.7%, 99.2%
     - PASS, 29 checks

The mutant draws caught 29 of 30 and 20 of 20 on revisions A to D and 28 of 30 and 20 of 20 on
revision E. The verdict lines read::

    SIGNOFF PASS rxdll: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rxdll_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rxdll_rev_c_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL rxdll_rev_d (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rxdll_rev_e: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Revision D fails one item of its frozen check::

    FAIL  frozen       11 of 12 items passed, 102 s
            fail layer/M6: 1 changes: credit_eco_net_10 (VIA56 gone from 61.5 105.808)

Its change rewires four loads of ``credit_eco_net_10``, so the metal stage routes that net anew on
M2 to M4, and revision C with spares had routed it through a via to M6, which is a held layer. The
project's own mask compare (``make build/rev_d/top/masks.tsv``) fails the same way: M1 to M6 and V1
to V5 change. A stage that keeps a rewired net's wires on the held layers and routes only its
changed branches would mend it; it was not written. The row ``revision_d:frozen_m6_via`` lists it.

The project's checks on these layouts all passed: flat timing of both levels (table above), the
targets (bank utilization 57.2% and 59.0% for bank E, channels 9.978 um, SLVT 6.1% and 0.1% on A
and B, 4.6% on C with spares and D, 21.8% and 12.0% on revision E, IR drops added 2.138% and 2.243%,
2.107% and 2.179% on revision E), the scan shift through every chain of both banks and every top,
the equivalence proofs of revisions B, C with spares, D and E and of bank E, revision C's same-cone
check, the four-state runs of revisions A, C, D and E and of revision A's synthesized top, revision
E's sign-off judge, directed cases, stall sweep (first failing 14 and 15 as before), planted faults
(``stale_target_kept`` still not caught, as listed) and write side proof, ``make directed-mends``
(30 of 30) and ``make bench-power-up`` (20 of 20).

4. Hand-off SDC
===============

``make handoff`` writes each level's constraints again for every corner, with each
``at_mean_arrival`` call replaced by the register clock pin that the helper picks on the delivered
routed layout, and hands a copy off only when the worst setup and hold slack of the port paths at
every endpoint, read with the copy alone in OpenSTA on the netlist, is within 0.01 ps of that with
the constraints and the helper. On revision A all 18 files passed with a gap of 0.0000 ps over
3,074 input endpoints and 627 outputs of the top. The reference pin differs between corners (on the
bank the slow copy read at fast is 3.2 ps off), so there is a file for each mode and corner. The
unchanged constraints fail the plain read at their ``source`` line, and a bare ``-clock core_clk``
moved port slack by up to 392 ps at SS. ``make test-handoff-sdc`` shows the check passing a
generated copy and failing the helper's constraints and another register's pin.

The sign-off's own reference pins, found on its own extraction, differ from those on the delivered
SPEF by up to 0.28 ps of port slack in func and 1.93 ps in shift. The hand-off keeps the pins on the
delivered views, which are what an integrator reads.

5. Open
=======

- Revision D is not signed off: its metal-only change now reaches M6 (``revision_d:frozen_m6_via``).
- Revision C's ECO on revision B has thin and unstable margin at global route, from -29.8 to +27.7
  ps over base layouts that differ in no path of it (section 2).
- Revision E's synthesized top grew 7% with the mends, and its spine is derived at 47% in place
  of 45%.
- No release run was made on the mended design, so no clean clone has rebuilt these layouts with
  the release bars. The hand-off views of every revision were built in this build folder
  (``make handoffs``).
- In the first two ``core_clk`` edges after power-up the core half can take one access from its
  random state, which the core reset still asserted then overwrites (section 1).
- A ring reset pulse while ``ring_clk`` is stopped leaves the register ring unanswered until the
  next ring reset is seen. This follows from the RTL and was not simulated.
- In ``test_mode`` the core half follows the ring domain's own reset alone, as before the mend.
- The figure of specification section 15 for revisions A and B in the line-pair stream (5 and 6
  cycles) was not measured here.
- The clock insertion figures of the integration notes, section 3, were measured on run T25 and not
  again on run T32.
