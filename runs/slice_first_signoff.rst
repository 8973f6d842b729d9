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
   * - 4
     - ed16a96
     - SIGNOFF FAIL, 26 passed, sdc open
     - drc, ir and record, each only for its stale pending row
     - 64
   * - 5
     - f80bb05
     - SIGNOFF OPEN, 28 passed, sdc open
     - none
     - 69
   * - 6
     - f80bb05 (amended limits, clean clone of 035e6f2)
     - SIGNOFF PASS, 29 passed
     - none
     - 59
   * - 7
     - d69ca96 (the release layout, with --record)
     - SIGNOFF PASS, 29 passed
     - none
     - 148, beside the project's checks
   * - 8 (release)
     - d69ca96 (the release layout, with --release)
     - SIGNOFF PASS, 30 passed
     - none
     - 116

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

Run 4
-----

Run 4 took a new supply grid and bump map (commit ed16a96; specification, Power and layers), made from these causes, read in run 3's drop maps (ir/VDD.voltage.csv and ir/VSS.voltage.csv of that run) and DRC windows:

- VSS in the vertical spine: the spine's M8 straps ended at x = 200.3 and 246.5 um, inside the spine, while the two columns of VSS bumps stood at 196.4 and 250.4 um, over the tiles beside it. The spine's own M9 straps were fed only through spines A and B, about 70 um away, and the middle of the spine read 120 to 137 mV.
- The tiles: no M8 ran over them, so a tile's current spread across it only on the tile's own M6 pins, and each bump fed one or two M9 straps. The tiles' pins read 15 to 21 mV (2.1% to 3.0%).
- The table macros: sign-off counts each macro at its Liberty power and the specification's 2.5 mW, 5.7 mW in all. The macros' 0.12 um M5 straps reached M8 through single V5 and V6 cuts, about 20 ohm a stack, and the macros read 13 to 17 mV above the spine around them.
- DRC: the deck's rule V7.M7.EN.1, run alone on the whole GDS of run 3 (flat and hierarchical), found no marker. Sign-off runs the deck on windows cut from the layout with a margin; all 233 markers of its windows (86 once merged) lay on stacks whose V7 array the window's margin cut through while their M7 pad was kept whole. The minimum-width M7 pads, as wide as the cut, gave V7 no enclosure at its sides, so a cut-off array left its end cut enclosed on no pair of opposite sides.

The new grid: M9 straps every 5.4 um a net; M8 straps over each tile in the bands between its pairs of M6 pins; every stack from M5 to M8 redrawn as three via arrays with one pad size on M6 and M7 (1 x 2 cuts on the core's straps, which encloses V7 by 44 nm at its sides); the macros' M5 straps 0.312 um wide with stacks of 4 x 8 cuts at every M8 crossing; and bumps on a regular 50 um grid per rail centred on the die, written into the configuration by scripts/bump_sources.py. Trial drop runs guided the changes: OpenROAD's drop analysis with run 3's instance power, on a routed layout whose signal wires were removed and whose grid was rebuilt. The first three rows are on run 3's layout; the last two on the first layout routed with the new grid, whose new cells had no power in that list.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Run 3's grid with the regular bump map
     - 4.92%
     - 7.65%
   * - M9 every 5.4 um a net
     - 4.18%
     - 3.94%
   * - and M8 over the tiles
     - 4.11%
     - 3.94%
   * - and the macros' stacks, none at the macros' edges
     - 1.98%
     - 1.57%
   * - the grid of ed16a96
     - 1.68%
     - 1.57%

In run 4 every check passed except three whose only failure was a stale pending row (drc, ir and record; the rows were removed in 9a8b469), and the sdc item of the AXI reset stayed open. Setup +70.2 ps at SS, hold +7.1 ps at FF, power 228.66 mW on the workload, and a drop of 1.70% on VDD (11.9 mV) and 1.57% on VSS (11.0 mV) against 2%. The verdict lines are in runs/signoff/sdm_slice_run4.txt.

The project's Vt check then found the top's own cells at 28.01% SLVT (18,315 of 65,384) against 28%. The final stage now swaps SLVT cells that keep 150 ps of setup slack to LVT until 27% remain (commit f80bb05), which run 5 took.

During run 4, a make call rebuilt the top's databases, netlist and parasitics from the floorplan, because the settings file had changed, between minutes 39 and 42 of the run; its GDS was not rewritten. The stages up to routing came out the same, and the final netlist then held a first version of the Vt swap. Run 4 is kept as the run that showed the new grid passing; run 5 is the record.



Run 5
-----

Run 5 is the record (``make slice-signoff``, with ``--record``; the configuration and pending list of 9a8b469). Every check passed but one item, which stays open under its pending row: the AXI reset's input budget, where the locked ``axi_*`` entry misstates the specification (review row S3). The verdict is SIGNOFF OPEN; the top is not signed off until the lock gives the reset its own entry.

- slack: setup +70.2 ps at SS (``core_rst_n`` to a control-line register), hold +7.1 ps at FF, in both modes and at every corner; output setup +179.7 ps at SS, output hold +47.8 ps at FF; 40,796 endpoints timed, 32 of them under the three exceptions.
- ir: 1.70% on VDD (11.9 mV, at table macro 5) and 1.57% on VSS (11.0 mV, at tile 15 in the die's south-east corner) against 2%, from the 486 VDD and 360 VSS source points of the bump map.
- drc: no marker beyond the rules that stock blocks break, on 288 of the 1,440 windows.
- power: 228.6 mW on the workload at TT, 183.6 mW of it in the tiles (8.61 mW each from their own run) and the table macros; the macros' figures rest on their typical-only Liberty and are estimates.
- size: 29,748 cells synthesized, 65,387 placed; cell area 8,263 um2 and 64.3% utilization outside the macros.

The layout of this run, from the flow's reports: global routing ended with 4 gcell edges over capacity after repair (5 before), and detailed routing with no marker; 6,590 hold cells (3,873 of them placed on global routes); the flow's own worst setup slack +3.0 ps after routing, with margins for switching neighbours that sign-off does not take; the Vt step swapped 662 SLVT cells, leaving 17,653 of 65,384 (27.0%).

The project's checks on the same layout (``make slice-checks`` and ``make slice-checks-bad``, the flat check with commit 3d7f475):

- flat timing over both levels' netlists and parasitics: setup +43.3 ps at SS (inside a tile), hold +7.2 ps at FF; every driver annotated but one unconnected full-adder carry. Skew 58.1 ps at SS and 37.1 ps at FF over the 41,343 core_clk registers of both levels; at the tile boundary 51.5 ps and 30.7 ps, so the design aim of 30 ps is missed at both corners (the limit is 100 ps).
- the bench on the routed top's netlist with the routed tiles' netlists (the simulator, four states, no delays): 2.000 symbols a cycle across a page swap, latency 14 cycles, pass-through latency 2 cycles.
- scan shift through all 32 chains (1,293 to 1,295 flops each); Vt mix 27.0% SLVT among the top's own cells and 11.6% over the slice's 393,227 cells; channels 11.772 um and 11.880 um, spines 45.090 um and 50.220 um; the four-state reset check on the RTL and on the synthesized netlist (its inputs unchanged since its run of the same day); the drop run's source points against their generator. Each bad input failed its check.

Run 6
-----

Run 6 is run 5's layout on the amended limits, which give ``axi_rst_n`` its own 445 ps input budget and both outlines as goals (commit efab4c5). It is the top's run in ``make signoff`` from a clean clone of 035e6f2, which rebuilt both levels from the RTL to the same layouts as runs 5 and 2 of the tile, then ran both sign-offs and every project check. The verdicts::

    SIGNOFF PASS sdm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdm_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed 17 of 17 items at both levels, so the figures of run 5 were reproduced from the committed files. Lock reads N/A because the clone stood outside the project's folder, where the locked files are not found; ``signoff lock`` passed in the project's folder on the same configuration. The project's checks passed and gave run 5's figures again (skew 58.1 ps at SS over both levels, 51.5 ps at the tile boundary). The whole ``make signoff`` took 2 hours 16 minutes on 8 threads. The verdict lines are in runs/signoff/sdm_slice_run6.txt and sdm_tile_run2.txt.

Run 6 is the fallback that the clock and timing work had to beat (runs/slice_clock.rst, runs/slice_timing.rst).

Run 7
-----

Run 7 is the first whole run on the release layout, built by the flow of d69ca96, whose repair and final step time the layout as sign-off does (runs/slice_timing.rst). It ran in the project's folder with ``--record`` (commit 0353588, 8 threads), beside the project's checks and the views' checks, which made it take 2 hours 28 minutes. The lock check compared the locked files there. The tile's run just before it on its unchanged layout, with the release bars, is the tile's run 3. The verdicts::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Record reads N/A because the run wrote its figures to runs/signoff.csv (commit cf5cbea). Against run 5's layout the cell area fell by 5.5% and power by 0.7%, so the old figures would have failed the record check.

- slack: setup +70.7 ps at SS (a gain register to a quantizer bin register), hold +5.5 ps at FF (a shift path in spine B), in both modes at every corner; output setup +194.6 ps at SS (``axi_rst_n`` to ``axi_wready``), output hold +40.4 ps at FF; shift-mode setup +1,752 ps at SS. 40,796 endpoints timed, 32 of them under the three exceptions.
- ir: 1.73% on VDD (12.1 mV, in the vertical spine) and 1.57% on VSS (11.0 mV, at tile 15) against 2%.
- power: 226.9 mW on the workload at TT, 183.6 mW of it in the tiles and the table macros (estimates for the macros); the clock buffers take 4.59 mW and the hold cells 1.23 mW (sign-off's instance list).
- size: 29,748 cells synthesized, 65,702 placed, 3,835 of them hold cells; cell area 7,808 um2 and 64.0% utilization outside the macros.
- drc: no marker beyond the rules that stock blocks break, on 288 of the 1,440 windows; lvs, grid, routing (0 router markers), crossings, equivalence and the function checks pass as in run 6.

The project's checks on the same layout (``make slice-checks`` and ``make slice-checks-bad``, commit 0353588):

- flat timing over both levels' netlists and parasitics: setup +43.3 ps at SS (inside a tile), hold +2.0 ps at FF (``dfb_in`` to stage A), every driver annotated. Skew 52.5 ps at SS and 31.7 ps at FF over the 41,343 ``core_clk`` registers of both levels; at the tile boundary 47.6 ps at SS, where the 30 ps aim is missed, and 26.7 ps at FF, where it is met.
- the bench on the routed top's netlist with the routed tiles' netlists: 2.000 symbols a cycle across a page swap, latency 14 cycles, pass-through latency 2 cycles.
- scan shift through all 32 chains (1,293 to 1,295 flops each); Vt mix 6.8% SLVT among the top's 65,702 cells and 8.3% over the slice's 393,542; channels 11.772 um and 11.880 um; the four-state reset check on the RTL and the synthesized netlist; the exhaustive quantizer run on the routed netlist; the drop run's source points against their generator. Each bad input failed its check.

The verdict lines are in runs/signoff/sdm_slice_run7.txt and sdm_tile_run3.txt.

A clean clone of commit 0353588, outside the project's folder, then rebuilt both levels from the RTL (``make slice-gds``, 8 threads, 10 minutes 43 seconds) to the same ``final.def``, ``final.v`` and ``final.spef`` of both levels as the runs read, compared by checksum. A whole ``make signoff`` in a clean clone, which run 6 did for run 5's layout, was not repeated on the release layout: at about two and a half hours on this machine it did not fit beside the release run.


Run 8 (release 1.0)
-------------------

Run 8 is ``make slice-signoff SIGNOFF_FLAGS=--release`` in the project's folder at commit cf5cbea, on the same layout as run 7, with nothing else running on the machine. It took 1 hour 56 minutes. Every check passed, and the record check found the figures that run 7 wrote (17 of 17 items)::

    SIGNOFF PASS sdm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal run 7's. The verdict lines are in runs/signoff/sdm_slice_run8.txt.
