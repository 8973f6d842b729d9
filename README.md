Turquoise-SDM
=============

Turquoise-SDM is the soft demapper slice of a 135-GBd coherent optical DSP, hardened in ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C). In every core cycle it takes two 4D symbols, quantizes their eight components, looks up partial distances in eight double-buffered 128x64 table macros, finds the nearest of 256 constellation points with the counter-minimum of each label bit, and delivers 16 six-bit LLRs 14 cycles later. A 512-bit decision-feedback bus of the neighbouring equalizer passes through in two stages. Registers and tables are loaded over AXI4-Lite on a 562.5 MHz clock. Release 2.0 is the 1.25 GHz (800 ps) speed grade of the same slice, for a 150-GBd line, with the same pins and floorplan.

The design has two levels: `sdm_tile` (16 constellation points with their distances and 16-to-1 reduction), hardened once and placed 16 times, and `sdm_slice`, the top with the quantizers, tables, reduction network, LLR stage, register port and pass-through. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the review findings with their fixes in [doc/design_review.rst](doc/design_review.rst).

![Routed top](doc/images/sdm_slice.png)

*The routed top of release 1.0 (`make readme-picture`), which release 1.1 keeps but for 96 gates and whose floorplan release 2.0 keeps, 444.852 x 318.060 um, drawn without the supply mesh and the wires: 16 tiles (blue) in four rows about spine A (north) and spine B (south), the eight table macros (green) in two columns of the vertical spine with the centre logic between them, and the spines' registers, merges and pass-through band. Samples enter at the west end of spine A, LLRs leave at the east end of spine B, the register port enters at the north end of the vertical spine, and the pass-through runs from the north edge to the south edge on M7 over the tiles.*

Status
------

**Release 2.1: crosstalk at the 1.25 GHz grade, not released, its work paused at the figures below; release 2.0 stays the current part of that grade.** Release 2.1 is release 2.0 laid out again against crosstalk, with the same function, netlists, ports, pins, outline, M9 straps, fences, clock structure, scan chains, latency and locked limits, in its own flow, build and hook folders ([flow/sdm_tile_1250_si](flow/sdm_tile_1250_si), [flow/sdm_slice_1250_si](flow/sdm_slice_1250_si), [tools/hooks_si](tools/hooks_si)). Its figures come from the layouts of commit 1d98113 (tile DEF 6fe80222, release 2.0's; top DEF a16b4204), which later commits leave unchanged ([runs/release_2_1.rst](runs/release_2_1.rst)). The crosstalk margin of the specification (sign-off's slack less the layout tool's delay for switching neighbours, on sign-off's parasitics, `make xtalk-LEVEL` and `make xtalk-flat-TOP`) is met by the tiles and missed by the top:

| Target | Required | Release 2.1 | Run |
|---|---|---|---|
| Crosstalk margin, tile | at least 0 ps, setup at SS and hold at FF, every endpoint in `func` | +7.8 ps, +7.6 ps | `make xtalk-sdm_tile_1250_si` |
| Crosstalk margin, top | the same | setup -239.7 ps (6,535 ends, the table bus into the tiles first), hold -0.5 ps (2 ends at the table macros' write enables) | `make xtalk-sdm_slice_1250_si` on top run 1 |
| Crosstalk margin, flat | the same, by boundary class | setup missed in every class but `cfg_we` (`tbl_data` -203.8 ps flat, -240.5 ps bound), hold met in every class | `make xtalk-flat-sdm_slice_1250_si` |
| Setup and hold, both levels | met at 800 ps, 5% OCV, SS and FF | tile +44.7 / +7.9 ps, top +0.3 / +6.2 ps | tile runs 1 and 2, top run 1 |
| Flat timing, skew | met; skew at most 100 ps (aim 30 ps at the boundary) | +3.9 ps at SS, +6.6 ps at FF; skew 62.2 / 41.2 ps (54.6 / 38.0 ps at the boundary, aim missed) | `make slice-si-checks` |
| Throughput, latency, pass-through | 2 symbols per cycle; 14 and 2 cycles | 2.000, 14, 2 on the RTL and the netlist | sign-off bench; `make slice-si-checks` |
| SLVT | at most 28% per level and for the slice | tile 25.6%, top 15.5% of 63,747, slice 24.0% of 405,251 | `make tile-si-checks`, `make slice-si-checks` |
| Static drop (estimate) | tile 0.8%, top 2.2% per rail | tile 0.47%; top 2.02% VDD, 1.80% VSS | sign-off runs |
| Utilization, channels, layers | 56% start, at most 62% routed, 12 um, M1 to M6 / M7 | 56.02%, 61.56%; 11.772 / 11.880 um; routing checks pass | checks; sign-off |
| Outline, pins, straps | those of release 1.x | frozen items pass | top run 1 |
| Equivalence, quantizers, scan, reset | as for release 2.0 | equiv and rtl pass; 524,288 pairs; 32 chains; reset check passes | sign-off; `make slice-si-checks` |
| Power (estimate) | recorded, against 2.0's 256.4 mW | 256.51 mW (+0.08 mW for 202 hold cells) | top run 1 |

The tile is release 2.0's layout, since it meets the margin at its own level; the top adds a hold repair after routing, with the neighbours' delay on, on the 302 nets of the paths that miss hold and on no other. Three rules for setup (repair on the neighbours' delay, drive of the table bus chains, a spacing rule on the table bus) each missed the setup margin by far, and the attempts and what limits them are in the record. The sign-off runs:

    SIGNOFF PASS sdm_tile_1250_si: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sdm_tile_1250_si: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdm_slice_1250_si: 30 passed; not applicable: antenna, rebuilt, faults, record

Closed for release 2.1 so far:

- Release 2.1's levels, configurations on release 2.0's locked limits (make rules take a level's limits from `LIMITS_level`), hooks and steps, with nothing that releases 1.0, 1.1 and 2.0 read changed: with every 2.1 rule off, the 2.1 top flow gives release 2.0's DEF f5f3ad69 exactly, and `make release-checksums` holds all five released DEFs (review rows T1 to T9 in [doc/design_review.rst](doc/design_review.rst)).
- The crosstalk margin check with its correlation table against sign-off (within 0.3 ps over the 20 worst ends of every level) and its bad inputs, on releases 2.0 and 1.1 and on 2.1, per level and flat, with the net classes of the failing ends.
- The project's checks, bad inputs and hand-off views of both 2.1 levels pass as release 2.0's do.
- `make signoff` now rebuilds every release's layouts, holds releases 1.0, 1.1 and 2.0 to their checksums, and signs off the current part of each grade (1.1 and 2.1) with the checks and the margin; `make signoff-all` runs every release's sign-off.
- CI adds the function checks of both 2.1 configurations, with coverage and mutants moved to them, and the 2.1 tile's flow through placement with its proof, early run and floorplan check.

**Release 2.0: the 1.25 GHz speed grade, both levels signed off at 800 ps; releases 1.0 and 1.1 as before.** Release 2.0 is commit 209a100, from whose clean clone `make signoff SIGNOFF_FLAGS=--release` passed for all three releases in 4 hours 17 minutes; later commits make the 2.0 tile's floorplan check read release 2.0's own limits and change documents, which no layout or sign-off run reads. Its layouts are those of commit 6d854fd, which later commits leave unchanged: a clean clone of cbb26bc rebuilt them to the same final DEFs (tile 6fe80222, top f5f3ad69) and rebuilt releases 1.0 and 1.1 to theirs. Release 2.0 has release 1.1's function, ports, 14-cycle latency, register map, outline, pins, pin order and M9 supply straps, so it drops into the same chip floorplan at 2.5 G symbols/s. It is built from release 1.1's sources with no RTL change, in build folders, constraints and settings of its own ([flow/sdm_tile_1250](flow/sdm_tile_1250), [flow/sdm_slice_1250](flow/sdm_slice_1250), `constraints/*_1250.sdc`). The tile closes by Vt: its repair before the clock tree keeps to LVT, and SLVT comes in from the tree's repair on ([runs/tile_1250_closure.rst](runs/tile_1250_closure.rst)). The top runs release 1.x's scripts unchanged ([runs/release_2_0.rst](runs/release_2_0.rst)).

Each level's first whole run wrote its figures to [runs/signoff.csv](runs/signoff.csv), and the second, with the release bars, found them:

    SIGNOFF PASS sdm_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sdm_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdm_slice_1250: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sdm_slice_1250: 31 passed; not applicable: antenna, rebuilt, faults

The top's configuration ([signoff/sdm_slice_1250.toml](signoff/sdm_slice_1250.toml)) takes the release 2.0 tile's views and names that tile's report, and keeps ports, pins, pin order, outline and M9 frozen against release 1.0's routed top, whose checksum `make release-checksums` checks first.

| Target | Required | Release 2.0 | Run |
|---|---|---|---|
| Setup and hold, tile | met at 800 ps in `func` and `shift`, 5% OCV, SS and FF | setup +44.7 ps at SS, hold +7.9 ps at FF | Tile 2.0 sign-off runs 1 and 2 |
| Setup and hold, top | the same | setup +0.3 ps at SS (`core_rst_n` to the gain registers), hold +4.4 ps at FF | Top 2.0 sign-off runs 1 and 2 |
| Flat timing | met at 800 ps, every driver annotated | setup +3.9 ps at SS (`core_rst_n` to the gain registers), hold +6.5 ps at FF; all 41,343 `core_clk` registers clocked, no driver without parasitics | `make slice-1250-checks` |
| Throughput | 2 symbols per cycle across a page swap | 2.000 on the RTL and on the netlist with the routed tiles | sign-off bench; `make slice-1250-checks` |
| Latency, pass-through | 14 cycles (bound 18), 2 cycles | 14 and 2 on the RTL and the netlist | the same |
| Skew across the hierarchy | at most 100 ps | 62.2 ps at SS, 41.2 ps at FF (54.5 and 38.0 ps at the tile boundary, against an aim of 30 ps) | `make slice-1250-checks` |
| SLVT | at most 28% of cells, per level and for the slice | tile 25.6%, top 15.5%, slice 24.0% of 405,049 cells | `make tile-1250-checks`, `make slice-1250-checks` |
| Static drop | tile 0.8%, top 2.2% per rail | tile 0.47% (3.3 mV); top 2.02% on VDD (14.1 mV), 1.80% on VSS | sign-off runs |
| Tile utilization, channels, layers | 56% at start, at most 12 um, tile M1 to M6, top to M7 | 56.02% at start, 61.56% routed (at most 62%); channels 11.772 and 11.880 um; routing checks pass | `make tile-1250-checks`, `make slice-1250-checks`; sign-off |
| Outline, pins, supply straps | those of release 1.x | ports, pins, pin order, outline and M9 unchanged; die_area goals met | top sign-off (frozen, goals) |
| Equivalence, quantizers, scan, reset | as for release 1.1 | equiv and rtl pass (36 quantizer points on random cycles); 524,288 pairs on the 2.0 netlist; 32 chains shifted; `out_llr` zero in all 78 cycles with `out_valid` low | sign-off; `make slice-1250-checks` |
| Power | none | 9.87 mW per tile at TT; 256.4 mW for the slice (estimate) | sign-off runs |
| Crosstalk (not a sign-off figure) | recorded | estimate only: tile setup -9.4 ps at SS, hold +7.7 ps at FF; top setup -276.8 ps at SS, hold -12.3 ps at FF | `make tile-1250-crosstalk`, `make slice-1250-crosstalk` |

Closed in release 2.0:

- Both levels pass whole sign-off runs at 800 ps with the release bars, the top with its frozen table and the levels check on the release 2.0 tile's own run (review rows S1 to S10 in [doc/design_review.rst](doc/design_review.rst)).
- The project's checks of both levels pass on release 2.0's layouts, and each bad input fails ([doc/release.rst](doc/release.rst), Release 2.0).
- The hand-off views of both 2.0 levels (`make views-1250`) pass the read-back checks of release 1.0's, and each check fails on its bad input.
- `make release-checksums` holds releases 1.0 and 1.1 to their final DEFs (b8d21be3, 978430d8, 87879ff9), and `make signoff` runs it with every sign-off and project check of the three releases.
- `make signoff SIGNOFF_FLAGS=--release NUM_CORES=8` in a clean clone of 209a100 ended with exit 0 after 4 hours 17 minutes: it rebuilt every layout of the three releases to its checksum (1.0/1.1: b8d21be3, 978430d8, 87879ff9; 2.0: 6fe80222, f5f3ad69), gave SIGNOFF PASS with the release bars and record 17 of 17 for all five levels (sdm_tile 28, sdm_slice 30, sdm_slice_eco 31, sdm_tile_1250 28, sdm_slice_1250 31 passed), and every project check passed with the figures above while every bad input failed ([runs/release_2_0.rst](runs/release_2_0.rst), Clean-clone run of make signoff). The sign-off runs go one at a time, beside the project's checks.
- The 2.0 tile's floorplan check reads release 2.0's own limits (commits 9eb0e0d, 9b161bd), and fails on a missing limits file.
- CI runs each step with its time, and the steps of release 2.0 listed below. The excerpt of the top's sign-off run 3 of release 1.0 now names its build folder from the project's root.

**Release 1.1: the top's ECO signed off; release 1.0 as before.** Release 1.1 is commit 90ca91f, and later commits change only documents and the bad-input rules of the project's checks, which no layout or sign-off run reads. Its sign-off runs were made at c68028d, and the commits between add the reset check patch, the checks' make files and CI, none of which sign-off reads. From it, `out_llr` is zero in every cycle in which `out_valid` is low (in `func`, from the first core edge on), where release 1.0 held the last LLRs. Ports, outline, latency, register map, pass-through, scan chains, clock trees and the tile are those of release 1.0. The change is an ECO of release 1.0's routed top ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)): `make eco-gds` replaces the hold gate before each of the 96 output flops by a two-input gate in its place (82 AND2x2, 14 NOR2x1), routes the 298 changed nets again and moves no other cell. The RTL, model, bench and reset check changes are patches in [eco/](eco/), which make applies to a copy of the sources, so release 1.0 still builds from its own sources.

The ECO's configuration ([signoff/sdm_slice_eco.toml](signoff/sdm_slice_eco.toml)) includes the top's locked limits unchanged, with a frozen table against release 1.0's routed top (pins, pin order, outline, clock tree, placement) and goals of at most 96 cells added, 96 removed and none moved. Run 1 wrote its figures to [runs/signoff.csv](runs/signoff.csv), and run 2 with the release bars found them:

    SIGNOFF PASS sdm_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sdm_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

| Target | Required | Release 1.1 | Run |
|---|---|---|---|
| `out_llr` while `out_valid` is low | zero (release 1.1) | zero in every bench test on the RTL and the ECO's netlist, and in the four-state reset check | bench; ECO sign-off runs 1 and 2; `make eco-checks` |
| ECO size | only the output register's gates | 96 cells added, 96 removed, none moved, no flop added | ECO sign-off runs 1 and 2 (frozen, goals) |
| Clock, tile | 889 ps at SS, setup and hold met | setup +50.7 ps at SS, hold +7.7 ps at FF (sign-off) | Tile: sign-off run 3 |
| Clock, top | 889 ps at SS, setup and hold met | setup +70.7 ps at SS, hold +5.4 ps at FF (sign-off, both modes, every corner) | ECO sign-off runs 1 and 2 |
| Clock, both levels flat | setup and hold met | setup +43.3 ps at SS (inside a tile), hold +1.7 ps at FF (from `dfb_in` to stage A), every driver annotated | `make eco-checks` |
| Throughput | 2 symbols per cycle across a page swap | 2.000 on the patched RTL and on the ECO's netlist with the routed tiles | bench; `make eco-checks` |
| Latency | fixed, at most 18 cycles | 14 on the RTL and the ECO's netlist | bench; `make eco-checks` |
| Pass-through latency | 2 cycles | 2 on the RTL and the ECO's netlist | bench; `make eco-checks` |
| Outline | about 1.4:1 | 444.852 x 318.060 um (1.40), frozen; tile 92.772 x 54.000 um | ECO sign-off run 2, goals and frozen |
| Tile utilization at start | 56% | 56.02% | Tile: first route and sign-off |
| Plain channels | at most 12 um | 11.772 um between columns, 11.880 um between rows | `make eco-checks` |
| Layers | tile M1 to M6, top to M7, power M8 and M9 | as required (sign-off routing checks) | ECO sign-off runs 1 and 2 |
| SLVT share | at most 28% of cells | 8.3% of the slice's 393,542 cells (the top's own 6.8% of 65,702) | `make eco-checks` |
| Skew across the hierarchy | at most 100 ps | 52.5 ps at SS, 31.7 ps at FF (47.6 and 26.7 ps at the tile boundary, against an aim of 30 ps) | `make eco-checks` |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.45%; top 1.73% (VDD, 12.1 mV) and 1.57% (VSS, 11.0 mV) | Tile run 3; ECO sign-off run 2 |
| Power | none | 8.61 mW per tile at TT; 226.9 mW for the slice | ECO sign-off runs 1 and 2 |
| Cells | tile 48,000, top 36,000 planned | tile 18,467 synthesized, 20,490 placed; top 29,748 synthesized (the edited reference), 65,702 placed | ECO sign-off runs 1 and 2 |

The macro's timing and power rest on a typical-only Liberty, so every top figure that crosses or counts a table macro is an estimate. The top's drop figures rest on the block's own assumption of the chip's bump sites (specification, Power and layers). Every project check of the top passed on the ECO's layout and every bad input failed ([doc/release.rst](doc/release.rst), Release 1.1). `make eco-views` builds the hand-off views of release 1.1's top, which pass the same read-back checks as release 1.0's.

Release 1.0 (commit cf5cbea, layouts by the flow of d69ca96 and 8b27d8c) stays signed off by the tile's run 3 and the top's runs 7 and 8 ([runs/slice_first_signoff.rst](runs/slice_first_signoff.rst)); its figures differ from 1.1's above only where the table names the ECO's runs, by at most 0.3 ps of slack. The release notes of both releases, with the hand-off views and how each was checked, are in [doc/release.rst](doc/release.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).

Closed in release 1.1:

- `make signoff SIGNOFF_FLAGS=--release` in a clean clone of the release commit 90ca91f ended with exit 0 after 4 hours 37 minutes on 8 threads. It rebuilt both levels of release 1.0 and the ECO to the release layouts' checksums (final DEFs b8d21be3, 978430d8 and 87879ff9), gave SIGNOFF PASS for the tile (28 passed), release 1.0's top (30) and release 1.1's top (31), each with its record check at 17 of 17, and every project check passed with the figures above while every bad input failed ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst), Clean-clone run of make signoff; excerpts in [runs/signoff/](runs/signoff/)).
- `out_llr` is zero while `out_valid` is low, checked in every cycle of every bench test, seen to fail on release 1.0's RTL (`make eco-bench-bad`), and held known and zero after reset by the four-state check (review rows E1 to E5 in [doc/design_review.rst](doc/design_review.rst)).
- Equivalence of the ECO's netlist: equiv against release 1.0's synthesized netlist with the same edit proves every point, rtl against the patched RTL passes (37 quantizer points on random cycles, as in 1.0), and the exhaustive quantizer run passes on the ECO's netlist.
- Two sign-off excerpts of release 1.0 no longer quote a folder outside the repository, and the picture above is 800 px wide.
- Each bad-input check of the tile's floorplan, utilization, Vt mix and clock, of the top's bench figures and of the ECO's frozen list now requires the FAIL line that its bad input is written to cause, where it took any FAIL line before; each was seen to fail with a wrong pattern or on a passing log, and the clean-clone run's logs hold the expected lines.

Documents for every release, closed since release 2.1's records (no layout, sign-off run or value changed):

- The interface document defines `axi_bresp`, `axi_rresp` and `axi_rdata` only while their valid is high, says in the firmware sequence that a core reset leaves no record once it has ended, so that firmware starts an update again after any core reset, and that a scan shift leaves the POINT registers and both table pages unknown.
- The integration notes ask the chip to tell firmware of each core reset, and say that a shift can write the table rows, since `scan_en` opens the table write clock gates and the write enables, addresses and data come from scan flops.
- The comments on the tile's port budgets, in both tile constraint files and the three tile sign-off configurations, derive them from the top as built: a point port in each spine half, one merge before stage 9, and the `cfg` hold budget held by the top's hold repair and the flat timing check. The hand-off SDC takes the new text when the views are next built.

Open items
----------

Release 2.1:

- The top's crosstalk margin in setup: -239.7 ps at SS on the table bus into the tiles, also the register port's write address to the point ports, the spine stage buses and `cfg_*` into the tiles. Repair on the neighbours' delay, drive and spacing rules each missed it; the table bus's 512 bits per spine leave one register rank through equal trees of about nine stages, and the layout tool adds the neighbours' delay at every weak stage ([runs/release_2_1.rst](runs/release_2_1.rst)). Listed in [signoff/pending](signoff/pending).
- The top's crosstalk margin in hold: -0.5 ps at `u_table[5].u_macro/wen_in` and one more end, where the routed hold repair reached +2.5 ps on the flow's extraction; a trial with a 12 ps repair margin left it at -0.4 ps. Listed in signoff/pending.
- The flat margin misses setup in every boundary class but `cfg_we`, and ends inside the tiles read -39.2 ps flat at SS where the tile's own figure is +7.8 ps.
- Global routing of the top ends with 9 gcell edges over capacity before detailed routing, as in release 2.0, where release 2.1 asks for none.
- The top's sign-off run with the release bars has not been made, and neither has `make signoff` from a clean clone of a 2.1 commit.
- Release 1.1's margin is recorded (top setup -184.6 ps, hold -13.2 ps; tile +10.8 and +6.9 ps); no fix to 1.x is planned in this release.

Release 2.0:

- The top's setup slack at SS is +0.3 ps, on the reset path from `core_rst_n` to the gain registers (flat timing +3.9 ps). The specification asked for this path to be about 20 ps shorter than in release 1.x, and it is, with nothing to spare. An earlier layout of the same top, with run 2's tile, had +30.6 ps there in a sign-off slack run.
- The 30 ps skew aim at the tile boundary is missed: 54.5 ps at SS and 38.0 ps at FF (release 1.x 47.6 and 26.7 ps). Skew over both levels meets its limit of 100 ps (62.2 and 41.2 ps).
- Crosstalk is not a sign-off figure. The layout tool's estimate reads setup -9.4 ps at SS in the tile, and setup -276.8 ps at SS and hold -12.3 ps at FF in the top, on long wires driven by small cells such as the write address from the register port to the point ports ([runs/release_2_0.rst](runs/release_2_0.rst), Crosstalk estimate). Nothing was repaired for it.
- Repair left the carry output of one full adder in the 2.0 top on a net with no load (`_14267_`); the project's checks count it apart from drivers without parasitics.

All releases:

- Release 1.x misses the 30 ps skew aim at the tile boundary too (47.6 ps at SS; 26.7 ps at FF meets it); the limit of 100 ps is met. The attempts and what limits it are in [runs/slice_clock.rst](runs/slice_clock.rst).
- The bump sites are the block's assumption until the chip's bump map is known; the drop run must be repeated with the chip's sites.
- Release 1.x has no crosstalk estimate: neither sign-off nor its flow's final timing models crosstalk.
- Three mutants of the top survive sign-off's benches in all three releases (6, 90 and 102, in rtl/sdm_point_port.sv). The review table shows why none of them can change an output (review row C3). The drawn mutants reach the output stage's new select logic only once (a stuck `out_valid`, killed), so the ECO's change rests on the bench's every-cycle check rather than on mutants. The tile's one survivor is killed by the tile's own bench, which sign-off does not count at a release.
- The table macro has only a typical Liberty and no layout in the kit, so its timing, power and drop are estimates in every release.
- Release 1.1's flat hold at FF reads +1.7 ps on the ECO's layout against +2.0 ps on release 1.0's, on the same input path (`dfb_in[365]`), whose net the ECO did not change. Input budgets count from the registers' mean clock arrival, and the clock nets' extracted loads moved slightly beside rerouted wires, which we take to be the cause without having traced it further ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)).

[signoff/pending](signoff/pending) lists the two crosstalk margins of the 2.1 top as the project's own rows; no item of the sign-off command is pending.

Building and testing
--------------------

The test command, which CI runs on a clean clone:

    make ci

It runs every step even when one before failed, prints each step's time, and ends with a line `CI: N passed, M failed`. What it runs for each sign-off configuration:

| Configuration | CI runs |
|---|---|
| `sdm_tile` (release 1.x) | lock, design and bench under the sign-off command; the flow through placement with its equivalence proof, early sign-off run and floorplan check (with its bad input); the tile's own checks on the routed tile and the tile's own bench, each with its bad input |
| `sdm_slice` (release 1.0) | lock, design and bench; synthesis with its early sign-off run; the four-state reset check on the RTL and the synthesized top, the drop run's source points and the exhaustive quantizer run on the RTL, each with its bad input |
| `sdm_slice_eco` (release 1.1) | lock, design and bench on the patched sources; the patched bench on release 1.0's RTL, which must fail; the patched reset check on the patched RTL with its two bad inputs |
| `sdm_tile_1250` (release 2.0) | lock, design and bench; the flow through placement with its equivalence proof, early sign-off run and floorplan check |
| `sdm_slice_1250` (release 2.0) | lock, design and bench; synthesis on the 2.0 tile's views with its early sign-off run |
| `sdm_tile_1250_si` (release 2.1) | lock, design, bench, coverage and mutants; the flow through placement with its equivalence proof, early sign-off run and floorplan check |
| `sdm_slice_1250_si` (release 2.1) | lock, design, bench, coverage and mutants |

Coverage and mutants run for release 2.1's configurations only, whose sources are release 1.1's. A clean clone of ab30217 passed all 21 steps in 1,107 s on an otherwise idle machine. A clean clone of 1d98113 passed all 21 steps in 1,688 s here at the lowest priority beside a whole sign-off run of the 2.1 top (function checks 781 s), and a clean clone of 5311652 passed all 21 in 1,143 s beside one layout run of the top (function checks 410 s). Before it, coverage and mutants ran for release 2.0's configurations. A clean clone of commit e2b8624 with an empty HOME passed all 22 steps in 1,061 s (17 min 41 s) here on 8 threads, beside a whole sign-off run of the 2.0 top. Its longest steps were the function checks of the three tops side by side (393 s), the tile's flow to placement with its proof (113 s), the 2.0 top's early run with the 2.0 tile's flow and views (116 s), and the function checks of the two tiles after the tops (129 s). Commit 32f96e0 runs all five configurations' function checks side by side in one step. A clean clone of b4ef7ca then passed all 20 steps in 825 s (13 min 45 s) on an otherwise idle machine, of which the function checks took 384 s, the tile's flow to placement 86 s, the tile's checks 80 s, the 2.0 tile's flow with its proof 75 s and the 2.0 top's early run 83 s. CI's own log is kept only for a failed run, so the 1,490 s of its run of 76cb8e8 could not be traced to a step; its run of fa092cc, the last to land, took 731 s. A clean clone of 9b161bd passed all 20 steps in 1,082 s here at the lowest priority beside the clean-clone `make signoff`.

Other targets:

| Target | Does |
|---|---|
| `make tile`, `make slice-gds` | the tile (to GDS, views and checks) and the top (to GDS) |
| `make tile-signoff`, `make slice-signoff` | each level's sign-off run; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make slice-checks`, `make slice-checks-bad` | the top-level checks and their bad inputs |
| `make signoff` | every release from the RTL to GDS, the checksums of releases 1.0, 1.1 and 2.0, and the sign-off runs, project checks and crosstalk margin of releases 1.1 and 2.1 |
| `make signoff-all` | every release's layouts and all seven sign-off runs in turn |
| `make tile-1250-gds`, `make slice-1250-gds` | release 2.0's tile and top to GDS in `build/sdm_tile_1250` and `build/sdm_slice_1250` |
| `make tile-1250-signoff`, `make slice-1250-signoff` | release 2.0's sign-off runs; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make tile-1250-checks`, `make slice-1250-checks` (and `-bad`) | release 2.0's project checks and their bad inputs |
| `make views-1250`, `make views-1250-check`, `make views-1250-check-bad` | release 2.0's hand-off views of both levels in `build/views_1250/`, read back |
| `make tile-1250-crosstalk`, `make slice-1250-crosstalk` | the layout tool's crosstalk estimate of release 2.0's final layouts |
| `make release-checksums` (and `-bad`) | the final DEFs of releases 1.0, 1.1 and 2.0 held to their released checksums |
| `make tile-si-gds`, `make slice-si-gds` | release 2.1's tile and top to GDS in `build/sdm_tile_1250_si` and `build/sdm_slice_1250_si` |
| `make tile-si-signoff`, `make slice-si-signoff` (and `-record`) | release 2.1's sign-off runs |
| `make tile-si-checks`, `make slice-si-checks` (and `-bad`), `make views-si`, `make views-si-check` | release 2.1's project checks and hand-off views |
| `make xtalk-LEVEL`, `make xtalk-flat-TOP`, `make xtalk-bad`, `make xtalk-flat-bad` | the crosstalk margin of a routed level and of a top with its tile, and their bad inputs |
| `make eco-src`, `make eco-gds` | the patched sources of release 1.1 in `build/eco/src`, and its layout, reference netlist and GDS in `build/sdm_slice_eco` |
| `make eco-signoff` | release 1.1's sign-off run; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make eco-checks`, `make eco-checks-bad`, `make eco-check-frozen`, `make eco-bench`, `make eco-bench-bad` | release 1.1's project checks and their bad inputs |
| `make eco-views`, `make eco-views-check`, `make eco-views-check-bad` | release 1.1's hand-off views of the top in `build/views_eco/`, read back |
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
| `eco/` | release 1.1: the patches to the RTL, model, bench and reset check, and its make files |
| `flow/sdm_tile_1250/`, `flow/sdm_slice_1250/` | release 2.0: its settings, the stage scripts that differ from release 1.x's, and its make files |
