Turquoise-SDM slice integration notes
=====================================

The slice ``sdm_slice`` is a hard block, and the chip carries 60 of them for one line. It takes samples from the carrier recovery on its west edge, hands LLRs to the FEC decoder on its east edge, passes the neighbouring equalizer slice's decision-feedback bus from north to south, and is configured over an AXI4-Lite port on its north edge. The ports, registers and access timing are specified in doc/interface.rst.

No layout has been built yet. Sizes below are the planned values, and we mark each figure that only a run can give as still to be measured.


Outline and pins
----------------

The block is a rectangle of about 444 x 318 um (ratio 1.40), a first estimate that the first synthesis and placement will confirm. The outline is fixed at RTL freeze, and from then on the block's LEF is the reference for size and pin positions.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Ports
     - Neighbour
   * - West
     - ``in_valid``, ``in_data`` (at spine A), ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - carrier recovery, abutting
   * - East
     - ``out_valid``, ``out_llr`` (at spine B)
     - FEC decoder, one channel away
   * - North
     - ``dfb_in`` over the full width, ``axi_*`` at the north end of the vertical spine
     - equalizer slice and the register bus
   * - South
     - ``dfb_out`` over the full width
     - the next stage of the decision-feedback bus

The block routes signals up to M7 and carries its power mesh on M8 and M9, so the chip routes no signals over it.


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

Port budgets count from the mean clock arrival at the block's registers. The insertion delay of each clock is in the block's Liberty and is still to be measured.


Resets
------

Both resets are synchronous and active low, ``core_rst_n`` to ``core_clk`` and ``axi_rst_n`` to ``axi_clk``. The block has no reset synchronizer, so the chip must assert and release each reset synchronously to its clock, within an input budget of 445 ps.

- Each reset may be asserted alone. The other domain carries on, as doc/interface.rst describes.
- Both are needed after power-up. The core reset sets the page, gains, shifts and the valid pipeline, and the AXI reset sets the slave to idle.
- ``axi_rst_n`` gates ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` without a register. The chip's timing must include these paths from pin to pin, 445 ps in and 890 ps out within one ``axi_clk`` cycle.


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

The sign-off limits of the top give ``axi_rst_n`` 890 ps, because the entry for ``axi_*`` covers it. The constraints use 445 ps, which the combinational gating needs (doc/interface.rst, section AXI reset), and the difference stays open until the limits are corrected.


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


Hand-off views
--------------

The top-level Makefile builds each view into the build folder. None has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - ``sdm_tile``
     - ``sdm_slice``
   * - GDS
     - tile layout
     - top layout with the 16 tiles merged
   * - LEF
     - abstract, supply pins on M6
     - abstract, supply pins on the M8 and M9 mesh
   * - Liberty
     - one file per corner (SS, TT, FF)
     - one file per corner (SS, TT, FF)
   * - Netlist
     - routed, with scan chains
     - routed, with the tiles as instances
   * - SPEF
     - extracted parasitics
     - extracted parasitics of the top
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
   * - Reports
     - sign-off reports of the tile
     - sign-off reports of the top

The kit provides the table macro (``fakeregfile_128x64``) as an abstract with a typical-only Liberty and no layout. It is an empty cell in the top's GDS, and timing figures through it are estimates. The chip must use the same macro views.


Scan
----

The block has full scan with two modes. In ``func``, ``scan_en`` is low. In ``shift``, ``scan_en`` is high and both clocks run at 10 ns with 4 ns budgets on all ports.

- There are 32 chains, from ``scan_in[i]`` to ``scan_out[i]``. Each runs through one of the 32 tile chains (two per tile) and then a segment of top registers that ends beside its ``scan_out`` pin.
- The ``axi_clk`` registers take a segment of their own behind a lockup latch.
- The clock gates have ``scan_en`` on their test enables, so all gated clocks run during shift.
- The table macros are not on the chains.

Chain lengths, order and polarity come with the netlist and are still to be measured.


Firmware
--------

Firmware updates a channel estimate by writing the idle page (rows, gains, shift), waiting for each B, and then writing ``CTRL.PAGE``. The full sequence, with the power-up case and the handling of SLVERR, is in doc/interface.rst.

At the port's best pace of three ``axi_clk`` cycles per write, a full page (1,024 row halves, four gains and one shift) and the swap take 1,030 writes, about 5.5 us. A full point map takes 256 writes at four cycles each, about 1.8 us. Both times are derived from the access timing and have not been measured.


Still to be measured
--------------------

- Die outline and pin positions (LEF at RTL freeze).
- Clock insertion delay of ``core_clk`` and ``axi_clk``, and skew at the tile boundary.
- Power and static drop of both levels.
- Scan chain lengths.
- Timing through the table macros, which stays an estimate because the macro has a typical-only view.
