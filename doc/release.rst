Turquoise-SDM release notes
===========================

Release 2.1
-----------

Release 2.1 is in progress and not released. It is release 2.0 laid out again against crosstalk at 800 ps, with release 2.0's function, netlists before layout, ports, pins, pin order, outline, M9 supply straps, fences, clock structure, scan chains, latency and locked limits (``make tile-si-gds``, ``make slice-si-gds``). Its tile is release 2.0's layout, which meets the crosstalk margin at its own level (+7.8 ps setup at SS, +7.6 ps hold at FF). Its top is release 2.0's until routing, after which hold is repaired with the layout tool's delay for switching neighbours on the 302 nets of the paths that miss hold and on no other, with 202 hold cells. The layouts are those of commit 1d98113 (tile 6fe80222, top a16b4204).

.. code-block:: text

   SIGNOFF PASS sdm_tile_1250_si: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sdm_tile_1250_si: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_slice_1250_si: 30 passed; not applicable: antenna, rebuilt, faults, record

The top keeps release 2.0's sign-off figures (setup +0.3 ps at SS, drop 2.02% on VDD, 256.51 mW against 256.43 mW) with hold at FF from +4.4 to +6.2 ps. It misses the crosstalk margin: setup -239.7 ps at SS on the table bus into the tiles, and hold -0.5 ps at two table macro write enables, against -13.6 ps on release 2.0. The rules tried and their results are in runs/release_2_1.rst. The project's checks and the hand-off views of both levels (``make tile-si-checks``, ``make slice-si-checks``, ``make views-si-check``, with their bad inputs) pass with release 2.0's figures. The top's run with the release bars and ``make signoff`` from a clean clone of a release 2.1 commit are still to be made.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz speed grade of the slice: 800 ps at SS, 0.63 V and 100 C, so 2.5 G symbols/s. Its function is release 1.1's, and its ports, pins, pin order, outline, M9 supply straps, latency, register map and port budgets are those of release 1.x, so it drops into the same chip floorplan. The RTL is release 1.1's, unchanged. Both levels are new layouts in build folders of their own (``make tile-1250-gds``, ``make slice-1250-gds``), with their own constraints (constraints/sdm_tile_1250.sdc, constraints/sdm_slice_1250.sdc) and settings (flow/sdm_tile_1250, flow/sdm_slice_1250). The tile starts from release 1.x's synthesized netlist and closes by Vt swaps after its clock tree (runs/tile_1250_closure.rst). The top is synthesized for release 1.x's target of 712 ps and laid out with release 1.x's scripts (runs/release_2_0.rst).

Release 2.0 is commit 209a100. ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` in a clean clone of it ended with exit 0 after 4 hours 17 minutes, with SIGNOFF PASS and record 17 of 17 for all five levels of the three releases, every project check passing and every bad input failing (runs/release_2_0.rst, Clean-clone run of make signoff). Later commits make the 2.0 tile's floorplan check read release 2.0's own limits and change documents, which no layout or sign-off run reads. Its layouts are those of commit 6d854fd, and later commits change no file that a layout step reads. Each level's sign-off configuration includes its locked limits unchanged. The top's takes the release 2.0 tile's views and report, and freezes ports, pins, pin order, outline and M9 against release 1.0's routed top. Run 1 of each level wrote the record, and run 2 with the release bars found its figures:

    SIGNOFF PASS sdm_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sdm_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdm_slice_1250: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sdm_slice_1250: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Release 2.0 against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 at 889 ps
     - Release 2.0 at 800 ps
   * - Tile setup at SS, hold at FF (sign-off)
     - +50.7 ps, +7.7 ps
     - +44.7 ps, +7.9 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +70.7 ps, +5.4 ps
     - +0.3 ps, +4.4 ps
   * - Flat setup at SS, hold at FF
     - +43.3 ps, +1.7 ps
     - +3.9 ps, +6.5 ps
   * - Skew at SS and FF (at the tile boundary)
     - 52.5 and 31.7 ps (47.6 and 26.7 ps)
     - 62.2 and 41.2 ps (54.5 and 38.0 ps)
   * - SLVT: tile, top, slice
     - 8.6%, 6.8%, 8.3%
     - 25.6%, 15.5%, 24.0%
   * - Tile utilization, start and routed
     - 56.02%, 59.84%
     - 56.02%, 61.56%
   * - Static drop: tile, top VDD (limits)
     - 0.45%, 1.73% (1%, 2%)
     - 0.47%, 2.02% (0.8%, 2.2%)
   * - Power at TT: tile, slice (estimate)
     - 8.61 mW, 226.9 mW
     - 9.87 mW, 256.4 mW
   * - Cells placed: tile, top
     - 20,490, 65,702
     - 21,344, 63,545

The project's checks on release 2.0's layouts (``make tile-1250-checks``, ``make slice-1250-checks`` and their bad inputs) all passed, and every bad input failed. The netlist bench gave 2.000 symbols a cycle across a page swap, a latency of 14 and a pass-through of 2. The four-state reset check found ``out_llr`` zero in all 78 cycles with ``out_valid`` low, the 32 scan chains of 1,293 to 1,295 flops shifted a random pattern through, and the exhaustive quantizer run passed all 524,288 pairs on the 2.0 netlist. The channels are 11.772 and 11.880 um.

``make views-1250`` builds the hand-off views of both levels into ``build/views_1250/LEVEL`` with the names of release 1.0's, from the 800 ps constraints without port drivers, one corner a session. ``make views-1250-check`` reads them back with release 1.0's checks, and ``make views-1250-check-bad`` shows each check failing on its bad input. The pins check found 762 tile pins and 1,367 top pins in place, the mode sessions held 2,291 (tile) and 4,145 and 4,112 (top) constraints, and the top's Liberty check passed with flat minus model from -4.4 to +50.6 ps at SS and from -3.1 to +28.1 ps at FF.

The layout tool's crosstalk estimate, which no sign-off check asks for, reads setup -9.4 ps at SS and hold +7.7 ps at FF in the tile, and setup -276.8 ps at SS and hold -12.3 ps at FF in the top (runs/release_2_0.rst, Crosstalk estimate).

Release 1.1
-----------

Release 1.1 of the top gives zero LLRs on ``out_llr`` in every cycle in which ``out_valid`` is low, in ``func`` from the first core edge on (doc/interface.rst, Outputs between valid samples). It is an ECO of release 1.0's routed top: the stage flow/sdm_slice/eco.tcl replaces the hold gate before each of the 96 output flops by a two-input gate in its place, routes the 298 changed nets again and fills the gaps, with every other cell where it was (runs/eco_release_1_1.rst). The RTL, model, testbench and reset check changes are patches in eco/. Release 1.0's sources and scripts are unchanged and still build its layout. The tile and its views are release 1.0's.

Release 1.1 is commit 90ca91f, and later commits change only documents. Its sign-off runs were made at c68028d, and the commits between add the reset check patch, the checks' make files and CI, none of which sign-off reads. Its layout is built by ``make eco-gds`` with the ECO stage of commit 20ad7e1. Its sign-off configuration, signoff/sdm_slice_eco.toml, includes the top's locked limits unchanged and adds a frozen table against release 1.0's routed top and goals on the ECO's size. Run 1 wrote the record, and run 2 with the release bars found its figures:

    SIGNOFF PASS sdm_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sdm_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``out_llr`` while ``out_valid`` is low
     - last LLRs held, unknown until the first valid sample
     - zero
   * - Cells changed by the ECO
     - none
     - 96 hold gates replaced by 82 AND2x2 and 14 NOR2x1, none moved
   * - Setup at SS, hold at FF (sign-off)
     - +70.7 ps, +5.5 ps
     - +70.7 ps, +5.4 ps
   * - Output register slack, setup at SS and hold at FF (the ECO stage's timer)
     - +170.8 ps, +28.4 ps
     - +189.2 ps, +116.9 ps
   * - Cell area (sign-off)
     - 7,807.9 um2
     - 7,804.5 um2
   * - Power at TT (sign-off, estimate)
     - 226.9 mW
     - 226.9 mW

``make eco-views`` builds the hand-off views of release 1.1's top into ``build/views_eco/sdm_slice`` with the names and read-back checks of release 1.0's (``make eco-views-check``, ``make eco-views-check-bad``), and takes the tile's views from ``build/views/sdm_tile``. On the ECO's layout the views took 107 s and their checks 1,958 s. The pins check found the top's LEF equal to release 1.0's (1,367 signal pins), both mode sessions held the project's constraints (4,145 and 4,112), and the Liberty check passed with flat minus model from -4.2 to +55.9 ps at SS and from -3.1 to +27.9 ps at FF. Each check failed on its bad input.

The project's checks on the ECO's layout (``make eco-checks``, ``make eco-checks-bad``, ``make eco-check-frozen``, ``make eco-bench-bad``) all passed, and every bad input failed. Flat timing gave setup +43.3 ps at SS and hold +1.7 ps at FF, with skew of 52.5 and 31.7 ps (47.6 and 26.7 ps at the tile boundary). SLVT is 6.8% of the top's cells and 8.3% of the slice's, the channels are 11.772 and 11.880 um, and the 32 scan chains hold 1,293 to 1,295 flops. The netlist bench gave 2.000 symbols a cycle across a page swap, a latency of 14 and a pass-through of 2, the four-state reset check found ``out_llr`` zero in all 78 cycles with ``out_valid`` low, and the exhaustive quantizer run passed all 524,288 pairs on the ECO's netlist.

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 90ca91f, on 8 threads, ended with exit 0 after 4 hours 37 minutes (runs/eco_release_1_1.rst, Clean-clone run of make signoff). It rebuilt the tile, release 1.0's top and the ECO to the final DEFs of the release layouts (b8d21be3, 978430d8, 87879ff9), and each sign-off run passed with the release bars and found its recorded figures (record 17 of 17):

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sdm_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every project check of the three passed with the figures given above and in release 1.0's notes, and every bad input failed.

Release 1.0
-----------

Release 1.0 of the slice is commit cf5cbea, and later commits change only documents. It is handed to chip integration as two hard levels, the tile ``sdm_tile`` (placed 16 times) and the top ``sdm_slice``. The top is routed by the flow as changed in commit d69ca96 and the tile by the flow as in commit 8b27d8c. Both levels pass whole sign-off runs on these layouts, the tile's run 3 with the release bars and the top's run 7, whose figures are the record in runs/signoff.csv:

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run 8 with the release bars on the same layout passes, and its record check finds run 7's figures (17 of 17 items)::

    SIGNOFF PASS sdm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed on the same layouts (runs/slice_first_signoff.rst, runs 7 and 8). ``make views`` builds the hand-off views of both levels into ``build/views/LEVEL``, ``make views-check`` reads them back, and ``make views-check-bad`` shows each read-back check failing on its bad input. Each layout session and check of the views runs on four threads. Every figure that crosses or counts a table macro rests on the kit's typical-only Liberty and is an estimate.


Views
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - A copy of the routed level's ``final.gds``. The top's holds the 16 tile instances with the tile's layout merged (cell ``sdm_tile``). The table macro has no layout in the kit and stays an empty cell, as it is in sign-off.
   * - LEF
     - ``LEVEL.lef``
     - The tile's is a copy of the abstract that the top was built and signed off with. The top's is written from its routed DEF. Both block every metal layer over the whole die and carry an ORIGIN line. Supply pins are on M6 (tile) and on M8 and M9 (top).
   * - Liberty
     - ``LEVEL_MODE_CORNER.lib``
     - One cell for each mode (``func``, ``shift``) and corner (SS, TT, FF), each written in a session of its own from the routed DEF, the level's SPEF of that corner and its stand-alone constraints without the port drivers. The top is written with the tile's hand-off Liberty of the same mode and corner. Leakage and clock-pin energy are added afterwards (see below).
   * - Netlist
     - ``LEVEL.v``
     - A copy of the routed level's ``final.v``, with its scan chains and without taps and fill. The top instantiates ``sdm_tile`` 16 times, and the tile's netlist is the module.
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - One extraction of the routed database with the platform's rules and the database's via resistances, written once for each corner. The kit has one set of rules for all corners, so the three files hold the same extraction, as in sign-off. The top's file covers the top's nets, and each tile instance takes the tile's file (``read_spef -path``).
   * - SDC
     - ``LEVEL_MODE.sdc``
     - Written by ``flow/common/handoff_sdc.tcl`` from the project's constraints of that mode. The files source nothing and read no variable, and every port budget is a number against its clock.

The generated files are built and never committed. The two levels' sign-off reports go with the views: ``build/signoff/sdm_tile`` and ``build/signoff/sdm_slice`` of the sign-off runs, whose verdict lines are in runs/signoff/ (sdm_tile_run3.txt, sdm_slice_run7.txt, sdm_slice_run8.txt).


Using the views
~~~~~~~~~~~~~~~

- Port budgets count from each clock's mean arrival at the level's registers, as in sign-off. The stand-alone SDC gives them with ``-reference_pin`` on the register clock pin nearest that mean at all three corners, and its head lists the mean arrival at each corner. Sign-off picks its register at one corner at a time, so its port slack can differ from a run on the hand-off SDC by about a picosecond (0.8 ps of hold on the tile at SS).
- The Liberty arcs hold the level's clock tree and the 5% derates of the constraints. A chip-level run must not derate the cells again: derated a second time, the top's output paths read about 30 ps worse at SS than flat timing allows for. With the Liberty alone the clocks reach the pins with no delay, so a budget taken from the SDC must be moved by the mean arrival of its clock to mean the same.
- The top's ``func`` SDC cuts the paths from ``scan_in`` (a written exception, with its proof in the file), so the tiles' 32 ``scan_in`` pins are unconstrained in that mode.
- The kit's clock gate cells pass no rising edge in the timer while their enable or test enable is held at 1, which leaves the point registers untimed in ``shift``. Every hand-off session reads copies of the kit's sequential libraries without that condition (``build/views/work/libs``), and a chip-level run of the ``shift`` mode needs the same.
- The SDC names the kit's RVT buffer (``BUFx2_ASAP7_75t_R``) as the top's port driver, so its library must be loaded beside the LVT and SLVT ones.

Power in the Liberty rests on these assumptions:

- Leakage is the level's at the corner, with every tile and macro counted by its own Liberty.
- Internal power is given only on the clock pins, as the energy of one clock cycle with every data input still (the tree, the register clock pins and the open clock gates), split evenly over the rising and falling edge. Each clock's share is what the level loses when that clock alone is slowed a millionfold.
- Data switching is not modelled, and the 2.5 mW that the drop run adds for each table macro is not in the files.


Read-back checks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Check
     - What it compares
     - Bad input
   * - ``views-check-pins`` (``scripts/check_view_pins.py``)
     - Each level's LEF against its routed DEF and the hand-off GDS: size, blocked layers, pin names and directions, and every pin shape by layer. LEF and DEF give microns to the nanometre and GDS to a quarter of it, so matching pins agree within half a nanometre, and any larger difference fails.
     - ``tests/cases/moved_lef_pin.tcl``: one tile pin moved by a track and another on the wrong layer.
   * - ``views-check-sessions`` (``scripts/check_view_session.tcl``)
     - Each level and mode at SS in OpenSTA: the hand-off netlist, SPEF and SDC load with every driven net annotated, every constraint matching an object and ``check_setup`` clean. The constraints as the timer holds them (``write_sdc``) must equal those of the project's files read as sign-off reads them, reference registers aside.
     - ``tests/cases/broken_tile_views.tcl``: the tile's SDC with ``cfg_we`` misnamed and its SPEF without one net. All four faults must be found.
   * - ``views-check-liberty`` (``scripts/check_view_liberty.tcl``)
     - The top's ``func`` Liberty at SS and FF against flat timing of both levels' hand-off netlists and SPEF with the project's constraints, on the worst register path and the worst port-to-port path of every port bus, setup and hold.
     - ``tests/cases/short_input_setup.tcl``: the SS Liberty with the setup of ``in_data`` 40 ps shorter.

The Liberty check moves the model's slack by the flat run's reference arrival at each port end, late on the launching side of setup and the capturing side of hold, early otherwise. What remains is allowed within these bounds:

- Flat timing may read better by the clock pessimism that it gives back on the tree that a port's register shares with the reference register. That is at most the reference register's spread of late over early arrival, 57.4 ps (``axi_clk``) and 58.9 ps (``core_clk``) at SS, 33.4 and 34.8 ps at FF. Paths from ``axi_rst_n`` to the ready and valid outputs start and end on the same reference, so they read close to the full spread better in flat timing.
- Flat timing may read worse by what the Liberty writer and OpenSTA differ in delay calculation. On the tile's worst path (830 ps of arrival) they gave 36.1 and 43.3 ps of slack from the same netlist and parasitics, under 1% of the path, so 1% of the clock period is allowed (8.9 ps for ``core_clk``, 17.8 ps for ``axi_clk``).
- Both sides get another 0.5 ps for the two decimals of the written tables.


What was run
~~~~~~~~~~~~

The views and their checks were run in the project's folder on the release layouts (the same ``final.def`` of both levels as run 7, compared by checksum), with the committed scripts of commit 0353588.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make views``, from an empty ``build/views``
     - all 28 files in 2 min 54 s
   * - ``views-check-pins``
     - both levels pass: 762 and 1,367 signal pins, supply pins on M6 and on M8 and M9
   * - ``views-check-sessions``
     - all four sessions pass, each holding exactly the project's constraints (2,291 for the tile, 4,145 and 4,112 for the top)
   * - ``views-check-liberty``
     - SS and FF pass over 64 bus paths, flat minus model from -4.2 to +55.9 ps at SS and from -3.1 to +27.9 ps at FF. Each flat run takes about 7 minutes and 7.7 GB.
   * - ``make views-check``, all of the above
     - 38 min 18 s, beside a sign-off run of the top
   * - ``make views-check-bad``
     - each check fails on its bad input with the expected lines, 47 s

.. list-table:: Release figures
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``sdm_tile``
     - ``sdm_slice``
   * - Sign-off verdict
     - SIGNOFF PASS, 28 passed (run 3, release bars)
     - SIGNOFF PASS, 30 passed (run 8, release bars)
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +50.7 ps, +7.7 ps
     - +70.7 ps, +5.5 ps
   * - Power on the workload at TT (sign-off)
     - 8.61 mW
     - 226.9 mW (estimate)
   * - Leakage at TT (Liberty)
     - 30.5 uW
     - 1.623 mW (estimate)
   * - Clock-pin energy of ``core_clk`` at TT (Liberty)
     - 1,673 fJ an edge, 3.8 mW at 1.125 GHz
     - 42,323 fJ an edge, 95.2 mW at 1.125 GHz (estimate)
   * - Liberty against flat timing at SS and FF, flat minus model
     - not compared
     - -4.2 to +55.9 ps (SS), -3.1 to +27.9 ps (FF)

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The tile's Liberty is not compared with its own timing, and neither level's ``shift`` or TT Liberty with flat timing.
- The SPEF files are read back at SS only, and the hand-off SDC is compared with the project's at SS only.
- ``make signoff`` was not run in a clean clone on the release layouts at release 1.0. A clean clone of commit 0353588 rebuilt both levels to the same final DEF, netlist and SPEF files as the sign-off runs read (checksums), and run 6 had reproduced run 5's layout and figures that way. The clean-clone run of release 1.1 (Release 1.1 above) has since rebuilt release 1.0's layouts to their checksums and passed sign-off on both of its levels with the release bars.
- The views have not been read by a chip-level flow. The GDS copies are byte for byte the files that the levels' sign-off runs read, and are not checked again by DRC or LVS here.
- The abstracts carry no antenna data, since the kit has no antenna rules.
- The netlists are not simulated as views. They are the files that the project's own checks (``scripts/checks.mk``) simulate.

Open items and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

- The 30 ps skew aim at the tile boundary is missed at SS: 47.6 ps in run 7's flat timing (26.7 ps at FF meets it). The limit of 100 ps is met (runs/slice_clock.rst).
- The static drop rests on the block's own assumption of the chip's bump sites. The chip must repeat the top's drop run with its own map (doc/integration.rst, Power).
- Neither sign-off nor the flow's final timing models crosstalk.
- Three mutants of the top survive sign-off's benches and are shown to change no output (review row C3). The tile's one survivor is killed by the tile's own bench, which sign-off does not count at a release.
- The table macro has a typical-only Liberty and no layout in the kit. Timing through it, its power and the drop it causes are estimates, and the top's GDS holds an empty cell in its place.
