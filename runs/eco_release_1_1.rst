Release 1.1: the output register ECO
====================================

Release 1.1 gives zero LLRs in every cycle in which ``out_valid`` is low. It is made as an ECO of release 1.0's routed top: ``make eco-gds`` runs flow/sdm_slice/eco.tcl on ``build/sdm_slice/8_final.odb`` with 1.0's SPEF and writes the ECO's database, DEF, netlist, SPEF, SDC and GDS to ``build/sdm_slice_eco``. The RTL, model, bench and reset check changes are patches in eco/, applied to a copy of the sources by ``make eco-src``. Release 1.0's sources and scripts are unchanged, and ``make slice-gds`` still rebuilds its layout with the same checksums (final DEF 978430d8).

Netlist change
--------------

In release 1.0 each of the 96 output flops loads through a hold multiplexer, one gate that takes the valid line, the LLR bit and the flop's own output (QN, or Q through the inverter that also drives the port buffer). With the flop's output taken as 0, that gate gives the new function: valid and LLR bit. The stage therefore:

- finds the flops by name (``u_output_stage.out_llr*``, sequential cells), 96 of them;
- follows each D net to its single driver and checks from Liberty's functions that the gate is a hold multiplexer of two signals and the flop's output, with the valid line and its complement traced back through their buffers and inverters to one root;
- replaces it by the smallest two-input cell that gives the gate's function at Q = 0 from two of the gate's own input nets, of the same Vt;
- removes cells that then drive nothing.

.. list-table:: Cells changed by the ECO stage (build/sdm_slice_eco/reports/eco.rpt)
   :header-rows: 1

   * - Hold gate in release 1.0
     - Replaced by
     - Count
     - Why
   * - AO32x1 (valid, LLR bit, LLR bit; QN inverted, not valid)
     - AND2x2 (valid, LLR bit)
     - 75
     - the A term alone, with the feedback term gone
   * - AO22x1 (LLR bit, valid; Q, not valid)
     - AND2x2 (LLR bit, valid)
     - 7
     - the same
   * - OAI22x1 (valid, QN; not valid, not LLR bit)
     - NOR2x1 (not valid, not LLR bit)
     - 14
     - with QN at 1 the first OR term is 1, and the gate is a NOR of the second

No cell drove nothing afterwards: the inverters on the feedback also drive the ``out_llr`` port buffers, and the complemented valid line still reaches the NOR2 gates. Each new gate (0.324 um wide) is narrower than the gate it replaces (0.432 to 0.540 um) and is placed at its lower left corner, in the same orientation, so no other cell moves and no fill lies under a new gate (the stage counts it: 0). The rest of each old site is filled after routing (117 fill cells). The same script makes the reference of the equivalence check from 1.0's synthesized netlist (flow/sdm_slice/eco_reference.tcl), where 82 AO32x1 and 14 OAI22x1 were replaced, so that every quantizer cell that the layout kept is compared with itself (review E5). No flop is added, so the scan chains and the clock tree are unchanged.

Routing
-------

The 298 nets whose pins changed (the D nets, the valid and LLR nets of the new gates, and the feedback nets that lost a load) lose their wires and are routed again by incremental global routing and the detailed router. The router left 9 markers after its first pass and none after the second. The final check found 0 router markers and 0 wiring faults. The whole stage takes about 1.5 minutes on 8 threads, and a second run gave the same DEF (md5 87879ff9).

.. list-table:: Before and after, from the ECO stage's own timer (extracted parasitics)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Logic cells (fill and taps aside)
     - 65,699
     - 65,699
   * - Signal wire, um
     - 1,555,070.1
     - 1,554,946.8
   * - Output register setup at SS, ps
     - +170.8
     - +189.2
   * - Output register hold at SS, ps
     - +66.8
     - +218.1
   * - Output register setup at FF, ps
     - +473.8
     - +490.0
   * - Output register hold at FF, ps
     - +28.4
     - +116.9

The output register's hold improves because its shortest path in release 1.0 was the feedback from its own output through the hold gate, which is gone. Design area falls from 90,486 to 90,483 um2 in the stage's report.

Sign-off
--------

The ECO has its own configuration, signoff/sdm_slice_eco.toml. It includes the top's locked limits unchanged (the lock check passes), reads the patched RTL and bench (designs/sdm_slice_eco.json), and adds a frozen table against release 1.0's routed DEF that keeps pins, pin order, outline, clock tree and placement, with the 96 replaced gates excepted (``make eco-check-frozen`` holds that list to the stage's cell report), and goals of at most 96 cells added, 96 removed and none moved. Fill needs no exception: the placement item counts moved and removed cells, and no fill of 1.0 was moved or removed.

Run 1 is ``signoff run -j 10 --record signoff/sdm_slice_eco.toml`` in a clone of commit bc03a2d with the ECO layout of commit 20ad7e1, the tile's views and the tile's passing run. It took 2 hours 19 minutes, with other checks running beside it, and passed every check (runs/signoff/sdm_slice_eco_run1.txt)::

    PASS  equiv        6 of 6 items passed, 300 s
    PASS  rtl          7 of 7 items passed, 779 s
    PASS  frozen       6 of 6 items passed, 788 s
    PASS  mutants      2 of 2 items passed, 863 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS sdm_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen figures are 96 cells added, 96 removed, none resized or moved, and 303 nets rerouted. The rtl check proves every compare point but the 37 quantizer points that release 1.0 also left to random cycles, which the exhaustive quantizer run covers on the ECO's netlist. equiv proves every point against the edited reference. The mutants check draws the same three survivors as release 1.0 (6, 90 and 102, review C3), and no mutant of the output stage survives.

.. list-table:: Sign-off figures, release 1.0 (run 7) and release 1.1 (run 1)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack at SS, ps
     - +70.7
     - +70.7
   * - Hold slack at FF, ps
     - +5.5
     - +5.4
   * - Cell area, um2
     - 7,807.9
     - 7,804.5
   * - Wire, um
     - 1,568,150
     - 1,568,020
   * - Power at TT, mW
     - 226.9
     - 226.9
   * - Timed endpoints
     - 40,796
     - 40,796

Run 2 is ``signoff run -j 12 --release signoff/sdm_slice_eco.toml`` in the same clone at commit c68028d, which holds run 1's figures, on the same layout. It took 2 hours 20 minutes, half an hour of it beside a CI run, and passed every check with the release bars, its record check finding run 1's figures (17 of 17 items, runs/signoff/sdm_slice_eco_run2.txt)::

    PASS  frozen       6 of 6 items passed, 982 s
    PASS  ir           2 of 2 items passed, 7998 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sdm_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

Static drop is 1.73% on VDD (12.1 mV) and 1.57% on VSS (11.0 mV), as in release 1.0, and an estimate since the macros' power is. The worst setup and hold paths are those of release 1.0, away from the output register.

Project checks
--------------

``make eco-checks`` and ``make eco-checks-bad`` run the top's project checks on the ECO's layout with the patched bench and reset check, and every check passed and every bad input failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (release layout)
     - Release 1.1 (ECO layout)
   * - Flat setup at SS, hold at FF
     - +43.3 ps, +2.0 ps
     - +43.3 ps, +1.7 ps
   * - Skew at SS and FF (tile boundary)
     - 52.5 and 31.7 ps (47.6 and 26.7 ps)
     - 52.5 and 31.7 ps (47.6 and 26.7 ps)
   * - SLVT, top and slice
     - 6.8% and 8.3%
     - 6.8% and 8.3%
   * - Scan chains
     - 32 of 1,293 to 1,295 flops
     - 32 of 1,293 to 1,295 flops
   * - Netlist bench: symbols a cycle, latency, pass-through
     - 2.000, 14, 2
     - 2.000, 14, 2 (6,226 valid and 8,267 idle outputs checked)
   * - Four-state reset check
     - control outputs known
     - control outputs known, ``out_llr`` zero in the 78 cycles with ``out_valid`` low
   * - Exhaustive quantizer run on the netlist
     - 524,288 pairs
     - 524,288 pairs (2,659 s)

The flat hold figure at FF falls by 0.3 ps on the same path, from ``dfb_in[365]`` to stage A, and the worst setup at FF (from ``core_rst_n``) by 0.3 ps too. A repeat of release 1.0's flat run at FF gave +2.0 ps again. The ECO did not change that data net's wires or parasitics, and the only nets whose wires changed are the 298 of the ECO and 5 neighbours that the router rerouted, none of them a clock net. Both paths start at input ports, whose budgets count from the registers' mean clock arrival, and the clock nets' extracted loads moved where rerouted wires pass them (``clkbuf_6_6__f_core_clk`` from 25.7 to 25.8 fF). That moves the mean arrival and with it every input budget, which we take to be the cause; we did not trace it further.

The patched reset check fails on release 1.0's RTL with 78 LLR faults and no control fault (``make eco-check-reset-llr-bad``), and with the control line's reset removed it reports ``out_valid`` first (``make eco-check-reset-bad``).

Clean-clone run of make signoff
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of the release commit 90ca91f, with an empty build folder and the default of 8 threads, as a new user would run it. It ended with exit 0 after 4 hours 37 minutes. The steps ran one after the other. Beside it ran a pass of CI's steps in another clone during the top's layout and the first 17 minutes of the top's sign-off, a CI run on a clean clone (13 minutes, both on 8 threads) during the top's checks, and two one-minute checks of its logs.

.. list-table:: make signoff SIGNOFF_FLAGS=--release in a clean clone of 90ca91f
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile: synthesis to GDS
     - 1 min
     - final DEF b8d21be3, release 1.0's
   * - ``tile-signoff``
     - 10 min
     - SIGNOFF PASS sdm_tile: 28 passed, record 17 of 17; setup +50.7 ps, hold +7.7 ps, 8.61 mW (runs/signoff/sdm_tile_clean_clone.txt)
   * - Tile views and the top: synthesis to GDS
     - 4 min
     - final DEF 978430d8, release 1.0's
   * - ``slice-signoff`` (release 1.0)
     - 1 h 14 min
     - SIGNOFF PASS sdm_slice: 30 passed, record 17 of 17; setup +70.7 ps, hold +5.5 ps, 7,807.9 um2, 226.9 mW, drop 1.73% on VDD (runs/signoff/sdm_slice_clean_clone.txt)
   * - ECO stage
     - under 1 min
     - 96 hold gates replaced, 0 cells removed; final DEF 87879ff9, the DEF of the ECO's sign-off runs 1 and 2
   * - ``eco-signoff`` (release 1.1)
     - 1 h 6 min
     - SIGNOFF PASS sdm_slice_eco: 31 passed, record 17 of 17, frozen 6 of 6, goals 8 of 8; setup +70.7 ps, hold +5.4 ps, 7,804.5 um2, 226.9 mW, drop 1.73% on VDD (runs/signoff/sdm_slice_eco_clean_clone.txt)
   * - ``tile-checks``, ``tile-checks-bad``
     - 2 min
     - start utilization 56.02%, SLVT 8.6%, insertion 163.1 and 93.6 ps, skew 13.7 and 9.8 ps at SS and FF, 2 chains of 1,140 flops; every bad input failed
   * - ``slice-checks``, ``slice-checks-bad`` (release 1.0)
     - 59 min
     - flat setup +43.3 ps at SS, hold +2.0 ps at FF, skew 52.5 and 31.7 ps (47.6 and 26.7 ps at the tile boundary), channels 11.772 and 11.880 um, SLVT 6.8% and 8.3%, 32 chains of 1,293 to 1,295 flops, netlist bench 2.000, 14 and 2, quantizer 524,288 pairs; every bad input failed
   * - ``eco-check-frozen``, ``eco-bench`` and their bad inputs
     - under 1 min
     - frozen list of 96 cells; nine bench tests on the patched RTL; the patched bench failed on release 1.0's RTL at cycle 2
   * - ``eco-checks``, ``eco-checks-bad`` (release 1.1)
     - 59 min
     - flat setup +43.3 ps at SS, hold +1.7 ps at FF, skew 52.5 and 31.7 ps (47.6 and 26.7 ps at the tile boundary), channels 11.772 and 11.880 um, SLVT 6.8% and 8.3%, 32 chains of 1,293 to 1,295 flops, ``out_llr`` zero in all 78 cycles with ``out_valid`` low in the four-state reset check, netlist bench 2.000, 14 and 2, quantizer 524,288 pairs; every bad input failed

Every figure equals the README's and the records' above: the record check of each sign-off run found the figures of runs/signoff.csv, and the project checks gave the values recorded in this file, in runs/slice_first_signoff.rst and in runs/tile_first_route.rst. The two top runs took about half the time that runs 1 and 2 took here, which ran beside other work on 10 and 12 threads. Figures that cross a table macro rest on its typical-only Liberty and are estimates.

The patched bench
-----------------

The bench patch expects zero LLRs in every cycle in which ``out_valid`` is low, in every test. On the patched RTL all nine tests pass (``make eco-bench``). On release 1.0's RTL the core reset test fails at cycle 2, where ``out_llr`` is unknown while ``out_valid`` is low (``make eco-bench-bad``); with no limit on errors, the first held value fails at cycle 3,512, after the first reset in traffic (``out_llr is e8beb5ef51bbbd9cf3451ce7 while out_valid is low``). Run 1's predecessor, started before the bench patch had landed, ran release 1.0's bench on the patched RTL and failed in eight of its nine tests where ``out_llr`` went to zero after a valid sample, as it should, and was stopped.
