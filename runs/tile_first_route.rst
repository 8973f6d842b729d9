Tile: first route and sign-off
==============================

The tile was taken from placement through the clock tree, global and detailed routing, fill, GDS and its hand-off views at commit e1f390f, and rebuilt unchanged from a clean build folder at commit 8b27d8c (``make tile NUM_CORES=8``, 13 minutes on 8 threads). Both builds gave the same figures. The whole sign-off run followed (``make tile-signoff``, 19 minutes on 4 threads, about 15 GB).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - setup WNS at SS (func)
     - +12.8 ps
     - +50.7 ps
   * - hold WNS at FF (func)
     - +7.1 ps
     - +7.7 ps
   * - setup WNS at SS (shift, 10 ns)
     - not run
     - +5,635 ps
   * - placed cells (taps aside)
     - 20,490
     - 20,490
   * - SLVT share
     - 8.6%
     - not measured
   * - utilization
     - 56.02% at start, 59.84% routed
     - 59.84%
   * - clock insertion at SS, FF
     - 153.3 ps, 87.7 ps (mean)
     - 151.7 ps, 87.1 ps (mean)
   * - clock skew at SS, FF
     - 13.7 ps, 9.8 ps
     - passed (clocks check)
   * - clock buffers, hold buffers
     - 109, 277 (54 after the tree, 2 and 221 after global route)
     - not counted
   * - global route overflow
     - 0
     -
   * - router violations, DRC
     - 0
     - 0, 0 (36 of 60 windows)
   * - power at TT, workload run
     - not run
     - 8.61 mW (clock 1.21 mW)
   * - static IR drop from the M6 pins
     - not run
     - 0.45% (3.2 mV), limit 1%
   * - coverage, mutants
     - not run
     - 100% lines and branches, 29 of 30 and 20 of 20

The run's verdict was SIGNOFF FAIL on one item only: ``record``, which wants the run's figures in runs/signoff.csv. Every other check passed, among them slack, corners, clocks, electrical, equiv, rtl, gatesim, lvs, drc, ir and mutants. A second run with ``--record`` writes that file.

The worst setup path at SS in the flow runs from a point register through the level decode and the distance adder to a stage 6 distance register::

  u_points.g_slot[1].g_byte[0].field[6]$_DFF_P_/CLK (SDFHx1)      173.57
  _29446_/Y (AND3x2, fan-out 17)                                    413.49
  ... seven full-adder carries ...
  g_lane[0].distances[18]$_DFF_P_/D                                 slack +12.77

Sign-off reads that path 38 ps better than the flow, which times with its own margins on switching neighbours.

The one surviving mutant sits in the merge compare (``label[5]`` stuck at 0 in ``rtl/sdm_merge.sv`` line 22 of one tile merge group). It changes the winner only where two points tie on distance and differ in label bit 5 within that group, and its survival shows that no run draws such a tie there. It is a weakness of the bench and stays listed here until a run draws such ties.

Not run here: flat timing of the tile inside the top, which needs the routed top.
