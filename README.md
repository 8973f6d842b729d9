Turquoise-SDM
=============

Turquoise-SDM is the soft demapper slice of a 135-GBd coherent optical DSP, hardened in ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C). In every core cycle it takes two 4D symbols, quantizes their eight components, looks up partial distances in eight double-buffered 128x64 table macros, finds the nearest of 256 constellation points with the counter-minimum of each label bit, and delivers 16 six-bit LLRs 14 cycles later. A 512-bit decision-feedback bus of the neighbouring equalizer passes through in two stages. Registers and tables are loaded over AXI4-Lite on a 562.5 MHz clock.

The design has two levels: `sdm_tile` (16 constellation points with their distances and 16-to-1 reduction), hardened once and placed 16 times, and `sdm_slice`, the top with the quantizers, tables, reduction network, LLR stage, register port and pass-through. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review findings with their fixes in [doc/design_review.rst](doc/design_review.rst).

![Routed top](doc/images/sdm_slice.png)

*The routed top (`make readme-picture`), 444.852 x 318.060 um: 16 tiles in four rows about two horizontal spines and a vertical spine, with the table macros in the vertical spine. The pass-through's M7 wires run north to south over the tiles.*

Status
------

**Not signed off.** The tile passes its whole sign-off run (SIGNOFF PASS). The top is routed to GDS with no router markers, and its first whole sign-off run found faults that are being fixed (see Open items). The RTL is not frozen yet. Figures below come from the runs named in the last column, on commit 5243bf9 unless the run's record says otherwise; [runs/index.rst](runs/index.rst) lists the runs.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile, setup at SS | 889 ps, slack >= 0 | +50.7 ps (sign-off) | Tile: first route and sign-off |
| Clock, tile, hold at FF | slack >= 0 | +7.7 ps (sign-off) | Tile: first route and sign-off |
| Clock, top, setup at SS | 889 ps, slack >= 0 | +13.4 ps (flow, routed) | Top: first route, run 7 |
| Clock, top, hold at FF | slack >= 0 | +0.2 ps (flow, routed) | Top: first route, run 7 |
| Throughput | 2 symbols per cycle across a page swap | 2.000 on the RTL, and on the synthesized top with the routed tiles' netlists | bench workload; top-level checks (commit b8d90da) |
| Latency | fixed, at most 18 cycles | 14 | bench workload |
| Pass-through latency | 2 cycles | 2 | bench workload |
| Outline | about 1.4:1 | 444.852 x 318.060 um (1.40) | Top: first route |
| Tile utilization at start | 56% | 56.02% | Tile: first route and sign-off |
| Plain channels | at most 12 um | 11.772 um between columns, 11.880 um between rows | top-level checks (commit b8d90da) |
| Layers | tile M1 to M6, top to M7, power M8 and M9 | tile M2 to M6, top M2 to M7 | Tile and top routes |
| SLVT share | at most 28% of cells | 13.7% of the slice's cells, by hand from the stage reports (tile 8.6%, top's own 38.8%) | Tile sign-off; Top: first route, run 7 |
| Skew across the hierarchy | at most 100 ps | 67.4 ps at SS, 38.3 ps at FF, on an earlier clock tree of the top without its parasitics | top-level checks (commit b8d90da) |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.45%; top not measured yet | Tile: first route and sign-off |
| Power | none | 8.61 mW per tile at TT on the workload | Tile: first route and sign-off |
| Cells | tile 48,000, top 36,000 planned | tile 18,467 synthesized, 20,490 placed; top 29,772 synthesized, 66,214 placed | Tile sign-off; Top: first route |

The macro's timing rests on a typical-only Liberty, so every top figure that crosses a table macro is an estimate.

Open items
----------

- The top's whole sign-off run, with the faults of its first run fixed: the tiles were misplaced in the GDS (their abstract lacked an ORIGIN line), the two synchronous clocks were taken as unrelated, and constant and unread AXI bits were unlisted.
- The top's static IR drop with the tiles' own power, and the project's top-level checks on the routed top (flat timing, skew, scan shift, netlist figures).
- The AXI reset's input budget: the locked `axi_*` entry gives it 890 ps where the specification gives 445 ps (review row S3). It stands in [signoff/pending](signoff/pending).
- RTL freeze.

Building and testing
--------------------

The test command, which CI runs on a clean clone:

    make ci

It runs the bench of both levels under the sign-off command, the tile's flow with its equivalence proof, early sign-off run and own checks (each also on a bad input), the top's synthesis with its early sign-off run, and the four-state reset check, and ends with a line `CI: N passed, M failed`. It took 6 minutes on 6 threads.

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
