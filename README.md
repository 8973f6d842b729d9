Turquoise-SDM
=============

Turquoise-SDM is the soft demapper slice of a 135-GBd coherent optical DSP, hardened in ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C). In every core cycle it takes two 4D symbols, quantizes their eight components, looks up partial distances in eight double-buffered 128x64 table macros, finds the nearest of 256 constellation points with the counter-minimum of each label bit, and delivers 16 six-bit LLRs 14 cycles later. A 512-bit decision-feedback bus of the neighbouring equalizer passes through in two stages. Registers and tables are loaded over AXI4-Lite on a 562.5 MHz clock.

The design has two levels: `sdm_tile` (16 constellation points with their distances and 16-to-1 reduction), hardened once and placed 16 times, and `sdm_slice`, the top with the quantizers, tables, reduction network, LLR stage, register port and pass-through. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review findings with their fixes in [doc/design_review.rst](doc/design_review.rst).

![Routed top](doc/images/sdm_slice.png)

*The routed top of sign-off run 5 (`make readme-picture`), 444.852 x 318.060 um, drawn without the supply mesh and the wires: 16 tiles (blue) in four rows about spine A (north) and spine B (south), the eight table macros (green) in two columns of the vertical spine with the centre logic between them, and the spines' registers, merges and pass-through band. Samples enter at the west end of spine A, LLRs leave at the east end of spine B, the register port enters at the north end of the vertical spine, and the pass-through runs from the north edge to the south edge on M7 over the tiles.*

Status
------

Figures below come from the layouts of commit f80bb05 (top) and 8b27d8c (tile), and this README from the commit that carries it; [runs/index.rst](runs/index.rst) lists every run with its commit.

**Tile: signed off.** Its whole sign-off run passes (SIGNOFF PASS, repeated with `--record` on the committed bench).

**Top: SIGNOFF OPEN, not signed off.** Its whole sign-off run 5 passed 28 checks, timing, DRC, LVS and the static IR drop among them, and left one item open under its pending row: the AXI reset's input budget, where the locked `axi_*` entry gives 890 ps and the specification 445 ps (review row S3). The top is signed off when the lock gives the reset its own entry. The RTL is frozen ([doc/specification.rst](doc/specification.rst), RTL freeze).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 889 ps at SS, setup and hold met | setup +50.7 ps at SS, hold +7.7 ps at FF (sign-off) | Tile: first route and sign-off |
| Clock, top | 889 ps at SS, setup and hold met | setup +70.2 ps at SS, hold +7.1 ps at FF (sign-off, both modes, every corner) | Top: sign-off run 5 |
| Clock, both levels flat | setup and hold met | setup +43.3 ps at SS, hold +7.2 ps at FF, every driver annotated | Top: sign-off run 5, project checks |
| Throughput | 2 symbols per cycle across a page swap | 2.000 on the RTL and on the routed top's netlist with the routed tiles | bench workload; Top: sign-off run 5, project checks |
| Latency | fixed, at most 18 cycles | 14 on the RTL and the routed netlist | bench workload; project checks |
| Pass-through latency | 2 cycles | 2 on the RTL and the routed netlist | bench workload; project checks |
| Outline | about 1.4:1 | 444.852 x 318.060 um (1.40), frozen | Top: first route |
| Tile utilization at start | 56% | 56.02% | Tile: first route and sign-off |
| Plain channels | at most 12 um | 11.772 um between columns, 11.880 um between rows | Top: sign-off run 5, project checks |
| Layers | tile M1 to M6, top to M7, power M8 and M9 | as required (sign-off routing checks of both levels) | Tile sign-off; Top: sign-off run 5 |
| SLVT share | at most 28% of cells | 11.6% of the slice's cells (tile 8.6%, top's own 27.0%) | Top: sign-off run 5, project checks |
| Skew across the hierarchy | at most 100 ps | 58.1 ps at SS, 37.1 ps at FF (51.5 and 30.7 ps at the tile boundary, against an aim of 30 ps) | Top: sign-off run 5, project checks |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.45%; top 1.70% (VDD) and 1.57% (VSS) | Tile sign-off; Top: sign-off run 5 |
| Power | none | 8.61 mW per tile at TT; 228.6 mW for the slice | Tile sign-off; Top: sign-off run 5 |
| Cells | tile 48,000, top 36,000 planned | tile 18,467 synthesized, 20,490 placed; top 29,748 synthesized, 65,387 placed | Tile sign-off; Top: sign-off run 5 |

The macro's timing and power rest on a typical-only Liberty, so every top figure that crosses or counts a table macro is an estimate. The top's drop figures rest on the block's own assumption of the chip's bump sites (specification, Power and layers). The runs are recorded in [runs/tile_first_route.rst](runs/tile_first_route.rst), [runs/slice_first_route.rst](runs/slice_first_route.rst) and [runs/slice_first_signoff.rst](runs/slice_first_signoff.rst), with the verdict lines of each sign-off run in [runs/signoff/](runs/signoff/).

Open items
----------

- The AXI reset's input budget: the locked `axi_*` entry gives it 890 ps where the specification gives 445 ps (review row S3); the lock needs an entry of its own for `axi_rst_n`. This is the one open item of the top's sign-off.
- The 30 ps skew aim at the tile boundary is missed (51.5 ps at SS, 30.7 ps at FF); the limit of 100 ps is met.
- The bump sites are the block's assumption until the chip's bump map is known; the drop run must be repeated with the chip's sites.

Open items of the sign-off command stand in [signoff/pending](signoff/pending).

Building and testing
--------------------

The test command, which CI runs on a clean clone:

    make ci

It runs the bench, coverage and mutants of both levels under the sign-off command, the tile's flow with its equivalence proof, early sign-off run and own checks (each also on a bad input), the top's synthesis with its early sign-off run, the four-state reset check, and the check of the drop run's source points against their generator (each with its bad input), and ends with a line `CI: N passed, M failed`. A clean clone of commit 9a8b469 passed all 11 steps in 18 minutes on 4 threads, beside a sign-off run.

Other targets: `make tile` (the tile to GDS, views and checks), `make tile-signoff`, `make slice-gds` (the top to GDS), `make slice-signoff`, `make slice-checks` and `make slice-checks-bad` (the top-level checks and their bad inputs), and `make signoff`, which runs both sign-offs and all the project's checks. `NUM_CORES` sets the thread count (8 by default); a run repeats exactly at a fixed thread count. Results go to `build/`.

Tools
-----

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, OpenSTA (`sta`), Yosys, KLayout, Verilator, Python 3 and the four tools named in [tools/README.rst](tools/README.rst), which lists each step's tool and version. Sign-off is the machine's `signoff` command: only its SIGNOFF PASS signs a level off.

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
