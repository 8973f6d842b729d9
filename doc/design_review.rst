Design review
=============

Findings R1 to R12 come from the review of the plan before design work and S1 to S4 from a second review of it. P1 to P3 come from the first placement of the top, which changed the architecture and was reviewed the same way. C1 to C4 come from the closure of the signed-off top: its clock, its flow timing and the gaps that sign-off's function checks left. E1 to E5 come from the review of release 1.1, in which ``out_llr`` is zero while ``out_valid`` is low, made as an ECO of release 1.0's routed top. Each fix below is part of the specification. The findings of release 2.0's review follow in a table of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - R1
     - The LLR shift was looked up by page at stage 12, ten cycles after the page was fixed at stage 2. After a swap from page 0 to 1 and its B, a SHIFT write to page 0 reached page-0 symbols still in flight, which then took the new shift with the old tables (d = 21 gives 5 with s = 2 and 3 with s = 3).
     - serious
     - The 3-bit shift value is taken with the page and the gains at stage 2 and carried to the LLR stage. Nothing is looked up by page after stage 2.
     - bench run: page swap under sustained traffic, followed at once by shift, gain and row writes to the page just left, all LLRs checked against the model
   * - R2
     - B could be returned before a table row write reached the macro. With a row write, its B and then a swap, the first read of the new page could come before the macro write and return the stale row.
     - serious
     - Every B is returned only after its write has taken effect, and for ``CTRL.PAGE`` after the last table read of the old page.
     - bench run: page swap, with the row write issued in the first cycle that B allows and the swap right after it
   * - R3
     - An AXI reset in traffic reset ``CTRL.PAGE``, the gains and the shifts under symbols in flight. With page 1 at g = 200 and s = 3, a sample quantized one cycle later read the page-1 table with g = 32.
     - serious
     - The configuration registers are in the core domain and only the core reset resets them. The AXI reset returns only the slave and the table write port to idle.
     - bench run: AXI reset in mid-traffic and in mid-transaction, with LLRs unchanged and the first access after the reset served
   * - R4
     - A point-map write during traffic was unspecified, and the label could be read a stage after the levels, so a symbol could combine old levels with a new label, which no model produces.
     - serious
     - Levels and label are read once, at stage 6, and the label is carried on. The write takes effect at a fixed cycle counted from its issue edge.
     - bench run: point-map writes under sustained traffic, LLRs checked on both sides of that cycle
   * - R5
     - The plan clamped after the sign, which gives -32 for label bit 1 and +31 for label bit 0 on the same distances, while the requirements order saturation before the sign.
     - serious
     - The magnitude saturates at 31 and is then signed, so LLRs lie in -31 to 31.
     - bench directed case: d = 40, s = 0, with label bit 0 and with label bit 1
   * - R6
     - Spines of 30 um give 1,093 horizontal tracks on M4 and M6, about 820 after derate, against about 770 wires at the cut beside column 2 plus local wiring and straps. Global routing would overflow.
     - serious
     - Spines are 45 um tall (1,640 tracks, 1,230 after derate, 63% used), and the outline is recomputed to about 444 x 318 um (ratio 1.40).
     - top global route: overflow of each run in runs/ (374 gcell edges before the fixes of the first route, 2 to 52 in the routed runs); no congestion picture was kept
   * - R7
     - A top register rank captured all 3,136 tile result bits before any merge. It was half of the top's 6,200 flops and about 1,140 um\ :sup:`2` of scan flops, and every bit had a hold-critical short path.
     - serious
     - The rank is removed. The tile output register feeds a merge in the spine before the stage 9 register (two merges in the plan, one since P1), and the latency falls from 14 to 13 cycles in the plan (14 again after P1).
     - flat timing of the routed top (flow of commit 5476709): tile ``res_data`` to the spine merges at least +192.5 ps setup at SS and +11.5 ps hold at FF; top cell count at first synthesis
   * - R8
     - With 100 ps of skew at the tile boundary, the short tile-to-top paths at the fast corner miss hold by about 73 ps on each of 3,136 bits (about 15,700 buffers), and the table bus to the nearest tiles by about 33 ps.
     - serious
     - The clock is designed to 30 ps at the tile boundary at both corners, and the top's tree is balanced to the tile's insertion delay from its Liberty. The requirement stays at 100 ps.
     - flat timing of the routed top (flow of commit 5476709): 58.2 ps over all registers of both levels at SS and 31.1 ps at FF, 55.7 and 30.0 ps at the tile boundary (aim 30 ps missed at SS); hold cell count of each run in runs/
   * - R9
     - The tile port had no byte enables, so a POINT write with ``axi_wstrb`` = 4'b0100 cleared the levels.
     - minor
     - The tile takes ``cfg_wstrb[2:0]``.
     - bench directed case: POINT writes with partial strobes, read back
   * - R10
     - The plan mirrored rows 2 and 3, which leaves the pins of row 4 on the die edge.
     - minor
     - The tile's own pin edge is south, and rows 2 and 4 are mirrored (MX).
     - tile floorplan check in CI (every pin on the tile's south edge); the top's mirrored rows are set by its floorplan script and seen in place by sign-off's layout check of the GDS, with no check of our own
   * - R11
     - The kit's simulation model of the table macro has one clock and no mask and ORs writes into the row, unlike its LEF and Liberty, so a page rewrite would be wrong in simulation.
     - minor
     - The SRAM wrapper comes with a model of ours written from the Liberty pins. Macro timing rests on a typical-only view and is marked as an estimate.
     - bench on RTL and netlists with that model, including a page rewrite with changed values
   * - R12
     - A column of four macros (134.4 um) is taller than the 120 um between spines A and B.
     - minor
     - The columns reach into the spine junctions, or the macros go in a 2 x 2 block on each side of the middle channel.
     - top floorplan picture and sign-off's macros check of the routed top (passed); no check of our own in CI
   * - S1
     - The top's static IR-drop run could leave out the current of the 16 tiles (about 384,000 of 402,000 cells). Both levels could then pass at 1% and 2% while the real drop is several times 3%.
     - serious
     - The top's run loads each tile instance with that tile's power from its own workload run, drawn at its M6 supply pins.
     - top IR-drop run of sign-off, which loads each tile with its own run's power: 183.6 mW of macro power in 228.6 mW; drop 1.70% (VDD) and 1.57% (VSS) against 2% in sign-off run 5, after the grid was strengthened over the tiles, the vertical spine and the macros (runs 2 and 3 had read up to 19.5%)
   * - S2
     - A core reset of one core cycle between two ``axi_clk`` edges could lose a register write that was answered OKAY, or let a TABLE write checked while page 1 was active land after the reset had made page 0 active.
     - serious
     - An access is judged at its executing core edge H+1, where a sampled reset gives SLVERR and no change. A TABLE write is cancelled unless its row's page is idle and the core is out of reset at H+1.
     - bench run: core reset, with one-cycle resets on both core phases
   * - S3
     - The AXI ready outputs must fall in the first cycle of an AXI reset, so they are gated by ``axi_rst_n`` without a register. The locked port entry ``axi_*`` gives ``axi_rst_n`` an 890 ps input budget where the resets should have 445 ps (half the core period), and 890 + 890 + 27 ps is more than the 1778 ps period.
     - serious
     - The combinational gating is specified, and the reset's budget is 445 ps in the constraints and, since the limits were amended, in their own ``axi_rst_n`` entry.
     - bench run: AXI reset; the sign-off sdc and slack checks of the top's run 6 (the first on the amended limits, from a clean clone) and its release run 7
   * - S4
     - The outcome of a write already accepted when an AXI reset arrives was undefined.
     - minor
     - A write whose address and data were both accepted before the reset completes once, without a response. A half-accepted write is discarded.
     - bench run: AXI reset, for each register kind
   * - P1
     - At the first placement of the top, the tile-to-spine paths (stage 8 to 9) missed setup at SS by 161 ps. The tile's output leaves about 190 ps after the edge, and two merges with repeaters took about 800 ps of the 862 ps left after uncertainty, so the plan's two merges after the tile output cannot fit one cycle.
     - serious
     - One merge level per stage in the spines: stage 9 merges the two tiles of a column at the spine, stage 10 the two columns of a spine half beside the inner column. The latency grows from 13 to 14 cycles, within the bound of 18, and the top gains 784 flops. R7's argument still holds, since no register takes the tile outputs before a merge.
     - top placed timing of the stage 8 to 9 and 9 to 10 paths at SS, bench latency figure
   * - P2
     - At the same placement, the POINT read path from all 16 tiles' ``cfg_rdata`` to the read register in the north of the vertical spine missed setup at SS by 158 ps, a 16-way select across the die in one cycle.
     - minor
     - A register in each spine half selects among its four tiles at H+4, and the read register takes one of the four at H+5. The response edge stays at H+6, so the interface is unchanged.
     - top placed timing of the read select paths, bench run: registers (POINT reads)
   * - P3
     - At the same placement, the point write bus from the configuration registers in the north of the vertical spine to the farthest tiles missed setup at SS by 105 ps, and the core reset from the west pin to the output register's 96 load enables at the east end by 84 ps.
     - minor
     - Each spine half has its own copy of the point write bus, loaded at H+2 beside its four tiles, so the point register still changes at H+3. The output register has no reset and follows the valid line, whose registers take the reset at r, so ``out_valid`` falls after edge r+1 and the sample that reaches the output register at r still comes out.
     - top placed timing of the point bus and output paths, bench run: core reset
   * - C1
     - The tree built from the west entry gave run 5's top 6,590 hold cells, 3,189 of them on the pass-through's port paths, and 51.5 ps of skew at the tile boundary at SS against the 30 ps aim. A port's hold check compares a reference register at the mean arrival with the capturing register, which share only the tree's root buffers, so the derates on the rest cost about 21 ps a bit.
     - minor
     - Four kinds of designed tree were tried from run 5's placement (an H-tree from the die centre, skew on purpose along the pass-through, an evened tree, scan chains regrouped by leaf), and none kept timing and the Vt mix with fewer hold cells; the tree stays, and C2 took the hold cells from 6,590 to 3,835. The 30 ps aim stays missed at SS; the 100 ps limit is met.
     - runs/slice_clock.rst; ``make slice-measure``; the flat timing check's skew figures
   * - C2
     - The flow's repair worked on a timer 67 ps more pessimistic on setup and 5 ps on hold than sign-off, by the layout tool's crosstalk and late-data terms, and read the port budgets before the SPEF. It padded hold on paths that met it and left 28.0% of the top's own cells SLVT, which a post-route swap then cut to 27.0%.
     - minor
     - Repair and the final step time without those terms, keep 5 ps of hold, and read the constraints after the SPEF. The final step now agrees with sign-off within 7.7 ps on the worst 100 endpoints at SS and FF; the top has 3,835 hold cells and 6.8% SLVT, and the swap is gone.
     - runs/slice_timing.rst; the release sign-off run 7 of the top
   * - C3
     - Mutants survived the bench: in the tile, the merge tie-break's ``label[5]`` stuck at 0; in the top, ``point_access`` inverted in a point port's ``member`` logic, and ``point_write`` inverted or stuck at 1 in the ``cfg_wdata`` logic. The tie-break cannot be seen at the slice's ports, since two points tied in distance give equal LLRs.
     - minor
     - The tile's own bench checks its result port with ties between every two slots and kills the tile survivor. The three top survivors change no output: ``cfg_wdata`` and ``member`` take their inputs from ``axi_clk`` registers, which cannot change between the access's edge H and H+4, so loading them at H+1 (inverted) or in every cycle (stuck at 1) gives the same value at the H+3 write and the H+4 read, and ``cfg_we`` is low in the other cycles. They stay listed as survivors.
     - tile bench run ``ties`` (sign-off's mutants check of the tile); the top's mutants check lists the three
   * - C4
     - Sign-off's RTL equivalence leaves the 36 compare points of the quantizers' bin registers (``u_quant_stage.bin_codes``) to random simulation.
     - minor
     - A bench run drives every 8-bit input at every gain through all eight quantizers, 524,288 pairs, and checks the LLRs against the model, on the RTL and on the routed top's netlist.
     - ``make quantizer-exhaustive-rtl`` (CI) and ``quantizer-exhaustive-netlist`` (the top's checks), each with a moved bin edge as its bad input
   * - E1
     - The four-state reset check drives ``in_data`` unknown and leaves points and tables unwritten, so the LLRs of its valid bursts are X while ``out_valid`` is high. A check that ``out_llr`` is known after reset fails in every such cycle, and its bad input, which looks for ``out_valid`` among the first failures, can lose it behind 96 ``out_llr`` lines.
     - serious
     - For release 1.1 the check holds ``out_llr`` known and zero only in the cycles in which ``out_valid`` is low after reset, and reports ``out_valid`` first.
     - ``make eco-check-reset`` (patched RTL and the ECO's reference netlist) and ``make eco-check-reset-bad``
   * - E2
     - Every empty site of release 1.0's final layout holds fill, so a new cell cannot go into a free site with every cell of 1.0 left in place. Refilling from the routed stage would count thousands of fill cells as added.
     - serious
     - Each new gate takes the place of the gate it replaces, which is wider, and fill under a new gate is removed and the gaps filled again (none was under one). The frozen table lists the replaced gates, and the size goals count logic cells: 96 added, 96 removed, none moved.
     - the ECO's sign-off runs (frozen, placement, drc, goals), ``make eco-check-frozen``, runs/eco_release_1_1.rst
   * - E3
     - In ``shift`` each output flop loads scan data, and before the first core edge the flops are unknown, so "zero whenever ``out_valid`` is low" is false there.
     - minor
     - The rule holds in ``func`` from the first core edge on.
     - interface document (Output port); bench runs around resets; scan shift check on the ECO's netlist
   * - E4
     - The plan's pipeline section gave the output at stage 12 and 13 cycles, against stage 13 and 14 cycles as built.
     - minor
     - The specification states release 1.0 as built.
     - bench latency figure (14) on the RTL and on the ECO's netlist
   * - E5
     - Equivalence against a new synthesis can leave quantizer points undecided where they are mapped otherwise than the cells that the ECO keeps, and in equiv an undecided point fails.
     - minor
     - The reference is release 1.0's synthesized netlist with the layout's edit, made by the same script, so every kept cell is compared with itself; the exhaustive quantizer run is repeated on the ECO's netlist.
     - the ECO's sign-off equiv and rtl checks; ``make eco-checks`` (exhaustive quantizer run on the ECO's netlist)

Release 2.0
-----------

The review of release 2.0, the 1.25 GHz speed grade, looked for faults against the budgets and at the limits, in ordinary operation and between releases. Its rows S1 to S10 are numbered apart from S1 to S4 of the plan's second review above. Each fix is part of the specification's section Release 2.0 or of the locked limits of ``sdm_tile_1250`` and ``sdm_slice_1250``. The checks and runs that cover them belong to release 2.0's build, and their results go to runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - S1
     - Release 1.1's testbench, locked for this release, expects the output exactly 13 edges after the input edge, the page at n+1, the table rows at n+2 and the point map at n+5, and holds 16 samples in flight. One added stage fails every test on its first valid sample, so neither the bound of 18 cycles nor a new stage in the RTL can be used to gain time. Found by both reviewers.
     - serious
     - No stage is added. The latency of 14 cycles and every port offset stay those of release 1.x, and RTL changes only restructure logic inside a stage.
     - the locked bench on release 2.0's RTL (bench item of the ``sdm_slice_1250`` sign-off run) and on its netlist (gate-level bench of the same run), latency figure 14
   * - S2
     - The top's sign-off finds a hardened level's run by its GDS under build/signoff. At 800 ps it would either fail the levels check, with a new tile GDS and no run that matches it, or pass on release 1.x's tile run at 889 ps, which is 38 ps short at 800 ps and gives the drop run tile power 10% too low.
     - serious
     - The top's configuration takes the views and GDS of the release 2.0 tile and names that tile's own sign-off report.
     - levels item of the ``sdm_slice_1250`` sign-off run, naming the ``sdm_tile_1250`` run, and the drop figures of the same run
   * - S3
     - Release 1.1's patches are taken from ``eco/*.patch``, and its frozen exceptions name 96 generated cells of release 1.0's netlist. A release 2.0 patch in eco/, or an edit to a file that release 1.0's stages read (its SDC periods, its synthesis settings, the common clock script), changes 1.0's netlist names or 1.1's sources. Release 1.1's frozen check and the three DEF checksums then fail.
     - serious
     - Release 2.0 has its own build folders, constraints and settings, and any patches of its own go in a folder of their own. No file that release 1.0's stages or release 1.1's patches read is changed.
     - ``make release-checksums``, a step of ``make signoff``: the final DEFs of releases 1.0 and 1.1 keep the checksums b8d21be3 (tile), 978430d8 (top) and 87879ff9 (ECO)
   * - S4
     - A frozen table against a rebuilt release 1.0 DEF still passes when a floorplan edit has moved the pins of both layouts. Pins, pin order and outline alone also leave the port list and the M9 supply straps, where the chip's bumps land, unchecked, and the clock balance point can move.
     - serious
     - The checksum of the start DEF is checked before sign-off, and the frozen table keeps ports, pins, pin order, outline and the M9 layer. The integration notes give the new clock insertion delay.
     - frozen item of the ``sdm_slice_1250`` run (ports, pins, pin order, outline, M9), after the checksum check of the start DEF; integration notes
   * - S5
     - The tile's core is 4,851 um\ :sup:`2`, and its start at 56.02% leaves about 23 um\ :sup:`2` (under 1%) before the start band of 55.5 to 56.5% fails. Mapped again for 800 ps and 5% larger, the tile would start near 58.8%, so the fixed outline and the 56% start rule out a new synthesis as the main lever. Found by both reviewers.
     - serious
     - The tile closes by Vt swaps (same footprints in the kit), sizing after the start, its own clock tree and restructuring inside a stage. It starts from release 1.x's synthesized netlist, within the start band.
     - utilization check of the release 2.0 tile at the start and after routing; the ``sdm_tile_1250`` sign-off run
   * - S6
     - The plan kept the neighbours' budgets because the neighbours stay, but cut the resets and scan ports from 445 to 400 ps, although the chip's reset controller stays too. The path from ``core_rst_n`` to the control line took 346.8 ps in release 1.x. With the chip still at 445 ps it misses by 18.8 ps at 800 ps, while sign-off at 400 ps would show +26 ps.
     - serious
     - The resets and scan ports keep 445 ps in ``func``, ``axi_rst_n`` included, and the reset path is made about 20 ps shorter.
     - sdc and slack items of the ``sdm_slice_1250`` run; the flat timing check at 800 ps
   * - S7
     - The plan said that release 1.x was mapped for 889 ps. The top was mapped with 150 ps of setup margin (712 ps), so a new target of 800 ps gains nothing there.
     - minor
     - The specification gives each level's synthesis target as built.
     - synthesis log of each level
   * - S8
     - The clock-tree lever aimed at the paths from the tiles to the centre, which keep at least 53 ps at 800 ps. The failing paths lie inside a tile, where the clock is common down to the tile pin and 152 ps of tree lie below it.
     - minor
     - The lever is the tile's own tree and useful skew between the tile's stages.
     - tile path reports before and after in the run record Release 2.0 tile: closing at 800 ps
   * - S9
     - The macro's Liberty power already follows the clock, so scaling the requirements' 2.5 mW per macro to 2.8 mW is stricter than the figure as stated.
     - minor
     - 2.8 mW is kept as a deliberate margin, and the specification says so.
     - drop run of ``sdm_slice_1250``
   * - S10
     - The plan named the reset inputs as the tightest budget. The tightest is ``axi_rst_n`` through to the ready outputs, 1,600 - 445 - 890 - 27 = 238 ps, where the path took 221 ps in release 1.x.
     - minor
     - The specification lists it with the other margins at 800 ps.
     - slack item of the ``sdm_slice_1250`` run and its output path report

Release 2.1
-----------

The review of release 2.1, crosstalk designed out of the 1.25 GHz grade, looked for faults between releases, in the figure that the release is judged by, and against the track, hold and drop budgets. Each fix is part of the specification's section Release 2.1. The run record is runs/release_2_1.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Release 2.0's stage scripts read a fixed set of settings, so release 2.1's rules could enter only through the hook folder that every level of every release shares. A rule in a shared hook changes the layouts of releases 1.0, 1.1 and 2.0 on a clean rebuild, and their checksums fail. The tile's hooks leave the layout tool's crosstalk buffering on at every step.
     - serious
     - Release 2.1 has its own flow folders (flow/sdm_tile_1250_si, flow/sdm_slice_1250_si), build folders and hook folder, with its own steps after release 2.0's sourced stages. The checksum step holds release 2.0's final DEFs as well.
     - ``make release-checksums`` (five DEFs); with every 2.1 rule off, the 2.1 flow gives release 2.0's top DEF f5f3ad69 exactly
   * - T2
     - The layout tool's estimate runs on its own extraction, which differs from sign-off's, so sign-off slack does not follow from the estimate.
     - serious
     - The margin is sign-off's slack less the delta, both timings on sign-off's parasitics, and the session's timing without the term must agree with sign-off.
     - ``make xtalk-LEVEL``, with its correlation table against sign-off's 20 worst endpoints
   * - T3
     - Raising the top's hold margin for the failing class pads every short path and overflows global routing in the spine middles.
     - serious
     - Only the nets of paths that miss hold with the term are repaired; the global hold margin stays at 5 ps.
     - top hold at FF in the margin check; hold cells and overflow in the run record
   * - T4
     - Each level's figure holds the other side of a boundary path at its budget, so a boundary path can pass both levels and miss flat.
     - serious
     - The margin is also taken flat, with the term acting on both levels' nets, and each boundary class is given with the sum of both levels' deltas beside it.
     - ``make xtalk-flat-TOP``
   * - T5
     - Spacing and shield rules were priced at a cut of spine A, where the router does not run short.
     - serious
     - Each rule is judged by its global-route overflow, which must be 0 before detailed routing of a release layout.
     - global-route overflow in each run of the record
   * - T6
     - Single changes priced against the top's 0.18 points of drop budget can add up past it, and a tile change counts sixteen times.
     - minor
     - A running budget in the record.
     - top drop at sign-off
   * - T7
     - The generic make rules find a level's limits by its name, and release 2.1's levels have no limits file of their own.
     - minor
     - Make rules take a level's limits from ``LIMITS_level`` where its make file sets one, so 2.1's levels read release 2.0's locked files.
     - CI on a clean clone (early run and floorplan check of the 2.1 tile)
   * - T8
     - The plan cited 17,000 buffers for the tool's crosstalk repair on the whole top, where the project's record gives 44,565 and 35,436 gcell edges over capacity.
     - minor
     - The tool's crosstalk buffering stays off, and the routed hold repair acts on named nets only.
     - none needed
   * - T9
     - The register port's write address crosses from ``axi_clk`` to ``core_clk`` and is timed to the next core edge, so its budget is one core period.
     - minor
     - The class table gives it as a core path.
     - class table of the first release 2.1 record
