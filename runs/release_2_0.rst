Release 2.0: the top at 800 ps and sign-off of both levels
==========================================================

Release 2.0 runs the slice at 800 ps (SS, 0.63 V, 100 C) with release 1.1's function, pins, outline and supply straps. The tile's closure is in runs/tile_1250_closure.rst. This record covers the top, the sign-off runs of both levels, the project's checks on both layouts and the rebuild from a clean clone.

Top layout
----------

The top is synthesized anew from release 1.1's sources (release 1.0's RTL with eco/rtl.patch) for release 1.x's target of 712 ps: 800 ps less the 27 ps uncertainty and a margin of 61 ps. Synthesis gave 30,010 cells (4,956 registers) against 29,772 for release 1.0, and foretold a miss of 35 ps on the path from ``axi_rst_n`` to the ready outputs. The layout then runs release 1.x's scripts unchanged with the 800 ps constraints and the release 2.0 tile's views (``make slice-1250-gds``, 8 threads, 5 minutes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - SLVT
     - Setup WNS at SS (flow)
     - Hold WNS at FF (flow)
   * - placement
     - 64.22%
     - 38.9%
     - -50.6 ps
     - not timed
   * - clock tree
     - 63.68%
     - 16.1%
     - -35.6 ps
     -
   * - global route, before and after repair
     -
     -
     - -27.2 ps, +6.6 ps
     - -16.3 ps, +5.6 ps
   * - routed
     - 63.83%
     - 15.5%
     - +18.3 ps
     - +5.0 ps
   * - final, on the SPEF read back
     - 63.83%
     - 15.5%
     - -3.1 ps
     - +5.0 ps

The misses before routing are the reset and register-port paths that the specification names. At the clock tree the worst were ``axi_rst_n`` to the ready outputs (-37 ps) and ``core_rst_n`` to the configuration registers (-33 ps). Repair on global routes and on the routed wires closed them. The flow's final report reads the extracted SPEF back and takes the port budgets from the registers' mean clock arrival again. It reads -3.1 ps on the path from ``core_rst_n`` to ``u_config.gains[18]``, where sign-off read +0.3 ps on the same layout (below); sign-off decides, and flat timing read +3.9 ps.

The repair left the carry output of one full adder on a net with no load (``_14267_``), which the router does not route. The flat timing, clock and view session checks now count such a driver apart, as they count an output pin with no net.

Sign-off
--------

Each level's first whole run wrote its figures to runs/signoff.csv (``--record``), and a second run with the release bars found them. Both runs of each level read the same layouts, those of commit 6d854fd.

::

  SIGNOFF PASS sdm_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sdm_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sdm_slice_1250: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS sdm_slice_1250: 31 passed; not applicable: antenna, rebuilt, faults

Each release run found its record, 17 of 17. The tile's runs took about 10 minutes each and the top's 71 minutes each on 8 threads, the top's run 2 beside CI runs for 26 minutes. The excerpts are in runs/signoff/ (sdm_tile_1250_run1.txt, sdm_tile_1250_run2.txt, sdm_slice_1250_run1.txt, sdm_slice_1250_run2.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup WNS at SS (func)
     - +44.7 ps
     - +0.3 ps (``core_rst_n`` to ``u_config.gains[18]``)
   * - hold WNS at FF (func)
     - +7.9 ps
     - +4.4 ps
   * - setup WNS at SS (shift, 10 ns)
     - +5,697 ps
     - +1,811 ps
   * - static drop (limit)
     - 0.47%, 3.3 mV (0.8%)
     - VDD 2.02%, 14.1 mV; VSS 1.80%, 12.6 mV (2.2%)
   * - power at TT, workload run
     - 9.87 mW
     - 256.4 mW, of which 208.9 mW in the tiles and table macros (estimate)
   * - cell area
     - 2,967 um2
     - 7,641.6 um2
   * - frozen against release 1.0's routed top
     - not applicable
     - ports, pins, pin order, outline and M9 unchanged
   * - levels
     - not applicable
     - build/signoff/sdm_tile_1250/report.json says PASS

The top's worst setup path at SS is the reset path from ``core_rst_n`` to the configuration registers, which the specification said must be about 20 ps shorter than in release 1.x. It is, by 0.3 ps more than that. The path from ``core_rst_n`` to the control line has +59.1 ps, and ``axi_rst_n`` to the ready outputs +72.4 ps against its 238 ps.

Project checks
--------------

``make tile-1250-checks``, ``make slice-1250-checks`` and their bad inputs ran on the same layouts. Flat timing takes both levels' netlists and parasitics in one session per corner.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on release 2.0's layouts
   * - tile: floorplan, utilization
     - pass; 56.02% at start, 61.56% routed (at most 62%)
   * - tile: Vt mix
     - pass; SLVT 25.6% of 21,344 cells
   * - tile: clock at SS and FF
     - pass; insertion 142.8 to 158.5 ps at SS (at most 160.0 ps, a fifth of the period) and 80.2 to 90.9 ps at FF, skew 15.7 and 10.7 ps (at most 20 ps)
   * - tile: scan shift
     - pass; 256 bits through each of 2 chains of 1,140 flops
   * - flat timing at SS
     - pass; setup +3.9 ps (``core_rst_n`` to ``u_config.gains[18]``), hold +15.5 ps, no driver without parasitics (65 output pins drive no load)
   * - flat timing at FF
     - pass; setup +125.6 ps, hold +6.5 ps (``u_dfb_stage_b.data[394]`` to a scan input)
   * - skew over both levels
     - 62.2 ps at SS, 41.2 ps at FF (at most 100 ps); 54.5 and 38.0 ps at the tile boundary, aim 30 ps missed
   * - boundary paths at SS, least setup slack
     - ``res_data`` +54.5 ps, ``tbl_data`` +46.5 ps, ``cfg_rdata`` +201.6 ps, ``cfg_wdata`` +128.7 ps
   * - channels
     - pass; 11.772 and 11.880 um (at most 12 um)
   * - Vt mix of the top and the slice
     - pass; 15.5% of 63,545 cells and 24.0% of 405,049 cells
   * - four-state reset check, RTL and netlist
     - pass; 10 controls known, ``out_llr`` zero in all 78 cycles with ``out_valid`` low
   * - scan shift of the top
     - pass; 256 bits through each of 32 chains of 1,293 to 1,295 flops (41,436 flops)
   * - bench on the netlist with the routed tiles
     - pass; 2.000 symbols a cycle, latency 14, pass-through 2
   * - drop run's source points
     - pass; the [power] section as scripts/bump_sources.py writes it
   * - exhaustive quantizer run on the netlist
     - pass; 524,288 of 524,288 pairs on 8 quantizers (1,011 s)

Each of the 5 bad inputs of the tile and the 10 of the top failed with the FAIL line that it plants. ``make views-1250``, ``make views-1250-check`` and ``make views-1250-check-bad`` made and read back both levels' hand-off views (402 s): pins, mode sessions and the top's Liberty against flat timing passed, and each check failed on its bad input.

Crosstalk estimate
------------------

Sign-off models no crosstalk. The layout tool's final timing with its delay for switching neighbours on (``make tile-1250-crosstalk``, ``make slice-1250-crosstalk``, its own margins on late data left out) gives an estimate only:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS at SS (TNS)
     - Hold WNS at FF (TNS)
   * - tile
     - -9.4 ps (-149.8 ps)
     - +7.7 ps
   * - top, tiles by their views
     - -276.8 ps (-870,336 ps)
     - -12.3 ps (-74.4 ps)

The top's worst paths in this estimate run over long wires driven by small cells, such as the write address from the register port in the north to the point ports beside the tiles (``u_axi_slave.write_addr[4]`` to ``g_point_port[3].u_point_port.member[0]``), where a single ``INVx1`` stage reads 227 ps. We have not repaired for crosstalk, since no limit asks for it and the tool's repair against it overflowed the top's routing in release 1.0 (runs/slice_timing.rst).

Clean clone
-----------

A clean clone of commit cbb26bc with an empty build folder rebuilt every layout (``make release-checksums slice-1250-gds NUM_CORES=8``) in 8 minutes 12 seconds. Release 1.0's and 1.1's final DEFs kept their checksums (b8d21be3, 978430d8, 87879ff9), and release 2.0's final DEFs and GDS came out equal to those signed off here: tile DEF 6fe80222, top DEF f5f3ad69.

Clean-clone run of make signoff
-------------------------------

Commit 209a100 makes ``make signoff`` build every layout of the three releases first, and then run the five sign-off runs one after the other beside the project's checks, which read no sign-off report; run in series, the steps had come to about seven hours. ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` ran in a clean clone of 209a100, with an empty build folder, and ended with exit 0 after 4 hours 17 minutes. Beside it ran, in another clone, one CI run (18 minutes at the lowest priority, during release 1.0's top sign-off) and, before it, one CI run of 10 minutes started from an emptied environment, in which 8 steps failed for want of the kit's path; that run is not a CI result.

.. list-table:: make signoff SIGNOFF_FLAGS=--release NUM_CORES=8 in a clean clone of 209a100
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Every layout of the three releases, synthesis to GDS, and the tiles' views
     - 9 min
     - final DEFs b8d21be3, 978430d8 and 87879ff9 (releases 1.0 and 1.1), 6fe80222 and f5f3ad69 (release 2.0): each that of its release's sign-off runs
   * - ``tile-signoff`` (releases 1.x)
     - 11 min
     - SIGNOFF PASS sdm_tile: 28 passed, record 17 of 17; setup +50.7 ps, hold +7.7 ps, 8.61 mW
   * - ``slice-signoff`` (release 1.0)
     - 1 h 11 min
     - SIGNOFF PASS sdm_slice: 30 passed, record 17 of 17; setup +70.7 ps, hold +5.5 ps, 7,807.9 um2, 226.9 mW
   * - ``eco-signoff`` (release 1.1)
     - 1 h 15 min
     - SIGNOFF PASS sdm_slice_eco: 31 passed, record 17 of 17, frozen 6 of 6, goals 8 of 8; setup +70.7 ps, hold +5.4 ps, 7,804.5 um2, 226.9 mW
   * - ``tile-1250-signoff`` (release 2.0)
     - 12 min
     - SIGNOFF PASS sdm_tile_1250: 28 passed, record 17 of 17; setup +44.7 ps, hold +7.9 ps, 2,967.0 um2, 9.87 mW
   * - ``slice-1250-signoff`` (release 2.0)
     - 1 h 20 min
     - SIGNOFF PASS sdm_slice_1250: 31 passed, record 17 of 17, frozen 5 of 5; setup +0.3 ps, hold +4.4 ps, 7,641.6 um2, 256.4 mW
   * - ``tile-checks``, ``tile-checks-bad`` (releases 1.x)
     - 2 min
     - start utilization 56.02%, SLVT 8.6%, insertion 163.1 and 93.6 ps, skew 13.7 and 9.8 ps at SS and FF, 2 chains of 1,140 flops; every bad input failed
   * - ``slice-checks``, ``slice-checks-bad`` (release 1.0)
     - 1 h 8 min
     - flat setup +43.3 ps at SS, hold +2.0 ps at FF, skew 52.5 and 31.7 ps (47.6 and 26.7 ps at the tile boundary), SLVT 6.8% and 8.3%, 32 chains, netlist bench 2.000, 14 and 2, quantizer 524,288 pairs; every bad input failed
   * - ``eco-check-frozen``, ``eco-bench`` and their bad inputs (release 1.1)
     - under 1 min
     - frozen list of 96 cells; the patched bench failed on release 1.0's RTL at cycle 2
   * - ``eco-checks``, ``eco-checks-bad`` (release 1.1)
     - 1 h 11 min
     - flat setup +43.3 ps at SS, hold +1.7 ps at FF, skew 52.5 and 31.7 ps, ``out_llr`` zero in all 78 cycles with ``out_valid`` low, netlist bench 2.000, 14 and 2, quantizer 524,288 pairs; every bad input failed
   * - ``tile-1250-checks``, ``tile-1250-checks-bad`` (release 2.0)
     - 2 min
     - 56.02% at start, 61.56% routed, SLVT 25.6%, insertion 158.5 and 90.9 ps (at most 160 ps), skew 15.7 and 10.7 ps, 2 chains of 1,140 flops; every bad input failed
   * - ``slice-1250-checks``, ``slice-1250-checks-bad`` (release 2.0)
     - 1 h 20 min
     - flat setup +3.9 ps at SS, hold +6.5 ps at FF, skew 62.2 and 41.2 ps (54.5 and 38.0 ps at the tile boundary), channels 11.772 and 11.880 um, SLVT 15.5% and 24.0%, ``out_llr`` zero in all 78 cycles with ``out_valid`` low, 32 chains, netlist bench 2.000, 14 and 2, quantizer 524,288 pairs; every bad input failed
   * - ``release-checksums`` and its bad input
     - under 1 min
     - b8d21be3, 978430d8 and 87879ff9 as released; the bad input, a wrong checksum, failed

Every figure equals the one that this record and the README give for the same run on the same layouts. The clone's 2.0 tile floorplan check still read the layer limits of release 1.x's tile (the same M6); commit 9eb0e0d and 9b161bd make it read release 2.0's own, and the check then passed here on the same layout with the same lines, and failed on a missing limits file. Excerpts of the two 2.0 sign-off runs are in runs/signoff/sdm_tile_1250_clean_clone.txt and runs/signoff/sdm_slice_1250_clean_clone.txt.
