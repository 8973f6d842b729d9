Top: first whole sign-off runs
==============================

Each run is ``signoff run -j 8 signoff/sdm_slice.toml`` on the routed top with the tile's views and its passing sign-off run (runs/tile_first_route.rst). The verdict lines of each run are kept in runs/signoff/. Figures that cross a table macro rest on its typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Top built by the flow of
     - Verdict
     - Failed checks
     - Minutes
   * - 1
     - 4182e32
     - stopped
     - structure, crossings, lvs
     - stopped after 30
   * - 2
     - 5476709
     - SIGNOFF FAIL, 24 passed
     - slack, electrical, drc, ir, record
     - 60
   * - 3
     - fcee33a
     - SIGNOFF FAIL, 25 passed
     - crossings, drc, ir, record
     - 65

Run 1
-----

The first run was stopped when its inputs were rebuilt under it. Before that it had found three faults, each fixed at its cause:

- structure: 14 constant outputs (the low bits of ``axi_bresp`` and ``axi_rresp``, ``axi_rdata[31:20]``) and 4 unread inputs (address bits 1:0). Both follow from the register map, which now says so, and they are listed under ``[[allow]]``.
- crossings: 1,827 paths between ``axi_clk`` and ``core_clk`` taken as crossings. The clocks have aligned edges and are timed together, and are now declared related.
- lvs: all 16 tiles away from their places in the GDS. The GDS merge took the tile's LEF path from the DEF's folder and did not find it, so the mirrored rows came out one tile height too low. The merge now gets absolute LEF paths.

Run 2
-----

Run 2 was the first on a correct GDS. The function checks (design, bench, coverage, mutants, equiv, rtl, gatesim), structure, crossings, lvs, grid, routing, macros, clocks, corners, power, levels and goals passed. Its figures: setup -514.7 ps at SS, hold +8.5 ps at FF, 229.8 mW on the workload (183.6 mW of it in the tiles and macros), skew 40.0 ps over the top's registers, 62,191 placed cells.

- slack: 21 paths from ``scan_in`` to the tiles' ``scan_in`` pins missed setup by up to 515 ps in functional mode. Sign-off holds ``scan_en`` low, but the tile's timing view is a black box to that case analysis, so its scan input arcs stay timed from a port across the die in one core cycle. These paths are now cut in functional mode, with the proof that scan_in is unread in the RTL and the netlists are equal to it with ``scan_en`` at 0. Every other path met setup.
- electrical: one pass-through bit reached stage B with a slew of 320.4 ps against 320 ps. The inverter after stage A is now INVx8.
- drc: 902 M6 and 112 M7 shapes over the maximum width of 0.64 um, 1,026 V6 cut spacings and 92 V7 enclosures, all in the supply stacks from the M5 straps and the tiles' M6 pins to the 1.6 um straps of M8 and M9. The stacks now keep their pads at minimum width and set the cut pitch in both directions.
- ir: 2.79% on VDD (19.5 mV, beside the table macros) and 15.5% on VSS (109 mV, in the middle of the vertical spine) against 2%. The VSS drop is highest where the quantizers, the table stage, the centre merge, the LLR stage and the clock tree draw their current between two columns of VSS bumps 54 um apart, while a column of VDD bumps stands over the middle. The bump map is the project's assumption of 16 um pads on a 50 um grid per rail; it has not been changed.
- record: the run was made without ``--record``.

Run 3
-----

Run 3 took the fixes of run 2. Slack and electrical passed in both modes at every corner: setup +54.6 ps at SS, hold +7.2 ps at FF, shift-mode setup +1,763 ps at SS. The top has 68,194 placed cells (29,748 synthesized), 7,595 of them hold cells, and its clock arrives at its registers within 64.8 ps of each other. Power on the workload is 228.9 mW, 183.6 mW of it in the tiles and macros, which the drop run loads at their pins.

- crossings: cutting the scan_in paths in functional mode made scan_in asynchronous to the crossing check, which then found 32 unlisted crossings into the tiles' scan inputs. They are now listed as scheme ``other`` in functional mode with that reason. A run of the crossing check alone followed (see below).
- drc: the maximum-width and V6 spacing markers are gone. 86 markers of V7 enclosure by M7 remain in the stacks from the M5 straps to M8 in the vertical spine, where the minimum-width M7 pads give V7 too little enclosure. A trial top whose core and macro stacks kept only their M6 pads at minimum width had the same timing in the flow, and sign-off's drc check alone on its GDS (48 minutes on 4 threads) found the same 86 markers at the same places, so the trial was not kept and the cause is open.
- ir: 4.96% on VDD (34.7 mV, at a table macro) and 19.5% on VSS (137 mV, at a table macro) against 2%, worse than run 2 by the narrower pads. This is open and listed in signoff/pending.
- record: the run was made without ``--record``, and is listed as open until a run of the top passes.

The flow's own timing after routing read setup -7.3 ps at SS and hold -11.2 ps at FF for the same layout, where sign-off read +54.6 and +7.2 ps. The flow's margins for switching neighbours and its extraction are more pessimistic than sign-off's on this top.

Project checks on the routed top of run 3
-----------------------------------------

``make slice-checks`` on the same layout:

- Flat timing with both levels' netlists and parasitics: setup +43.3 ps at SS and hold +6.1 ps at FF; tile-to-spine (``res_data``) paths at least +142.2 ps setup at SS and +6.1 ps hold at FF. The check fails on its parasitics item: 3,489 drivers have no parasitics, 16 tiles times their 218 output ports, whose nets the two SPEF files share in the hierarchical session. Those paths are timed without the tile side of their wires.
- Skew across the hierarchy: 83.4 ps at SS and 67.7 ps at FF over all 41,343 registers, within 100 ps; 81.5 and 66.3 ps at the tile boundary, where the design aim of 30 ps is missed.
- Channels 11.772 um between columns and 11.880 um between rows, spines 45.090 and 50.220 um; SLVT 27.8% of the top's cells and 11.9% of the slice's; 32 scan chains of 1,293 to 1,295 flops shift a random pattern through; no control output unknown after reset, on the RTL and the synthesized netlist.

