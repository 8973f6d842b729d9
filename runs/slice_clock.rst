Top: clock distribution
=======================

The top's clock in sign-off run 5 is built by the tree builder from the ``core_clk`` entry on the west edge, in the row channel, with the macros' read clocks joined to its nearest leaves and ``axi_clk`` delayed at its root until its registers' mean arrival meets that of ``core_clk``. We measured that tree and tried four kinds of designed change from run 5's placed database. None beat it on hold cells, insertion and skew with timing met, so the tree builder's tree from the west entry is kept. What did cut the hold cells was repair on sign-off's timing (runs/slice_timing.rst): the release layout, built with it, has the same tree structure and is signed off in run 7 (runs/slice_first_signoff.rst).

All figures below are from the flow's own timer (``make slice-measure``, flow/sdm_slice/measure_clock.tcl) on the database named, with the flow's parasitics: extracted ones for the routed top, placement estimates at the tree step. Insertion is the mean of the early and late arrival of the rising edge at a clock pin, in ps.

Run 5's tree
------------

.. list-table:: Insertion by region, routed top of run 5
   :header-rows: 1

   * - Sinks
     - Count
     - SS least / mean / most
     - FF least / mean / most
   * - Top's ``core_clk`` registers
     - 4,855
     - 434.4 / 456.1 / 485.7
     - 261.7 / 275.5 / 294.2
   * - of which stage 9 (spines)
     - 1,568
     - 434.4 / 454.4 / 468.5
     - 262.2 / 274.8 / 284.8
   * - of which pass-through
     - 1,024
     - 434.8 / 453.9 / 470.1
     - 263.0 / 273.8 / 284.4
   * - of which centre (vertical spine)
     - 959
     - 446.4 / 463.2 / 485.7
     - 270.7 / 280.3 / 294.2
   * - ``axi_clk`` registers
     - 101
     - 468.6 / 472.8 / 476.4
     - 282.0 / 284.0 / 287.4
   * - Tile clock pins
     - 16
     - 298.1 / 307.3 / 318.9
     - 181.5 / 187.8 / 194.3
   * - Tile registers (pin and the tile's own tree from its views)
     - 16
     - 436.1 / 446.5 / 459.6
     - 264.9 / 271.4 / 278.0
   * - Macro ``rclk`` / ``wclk``
     - 8 / 8
     - 477.7 / 482.1 (means)
     - 287.9 / 284.9 (means)

The tree has 434 clock buffers. Of the 6,590 hold cells, 3,189 sit on the pass-through (1,925 between ``dfb_in`` and stage A, 869 between stage B and ``dfb_out``, 395 between the stages), 1,174 on shift paths, 846 before the stage 9 registers, 218 between ``in_data`` and the input stage, 287 on the table bus and 227 in the register port. Of the 4,925 shift paths between the top's flops, the 2,115 whose flops hang on one leaf net carry 4 hold cells, and the 2,810 across leaf nets carry 1,126.

The port paths set most of the padding. A port's budget counts from a reference register at the registers' mean arrival, so an input's hold check at FF compares the reference's early arrival with the capturing register's late one. The two share only the first three buffers of the tree (62 ps at FF), so the 5% derates on the remaining 213 ps on each side cost about 21 ps, the spread of the registers about the mean up to 16 ps, and the hold uncertainty 8 ps, against about 13 ps of delay in the port's own path. That leaves 25 to 40 ps a bit, two to four hold cells, on each of the 577 input bits of ``dfb_in`` and ``in_data``, as measured.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Kept
   * - Run 5's tree
     - 6,590 hold cells, 434 clock buffers, insertion 456.1 ps (SS) and 275.5 ps (FF) at the top's registers
     - yes
   * - H-tree: a trunk of BUFx16f every 70 um from the entry to the die centre, then to the junctions of the spines, the spine halves and a tap between each column's two tiles, with taps of their own for the pass-through, the centre logic and the register port; the builder below the taps, and early taps delayed at their roots
     - tree step: top's registers at 610.1 ps (SS) and 391.4 ps (FF), tile pins at 460.1 ps, 37 tap delay buffers; global routing then missed setup by 116.9 ps with the first version of the trunk
     - no
   * - The same with repeaters every 55 um, or BUFx24 every 125 um
     - 640.7 ps and 645.8 ps at SS
     - no
   * - Tree builder with latencies set on the pass-through's stages (A 40 ps early, B 30 ps late) and the input stage (30 ps early), built as skew
     - routed: 7,258 hold cells (pass-through 3,308, shift 1,918), mean insertion 495.2 ps at SS; stage A came out with the rest, stage B 60 ps late
     - no
   * - Tree builder with 30 ps of useful skew
     - the same layout as run 5
     - no
   * - Tree evened out after building (15 ps limit, three rounds)
     - skew at the top's registers 30.8 ps for 32.0 ps; setup missed by 34.1 ps at global routing
     - no
   * - Scan chains regrouped by leaf net after the tree step, four ways (by mean position, in windows of 16 places, in windows of 24 places within 10 um, and keeping the successor of every flop with less than 150 ps of setup slack)
     - leaf changes along the chains down from 2,713 to between 1,571 and 2,273, and 353 fewer hold cells at the tree step in the first way; but in every way setup before repair at the tree step fell from -46.6 ps (203 ends) to about -216 ps (367 to 851 ends), repair then resized 25,000 to 68,000 cells, and 38.6 to 45.8% of the top's cells came out SLVT
     - no

Before and after
----------------

Run 6 signs off run 5's layout, and run 7 the release layout, whose repair and final step work on sign-off's timing (runs/slice_timing.rst). The tree is built the same way in both. Insertion is from ``make slice-measure`` on the routed database with its extracted parasitics, skew from the project's flat timing of both levels, power from sign-off's power check (the clock buffers' and hold cells' rows of its instance list, at TT on the workload), and slack from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (run 5's layout)
     - Run 7 (release)
   * - Insertion at the top's registers, SS least / mean / most (ps)
     - 434.4 / 456.1 / 485.7
     - 434.6 / 451.0 / 479.4
   * - The same at FF (ps)
     - 261.7 / 275.5 / 294.2
     - 259.0 / 271.3 / 288.2
   * - Tile clock pins, SS least / mean / most (ps)
     - 298.1 / 307.3 / 318.9
     - 296.1 / 305.4 / 315.2
   * - ``axi_clk`` registers, SS mean (ps)
     - 472.8
     - 467.9
   * - Skew at the tile boundary, SS / FF (ps, flat timing)
     - 51.5 / 30.7
     - 47.6 / 26.7
   * - Skew over all registers of both levels, SS / FF (ps, flat timing)
     - 58.1 / 37.1
     - 52.5 / 31.7
   * - Hold cells
     - 6,590
     - 3,835
   * - Clock buffers
     - 434
     - 434
   * - Clock buffer power at TT (mW)
     - 4.61
     - 4.59
   * - Hold cell power at TT (mW)
     - 1.74
     - 1.23
   * - Worst setup at SS, hold at FF (ps, sign-off)
     - +70.2, +7.1
     - +70.7, +5.5

The release layout's 3,835 hold cells sit 2,279 on the pass-through (2,020 between ``dfb_in`` and stage A, 258 between stage B and ``dfb_out``), 515 on shift paths, 88 on the table bus, 97 in the register port, 593 before the stage 9 registers and the rest on other port paths. Of the 2,810 shift paths across leaf nets, 485 carry hold cells.

Causes
------

- The entry sits on the west edge, 222 um from the die centre, so every branch of a tree from the centre runs about 480 um to its column tap. At SS a repeated stage of 70 um takes about 38 ps, 29 ps of it in the cell, and the H-tree reached its column taps after 11 stages at 423 ps. The tree builder reaches the farthest tile pin, about 500 um from the entry, at 319 ps. The 150 ps of extra insertion adds about 15 ps of derate on every path between branches, and setup failed at global routing.
- Along the pass-through the three hold checks (``dfb_in`` to stage A, A to B, B to ``dfb_out``) share the clock arrivals of A and B, so moving either moves padding between the checks and removes none. Clocking B late moved hold cells from the outputs onto the A to B paths and added more.
- A flop's only output also drives its function, and the placement step's repair had split the long scan links off the critical ones. Moving scan inputs after the tree step put new loads on those outputs. Repair starts with a sizing sweep over the whole design when setup misses by more than about 200 ps, and that swept the Vt mix past the limit. Regrouping by leaf must therefore be part of the stitch at placement, before repair, with the leaves predicted from placement. That has not been tried.

What limits the tile boundary
-----------------------------

The skew at the tile boundary (51.5 ps at SS and 30.7 ps at FF in run 5's flat timing) is the spread over the tiles' boundary registers and the top's stage 9 and table stage registers. The tiles' clock pins spread over 20.7 ps at SS, the tile keeps up to 20 ps among its own registers, and the top's stage 9 and centre registers spread over 34.1 and 39.3 ps. The builder's 30 ps skew limit applies to the whole tree, not to the boundary, and the attempts above that changed the tree made insertion or timing worse before they could improve the spread. The 30 ps aim stays missed at SS, and the 100 ps limit is met.

Not checked
-----------

- None of the attempts went through sign-off; their figures are the flow's own, at the stage named.
- Clock power is the clock buffers' own, as sign-off's power check lists it by instance; the register clock pins and clock gates are counted with their cells.
