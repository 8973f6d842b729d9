Top: scan chains, clock tree and first route
============================================

The top was taken from placement through scan stitching, the clock tree, global and detailed routing, fill and GDS, on the tile views of the routed tile (runs/tile_first_route.rst). Figures are the flow's own timing at SS and FF with 5% derates and the specification's uncertainty, on placed wires up to the tree and on global and then extracted routes after it. Figures that cross a table macro rest on its typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree: WNS / TNS (ps / ns)
     - Hold cells
     - Global route overflow (edges)
     - On global routes after repair
   * - 1
     - chains, tree balanced to the tile, pass-through pins clear of the straps, table bus tree by column
     - -168.4 / -170.0
     - 8,331
     - 392
     - not reached
   * - 2
     - reset branch at the west stage, resets at the north of the west edge, delay cells for hold, no hold margin
     - -105.7 / -80.6
     - 4,217
     - not run
     - not reached
   * - 3
     - placement repair keeps 70 ps for the tree
     - -79.0 / -35.8
     - 4,077
     - 374
     - not reached
   * - 4
     - pass band of 40 rows, bus tree buffers over nine levels
     - -62.5 / -7.8
     - 4,039
     - 211
     - not reached
   * - 5
     - 10 to 15% kept on M4 to M7 for detailed routing (25% before)
     - as run 4
     - as run 4
     - 34
     - 107 after repair (repair churned hold cells)
   * - 6
     - setup repair on global routes changes only failing paths, keeps hold cells, hold repair pads only misses
     - as run 4
     - 4,072
     - 34
     - 52; setup -6.2, hold at FF +0.7
   * - 7
     - detailed routing allowed to start with up to 60 edges over capacity
     - as run 4
     - 4,193 (routed)
     - 52
     - routed: setup +13.4, hold at FF +0.2, 0 router markers

Run 7 is the routed top of commit 4182e32: 66,214 cells, 64.9% of the free rows, 38.8% of the top's cells SLVT (10.9% of the slice's cells with the tiles). The GDS holds the tile's GDS 16 times and leaves the table macro empty.

Causes and fixes
----------------

Run 1 left the core reset 168 ps short after the tree. The reset tree of synthesis was placed beside the configuration registers and the control line in the vertical spine, where 129 of its 131 loads stand, and the input stage's valid register at the west end of spine A was reached through it and back::

  core_rst_n (0, 161)  ->  _35459_ (102, 166)  ->  _35540_ (181, 240)  ->  ... (52, 240)
    ->  u_input_stage.valid (8, 232)                                   slack -168.4

Both resets now enter at the north end of the west edge and the input stage's reset gate is fed from the port's buffer. The reset then missed by 98 ps on the far configuration registers, and the same pattern showed on every path between regions: the tree's insertion is about 485 ps at SS, and its 5% derates on the clock paths past their common part cost 45 to 70 ps. Placement repair now keeps 70 ps of setup for the tree. This raised the SLVT share of the top's cells from 21% to 33% at placement.

Hold repair used 8,331 buffers in run 1, most on the pass-through and on scan paths between branches of the tree, which need 30 to 50 ps at FF for the same reason. The kit's delay cells (HB1 to HB4) are now allowed for hold alone, and the count halved.

Global routing overflowed along the middle of both spines, where the bus tree's buffers stood in one row and the pass band of 14 rows held every cell outside the fences. The band is now 40 rows and the buffers of successive bits step over nine levels, four rows apart (374 to 211 edges), and detailed routing keeps 10 to 15% of M4 to M7 in place of 25% (211 to 34).

On global routes, setup repair first resized 7,878 cells for area and took out or sped up 4,307 hold cells, and hold repair then put back 3,600 to 4,700 and overflowed the spines again. With setup repair limited to failing paths and hold repair to ends that miss, the repair closed setup to -6.2 ps with 13 new hold cells.

The 52 edges left over capacity lay on spine A beside the junction and along the west edge of tiles 6 and 10, where two nets pass through gcells with one free vertical track. Detailed routing finished them with no marker.

Not checked here
----------------

The whole sign-off run of the top and the project's top-level checks on the routed top are recorded in runs/slice_first_signoff.rst. The pass-through pins and the table bus tree of run 1 are described in the commit that added them (2352f5c).
