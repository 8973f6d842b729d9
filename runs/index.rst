Runs
====

Each row is one run that decided something. Figures are at SS with 5% derates and the specification's uncertainty unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Tile and top: first synthesis
     - tile
     - 30b312a
     - synthesis
     - +22.1
     - 0
     - not run
     - not run
     - not run
     - 2,532 (cells)
   * - Tile: first placement
     - tile
     - 30b312a
     - detailed placement, trial tree
     - +16.6
     - 0
     - -23.1 (no repair)
     - 0 (trial)
     - not run
     - 2,866 (cells and taps)
   * - Top: first placements, run 1
     - top
     - f303523
     - detailed placement
     - -164.1
     - -79,718
     - not run
     - not run
     - not run
     - 90,141 (core)
   * - Top: first placements, run 4
     - top
     - 52d4407
     - detailed placement
     - +30.2
     - 0
     - not run
     - 396 gcells (trial)
     - not run
     - 90,904 (core)
   * - Tile: first route and sign-off
     - tile
     - 8b27d8c
     - GDS, views, whole sign-off
     - +12.8 (sign-off +50.7)
     - 0
     - +7.1 at FF (sign-off +7.7)
     - 0
     - 0
     - 2,904 (cells and taps)
   * - Top: first route, run 1
     - top
     - 2352f5c
     - clock tree, trial global route
     - -168.4 after the tree
     - -170,000
     - 8,331 hold buffers
     - 392 gcell edges
     - not run
     - not recorded
   * - Top: first route, run 7
     - top
     - 4182e32
     - detailed route, GDS
     - +13.4
     - 0
     - +0.2 at FF, 4,193 hold cells
     - 52 gcell edges, routed clean
     - 0 router markers
     - 91,826 (cells)
   * - Top: sign-off run 2
     - top
     - 5476709
     - GDS, whole sign-off
     - -514.7 (scan_in paths)
     - not recorded
     - +8.5 at FF
     - 2 gcell edges, routed clean
     - 2,132 markers
     - 62,191 cells
   * - Top: sign-off run 3
     - top
     - fcee33a
     - GDS, whole sign-off
     - +54.6
     - 0
     - +7.2 at FF, 7,595 hold cells
     - 39 gcell edges, routed clean
     - 86 markers
     - 68,194 cells
   * - Top: sign-off run 4 (new grid)
     - top
     - ed16a96
     - GDS, whole sign-off
     - +70.2
     - 0
     - +7.1 at FF
     - 4 gcell edges, routed clean
     - 0 markers
     - 65,384 cells (the flow's count)
   * - Top: sign-off run 5 (record)
     - top
     - f80bb05
     - GDS, whole sign-off, SIGNOFF OPEN
     - +70.2
     - 0
     - +7.1 at FF, 6,590 hold cells
     - 4 gcell edges, routed clean
     - 0 markers
     - 65,387 cells
   * - Top: sign-off run 6 (amended limits, clean clone)
     - both
     - 035e6f2 (top layout f80bb05)
     - both levels rebuilt from RTL, whole sign-off, project checks, SIGNOFF PASS
     - +70.2
     - 0
     - +7.1 at FF, 6,590 hold cells
     - 4 gcell edges, routed clean
     - 0 markers
     - 65,387 cells
   * - Top: clock distribution attempts
     - top
     - 5db066c (on run 5's placed database)
     - clock tree and global route
     - -34.1 to -216 (best attempt to worst)
     - not recorded
     - up to 7,258 hold cells
     - not recorded
     - not run
     - not recorded
   * - Top: flow timing against sign-off
     - top
     - d69ca96
     - GDS, sign-off's slack, corners, electrical, clocks, routing and placement
     - +70.7 (flow within 7.7 ps)
     - 0
     - +5.5 at FF, 3,835 hold cells
     - 1 gcell edge, routed clean
     - not run
     - 65,699 cells
   * - Tile: sign-off run 3 (release bars)
     - tile
     - 6c13bfb (tile layout 8b27d8c)
     - GDS, whole sign-off with the release bars, SIGNOFF PASS
     - +50.7
     - 0
     - +7.7 at FF
     - 0
     - 0
     - 20,490 cells
   * - Top: sign-off run 7 (release layout, record)
     - top
     - 0353588 (top layout d69ca96)
     - GDS, whole sign-off with --record, project checks, SIGNOFF PASS
     - +70.7
     - 0
     - +5.5 at FF, 3,835 hold cells
     - 1 gcell edge, routed clean
     - 0 markers
     - 65,702 cells
   * - Top: sign-off run 8 (release 1.0)
     - top
     - cf5cbea (top layout d69ca96)
     - GDS, whole sign-off with the release bars, SIGNOFF PASS
     - +70.7
     - 0
     - +5.5 at FF, 3,835 hold cells
     - 1 gcell edge, routed clean
     - 0 markers
     - 65,702 cells
   * - Release 1.1: ECO stage (runs/eco_release_1_1.rst)
     - top
     - 20ad7e1 (on release 1.0's routed top)
     - ECO on the routed database, incremental route, fill, GDS
     - +65.1 (flow's timer)
     - 0
     - +5.9 at FF (flow's timer)
     - incremental, routed clean
     - 0 markers
     - 65,699 cells (96 replaced)
   * - Release 1.1: ECO sign-off run 1 (record)
     - top
     - bc03a2d (ECO stage 20ad7e1)
     - whole sign-off with --record, frozen and goals, SIGNOFF PASS
     - +70.7
     - 0
     - +5.4 at FF
     - routed clean
     - 0 markers
     - 65,702 cells
   * - Release 1.1: ECO sign-off run 2 (release bars)
     - top
     - c68028d (ECO stage 20ad7e1)
     - whole sign-off with the release bars, record 17 of 17, SIGNOFF PASS
     - +70.7
     - 0
     - +5.4 at FF
     - routed clean
     - 0 markers
     - 65,702 cells
   * - Release 1.1: make signoff in a clean clone, tile
     - tile
     - 90ca91f
     - rebuilt to DEF b8d21be3, sign-off with the release bars, record 17 of 17, SIGNOFF PASS
     - +50.7
     - 0
     - +7.7 at FF
     - routed clean
     - 0 markers
     - 2,883.6
   * - Release 1.1: make signoff in a clean clone, top of release 1.0
     - top
     - 90ca91f
     - rebuilt to DEF 978430d8, sign-off with the release bars, record 17 of 17, SIGNOFF PASS
     - +70.7
     - 0
     - +5.5 at FF
     - routed clean
     - 0 markers
     - 7,807.9
   * - Release 1.1: make signoff in a clean clone, ECO
     - top
     - 90ca91f
     - ECO stage to DEF 87879ff9, sign-off with the release bars, frozen, goals, record 17 of 17, SIGNOFF PASS
     - +70.7
     - 0
     - +5.4 at FF
     - routed clean
     - 0 markers
     - 7,804.5
   * - Release 2.0 tile: closing at 800 ps, run 1 (release 1.x's flow)
     - tile
     - 49968d8 (working tree)
     - routed in the flow; SLVT 29.9% of cells, over the limit
     - +2.3 (flow)
     - 0
     - not recorded
     - 0
     - 0 markers
     - 61.41% utilization
   * - Release 2.0 tile: closing at 800 ps, run 2 (placement repair in LVT)
     - tile
     - 379769e
     - whole sign-off, SIGNOFF PASS; 62.38% routed, over the project's 62%
     - +44.9
     - 0
     - +7.9 at FF
     - 0
     - 0 markers
     - 3,007.0
   * - Release 2.0 tile: closing at 800 ps, run 3 (placement margin 25 ps)
     - tile
     - f651655 (working tree)
     - whole sign-off, SIGNOFF FAIL on electrical (port buffer of cfg_wstrb[0])
     - +31.7
     - 0
     - +7.8 at FF
     - 0
     - 0 markers
     - 2,960.5
   * - Release 2.0 tile: closing at 800 ps, run 4 (port buffers kept), sign-off run 1
     - tile
     - 6d854fd
     - whole sign-off with --record, SIGNOFF PASS
     - +44.7
     - 0
     - +7.9 at FF
     - 0
     - 0 markers
     - 2,967.0
   * - Release 2.0: top, sign-off run 1
     - top
     - 6d854fd
     - whole sign-off with --record, frozen against release 1.0's top, SIGNOFF PASS
     - +0.3
     - 0
     - +4.4 at FF
     - 0
     - 0 markers
     - 7,641.6
   * - Release 2.0: tile, sign-off run 2 (release bars)
     - tile
     - 6d854fd
     - whole sign-off with the release bars, record 17 of 17, SIGNOFF PASS
     - +44.7
     - 0
     - +7.9 at FF
     - 0
     - 0 markers
     - 2,967.0
   * - Release 2.0: top, sign-off run 2 (release bars)
     - top
     - 6d854fd
     - whole sign-off with the release bars, frozen, levels, record 17 of 17, SIGNOFF PASS
     - +0.3
     - 0
     - +4.4 at FF
     - 0
     - 0 markers
     - 7,641.6
   * - Release 2.1: rules tried at the top, run 1 (repair on the neighbours' delay)
     - top
     - uncommitted, before d00e2db
     - global route; stopped (setup with the delay -99.8 ps)
     - -99.8 (with the delay)
     - not taken
     - not taken
     - 10
     - not run
     - not taken
   * - Release 2.1: rules tried at the top, run 3 (table bus spacing)
     - top
     - uncommitted, before d00e2db
     - routed
     - -263.5 (with the delay, flow's extraction)
     - not taken
     - not taken
     - 11
     - 0 markers
     - not taken
   * - Release 2.1: tile, sign-off run 1 (record)
     - tile
     - d00e2db
     - whole sign-off, record written, SIGNOFF PASS
     - +44.7
     - 0
     - +7.9 at FF
     - 0
     - 0 markers
     - 2,967.0
   * - Release 2.1: top, sign-off run 1 (record)
     - top
     - 1d98113
     - whole sign-off, frozen, levels, record written, SIGNOFF PASS; crosstalk margin setup -239.7, hold -0.5
     - +0.3
     - 0
     - +6.2 at FF
     - 9
     - 0 markers
     - 7,662.5
   * - Release 2.1: tile, sign-off run 2 (release bars)
     - tile
     - f977a03
     - whole sign-off with the release bars, record 17 of 17, SIGNOFF PASS
     - +44.7
     - 0
     - +7.9 at FF
     - 0
     - 0 markers
     - 2,967.0
