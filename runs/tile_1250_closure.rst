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

Global routing left no gcell edge over capacity, and detailed routing ended with no router marker. We took this run.

Sign-off
--------

The whole sign-off run of ``sdm_tile_1250`` on run 2's layout (``make tile-1250-signoff-record``, 8 threads, about 11 minutes) ended SIGNOFF PASS, 27 checks passed, and wrote its figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.x at 889 ps
     - Release 2.0 at 800 ps
   * - setup WNS at SS (func)
     - +50.7 ps
     - +44.9 ps
   * - hold WNS at FF (func)
     - +7.7 ps
     - +7.9 ps
   * - setup WNS at SS (shift, 10 ns)
     - +5,635 ps
     - +5,707 ps
   * - placed cells, utilization
     - 20,490 (59.84%)
     - 21,319 (62.38%)
   * - clock insertion at SS, FF (mean)
     - 151.7 ps, 87.1 ps
     - 150.3 ps, 86.9 ps
   * - clock skew
     - passed (clocks check)
     - 16.1 ps
   * - power at TT, workload run
     - 8.61 mW
     - 10.04 mW (clock 1.37 mW)
   * - static IR drop from the M6 pins
     - 0.45%, limit 1%
     - 0.51% (3.6 mV), limit 0.8%
   * - router violations, DRC
     - 0, 0
     - 0, 0 (36 of 60 windows)

The worst setup path at SS now starts in SLVT and ends in LVT: a label register, the level decode in SLVT (``AO22x1``, ``AO331x2``, ``OA331x1``, the ``AND2x4`` that fans out to 22 loads) and the distance adder's chain of ``OA332x1`` cells in LVT, into a stage 6 register::

  labels[122]$_DFF_P_/CLK (SDFHx1)                    163.5
  _21580_/Y (AND2x4_ASAP7_75t_SL, fan-out 22)          427.0
  _30287_/Y (OA332x1_ASAP7_75t_L)                      674.5
  g_lane[1].quarters[384]$_DFF_P_/D                    852.3
  slack (MET)                                           44.9

The SLVT share and the hold margin that flat timing of the slice needs are measured by the project's own checks on this layout, and recorded with the top's.
