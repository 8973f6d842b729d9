Turquoise-SDM slice integration notes
=====================================

The slice ``sdm_slice`` is a hard block, and the chip carries 60 of them for one line. It takes samples from the carrier recovery on its west edge, hands LLRs to the FEC decoder on its east edge, passes the neighbouring equalizer slice's decision-feedback bus from north to south, and is configured over an AXI4-Lite port on its north edge. The ports, registers and access timing are specified in doc/interface.rst.

Both levels are routed and signed off. The figures below come from the release layouts (runs/index.rst, release 1.0), and each names the run that made it. Anything not measured is said so. Release 2.0 differs where its section says.

Release 2.1
-----------

Release 2.1 is release 2.0 laid out again against crosstalk, at the same 800 ps. Its ports, pins, pin order, outline, M9 supply straps, port budgets, scan chains, register map and latency are those of release 2.0, and the top's sign-off run checks the first five against release 1.0's routed top. Its tile (``sdm_tile_1250_si``) is release 2.0's tile layout unchanged (final DEF 6fe80222), and its top (``sdm_slice_1250_si``) is release 2.0's with 202 hold cells added after routing on the nets of the paths that miss hold once switching neighbours are counted. The clock trees are release 2.0's, and so is the balance point: from the flat timing check on release 2.1's layouts (``make slice-si-checks``), the insertion delays from the clock pins are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - SS least / mean / most (ps)
     - FF least / mean / most (ps)
   * - ``core_clk``, the top's 4,863 registers and macro clocks
     - 416.0 / 438.6 / 473.8
     - 249.0 / 263.7 / 287.3
   * - ``core_clk``, the 16 tiles' registers
     - 411.5 / 428.6 / 448.7
     - 246.2 / 257.9 / 272.1

The chip balances its own registers against the block at about 430 ps (SS) and 259 ps (FF), the mean over all 41,343 ``core_clk`` registers, as for release 2.0. Power, drop and the hand-off views are given in the release notes. Release 2.1 does not meet the crosstalk margin of its specification in setup at the top: the table bus into the tiles and the register port's write address lose up to 240 ps to switching neighbours, where sign-off leaves them about 100 ps (runs/release_2_1.rst). A chip that signs off with crosstalk must take that into account.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz speed grade: ``core_clk`` at 800 ps and ``axi_clk`` at 1,600 ps, still ``core_clk`` divided by two with aligned rising edges. It has release 1.1's function and drops into the same place: ports, pins, pin order, outline, M9 supply straps, port budgets, scan chains, register map and latency are those of release 1.x, and the top's sign-off run checks the first five against release 1.0's routed top. The tile inside is a new layout (``sdm_tile_1250``), so a chip must take release 2.0's views of both levels together.

The clock trees are new, and so is the balance point. From the flat timing check on release 2.0's layouts (``make slice-1250-checks``, both levels' parasitics), the insertion delays from the clock pins are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - SS least / mean / most (ps)
     - FF least / mean / most (ps)
   * - ``core_clk``, the top's 4,863 registers and macro clocks
     - 416.0 / 438.6 / 473.8
     - 249.0 / 263.7 / 287.3
   * - ``core_clk``, the 16 tiles' registers
     - 411.5 / 428.6 / 448.7
     - 246.2 / 257.9 / 272.1
   * - ``axi_clk``, 101 registers
     - 438.1 / 444.9 / 458.5
     - 263.7 / 269.2 / 278.7

The chip balances its own registers against the block at about 430 ps (SS) and 259 ps (FF) after the pins, the mean over all 41,343 ``core_clk`` registers, where release 1.x asked for about 451 and 271 ps. Skew over both levels is 62.2 ps at SS and 41.2 ps at FF. The hand-off views of release 2.0 carry these trees in their arcs (``make views-1250``, build/views_1250/LEVEL, with the names and checks of release 1.0's).

Power at TT on the bench's workload at 1.25 GHz, from the sign-off runs, is 9.87 mW per tile and 256.4 mW for the slice, of which the 16 tiles and the eight macros take 208.9 mW (estimate, since the macro has a typical-only view). The drop run counts 2.8 mW for each table macro, the 2.5 mW of release 1.x scaled with the read rate, and gives 0.47% in the tile (limit 0.8%) and 2.02% on VDD and 1.80% on VSS in the top (limit 2.2%), from the same assumed bump sites.

The reset inputs keep their 445 ps budget, and the chip's reset and test controllers may stay as they are. The path from ``axi_rst_n`` through the ready gating to the ready outputs now has 238 ps inside the block, of which sign-off leaves +72.4 ps. The reset path from ``core_rst_n`` to the configuration registers has +0.3 ps at SS, the least slack of the top, so the chip must hold the 445 ps budget of ``core_rst_n`` exactly.

Release 1.1
-----------

Release 1.1 changes one thing that the chip sees: ``out_llr`` is zero in every cycle in which ``out_valid`` is low, in ``func`` from the first core edge on, where release 1.0 held the last LLRs and left them unknown until the first valid sample. The FEC decoder may therefore read ``out_llr`` in every cycle and take a zero as an erasure, and a chip's four-state simulation sees known LLRs after a core reset. Both outputs fall together one edge after a core reset begins. Before the first core edge after power-up the output flops are unknown, and in ``shift`` they carry scan data (doc/interface.rst, Outputs between valid samples).

The pins, outline, LEF, supply straps, clock trees, port budgets, scan chains, register map, latency and pass-through are those of release 1.0: the ECO replaced 96 gates in place and moved no other cell (runs/eco_release_1_1.rst). In the views check's flat timing the worst setup slack of the ``out_llr`` outputs against their budget is 224.8 ps at SS and 327.0 ps at FF, against 214.2 and 321.6 ps in release 1.0. The hand-off views of release 1.1's top are built by ``make eco-views`` into build/views_eco/sdm_slice, with the same names and checks as release 1.0's, and the tile's views are unchanged. Every other figure in these notes holds for both releases, within 0.1 ps of slack and 0.1 mW.


Outline and pins
----------------

The block is a rectangle of 444.852 x 318.060 um (ratio 1.40), fixed at RTL freeze. The pin positions below are read from its LEF (``make views``, build/views/sdm_slice/sdm_slice.lef), which the views check compares with the routed DEF and the GDS. Distances are from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 22 38

   * - Ports
     - Bits
     - Layer
     - Edge and span (um)
     - Neighbour
   * - ``in_valid``, ``in_data``
     - 65
     - M4
     - west, y 230.7 to 252.3 (spine A)
     - carrier recovery, abutting
   * - ``core_clk``, ``axi_clk``
     - 2
     - M4
     - west, y 157.1 and 161.0 (row channel)
     - chip clock tree
   * - ``core_rst_n``, ``axi_rst_n``
     - 2
     - M4
     - west, y 259.1 and 261.0
     - chip reset controller
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 65
     - M4
     - west, y 65.8 to 87.3 (spine B)
     - chip test controller
   * - ``out_valid``, ``out_llr``
     - 97
     - M4
     - east, y 62.7 to 90.3 (spine B)
     - FEC decoder, one channel away
   * - ``axi_*`` except the clock and reset
     - 111
     - M5
     - north, x 200.9 to 243.9 (vertical spine)
     - register bus
   * - ``dfb_in``
     - 512
     - M7
     - north, x 4.4 to 440.5
     - equalizer slice
   * - ``dfb_out``
     - 512
     - M7
     - south, x 4.4 to 440.5, bit b at the same x as ``dfb_in[b]``
     - next stage of the decision-feedback bus

The block routes signals up to M7 and carries its power mesh on M8 and M9, so the chip routes no signals over it. Its supply pins are the M8 and M9 straps (see Power).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - ``func``
     - ``shift``
     - Source
   * - ``core_clk``
     - 889 ps
     - 10 ns
     - chip clock
   * - ``axi_clk``
     - 1778 ps
     - 10 ns
     - ``core_clk`` divided by two outside the block, rising edges aligned with every second ``core_clk`` rising edge

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes.

``axi_clk`` must come from the ``core_clk`` divider, and the two branches must be balanced to the block's clock pins. Inside the block the two clocks are timed together, and each path between them is a single core period with no synchronizer. An offset between the two pins therefore comes straight off those paths, and the block assumes none beyond the uncertainty above. In ``shift`` both pins run at 10 ns, so the chip's clock generation must drive ``axi_clk`` at the scan clock's rate in that mode.

Port budgets count from the mean clock arrival at the block's registers. The block's own trees, measured on the release layout with its extracted parasitics (``make slice-measure``, the flow's timing, which agrees with sign-off within 8 ps on the worst paths), give these insertion delays from the clock pins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - SS least / mean / most (ps)
     - FF least / mean / most (ps)
   * - ``core_clk``, the top's 4,855 registers
     - 434.6 / 451.0 / 479.4
     - 259.0 / 271.3 / 288.2
   * - ``core_clk``, the 16 tiles' registers (clock pin and the tile's own tree)
     - 434.9 / 444.5 / 455.9
     - 264.5 / 269.7 / 276.8
   * - ``axi_clk``, 101 registers
     - 463.6 / 467.9 / 471.9
     - 278.3 / 280.2 / 283.9

The two trees are balanced inside the block to within 17 ps of mean at SS, so the chip's tree must bring ``core_clk`` and ``axi_clk`` to the block's pins with the same skew it would allow between two registers of one clock, and the chip balances its own registers against the block at about 451 ps (SS) and 271 ps (FF) after the pins. The hand-off Liberty carries these trees in its arcs, and each stand-alone SDC gives the reference register whose arrival the budgets count from.


Resets
------

Both resets are synchronous and active low, ``core_rst_n`` to ``core_clk`` and ``axi_rst_n`` to ``axi_clk``. The block has no reset synchronizer, so the chip must assert and release each reset synchronously to its clock, within an input budget of 445 ps.

- Each reset may be asserted alone. The other domain carries on, as doc/interface.rst describes.
- Both are needed after power-up. The core reset sets the page, gains, shifts and the valid pipeline, and the AXI reset sets the slave to idle.
- The block keeps no record of a core reset once it has ended: a reset that falls on no access's executing edge refuses nothing, and STATUS bit 1 shows only a reset in progress. The chip must therefore tell firmware of each core reset, so that firmware starts its update again.
- ``axi_rst_n`` gates ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` without a register. The chip's timing must include these paths from pin to pin, 445 ps in and 890 ps out within one ``axi_clk`` cycle. The locked limits give ``axi_rst_n`` this 445 ps budget in an entry of its own.


Port budgets
------------

We sign off the block against these budgets. Each is the delay outside the block against the named clock, and the least delay is 0 throughout.

.. list-table::
   :header-rows: 1
   :widths: 26 11 8 13 13 29

   * - Ports
     - Clock
     - Mode
     - Input delay
     - Output delay
     - Driver and load
   * - ``in_valid``, ``in_data``
     - ``core_clk``
     - ``func``
     - 360 ps
     -
     - driven by BUFx2_ASAP7_75t_R
   * - ``out_valid``, ``out_llr``
     - ``core_clk``
     - ``func``
     -
     - 440 ps
     - 10 fF load
   * - ``dfb_in``, ``dfb_out``
     - ``core_clk``
     - ``func``
     - 400 ps
     - 400 ps
     - BUFx2_ASAP7_75t_R, 4 fF
   * - ``axi_*`` except ``axi_rst_n``
     - ``axi_clk``
     - ``func``
     - 890 ps
     - 890 ps
     - BUFx2_ASAP7_75t_R, 4 fF
   * - ``core_rst_n``
     - ``core_clk``
     - ``func``
     - 445 ps
     -
     - BUFx2_ASAP7_75t_R
   * - ``axi_rst_n``
     - ``axi_clk``
     - ``func``
     - 445 ps
     -
     - BUFx2_ASAP7_75t_R
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - ``func``
     - 445 ps
     - 445 ps
     - BUFx2_ASAP7_75t_R, 4 fF
   * - all ports
     - both
     - ``shift``
     - 4 ns
     - 4 ns
     - BUFx2_ASAP7_75t_R, 4 fF

Sign-off times these budgets in both modes at every corner, and so does the block's stand-alone SDC (``make views``).


Pass-through bus
----------------

The 512-bit bus enters on ``dfb_in`` at the north edge and leaves on ``dfb_out`` at the south edge, with bit b at the same x on both edges, so that it runs straight through. Inside it is spread over the full width on M7 above the tiles and passes two register ranks on ``core_clk``, one in spine A and one in spine B. ``dfb_out`` is ``dfb_in`` two core cycles later. The bus has no reset and no valid, and neither reset of the block touches it.


Power
-----

- The supply nets are VDD and VSS. The block's supply pins are the straps of its M8 and M9 mesh, which reaches the tiles' M6 pins by via stacks through M7.
- The static drop limit is 3% per rail inside the block, 1% in the tiles from their M6 pins and 2% in the top from source points at the chip's bump sites over the block. The drop outside the block, up to the bumps, is not part of this budget.
- The bump sites used as source points are the block's assumption until the chip's bump map is known: 16 um bumps on a 50 um grid per rail, the VDD array of 9 x 6 centred on the block and the VSS array of 8 x 5 set off from it by 25 um in x and y, each feeding the M9 straps of its net under its pad (specification, Power and layers). The chip's map must be checked against them, and the top's drop run repeated with the real sites (scripts/bump_sources.py writes the points).
- The block's M9 straps are 1.6 um wide and run the full height, VSS centred at 2.0 um plus multiples of 5.4 um from the block's left edge and VDD 2.7 um to the right of each VSS strap; the chip's bumps land on them.
- Each table macro counts 2.5 mW (20 mW for eight), to which the drop run adds the macro's Liberty power. The rest of the block's power comes from the workload run on the netlist, with each tile's current drawn at its M6 pins.

Power and static drop at TT, on the bench's sustained workload at 1.125 GHz (two symbols a cycle), from sign-off's power and drop checks (the tile's run 3 and the top's run 7):

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Level
     - Power
     - Static drop (limit)
   * - ``sdm_tile``, each
     - 8.61 mW
     - 0.45% from its M6 pins (1%)
   * - ``sdm_slice``, in all
     - 226.9 mW
     - 1.73% on VDD (12.1 mV) and 1.57% on VSS (11.0 mV) from the assumed bump sites (2%)

The slice's figure holds the 16 tiles at 8.61 mW each and the eight macros at their Liberty power and 2.5 mW each, so it is an estimate. The top's 434 clock buffers take 4.59 mW of it and its 3,835 hold cells 1.23 mW. Activity comes from a simulation without cell delays, so glitch power is not counted. Leakage at TT is 30.5 uW for a tile and 1.623 mW for the slice (hand-off Liberty).


Hand-off views
--------------

``make views`` builds the views of both levels from the routed layouts into build/views/LEVEL, and ``make views-check`` reads each back as its user will. doc/release.rst describes each view, how it was checked and what was not.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``sdm_tile``
     - ``sdm_slice``
   * - GDS
     - the tile's layout
     - the top's layout with the 16 tiles merged; the table macro is an empty cell
   * - LEF
     - abstract, supply pins on M6
     - abstract, supply pins on M8 and M9
   * - Liberty
     - ``func`` and ``shift`` at SS, TT and FF, with leakage and clock-pin energy
     - the same, timed with the tile's hand-off Liberty
   * - Netlist
     - routed, with its two scan chains
     - routed, with the tiles as instances and the 32 chains
   * - SPEF
     - one per corner of sign-off
     - one per corner, the top's nets (each tile takes its own file)
   * - SDC
     - ``func`` and ``shift``, standing alone
     - ``func`` and ``shift``, standing alone

The kit provides the table macro (``fakeregfile_128x64``) as an abstract with a typical-only Liberty and no layout. It is an empty cell in the top's GDS, sign-off derates its views by 10%, and every figure that crosses or counts it is an estimate. The chip must use the same macro views.

The Liberty arcs already hold the 5% derates of the constraints, so a chip-level run must not derate the block's cells again. The kit's clock gates pass no edge in the timer while their enable or test enable is held at 1, so a run of the ``shift`` mode needs the kit's sequential libraries without that condition, as ``make views`` writes them (build/views/work/libs).


Scan
----

The block has full scan with two modes. In ``func``, ``scan_en`` is low. In ``shift``, ``scan_en`` is high and both clocks run at 10 ns with 4 ns budgets on all ports.

- There are 32 chains, from ``scan_in[i]`` to ``scan_out[i]``, of 1,293 to 1,295 flops each. Chain i runs through chain i mod 2 of tile i/2 (1,140 flops) and then through 153 to 155 of the top's flops, ending beside its ``scan_out`` pin. The order of each chain is in build/sdm_slice/reports/5_place_chains.tsv.
- The scan flops have only an inverted output, so a chain inverts its data at every flop; the project's scan check shifts 256 bits through each chain of the routed netlist and gets them back bit for bit.
- The 101 ``axi_clk`` registers form a segment of one chain, behind a lockup latch on ``core_clk`` and before one on ``axi_clk``, each open while its clock is low.
- ``scan_en`` reaches the 4,964 scan inputs of the top's flops and the tiles' own ``scan_en`` pins through its input buffer and the buffers that repair put on its net, and the clock gates have it on their test enables, so every gated clock runs during shift.
- The table macros are not on the chains, but a shift can write their rows: ``scan_en`` opens the eight write clock gates, and each macro's write enable, address and data come from flops that carry scan data. The table rows are therefore unknown after a shift, as are the POINT registers, which are on the chains, and firmware writes both again.


Firmware
--------

Firmware updates a channel estimate by writing the idle page (rows, gains, shift), waiting for each B, and then writing ``CTRL.PAGE``. The full sequence, with the power-up case and the handling of SLVERR, is in doc/interface.rst.

At the port's best pace of three ``axi_clk`` cycles per write, a full page (1,024 row halves, four gains and one shift) and the swap take 1,030 writes, about 5.5 us. A full point map takes 256 writes at four cycles each, about 1.8 us. Both times are derived from the access timing and have not been measured.


Not measured
------------

- Timing through the table macros stays an estimate, because the macro has a typical-only view.
- Crosstalk: sign-off models none, and the flow's repair no longer counts the layout tool's term for it (runs/slice_timing.rst).
- The static drop with the chip's own bump map, and the drop outside the block up to the bumps.
- The hand-off views have not been read by a chip-level flow.
- The firmware update times above are derived from the access timing, not measured.
