==========
Revision D
==========

Revision D is revision C with one change of the specification. A credit return fires only while a
header waits, so that no return is empty, the line count stops once it reaches 4T, and the idle
timer runs only while a header waits (section 8.5). CONTROL reads 0x0110 after the core reset and
ID reads 0x5244, as in revisions B and C.

Revision D is kept as patches against revision C's patched copy. ``make rev-d-source`` copies the
base, applies ``eco/*.patch``, ``eco/c/*.patch`` and then ``eco/d/*.patch`` in name order with
``patch -p1``, and generates every case into ``build/rev_d/src``. The following table gives what
each patch changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Change
   * - ``bench.patch``
     - ``rxdll_tb``: a return with no header fails the run. A lone TLP's return comes 66 cycles
       after the transfer of the first line with ``rd_end`` since the last return, and 64 to 66
       where ``rd_ready`` fell during its lines. Once the lines that went out since the last
       return, less the three that the east end can hold, reach 4T, every TLP delivered is
       returned within three cycles of its last transfer. A return below 4T headers, sooner than
       any idle timer, needs 4T lines out from the cycle before the last return to three cycles
       before its own, where every written beat holds a presented DW and ``rd_ready`` stays high.
       Every run prints the figure ``empty_credit_returns``. With ``+line_returns`` the bench takes
       revision C's rule, counts returns with no header and times a lone TLP's return from its
       first transfer, as revision C's bench does, where ``rd_ready`` stayed high. Every case,
       the new ones included, passes in this mode on revision C's RTL. In ``zero_threshold_raised``
       a header returns at once or by its own idle timer and never between, and the trials must
       cross the raise, so that one trial's header is counted in the raise's first cycle.
   * - ``model.patch``
     - ``rxdll_model``: ``CreditUnit``, the credit unit's registers cycle by cycle by the rule of
       revision C or D. The model's own returns keep revision B's rule, which returns no credit
       sooner than revision D does. ``generate``: the cases ``workload_4kb``,
       ``discards_between``, ``threshold_stopped``, ``lines_without_header``,
       ``stopped_count_raised`` and ``zero_threshold_raised``. ``test_model``: the rules of both
       revisions on ``CreditUnit``, and the shape of four of the new cases.
   * - ``rtl.patch``
     - ``rxdll_credit``: a return needs a waiting header, the registered line count keeps its
       value once it has reached 4T, and the idle timer is cleared while no header waits.

The bench checks every header and data credit against its bound as revision C's bench does. All
that a TLP frees must leave within 66 cycles of the transfer of its last line on the ``rd_`` ports,
which is how the ports show the bound of 67 cycles from its retire (specification, section 8.5). At the end of a quiet epoch
the link partner has received exactly what was delivered, and in the runs with a credit account
the stimulus spends only what the design has returned.

The following table gives the cases of revision D's rule. Cases of revision C that serve are
reused.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Stream
   * - ``workload_4kb``
     - 60 writes of 4 KB at T = 1, with the advertisement of 64 headers and 1,168 data credits and
       the workload's loop of 128 cycles. Each write frees 65 lines before its header.
   * - ``discards_between``
     - 200 kept TLPs of two to nine lines at T = 1, each followed by one to three beats of failed,
       nullified, duplicate and out-of-sequence TLPs, which free nothing.
   * - ``threshold_stopped``
     - 70 writes of 4 KB from T = 2, whose line count stops at 8 for most of each write. CONTROL
       writes set 1, 15, 2, 15, 0 and 3. Three land on stopped counts: 1 below a count stopped at
       8, and 15 above counts stopped at 4 and at 8. The writes of 2 and 0 land on running counts
       of 25 and 56 lines. A probe that printed the credit unit's counts at each write, in a copy
       of the RTL that no target builds, gave these values.
   * - ``lines_without_header``
     - Six lone writes of 20 to 50 lines at T = 15. ``rd_ready`` falls as each write ends and stays
       low for 70 to 200 cycles, so that its first lines retire and wait with no header for longer
       than the idle timer's count. The same probe saw lines wait alone for 85 to 220 cycles with
       the idle timer at 0.
   * - ``stopped_count_raised``
     - One write of eight lines at T = 1, held back by ``rd_ready``. Three lines retire into the
       east end and two single transfers retire two more, the second while the count rests at 4,
       where it stops. A write of 2 lands while the reader is stalled, 95 cycles after the second
       transfer, and the last three lines with the header bring the count to 7, short of 8, so
       the header waits for its idle timer. A count that took the fifth line reaches 8 and
       returns at once. The probe of the credit unit gave these cycles.
   * - ``zero_threshold_raised``
     - 16 trials, each a write of 0 and, 544 cycles later, a write of 1, with a read of one line
       sent one cycle later against the raise in each trial. A trial is 111 ring cycles, so every
       raise lands at the same offset from its request. The probe showed trial 8's header counted
       in the raise's first cycle, and the trials run from 9 cycles before it to 6 after.
   * - ``credit_wrap`` (revision B)
     - Memory reads three to a line at T = 15.
   * - ``threshold_least`` (revision B)
     - T = 0.
   * - ``core_reset``, ``ring_reset``
     - Each reset alone in mid-traffic, with a register access in the first ring cycle after it ends.

None of the new cases joins a sign-off run. The check of returns with no header acts in all twelve
sign-off runs. The check behind a stopped line count held 28, 21, 9, 12, 122, 4, 19 and 58 TLPs in
``lcrc_errors``, ``sequence``, ``checker_overflow``, ``backpressure``, ``backlog``,
``presentation``, ``buffer_full`` and ``gaps_random``, and none in ``workload``, ``core_reset``,
``ring_reset`` and ``registers``. The check of returns below the
threshold acts only in runs whose written beats all hold a presented DW. Of the sign-off runs it
checked two returns in ``presentation`` and none in ``workload``, whose returns all carry four
headers or more, but it fails both runs on the stuck line sum bit below. In ``workload_threshold_2``
and ``workload_threshold_4`` it checked 51 and 161 returns. The header's own idle timer is timed
only in ``idle_timer`` and ``lines_without_header``, which no sign-off run holds.

The make targets, from the repository's root, are the following.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Result
   * - ``rev-d-source``
     - The patched copy in ``build/rev_d/src`` with every case generated again
   * - ``rev-d-lint``
     - Lint of the patched top with every warning enabled
   * - ``rev-d-test-model``
     - The reference model's tests in the patched copy
   * - ``rev-d-function``
     - The sign-off's lock, design, bench, coverage and mutant checks of ``signoff/rxdll_rev_d.toml``
   * - ``rev-d-directed``
     - Revision C's directed cases and the six new ones. A case listed in ``signoff/pending`` as
       ``revision_d:NAME`` must fail and every other case must pass.
   * - ``rev-d-figures``
     - The workload at three thresholds, the 32-byte segment of ``presentation`` and
       ``workload_4kb``, with the throughput, the return rate, the commit latency and the empty
       returns of each
   * - ``rev-d-return-figures``
     - The empty returns and the return rate of ``workload`` and ``workload_4kb`` on revisions C
       and D side by side, from revision D's bench, with ``+line_returns`` on revision C's RTL
   * - ``rev-d-faults``
     - Each bug of ``eco/d/faults`` planted in the patched RTL, and the first run that catches it
   * - ``rev-d-four-state``
     - The four-state simulation after reset of the patched RTL

``make rev-d-faults`` first runs every listed case on revision D itself, and a case that fails there
judges no fault and fails the target. A fault that ``signoff/pending`` lists as
``revision_d:fault:NAME`` must be caught by no case. The following table gives the run that first
caught each planted fault, the sign-off runs being tried first, from the run on commit ba16cd0.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Fault
     - Caught by
     - First failed check
   * - ``fire_on_lines``
     - ``lcrc_errors``
     - return with no header and 0 data credits
   * - ``fire_without_header_term``
     - ``lcrc_errors``
     - return with no header and 0 data credits
   * - ``line_sum_bit_one_stuck``
     - ``workload``
     - return of 3 headers after 2 lines since the last one, threshold 1
   * - ``lines_not_stopped``
     - ``lcrc_errors``
     - 228 headers and 1436 data credits returned, 229 and 1687 delivered by cycle 2614 past a stopped
       line count, threshold 1
   * - ``stop_below_threshold``
     - ``lcrc_errors``
     - 8 headers and 43 data credits returned, 11 and 65 delivered by cycle 84 past a stopped line
       count, threshold 1
   * - ``timer_on_lines``
     - ``idle_timer``
     - return 65 cycles after the first TLP ended since the last one, expected 66 to 66
   * - ``stop_above_threshold``
     - ``stopped_count_raised``
     - return 3 cycles after the first TLP ended since the last one, expected 64 to 66
   * - ``timer_kept_at_zero_threshold``
     - ``zero_threshold_raised``
     - return 27 cycles after the TLP ended, expected 3 at most or 66 to 66

Run alone, the first four new cases catch the first six faults: ``workload_4kb`` and ``threshold_stopped`` catch both
faults of the fire term, the line count that does not stop and the stop one below 4T,
``discards_between`` both faults of the fire term and the early stop, and ``lines_without_header``
the timer run by lines and the stuck line sum bit. ``line_sum_bit_one_stuck`` is sign-off mutant 13 of the first
run of ``make rev-d-function``, planted by hand.

``stop_above_threshold`` stops the line count only above 4T. A count that reaches exactly 4T then
takes the lines of one more cycle, at most three, and fires the same returns, because the decision
compares the count with 4T as before. The two differ only when a CONTROL write raises the threshold
before the next return, where the higher count reaches the new 4T up to three lines sooner.
``timer_kept_at_zero_threshold`` lets the idle timer run on at a threshold of 0 while no header
waits, which changes a return only when a write raises the threshold from 0 in the cycle in which
a header is first counted. No sign-off run and none of the first four new cases caught either, and
both were listed in ``signoff/pending`` until the cases ``stopped_count_raised`` and
``zero_threshold_raised`` were written for them. The first sets up a count stopped at exactly 4
before a raise to T = 2. The second sweeps the raise from 0 across the cycle in which a header is
first counted, since the bench knows when a write acts only to within 8 cycles. Both faults are
caught in ``make rev-d-faults`` on commit ba16cd0, and ``signoff/pending`` lists no fault of
revision D.

``make rev-d-function`` ran the sign-off's lock, design, bench, coverage and mutant checks of
revision D into ``build/signoff/rev-d-function`` with four threads, first on the bench of commit
5d57682 and then on that of commit 24d5e1a. The following table gives the results. A third run, on
the bench of commit 2583a6f, whose change acts only with ``+line_returns``, gave the results of the
second, and ``make rev-d-faults``, ``rev-d-directed``, ``rev-d-figures`` and
``rev-d-return-figures`` gave the same results on it as well.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Commit 5d57682
     - Commit 24d5e1a
   * - lock, design
     - Pass
     - Pass
   * - bench
     - Pass, all twelve runs
     - Pass, all twelve runs
   * - coverage
     - Pass
     - Pass, 99.7% of lines (876 of 879) and 99.3% of branches (265 of 267)
   * - mutants
     - Pass, 28 of 30 caught (93.3%, survivors 0 and 13) and 20 of 20 in control logic
     - Pass, 29 of 30 caught (96.7%) and 20 of 20 in control logic, one more proved equivalent

Survivor 13 of the first run held bit 1 of the credit unit's line sum at 1, so that the line count
reaches 4T about two lines early. Revision C's bench catches it by the spacing of returns of lines
alone, which revision D no longer makes. The check of returns below the threshold catches it in
``presentation`` and ``workload``. Survivor 0 is revision A's credit decode mutant of the run record
"Second review", which no legal stream can show (run record "Revision C, mutants").

``make rev-d-directed`` passes every case but three, which fail as listed in ``signoff/pending`` with
the figures of revision C, since revision D changes only the credit unit: ``line_pairs_stalled``
(worst 15 cycles), ``latency_fetch_pace`` and ``token_lines_3_stalled`` (8 cycles each, limit 7).
``make rev-d-test-model`` passes 85 tests, ``make rev-d-lint`` finds no warning, and
``make rev-d-four-state`` finds no unknown control output after reset.
