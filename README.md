Turquoise-SDM
=============

Turquoise-SDM is the soft demapper slice of a 135-GBd coherent optical DSP, hardened in ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C). In every core cycle it takes two 4D symbols, quantizes their eight components, looks up partial distances in eight double-buffered 128x64 table macros, finds the nearest of 256 constellation points with the counter-minimum of each label bit, and delivers 16 six-bit LLRs 14 cycles later. A 512-bit decision-feedback bus of the neighbouring equalizer passes through in two stages. Registers and tables are loaded over AXI4-Lite on a 562.5 MHz clock.

The design has two levels: `sdm_tile` (16 constellation points with their distances and 16-to-1 reduction), hardened once and placed 16 times, and `sdm_slice`, the top with the quantizers, tables, reduction network, LLR stage, register port and pass-through. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review findings with their fixes in [doc/design_review.rst](doc/design_review.rst).

![Routed top](doc/images/sdm_slice.png)

*The routed top of sign-off run 3 (`make readme-picture`), 444.852 x 318.060 um: 16 tiles in four rows about two horizontal spines and a vertical spine, with the table macros in the vertical spine. The pass-through's M7 wires run north to south over the tiles.*

Status
------

**Not signed off.** The tile passes its whole sign-off run (SIGNOFF PASS). The top is routed to GDS, and its last whole sign-off run passed 25 checks, timing among them, and failed four: the static IR drop, 86 DRC markers in the supply stacks, the crossing list (fixed since; the crossing check alone passes on the same layout) and the record of figures. The RTL is frozen ([doc/specification.rst](doc/specification.rst), RTL freeze). Each figure below names its run; [runs/index.rst](runs/index.rst) lists the runs and their commits.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 889 ps at SS, setup and hold met | setup +50.7 ps at SS, hold +7.7 ps at FF (sign-off) | Tile: first route and sign-off |
| Clock, top | 889 ps at SS, setup and hold met | setup +54.6 ps at SS, hold +7.2 ps at FF (sign-off) | Top: sign-off run 3 |
| Clock, both levels flat | setup and hold met | setup +43.3 ps at SS, hold +6.1 ps at FF; 3,489 tile output nets without parasitics, so the check fails | Top: sign-off run 3, project checks |
| Throughput | 2 symbols per cycle across a page swap | 2.000 on the RTL and on the synthesized top with the tiles' routed netlists | bench workload; project checks |
| Latency | fixed, at most 18 cycles | 14 | bench workload |
| Pass-through latency | 2 cycles | 2 on the RTL and the synthesized top | bench workload; project checks |
| Outline | about 1.4:1 | 444.852 x 318.060 um (1.40), frozen | Top: first route |
| Tile utilization at start | 56% | 56.02% | Tile: first route and sign-off |
| Plain channels | at most 12 um | 11.772 um between columns, 11.880 um between rows | Top: sign-off run 3, project checks |
| Layers | tile M1 to M6, top to M7, power M8 and M9 | as required (sign-off routing checks of both levels) | Tile sign-off; Top: sign-off run 3 |
| SLVT share | at most 28% of cells | 11.9% of the slice's cells (tile 8.6%, top's own 27.8%) | Top: sign-off run 3, project checks |
| Skew across the hierarchy | at most 100 ps | 83.4 ps at SS, 67.7 ps at FF (81.5 and 66.3 ps at the tile boundary, against an aim of 30 ps) | Top: sign-off run 3, project checks |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.45%; top 4.96% (VDD) and 19.5% (VSS), open | Tile sign-off; Top: sign-off run 3 |
| Power | none | 8.61 mW per tile at TT; 228.9 mW for the slice | Tile sign-off; Top: sign-off run 3 |
| Cells | tile 48,000, top 36,000 planned | tile 18,467 synthesized, 20,490 placed; top 29,748 synthesized, 68,194 placed | Tile sign-off; Top: sign-off run 3 |

The macro's timing rests on a typical-only Liberty, so every top figure that crosses a table macro is an estimate. The runs are recorded in [runs/tile_first_route.rst](runs/tile_first_route.rst), [runs/slice_first_route.rst](runs/slice_first_route.rst) and [runs/slice_first_signoff.rst](runs/slice_first_signoff.rst), with the verdict lines of each sign-off run in [runs/signoff/](runs/signoff/).

Open items
----------

- The top's static IR drop, far over its 2% in the vertical spine and at the table macros (see the sign-off record).
- The top's DRC: run 3 left 86 V7 enclosure markers in the supply stacks of the vertical spine. A trial that kept only the M6 pads of those stacks narrow left the same 86, so the cause is still open.
- A whole sign-off run of the top with these fixes, and its figures recorded.
- The flat timing check's 3,489 tile output drivers without parasitics, and the 30 ps skew aim at the tile boundary.
- The AXI reset's input budget: the locked `axi_*` entry gives it 890 ps where the specification gives 445 ps (review row S3).

Open items of the sign-off command stand in [signoff/pending](signoff/pending).

Building and testing
--------------------

The test command, which CI runs on a clean clone:

    make ci

It runs the bench of both levels under the sign-off command, the tile's flow with its equivalence proof, early sign-off run and own checks (each also on a bad input), the top's synthesis with its early sign-off run, and the four-state reset check, and ends with a line `CI: N passed, M failed`. A clean clone passed all 9 steps in 14 minutes on 6 threads, beside a sign-off run.

Other targets: `make tile` (the tile to GDS, views and checks), `make tile-signoff`, `make slice-gds` (the top to GDS), `make slice-checks` and `make slice-checks-bad` (the top-level checks and their bad inputs). `NUM_CORES` sets the thread count (8 by default); a run repeats exactly at a fixed thread count. Results go to `build/`.

Tools
-----

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys, KLayout, Verilator and the four tools named in [tools/README.rst](tools/README.rst), which lists each step's tool and version. Sign-off is the machine's `signoff` command: only its SIGNOFF PASS signs a level off.

Layout
------

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `models/` | simulation models of the table macro and the clock gate cell |
| `tb/` | reference model and testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | one script per stage for each level, and the common procedures |
| `scripts/`, `tests/cases/` | the project's own checks and the bad inputs each must fail on |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and sign-off excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
