Tile and top: first synthesis
=============================

The first synthesis of the full-size tile ran at commit 47cc5be (tile RTL) with the flow of commit 30b312a, at the SS corner with LVT flops and LVT and SLVT logic. The top's own logic was synthesized as a trial at commit f303523 with the tile as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Estimate
   * - ``sdm_tile``
     - 18,467
     - 2,280
     - 2,532
     - 24,000 cells
   * - ``sdm_slice``, own logic
     - 27,022
     - 3,216
     - 3,535 (plus 2,202 of macros)
     - 18,000 cells

We kept ``LANES`` at 2. One lane gives one symbol per cycle and fails the throughput target, and three lanes would put the tile at about 27,000 cells and the top over its cell limit of 36,000. The tile lies 23% under the estimate, and the top 50% over it. The 30 merge nodes of the top take 17,700 cells, about 590 each, where the plan counted pass-through flops and a smaller reduction network.

The tile's outline followed from these figures. Its cells with taps and the scan swap (0.073 um2 per flop) need 2,716 um2, so 56% utilization needs a core of 4,850 um2. With the plan's height of 54 um this gives 92.772 x 54 um (196 rows of 1,698 sites and 0.54 um margins). The die grows from 444.4 to 445.1 um wide, still at a ratio of 1.40.

The first synthesis counted port budgets from the clock source and missed the tile's output budget by 14 ps. Synthesis now takes a tree latency of 0 for its estimate and a 5% derate, which met at 2,532 um2 with 22 ps of slack.

Not measured here: wire delay, which placement adds, and the top with the tile's timing view.
