Release 2.1: the crosstalk margin of the 1.25 GHz grade
=======================================================

Release 2.1 lays release 2.0 out again with rules for the nets that switching neighbours slow down or speed up. This record gives the crosstalk margin on the released layouts of releases 2.0 and 1.1, the net classes that miss it, the rules tried at the top and what each gained, and the release 2.1 layouts with their sign-off runs. The margin is defined in the specification, section Release 2.1, Crosstalk margin. Every figure here comes from ``make xtalk-LEVEL`` or ``make xtalk-flat-TOP`` on 8 threads, unless a row names the flow's own extraction.

The figure
----------

The session times the routed DEF on sign-off's own SPEF of the level (build/signoff/LEVEL/parasitics), one corner a session, with the level's constraints read after the parasitics, first without and then with the layout tool's delay for switching neighbours. The tool's own margins on late data stay out both ways. At first the session's slack without the term read 7.2 ps under sign-off's on the tile's ``res_data[68]`` path and 6.7 ps under on ``res_data[189]``, the other 18 of the worst 20 ends within 1.5 ps. The difference sat in one OA332x1 whose three inputs share one net: the layout tool times such inputs as switching together (45.1 ps), sign-off one by one (38.8 ps). The session now times them one by one, and then agrees with sign-off within 0.3 ps over the 20 worst ends of every level, setup and hold:

.. code-block:: text

   CORRELATION setup at SS: PASS largest difference 0.1 ps over the worst 20 (at most 5 ps)   sdm_tile_1250
   CORRELATION setup at SS: PASS largest difference 0.2 ps over the worst 20 (at most 5 ps)   sdm_slice_1250
   CORRELATION hold at FF: PASS largest difference 0.0 ps over the worst 20 (at most 5 ps)    sdm_slice_1250
   CORRELATION hold at FF: PASS largest difference 0.3 ps over the worst 20 (at most 5 ps)    sdm_slice_eco

``make xtalk-bad`` shows the check failing on a session that lost an end, on an unparsed slack in sign-off's report and without that report. ``make xtalk-flat-bad`` shows the flat check failing without a boundary class, on an unparsed slack and without the project's flat timing log.

Margins of the released layouts
-------------------------------

.. list-table:: Crosstalk margin, worst endpoint (ends under 0 ps)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Largest setup delta
     - Hold at FF
   * - release 2.0 tile, ``sdm_tile_1250``
     - +7.8 ps (0)
     - 75.9 ps
     - +7.6 ps (0)
   * - release 2.0 top, ``sdm_slice_1250``
     - -239.7 ps (6,537 of 20,382)
     - 382.9 ps
     - -13.6 ps (30)
   * - release 1.1 tile, ``sdm_tile``
     - +10.8 ps (0)
     - 69.2 ps
     - +6.9 ps (0)
   * - release 1.1 top, ``sdm_slice_eco``
     - -184.6 ps (3,709)
     - 317.0 ps
     - -13.2 ps (66)

The tiles meet the margin at their own level. The tops miss it by far in setup, and by 13 ps in hold. The layout tool's estimate on its own extraction had read -276.8 ps setup and -12.3 ps hold for the 2.0 top, so its extraction is the more pessimistic one, but the class of the worst end is the same.

Classes at the top
~~~~~~~~~~~~~~~~~~

Each end under 0 ps is put in a class by its end and start, and its stage with the largest change under the term names the net whose wire, layers, driver and coupling share are given (release 2.0 top, from build/xtalk/sdm_slice_1250/margin.rpt):

.. code-block:: text

   classes of the 6537 ends under the target, setup at SS
     class                         ends   worst  delta  stage   off    on  wire um  coupl  layers / drivers
     table bus into tiles          5229  -239.7  247.7   52.7  59.9 112.6     61.3    65%  M7 34%,M5 24%,M3 14% / BUFx2_L 2445,BUFx2_SL 1165
     register port to point ports    95  -235.8  263.7   81.7  76.0 157.6     31.1    38%  M5 30%,M3 27%,M4 15% / SDFHx1_L 55,BUFx2_L 20
     spine stage buses              798  -175.1  158.5   34.0  32.2  66.2     27.8    49%  M6 35%,M4 27%,M2 14% / AO332x1_L 227,AO222x2_L 141
     cfg into tiles                  72  -142.0  179.4   49.1  59.3 108.5     56.5    60%  M4 27%,M6 22%,M5 19% / BUFx2_L 44,INVx1_L 9
     centre stages                  104  -134.8  147.4   35.2  51.7  86.8     12.5    45%  M7 54%,M3 16%,M5 12% / SDFHx3_L 44,NOR2x1_L 17
     tile read data to point ports    7   -71.7  222.5  104.1  86.9 191.0     65.7    68%  M4 42%,M2 39%,M6 11% / INVx1_SL 7
     tile results into merges       100   -68.6  116.1   24.7  62.7  87.5     21.5    49%  M3 40%,M4 22%,M5 16% / BUFx2_L 24,INVx1_SL 19
     reset                          129   -49.6   50.6   17.8   0.0  17.9      0.5    38%  M3 53%,M2 42% / AO32x1_SL 86,NOR2x1_SL 10
     table macros                     3   -24.7  163.6   72.5 104.5 177.0     40.8    52%  M4 29%,M6 27%,M2 26% / SDFHx1_L 3

   classes of the 30 ends under the target, hold at FF
     register port inputs             6   -13.6   20.1   18.4  26.5   8.1     58.1    27%  M5 60%,M4 18% / HB1xp67_L 5
     register port into table macros 15    -9.2   34.5   15.0  28.2  13.2     46.7    52%  M3 45%,M5 26% / BUFx2_L 10,HB1xp67_L 4
     table macros                     5    -8.1   33.1   14.7  31.4  16.6     38.2    57%  M3 58%,M5 21% / BUFx2_L 2
     centre stages                    3    -3.0   15.7   12.6  20.7   8.1     48.3    61%  M3 56%,M4 28% / BUFx2_L 3
     other                            1    -1.5    5.9    5.5  35.4  29.9     19.2    20%  M3 54%,M2 46% / SDFHx1_L 1

delta is the end's mean delta, and stage, off and on the mean change and delay of its worst stage (ps). The table bus is most of it. Its worst path, ``u_table_stage.rows[458]`` to ``g_tile[8].u_tile/tbl_data[458]``, runs 238 um through nine stages, and the term adds 343 ps to it: 80 ps at the launching SDFHx1 into 9.9 fF, 81 ps at a BUFx2 into 26.3 fF, 34 to 41 ps at each BUFx2 repeater into 8 to 11 fF, but 7 ps at the trunk's BUFx12f and 11 to 12 ps at the leaves' BUFx8. The register port's write address (an ``axi_clk`` to ``core_clk`` path with one core period) is driven by an SDFHx1 and BUFx2 repeaters across the die. The 512 table-bus bits of a spine are launched by one clock edge through equal trees, so their timing windows overlap and the tool counts every neighbour. Scan nets, which are quiet in ``func``, are among the neighbours of few of the worst stages; the tool's report gives the count of each end's stages, not of its aggressors, so this was not measured.

Flat margin
~~~~~~~~~~~

The flat session reads both levels' netlists and sign-off SPEFs, each tile's at its instance path. With the term off, ends inside a tile read the tile's own slack within 0.05 ps, and the term acts on the tiles' nets (every end that the tile's own session moves moves flat too). At FF the flat deltas inside the tiles equal the tile's own. At SS they are 20 to 50 ps larger (median 37 ps on release 2.0), because the tile's inputs arrive at their real times instead of the budget's, and the neighbours' windows then overlap more. The flat figure is therefore below both levels' figures:

.. list-table:: Flat margin of each boundary class, setup at SS, worst (ends under 0 ps); the bound is the flat slack without the term less both levels' deltas
   :header-rows: 1

   * - Class
     - Release 2.0, flat / bound
     - Release 1.1, flat / bound
   * - ``tbl_data``
     - -202.9 (4,171) / -240.5 (5,224)
     - -125.6 (1,823) / -186.0 (3,409)
   * - ``cfg_addr``
     - -85.9 (288) / -100.9 (273)
     - -13.6 (21) / -52.6 (72)
   * - ``cfg_wdata``
     - -47.0 (232) / -107.4 (452)
     - +39.3 / +11.3
   * - ``cfg_wstrb``
     - -112.4 (206) / -118.3 (213)
     - +17.7 / -23.2 (17)
   * - ``cfg_we``
     - +22.8 / +25.7
     - +60.5 / +57.7
   * - ``cfg_rdata``
     - -54.6 (8) / -55.3 (5)
     - +88.8 / +90.8
   * - ``res_data``
     - -66.7 (116) / -58.2 (78)
     - +22.4 / +32.9

Every boundary class meets hold at FF flat, on both releases (``res_data`` +4.6 ps on release 2.0). Ends inside the tiles that cross no tile port read -39.2 ps flat at SS on release 2.0 (8,961 ends) and -16.9 ps on release 1.1, where the tiles' own figures read +7.8 and +10.8 ps.

Rules tried at the top
----------------------

Each run is the release 2.1 top flow with release 2.0's tile, judged at the clock tree and global route with the term on. Global routing must end without overflow, and detailed routing starts only with setup missed by at most 30 ps on global routes (the flow's own limit).

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Clock tree, setup with term
     - Global route, setup with term
     - Gcell edges over
     - Result
   * - base
     - every rule off
     - -35.6 ps (term off)
     - +6.6 ps (term off)
     - 8, 9
     - release 2.0's final DEF f5f3ad69 exactly
   * - 1
     - repairs from the clock tree on see the term
     - -139.3 ps, SLVT 37.6% of the top's cells
     - -99.8 ps
     - 10
     - stopped before detailed routing
   * - 2
     - run 1, and every repeater of the table bus trees and its launching register at drive 8 and 4, kept from later repairs (13,258 cells resized)
     - -272.7 ps
     - -190.2 ps
     - not reached
     - stopped; each kept chain holds up to 19 repeaters of 28 ps
   * - 3
     - a free track beside every table bus net on every layer (18,628 nets), repair as release 2.0
     - -35.6 ps (term off)
     - +5.9 ps (term off)
     - 5, 11
     - routed; margin on the flow's extraction -263.5 ps, table bus delta 256 ps on average, as without the rule
   * - 4
     - after routing, the tool's repair with the term and its own crosstalk cures on the nets of the failing setup paths only (29,981 nets), the others kept
     - as base
     - as base
     - as base
     - setup with the term -262.6 to -262.6 ps: three cells resized (on a base of the eight runs below, with the crosstalk buffering on)
   * - release
     - after routing, hold repair with the term on the nets of the paths that miss hold, 302 nets; no setup repair
     - as base
     - as base
     - 8, 9
     - 202 hold cells; hold with the term at FF on the flow's extraction from -17.6 to +2.5 ps, setup as release 2.0

Before these runs, eight more (not in the table) had the tool's crosstalk buffering on from the clock tree on, because release 2.1's repair hook replaced release 2.0's instead of sourcing it. They added up to 19,000 buffers and ended with 82 to 90 gcell edges over capacity, and are not counted as attempts. The hook now sources release 2.0's, and the base run proves the flows equal.

Three well-founded rules missed the setup margin: repair on the term (run 1), drive (run 2) and spacing (run 3), and the tool's own cures on a named set of nets (run 4) moved nothing. What limits it is the table bus: 512 bits of a spine leave one register rank on one edge through equal trees of about nine stages over up to 240 um, and the tool adds the neighbours' term at every stage with a weak driver, whatever the spacing. Repair cannot mend a path that misses by 240 ps, and strong repeaters add stages of their own. The setup margin stays open in signoff/pending and the README, and release 2.1 goes on from the routed top of the release row, which repairs the hold classes and keeps release 2.0's setup.

Release 2.1 layouts
-------------------

The release 2.1 tile is release 2.0's layout: its flow is release 2.0's under release 2.1's hooks, and its final DEF has release 2.0's checksum (6fe80222). Its margin is release 2.0's, +7.8 ps setup and +7.6 ps hold. The top is release 2.0's layout until routing, after which the hold repair with the term names 302 nets and adds 202 hold cells. Its global routes are release 2.0's, with 8 and then 9 gcell edges over capacity before detailed routing, where the specification of release 2.1 asks for none; the detailed router left no marker.

.. list-table:: Release 2.1 top against release 2.0 (sign-off run 1 of each level, and ``make xtalk-sdm_slice_1250_si``)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Sign-off setup at SS, hold at FF
     - +0.3 ps, +4.4 ps
     - +0.3 ps, +6.2 ps
   * - Crosstalk margin, setup at SS
     - -239.7 ps (6,537 ends)
     - -239.7 ps (6,535 ends)
   * - Crosstalk margin, hold at FF
     - -13.6 ps (30 ends)
     - -0.5 ps (2 ends, ``u_table[5].u_macro/wen_in`` and one more)
   * - Power at TT, slice (estimate)
     - 256.43 mW
     - 256.51 mW
   * - Static drop, VDD and VSS (estimate)
     - 2.02%, 1.80%
     - 2.02%, 1.80%
   * - Cell area of the top
     - 7,641.6 um\ :sup:`2`
     - 7,662.5 um\ :sup:`2`
   * - SLVT, top and slice
     - 15.5%, 24.0%
     - 15.5% of 63,747, 24.0% of 405,251

The drop budget of the top (0.18 points below 2.2%) is unspent: the 202 hold cells add 0.08 mW and move neither rail's drop by 0.01 point. The routed hold repair aimed at 5 ps on the flow's extraction and reached +2.5 ps there, but on sign-off's extraction the write enable of table macro 5 reads -0.5 ps, and one more end is under 0 ps: one repair with a larger margin on the same named nets, judged on sign-off's parasitics, was tried in a scratch clone of 6402339: with a routed hold margin of 12 ps the repair named 1,479 nets and reached +3.1 ps on the flow's extraction, and a sign-off ``--only slack`` run on that layout gave -0.4 ps at the same end, so the margin does not reach it. That path, from the register port to the macro's write enable, is the next to read.

The project's checks on the release 2.1 layouts (``make tile-si-checks``, ``make slice-si-checks``, their bad inputs and the views' read-back) pass, with release 2.0's figures: flat setup +3.9 ps at SS and hold +6.6 ps at FF, every driver annotated; skew 62.2 and 41.2 ps (54.6 and 38.0 ps at the tile boundary, aim 30 ps missed); channels 11.772 and 11.880 um; 32 scan chains shifted; the reset check and all 524,288 quantizer pairs on the netlist; 2.000 symbols per cycle with latencies 14 and 2.

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off refuses ``--record`` together with ``--release``, so each level needs a recording run and a run with the release bars. Run 1 of each level wrote the record (runs/signoff/sdm_tile_1250_si_run1.txt, runs/signoff/sdm_slice_1250_si_run1.txt):

.. code-block:: text

   SIGNOFF PASS sdm_tile_1250_si: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sdm_slice_1250_si: 30 passed; not applicable: antenna, rebuilt, faults, record

Run 2 of the tile, with the release bars, found the record (runs/signoff/sdm_tile_1250_si_run2.txt):

.. code-block:: text

   SIGNOFF PASS sdm_tile_1250_si: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run 1 took 1 hour 27 minutes beside CI and the project's checks, and its run with the release bars has not been made. Its margin above was taken from run 1's reports after its timing checks had ended. When run 1 ended, its timing facts (``sta.tsv`` at SS and FF) were no longer in its folder. A make rule for a missing sign-off output had failed a few minutes before, in a flat margin run started too early, and make deletes the targets of a failed rule; that rule is removed, so no make rule names sign-off's outputs now. The figure can be taken again only from a new run.

The flat margin on release 2.1's layouts (``make xtalk-flat-sdm_slice_1250_si``) is release 2.0's within 1 ps in every class: ``tbl_data`` -203.8 ps flat and -240.5 ps bound at SS, ``cfg_wstrb`` -112.4 ps, ``cfg_addr`` -85.9 ps, ``res_data`` -66.7 ps, ``cfg_rdata`` -54.6 ps and ``cfg_wdata`` -47.0 ps; every boundary class meets hold at FF (``res_data`` +5.3 ps), and the top's own ends read 0.0 ps of hold flat at ``u_table[5].u_macro/wen_in``.
