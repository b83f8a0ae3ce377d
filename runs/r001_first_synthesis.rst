==========================================
First synthesis and the number of checkers
==========================================

The requirements plan about 172,000 cells, 20,000 in each bank and 12,000 in the top, and let the
number of LCRC checkers per beat be 2 or 3. The first synthesis of both levels counted the cells
with each value, at the slow corner with the registers kept by name. The following table gives the
counts.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - CHECKERS
     - Bank (each)
     - Top (own cells)
     - In all
   * - 2
     - 2,494
     - 19,997
     - 39,949
   * - 3
     - 2,795
     - 23,571
     - 45,931

Both counts lie far below the plan, as the design review expected (DR-11): the position factors
moved to the top, and a bank holds only its column pipeline, its LCRC terms, its staging queue and
two SRAMs. Three checkers come nearest the planned total, so ``CHECKERS`` is 3. No level is padded
and none is cut. The bank outline follows its own count (run record "Bank placement").

With three checkers the bank placed at +27.8 ps of setup slack and the top at +26.2 ps in ``func``
and +198.5 ps in ``shift`` (runs B3 and T5), both before the clock tree. The top's worst paths
run from the commit queue's head to its registered window and from the release pointer to the
banks' read controls, 17 to 23 levels deep::

    slack_ps levels start -> end
        26.2     19 u_reader.u_commit_queue.head[1] -> u_reader.u_commit_queue.window[3][16]
        32.0     21 u_reader.u_read_control.rel[0]  -> u_bank4/rd_follow
        35.6     23 u_reader.u_read_control.rel[0]  -> u_bank4/rd_fetch_even_addr[1]

Not yet measured: clock trees, routed parasitics, hold after repair.
