Tile: first placement
=====================

Placement of the tile at commit 30b312a, from synthesis through floorplan, power grid, scan swap and detailed placement, timed at SS with 5% derates, 27 ps setup and 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (taps aside)
     - 20,031
   * - utilization
     - 59.07% (55.97% after the scan swap, before repair)
   * - SLVT share
     - 15.2% (limit 28%)
   * - scan flops, chains
     - 2,280, two chains of 1,140
   * - WNS / TNS, ideal clocks
     - +75.5 ps / 0
   * - trial tree: latency, skew
     - 145 to 183 ps, 38 ps
   * - WNS / TNS, trial tree
     - +16.6 ps / 0
   * - hold, trial tree, before repair
     - -23.1 ps on 2 endpoints (``scan_in`` to the first flop of each chain)
   * - trial global route, M2 to M6
     - no overflow

Three decisions came from these runs.

- Repair had moved 287 scan flops to SLVT. SLVT scan flops are now kept out of repair, so every flop stays LVT and SLVT stays well under its share.
- Port paths sat between -6 ps and 0. The clock gates are clocked about 60 ps ahead of the registers, and the reference register at the port carries OCV. Synthesis now keeps path margins and placement repair keeps a 30 ps setup margin on them.
- With a 0 ps minimum input delay, 745 inputs (512 of ``tbl_data`` and 233 of ``cfg_wdata``) missed hold. The table bus changes no earlier than about 40 ps after the edge at the nearest tile, so the tile's budget for ``tbl_*`` and ``cfg_*`` is -min 40 ps, and any hold padding belongs on the shared bus in the top instead of on 512 inputs in each of the 16 tiles.

The worst paths with the trial tree are ``cfg_addr`` to the ``cfg_rdata`` register (+16.6 ps), the stage 6 distances (+52 ps) and the ``res_data`` outputs (+54.7 ps). The placed netlist was proved equal to the RTL, and the early sign-off run passed its five checks (SIGNOFF PARTIAL).

Not run: hold repair, the FF corner, routing.
