Top: first placements and the spine reduction
=============================================

The top was synthesized with the tile as a hardened block (its timing view from the placed tile of commit 30b312a) and the eight macros, floorplanned on the H of commit 52d4407 and placed at SS with ideal clocks, 5% derates (10% on the macro's typical-only view) and 27 ps setup uncertainty. Macro timing rests on a typical-only Liberty, so every figure here that crosses a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placed top cells
     - SLVT
     - WNS (ps)
     - TNS (ns)
   * - 1
     - f303523 (two merges after the tile)
     - 62,622
     - 27.7%
     - -164.1
     - -79.7
   * - 2
     - 3421940 (one merge a stage in the spines)
     - 59,356
     - 19.4%
     - -104.9
     - -15.6
   * - 3
     - intermediate
     - 58,496
     - 24.1%
     - -10.5
     - -0.07
   * - 4
     - 3136117 (point ports, output register without reset)
     - 60,610
     - 22.0%
     - +30.2
     - 0

Run 1 failed on two groups of paths. The tile-to-spine paths with two merges missed by 161 ps::

  g_tile[15].u_tile/res_data[100] (sdm_tile)         187.11
  ... two merges, 9 repeaters ...
  u_reduce_b_east.reduced[180]$_DFF_P_/D             986.54   slack -161.19

The tile's output leaves about 190 ps after the edge, and two merges with their repeaters took about 800 ps. The second merge level moved into a stage of its own (stage 10, beside the inner column), and latency grew from 13 to 14 cycles (review item P1). The POINT read select over all 16 tiles missed by 158 ps and got a register in each spine half (P2).

Run 2 then failed on the point write bus from the north of the vertical spine to the far tiles (-104.9 ps, ``u_config.cfg_addr[2]`` to ``g_tile[12].u_tile``) and on the core reset from the west pin to the output register's load enables at the east end (-83.8 ps, 96 loads). Each spine half got its own point port, and the output register lost its reset, so ``out_valid`` now falls one edge after the first reset edge (P3).

Within the flow, five changes decided the result before and between these runs:

- The first trial placement had 42% SLVT and -314 ps on ``scan_en`` setup paths. The flow now times no setup from the scan ports, which only change at the shift rate that the shift mode times, and sign-off holds ``scan_en`` by case analysis.
- Fences lost their members when the scan swap rebuilt the flops, so groups are filled after the swap.
- Fences that held only registers pushed the merge logic out of the spines. Each fence now takes the gates of its registers' fan-in cones, and the merge paths went from about -212 to -60 ps.
- A trial global route showed the table bus at -728 ps, because repair had chained each bit's buffers through the tiles in turn. A fixed two-level tree (a buffer in each junction and one in each spine half) took it to -246 ps, and global-route overflow fell from 5,881 to 1,404 gcells.
- The pass-through registers had drifted along their band (one 280 um from its pin). Fixed under their pins, the pass-through paths left the failing list.

After run 4, a trial global route (not a stage of this step) had 396 gcells over by one, all at the north and south die edges where the pass-through's M7 pins are reached, and the table bus 140 ps short on 528 endpoints. A trial clock tree was not balanced (288 ps at the tile pins, 504 ps at the latest top registers). These are the next step's work.
