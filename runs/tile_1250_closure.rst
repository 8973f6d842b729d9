Release 2.0 tile: closing at 800 ps
===================================

Release 1.x's tile left +50.7 ps of setup at 889 ps in its sign-off run, so at 800 ps it would miss by about 38 ps. Its worst paths run inside the tile, from a point or label register through the level decode and the distance adder to a stage 6 register, in cells that were nine tenths LVT. The release 2.0 tile starts from release 1.x's synthesized netlist (56.02% at start, the same floorplan, pins and scan chains) and closes by Vt, as the specification's order of levers has it. Each run below is the whole flow from placement to the final database, on 8 threads, at commit 379769e or its working tree (about 40 seconds each).

Run 1: release 1.x's flow at 800 ps
-----------------------------------

The first run took release 1.x's stage scripts and settings unchanged, with only the 800 ps constraints. Timing closed in the flow, but the repair before the clock tree, which aims 30 ps past the ideal clock on placement wires, swapped a third of the cells to SLVT to get there. Later steps took back only some of them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - SLVT
     - Setup WNS at SS (flow)
   * - placement
     - 60.27%
     - 32.6%
     - +44.0 ps
   * - clock tree
     - 61.64%
     - 33.0%
     - +1.4 ps
   * - routed
     - 61.41%
     - 29.9%
     - +2.3 ps

29.9% is over the limit of 28% of cells, and a tile that uses its whole SLVT share at placement leaves none for the tree and the routed repair. Lowering the placement margin to 10 ps still left 30.3% after routing.

Run 2: placement repair in LVT
------------------------------

The cause is where the swaps are made, not how many paths need them. Before the tree, repair sees ideal clocks and placement wires and swaps every cell it can on any path within its margin. From the tree on, it sees the real arrivals and the paths that still miss. The second run keeps SLVT out of the placement repair (a don't-use list for that step alone, ``place_repair_dont_use`` in the settings) and lets the repair after the tree and after routing swap to SLVT where paths still need it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - SLVT
     - Setup WNS at SS (flow)
     - Hold WNS at FF (flow)
   * - placement
     - 61.82%
     - 8.3%
     - +34.2 ps
     - not timed
   * - clock tree
     - 62.02%
     - 21.2%
     - +11.2 ps
     -
   * - global route, after repair
     -
     -
     - +5.9 ps
     - +5.2 ps
   * - routed
     - 62.38%
     - 21.0%
     - +22.2 ps
     - +7.0 ps

Global routing left no gcell edge over capacity, and detailed routing ended with no router marker. Its whole sign-off run (``make tile-1250-signoff-record``) ended SIGNOFF PASS with setup +44.9 ps at SS and hold +7.9 ps at FF. The project's checks then failed on two items:

- Utilization after routing was 62.38%, over the project's 62%, above which the rows keep too little room for an ECO's buffers. The LVT-only repair before the tree sized cells up to reach its 30 ps margin (61.82% placed, against 60.27% in run 1).
- The clock check found 3 drivers without parasitics. All three were full adders' sum outputs that repair had left open after rebuilding the sum from other cells. They drive no net, so the check now lists such pins apart, as the flat timing check does, and still fails on a SPEF with one routed net left out.

Run 3: a smaller placement margin
---------------------------------

The placement margin trades area before the tree against SLVT after it. Whole-flow trials on the same start gave:

.. list-table::
   :header-rows: 1

   * - Placement margin
     - Utilization routed
     - SLVT routed
     - Setup WNS at SS (flow)
   * - 30 ps (run 2)
     - 62.38%
     - 21.0%
     - +22.2 ps
   * - 25 ps
     - 61.43%
     - 24.8%
     - +8.2 ps
   * - 20 ps
     - 61.48%
     - 27.6%
     - +12.6 ps
   * - 15 ps
     - 61.70%
     - 24.4%
     - +8.3 ps

A cap on utilization in the repair after the tree stopped that repair with an error instead of holding it back. We took 25 ps, which leaves 3.2 points of SLVT below the limit. Its sign-off run ended SIGNOFF FAIL on one item::

  FAIL  electrical   12 of 13 items passed, 266 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_wstrb[0]

Placement had put a buffer on every port, and the repair on global routes had taken the one of ``cfg_wstrb[0]`` away as a buffer on a path with setup to gain. Setup was +31.7 ps and hold +7.8 ps at sign-off.

Run 4: port buffers kept
------------------------

The release 2.0 tile's routing step now marks the buffer of each port as not to be touched before its first repair (761 buffers; ``core_clk`` has none). The routed tile came out at:

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - SLVT
     - Setup WNS at SS (flow)
     - Hold WNS at FF (flow)
   * - placement
     - 61.33%
     - 9.1%
     - +27.0 ps
     - not timed
   * - clock tree
     - 61.89%
     - 25.6%
     - +4.7 ps
     -
   * - routed
     - 61.56%
     - 25.6%
     - +13.2 ps
     - +7.7 ps

Sign-off
--------

The whole sign-off run of ``sdm_tile_1250`` on run 4's layout (``make tile-1250-signoff-record``, 8 threads, about 10 minutes) ended SIGNOFF PASS with 27 checks passed, and wrote its figures to runs/signoff.csv::

  SIGNOFF PASS sdm_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A second run with the release bars on the same layout (``make tile-1250-signoff SIGNOFF_FLAGS=--release``, 10 minutes) found the recorded figures, 17 of 17::

  SIGNOFF PASS sdm_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.x at 889 ps (run 3)
     - Release 2.0 at 800 ps (run 4)
   * - setup WNS at SS (func)
     - +50.7 ps
     - +44.7 ps
   * - hold WNS at FF (func)
     - +7.7 ps
     - +7.9 ps
   * - setup WNS at SS (shift, 10 ns)
     - +5,635 ps
     - +5,697 ps
   * - placed cells, utilization
     - 20,490, 59.84%
     - 21,344, 61.56%
   * - SLVT share
     - 8.6%
     - 25.6%
   * - clock insertion at SS, FF (mean)
     - 151.7 ps, 87.1 ps
     - 146.6 ps, 84.4 ps
   * - clock skew at SS
     - 13.7 ps (the project's clock check)
     - 15.5 ps
   * - power at TT, workload run
     - 8.61 mW
     - 9.87 mW (clock 1.34 mW, leakage 0.08 mW)
   * - static IR drop from the M6 pins
     - 0.45%, limit 1%
     - 0.47% (3.3 mV), limit 0.8%
   * - router violations, DRC
     - 0, 0
     - 0, 0 (36 of 60 windows)
   * - mutants killed
     - 100%
     - 100%

The worst setup path at SS runs inside one lane, from a stage 5 quarter-distance register through the distance adder's chain and the 16-to-1 compare into a result register. Half of its gates are now SLVT::

  g_lane[1].quarters[196]$_DFF_P_/CLK (SDFHx2)           159.9
  _25555_/Y (AO33x2_ASAP7_75t_SL, fan-out 10)             533.6
  _25582_/Y (OA332x1_ASAP7_75t_SL)                        725.4
  res_data[163]$_DFF_P_/D                                 846.6
  slack (MET)                                              44.7

The tile's crosstalk estimate (``make tile-1250-crosstalk``, the flow's final timing with the router's delay for switching neighbours), the SLVT share and the hold margin that flat timing of the slice needs are recorded with the top's in the release notes.
