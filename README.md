Turquoise-SDM
=============

Turquoise-SDM is the soft demapper slice of a 135-GBd coherent optical DSP, hardened in ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C). In every core cycle it takes two 4D symbols, quantizes their eight components, looks up partial distances in eight double-buffered 128x64 table macros, finds the nearest of 256 constellation points with the counter-minimum of each label bit, and delivers 16 six-bit LLRs 14 cycles later. A 512-bit decision-feedback bus of the neighbouring equalizer passes through in two stages. Registers and tables are loaded over AXI4-Lite on a 562.5 MHz clock.

The design has two levels: `sdm_tile` (16 constellation points with their distances and 16-to-1 reduction), hardened once and placed 16 times, and `sdm_slice`, the top with the quantizers, tables, reduction network, LLR stage, register port and pass-through. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review findings with their fixes in [doc/design_review.rst](doc/design_review.rst).

![Routed top](doc/images/sdm_slice.png)

*The routed top of release 1.0 (`make readme-picture`), 444.852 x 318.060 um, drawn without the supply mesh and the wires: 16 tiles (blue) in four rows about spine A (north) and spine B (south), the eight table macros (green) in two columns of the vertical spine with the centre logic between them, and the spines' registers, merges and pass-through band. Samples enter at the west end of spine A, LLRs leave at the east end of spine B, the register port enters at the north end of the vertical spine, and the pass-through runs from the north edge to the south edge on M7 over the tiles.*

Status
------

**Release 1.0: both levels signed off.** The release is commit cf5cbea. Its layouts are built by the flow of commit d69ca96 (top) and 8b27d8c (tile). Both levels pass whole sign-off runs on them, the tile's run 3 with the release bars and the top's run 7, which wrote the figures of [runs/signoff.csv](runs/signoff.csv):

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run 8 with the release bars on the same layout, in the project's folder at commit cf5cbea (1 hour 56 minutes), passes with the record check finding run 7's figures (17 of 17):

    SIGNOFF PASS sdm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed on the same layouts. The verdict lines are in [runs/signoff/](runs/signoff/) and the runs in [runs/slice_first_signoff.rst](runs/slice_first_signoff.rst). The RTL is frozen ([doc/specification.rst](doc/specification.rst), RTL freeze). The release notes, with the hand-off views and how each was checked, are in [doc/release.rst](doc/release.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, tile | 889 ps at SS, setup and hold met | setup +50.7 ps at SS, hold +7.7 ps at FF (sign-off) | Tile: sign-off run 3 |
| Clock, top | 889 ps at SS, setup and hold met | setup +70.7 ps at SS, hold +5.5 ps at FF (sign-off, both modes, every corner) | Top: sign-off runs 7 and 8 |
| Clock, both levels flat | setup and hold met | setup +43.3 ps at SS (inside a tile), hold +2.0 ps at FF (from `dfb_in` to stage A), every driver annotated | Top: sign-off run 7, project checks |
| Throughput | 2 symbols per cycle across a page swap | 2.000 on the RTL and on the routed top's netlist with the routed tiles | bench workload; Top: sign-off run 7, project checks |
| Latency | fixed, at most 18 cycles | 14 on the RTL and the routed netlist | bench workload; Top: sign-off run 7, project checks |
| Pass-through latency | 2 cycles | 2 on the RTL and the routed netlist | bench workload; Top: sign-off run 7, project checks |
| Outline | about 1.4:1 | 444.852 x 318.060 um (1.40), frozen; tile 92.772 x 54.000 um | Top: sign-off run 7, goals |
| Tile utilization at start | 56% | 56.02% | Tile: first route and sign-off |
| Plain channels | at most 12 um | 11.772 um between columns, 11.880 um between rows | Top: sign-off run 7, project checks |
| Layers | tile M1 to M6, top to M7, power M8 and M9 | as required (sign-off routing checks of both levels) | Top: sign-off runs 7 and 8 |
| SLVT share | at most 28% of cells | 8.3% of the slice's 393,542 cells (the top's own 6.8% of 65,702) | Top: sign-off run 7, project checks |
| Skew across the hierarchy | at most 100 ps | 52.5 ps at SS, 31.7 ps at FF (47.6 and 26.7 ps at the tile boundary, against an aim of 30 ps) | Top: sign-off run 7, project checks |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.45%; top 1.73% (VDD) and 1.57% (VSS) | Top: sign-off runs 7 and 8 |
| Power | none | 8.61 mW per tile at TT; 226.9 mW for the slice | Top: sign-off runs 7 and 8 |
| Cells | tile 48,000, top 36,000 planned | tile 18,467 synthesized, 20,490 placed; top 29,748 synthesized, 65,702 placed (3,835 hold cells) | Top: sign-off runs 7 and 8 |

The macro's timing and power rest on a typical-only Liberty, so every top figure that crosses or counts a table macro is an estimate. The top's drop figures rest on the block's own assumption of the chip's bump sites (specification, Power and layers).

Closed in this release:

- Both levels pass sign-off on the amended limits, which give `axi_rst_n` its own 445 ps input budget and both outlines as goals (review row S3).
- The top's repair and final step time the layout as sign-off does, within 7.7 ps on the worst 100 endpoints at SS and FF ([runs/slice_timing.rst](runs/slice_timing.rst)). Hold cells fell from 6,590 to 3,835, the top's own SLVT share from 27.0% (after a post-route swap, now removed) to 6.8%.
- The top's clock was measured by region and four kinds of designed distribution were tried against it ([runs/slice_clock.rst](runs/slice_clock.rst)); none beat the tree builder's tree, which is kept.
- The quantizers' 36 compare points that sign-off's equivalence leaves to random simulation are covered by an exhaustive run on the RTL and on the routed netlist (`make quantizer-exhaustive-rtl`, `make quantizer-exhaustive-netlist`).
- Hand-off views of both levels (`make views`), each read back by a check that is seen to fail on a bad input (`make views-check`, `make views-check-bad`).

Open items
----------

- The 30 ps skew aim at the tile boundary is missed (47.6 ps at SS; 26.7 ps at FF meets it); the limit of 100 ps is met. The attempts and what limits it are in [runs/slice_clock.rst](runs/slice_clock.rst).
- The bump sites are the block's assumption until the chip's bump map is known; the drop run must be repeated with the chip's sites.
- Neither sign-off nor the flow's final timing models crosstalk.
- Three mutants of the top survive sign-off's benches (6, 90 and 102, in rtl/sdm_point_port.sv). The review table shows why none of them can change an output (review row C3). The tile's one survivor is killed by the tile's own bench, which sign-off does not count at a release.
- The table macro has only a typical Liberty and no layout in the kit, so its timing, power and drop are estimates.
- `make signoff` was not repeated in a clean clone on the release layouts. A clean clone rebuilt both levels to the same final DEF, netlist and SPEF as the sign-off runs read (checksums), and run 6 reproduced the previous layout and its figures that way.

Open items of the sign-off command stand in [signoff/pending](signoff/pending), which is empty.

Building and testing
--------------------

The test command, which CI runs on a clean clone:

    make ci

It runs the bench, coverage and mutants of both levels under the sign-off command, the tile's flow with its equivalence proof, early sign-off run and own checks (each also on a bad input), the top's synthesis with its early sign-off run, the four-state reset check, the check of the drop run's source points against their generator, the exhaustive quantizer run on the RTL and the tile's own bench (each with its bad input), and ends with a line `CI: N passed, M failed`. A clean clone of commit cf5cbea passed all 15 steps in 23 minutes on 8 threads, beside a sign-off run.

Other targets:

| Target | Does |
|---|---|
| `make tile`, `make slice-gds` | the tile (to GDS, views and checks) and the top (to GDS) |
| `make tile-signoff`, `make slice-signoff` | each level's sign-off run; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make slice-checks`, `make slice-checks-bad` | the top-level checks and their bad inputs |
| `make signoff` | both levels from the RTL to GDS, both sign-offs and all the project's checks |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make views-check`, `make views-check-bad` | the views read back as their users will, and each read-back check on its bad input |
| `make slice-measure` | the top's clock insertion by region, clock buffers and hold cells by path class |
| `make readme-picture` | the picture above, from the routed top |

`NUM_CORES` sets the thread count (8 by default). A run repeats exactly at a fixed thread count, and a change of it rebuilds every stage. Results go to `build/`.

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
