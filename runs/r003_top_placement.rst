=============
Top placement
=============

The top's die follows the bank outlines: two rows of four banks about a spine, channels of 9.99 um,
a 5 um margin, 270.05 x 207.90 um. The spine's height comes from the top's synthesized cell area
grown by a factor for the cells that placement adds.

Run T1 sized the spine with a growth factor of 1.15. Cell area then grew by 40% from synthesis to
placement (1,240 port buffers and timing repair), which left the spine at 58.8% with horizontal
congestion over its target (1.043). The factor became the measured 1.45: in run T4 the spine is at
45.5%, the congestion estimate at 0.994, and the die 8.1 um taller. WNS moved from +46.2 to +56.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - Growth factor
     - Spine use
     - Congestion
     - WNS func (ps)
   * - T1
     - 1.15
     - 58.8%
     - 1.043
     - +46.2
   * - T4
     - 1.45
     - 45.5%
     - 0.994
     - +56.2

The worst paths of run T4 run from the release pointer to the banks' read controls::

    slack_ps levels start -> end
        56.2     20 u_reader.u_read_control.rel[2] -> u_bank7/rd_follow
        68.6     19 u_reader.u_commit_queue.head[2] -> u_reader.u_commit_queue.window[2][13]
        69.8      8 pcs_start[1] -> u_bank3/pcs_start[1]

Open after these runs: the 16 bank-pair scan outputs had no timing arcs, because the bank's views
were written with scan held off, and 14 of the bank's north-edge pins lay on its own supply straps.
Both are corrected in the next pass.
