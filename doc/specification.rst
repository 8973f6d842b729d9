Turquoise-SDM slice specification
=================================

The slice is the soft demapper for one share of a dual-polarization coherent line. In every core cycle it takes two 4D symbols, quantizes their components, looks up partial distances in double-buffered tables, finds the nearest of 256 constellation points together with the counter-minimum of each label bit, and delivers 16 six-bit LLRs. It runs at 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C) in ASAP7, so it sustains 2.25 G symbols/s. The chip carries 60 slices for one line. Release 2.0 is a speed grade of the same slice at 1.25 GHz (800 ps), described under Release 2.0.

We harden the slice in two levels:

- ``sdm_tile`` holds 16 constellation points, forms their distances and reduces them to one result per lane. The slice has 16 instances, ``g_tile[t].u_tile`` for t = 0 to 15.
- ``sdm_slice`` is the top. It holds the register port, the quantizers, eight table macros (``fakeregfile_128x64``), the reduction across tiles, the LLR stage and two register ranks of the neighbouring equalizer slice's 512-bit decision-feedback bus.

The size parameter is ``LANES`` in ``sdm_pkg``, planned at 2 and allowed from 1 to 3. Widths here are for two lanes. Each lane adds one symbol per cycle, four table macros, 256 bits of table bus and 98 bits of tile result. The first estimate is 24,000 cells per tile and 18,000 of the top's own (the pass-through flops included), about 402,000 placed cells in all, with 65,536 SRAM bits.

The ports, the register map and the timing of each access are given in the interface document (doc/interface.rst), which is the reference for verification.


Function
--------

The function is bit-exact to the reference model in tb/.

Symbols
~~~~~~~

Each lane carries one symbol per cycle. Its components are numbered c = 0 (X I), 1 (X Q), 2 (Y I) and 3 (Y Q), and component c of lane l is ``in_data[32*l + 8*c +: 8]``, an 8-bit two's complement value. One ``in_valid`` qualifies both lanes. There is no backpressure.

Quantizer
~~~~~~~~~

There is one quantizer for each lane and component. With x the signed component and g the unsigned 8-bit gain of component c in the symbol's page::

   bin = clamp(((x * g + 64) >>> 7) + 32, 0, 63)

The gain is a scale of g/128, and its reset value 32 gives 1/4. The product and the sum are signed and fit in 16 bits. Because the shift is arithmetic, the rounding is half up for both signs. The two lanes share the four gains of a page.

Tables
~~~~~~

Table macro i = 4*l + c serves component c of lane l. It is a 128 x 64 macro with one read port on ``core_clk`` and one write port on ``axi_clk``. Row ``{page, bin}`` (the page is address bit 6) holds eight 8-bit entries, level k (0 to 7) in bits 8k+7:8k. An entry is the scaled squared distance from that bin to amplitude level k of the component, with the noise variance folded in by firmware. Eight macros of 8,192 bits give the 65,536 SRAM bits.

Points and distances
~~~~~~~~~~~~~~~~~~~~

Point p (0 to 255) lives in tile p[7:4], slot p[3:0]. Its register holds four 3-bit level indices, component c in bits 3c+2:3c, and an 8-bit label in bits 19:12. Its distance in lane l is the sum of four table entries::

   D[l][p] = T[l][0][bin0][lev0] + T[l][1][bin1][lev1] + T[l][2][bin2][lev2] + T[l][3][bin3][lev3]

with bin\ :sub:`c` the quantized component c of the lane, lev\ :sub:`c` the point's level of component c, and T[l][c][b][k] entry k of row {page, b} of macro 4l + c. Four 8-bit entries sum to at most 1020, which fits in 10 bits.

Results and merge
~~~~~~~~~~~~~~~~~

A result describes a set of points in one lane:

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - Field
     - Width
     - Bits
     - Value
   * - m
     - 10
     - 9:0
     - the least distance in the set
   * - L
     - 8
     - 17:10
     - the label of the point with the least ``{distance, label}``, so a tie on distance goes to the lower label
   * - c[k], k = 0 to 7
     - 10 each
     - 18+10k +: 10
     - the least distance among points whose label bit k differs from L[k], or 1023 if there is none

The code 1023 marks an empty set because no real distance exceeds 1020. A single point is the result (D, label, all c[k] = 1023), and one result packs into 98 bits.

Two results a and b merge into the result of their union. Result a wins if ``{m_a, L_a} < {m_b, L_b}`` in an 18-bit unsigned compare, and otherwise b wins. With a winning::

   m    = m_a
   L    = L_a
   c[k] = min(c_a[k], L_a[k] == L_b[k] ? c_b[k] : m_b)

and the same with a and b exchanged when b wins. Where the labels differ in bit k, the winner of b is the nearest point of b on the far side of bit k, which is why m_b stands in for c_b[k]. The rule therefore gives the definition above for any grouping, and the order of the merge tree does not change the result. Each tile reduces its 16 points per lane with it, and the top reduces the 16 tile results per lane with the same module (``sdm_merge``).

Two merge levels and their wiring must fit one cycle at SS. The three candidates ``min(c_a[k], c_b[k])``, ``min(c_a[k], m_b)`` and ``min(c_b[k], m_a)`` are formed beside the ``{m, L}`` compare, and the compare drives only the final select, so one merge is a compare and a select deep.

LLR
~~~

For label bit k of a lane, with s the 3-bit shift of the symbol's page::

   d   = c[k] - m
   mag = min((d + (s ? 1 << (s-1) : 0)) >> s, 31)
   llr = L[k] ? -mag : mag

The difference d lies in 0 to 1023, and the rounded sum needs 11 bits. The shift rounds half up. The magnitude saturates at 31 before the sign is applied, so LLRs lie in -31 to 31 and the code -32 does not occur. A positive LLR means that bit 0 is the more likely. An empty set (c[k] = 1023) goes through the same formula as any other distance. Bit k of lane l is ``out_llr[48*l + 6*k +: 6]`` in two's complement, 16 LLRs per cycle for two lanes.

While ``out_valid`` is low, release 1.1 sets ``out_llr`` to zero and release 1.0 keeps its last value (see Release 1.1).

Pass-through
~~~~~~~~~~~~

``dfb_out`` is ``dfb_in`` delayed by two core cycles, through one register rank in spine A and one in spine B. The bus has no reset and no valid, and neither reset touches it.


Pages
-----

A page holds everything that one channel estimate sets: the 64 rows of that page in each of the eight tables, four gains and one LLR shift. ``CTRL.PAGE`` selects the active page, and the other one is idle. Firmware rewrites the idle page for each new estimate and then swaps.

- At stage 2 each sample takes the active page, its four gains and its shift together. The page bit goes on with the bins to the table read, and the 3-bit shift value itself travels beside the data to the LLR stage. Nothing is looked up by page after stage 2, so both symbols of a cycle and all components of a symbol use one page.
- A write to the active page (a table row, a gain or a shift) gets SLVERR and changes nothing.
- A write response is returned only once the write has taken effect, that is, once the register or the macro row is written, or for ``CTRL.PAGE`` once the last table read of the old page has been made. Firmware that waits for each response cannot read a stale row or rewrite a page still in use.
- Because only the idle page can be written, a table's read port and write port are always on different pages, and no row is read and written at the same edge.

The edge at which a swap takes effect, counted from the write's handshake, is given in the interface document together with the timing of the other accesses.


Pipeline
--------

The stages are numbered by the register that ends them. A sample captured at stage 0 at core edge n is in the stage s register after edge n + s.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Place
     - Work ending in this register
   * - 0
     - west end of spine A
     - input register of ``in_valid`` and ``in_data``, reset straight from the port
   * - 1
     - center
     - transport to the center
   * - 2
     - center
     - quantizers, with the page, gains and shift taken together
   * - 3
     - table macros
     - read address and enable sampled by the macros (``rclk`` is ``core_clk``)
   * - 4
     - center
     - table output register, loaded when the sample is valid
   * - 5
     - tiles
     - tile input register of the 512-bit table bus
   * - 6
     - tiles
     - distance of each point in each lane, with levels and label read here and the label carried on
   * - 7
     - tiles
     - merge 16 to 4 per lane (two merge levels)
   * - 8
     - tiles
     - merge 4 to 1 per lane (two merge levels), tile output register ``res_data``
   * - 9
     - spines A and B
     - first merge level, straight from the tile outputs: the two tiles of one column that face one spine (16 to 8 per lane)
   * - 10
     - spines A and B, beside the inner columns
     - second merge level: the two columns of one spine half (8 to 4 per lane)
   * - 11
     - center
     - merge 4 to 1 per lane (two merge levels)
   * - 12
     - center
     - LLR
   * - 13
     - east end of spine B
     - output register of ``out_valid`` and ``out_llr``, loaded in every cycle, with zero LLRs where the stage 12 valid bit is low (release 1.1)

The output register is stage 13, so a sample presented in cycle t is seen at the outputs in cycle t + 14. The latency is fixed. The requirements allow at most 18 cycles. The plan had 13 cycles and five stages in reserve, and the first placement of the top took one of them (see below), which leaves four. A stage added in the data path needs the same stage in the delay line of valid, page and shift.

Tiles hold no valid and no reset and work in each cycle. Valid, page and shift travel in the top as a delay line beside the data. Only that line (stages 0 to 12), the configuration registers and the register port's control are reset. The output register has no reset and follows the valid line one edge later, so that the core reset does not have to cross the die from the west pin within a cycle. The valid line takes a core reset at the first edge that samples it low, and the output register follows at the next edge.

The paths from the tile output register (stage 8) to stage 9 are single-cycle and pass through one merge in the spine. The plan had two merges there, but the first placement of the top missed that path by 161 ps: the tile's output leaves about 190 ps after the clock edge (clock to output of the register, the tile's output buffers and its insertion delay against the top's tree), and two merges with their repeaters took about 800 ps. One merge in the spine takes about 350 ps, so the second level moved to a stage of its own (stage 10) beside the inner column, at the cost of 784 flops and one cycle. These short paths are also the reason for the skew target in the clocking section.

Tile
~~~~

The tile's ports, in this order, with widths from ``sdm_pkg`` (``LANES`` = 2):

.. list-table::
   :header-rows: 1
   :widths: 14 7 12 67

   * - Port
     - Dir
     - Width
     - Use
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``tbl_data``
     - in
     - 256*LANES
     - table rows, registered at stage 5. ``tbl_data[256*l + 64*c + 8*k +: 8]`` is the entry of lane l, component c, level k
   * - ``cfg_we``
     - in
     - 1
     - point write for this tile, a one-cycle pulse that enables the point-register clock gates
   * - ``cfg_addr``
     - in
     - 4
     - slot, for writes and for the registered read
   * - ``cfg_wdata``
     - in
     - 20
     - levels in bits 11:0 (component c at 3c+2:3c), label in bits 19:12
   * - ``cfg_wstrb``
     - in
     - 3
     - byte enables, bit 0 for bits 7:0, bit 1 for bits 15:8 and bit 2 for bits 19:16
   * - ``cfg_rdata``
     - out
     - 20
     - point register of slot ``cfg_addr``, registered in each cycle (one cycle after ``cfg_addr``)
   * - ``res_data``
     - out
     - 98*LANES
     - the lane l result at ``[98*l +: 98]``, packed as above, from the stage 8 register
   * - ``scan_en``
     - in
     - 1
     - to the test enables of the clock gates
   * - ``scan_in``
     - in
     - 2
     - unused in RTL, the chains are stitched in layout
   * - ``scan_out``
     - out
     - 2
     - tied low in RTL

The top drives ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` and ``cfg_wstrb`` for one core cycle from registers beside the tiles, one copy in each spine half for its four tiles, which also selects and registers their ``cfg_rdata`` for a POINT read. The point register of slot ``cfg_addr`` takes ``cfg_wdata`` at the next core edge, each byte group as ``cfg_wstrb`` enables it. Each slot and byte group has its own clock gate (48 per tile), enabled by the AND of ``cfg_we``, the slot match and the strobe. The point registers are not reset.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 889 ps
     - the data path, the tiles, the configuration registers and the macros' read ports
   * - ``axi_clk``
     - 1778 ps
     - the AXI4-Lite slave and the macros' write ports (``wclk``, through one clock gate per macro)

``axi_clk`` is ``core_clk`` divided by two outside the block, with its rising edges on every second rising edge of ``core_clk``. It enters on a separate port because the register port runs on it and the master on the register bus must see the same edge. Release 2.0 runs the two clocks at 800 and 1,600 ps.

The configuration registers (``CTRL``, the gains and the shifts) are in the core domain, so that nothing on the AXI side can change what a sample in flight uses. A register access crosses as a synchronous transfer. The slave holds the request for one ``axi_clk`` cycle, the core side acts on it at the one core edge in the middle of that cycle, and the answer is taken at the next ``axi_clk`` edge. Every path between the clocks is therefore one core period long and is timed like any other path. There is no synchronizer.

Each reset is synchronous, active low and sampled in its domain, and acts on that domain alone:

- ``core_rst_n`` discards the samples in flight and those presented while it is asserted, and returns ``CTRL.PAGE`` to 0, the gains to 32 and the shifts to 0. Point maps and table contents are kept, and ``out_llr`` falls to zero with ``out_valid`` one edge after the reset begins (release 1.0 keeps ``out_llr``). While it is asserted, every access except a STATUS read is refused with SLVERR.
- ``axi_rst_n`` returns the slave and the table write port to idle and holds the ready and valid outputs low. Configuration, point maps, tables, the active page and the stream are untouched.

The interface document gives the edges of both resets and of an access in the cycle after each.


Floorplan
---------

The die is an H. Two horizontal spines (A and B) run the full width, and a vertical spine runs the full height through the middle. The tiles stand in four rows of four, and from north to south the stack is row 1, spine A, row 2, a plain channel, row 3, spine B and row 4. The sketch is not to scale::

                                north: dfb_in, axi_*
             +--------+--+--------+------+--------+--+--------+
             |  tile  |  |  tile  | AXI  |  tile  |  |  tile  |  row 1  R0
             +--------+--+--------+------+--------+--+--------+
      in_*   |  spine A: stage 0 (west), 9, 10, dfb rank 1    |
             +--------+--+--------+------+--------+--+--------+
             |  tile  |  |  tile  |tables|  tile  |  |  tile  |  row 2  MX
             +--------+--+--------+quant.+--------+--+--------+
             |       channel      | LLR  |      channel       |
             +--------+--+--------+      +--------+--+--------+
             |  tile  |  |  tile  |      |  tile  |  |  tile  |  row 3  R0
             +--------+--+--------+------+--------+--+--------+
             |  spine B: stage 9, 10, dfb rank 2, 13 (east)   |  out_*
             +--------+--+--------+------+--------+--+--------+
             |  tile  |  |  tile  |      |  tile  |  |  tile  |  row 4  MX
             +--------+--+--------+------+--------+--+--------+
                                south: dfb_out

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Region
     - Size (first estimate)
     - Holds
   * - Tile
     - 92.6 x 54 um
     - 16 points, about 2,800 um\ :sup:`2` of cells at 56% utilization
   * - Spines A and B
     - full width, 45 um tall
     - stage 0 (west end of A) and stage 13 (east end of B), the stage 9 and 10 merges and registers, the table bus repeaters, pass-through rank 1 (A) and rank 2 (B)
   * - Vertical spine, middle
     - 50 um wide
     - the eight macros, quantizers, table output register, stage 11 merges, LLR
   * - Vertical spine, north
     - 50 um wide
     - AXI slave and configuration registers
   * - Plain channels
     - 12 um
     - nothing but wires and fill, between columns 1 and 2, columns 3 and 4, and rows 2 and 3
   * - Die
     - about 444 x 318 um
     - ratio 1.40

Tile size, spine widths and die follow from the first synthesis and placement, and the outline is fixed at RTL freeze. The frozen outline is 444.852 x 318.060 um, with tiles of 92.772 x 54.000 um at 56% utilization, spines A and B 45.090 um tall, a vertical spine 50.220 um wide, channels of 11.772 um between columns 1 and 2 and between columns 3 and 4, and 11.880 um between rows 2 and 3.

Die size
~~~~~~~~

The tile is sized for about 2,800 um\ :sup:`2` of cells at the starting utilization of 56%, which is 5,000 um\ :sup:`2`, and we shape it 92.6 x 54 um to give a long pin edge. The die then follows from the stack:

- The width is four tile columns, two plain channels and the vertical spine, 4 x 92.6 + 2 x 12 + 50 = 444.4 um.
- The height is four tile rows, two spines and one plain channel, 4 x 54 + 2 x 45 + 12 = 318 um.
- The ratio is 444.4 / 318 = 1.40, as the requirement asks (about 1.4:1), and the area is 0.141 mm\ :sup:`2`, of which the tiles take 57%.

The spines and the vertical spine cover about 51,400 um\ :sup:`2`. At the tile's mean cell size (0.12 um\ :sup:`2`), the top's 18,000 cells are about 2,100 um\ :sup:`2`, so the spines are sized by routing and not by cells.

Spine tracks
~~~~~~~~~~~~

At any cut of spine A about 770 wires run east and west: the 512-bit table bus, one 196-bit result on its way to the center, and about 60 wires of configuration and scan. They run on M4 (48 nm pitch) and M6 (64 nm pitch), the horizontal layers that the cells leave free.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Spine height
     - M4 tracks
     - M6 tracks
     - Sum
     - After 75% derate
     - Use by 770 wires
   * - 30 um
     - 625
     - 468
     - 1,093
     - 820
     - 94%
   * - 45 um
     - 937
     - 703
     - 1,640
     - 1,230
     - 63%

At 30 um the local wiring and the straps would not fit beside the through wires, and global routing would overflow. At 45 um the spines run near 63%.

Tiles and pins
~~~~~~~~~~~~~~

Each tile has about 760 signal pins (table bus 512, result 196, configuration 48, scan 5), all on its long edge toward its spine. The tile's own pin edge is south, so rows 1 and 3 are placed R0 and rows 2 and 4 are mirrored (MX). On the 92.6 um edge that is one pin for every 0.12 um, or one in 2.5 tracks of M5. Tile position does not affect the result, because ties are broken by label and not by tile.

Macros
~~~~~~

A macro is 8.36 x 33.6 um, and its pins all lie on one edge (west in its LEF) on M4. The eight macros stand in the middle of the vertical spine in two columns of four, the west column mirrored (MY) so that both pin edges face the quantizers and the table register between them, in the 50 - 2 x 8.36 = 33.3 um that remain. A column of four is 134.4 um tall, 14.4 um more than the 120 um between spines A and B (54 + 12 + 54), so each column reaches 7.2 um into the junctions with spines A and B. If that blocks the junctions, the macros go in a 2 x 2 block on each side of the middle channel.

Wiring
~~~~~~

- The table bus leaves the center north and south along the vertical spine and then runs east and west along each spine. Each tile taps all 512 bits at its pin edge.
- Results merge where they arrive. The first merge of a column sits in the spine between that column's two tiles with the stage 9 register after it, the second beside the inner column with the stage 10 register, so the tree narrows toward the junction with the vertical spine.
- The pass-through bus is spread over the whole width on M7 above the tiles, which stop at M6. Its ranks sit in spines A and B. It takes 512 of the 6,900 M7 tracks across the die (about 7%).


Clocking
--------

Both clocks enter as ports and are timed together. The top's trees of the two clocks are balanced at the registers that cross between them.

The requirement bounds skew across the hierarchy at 100 ps, because the tile-to-center paths are single-cycle. We design the clock to 30 ps at the tile boundary at both corners, and balance the top's tree to the tile's insertion delay as the tile's Liberty gives it. The requirement stays at 100 ps as the limit.

The reason is hold on the short paths at the fast corner. A hold check passes when the shortest data delay from the launching clock pin, less the hold time of the capturing register, is at least the skew plus the 8 ps hold uncertainty. The plan review estimated that the shortest stage 8 to 9 paths would miss hold by about 73 ps at 100 ps of skew, so these paths have about 35 ps of data delay beyond the hold time. For the table bus to the nearest tiles the miss was about 33 ps, which leaves about 75 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Skew at the tile boundary
     - Hold slack, stage 8 to 9 (3,136 bits)
     - Hold slack, table bus to the nearest tiles
   * - 100 ps
     - -73 ps
     - -33 ps
   * - 30 ps
     - -3 ps
     - +37 ps

At 100 ps each of the 3,136 result bits (16 tiles x 196) needs about five hold buffers of about 15 ps, some 15,700 in all. At 30 ps the result paths are within 3 ps, which the routed wire or at most one buffer per bit covers, and the table bus has margin. These figures are estimates from the review. The flat timing runs at SS and FF will replace them.

All timing through the macros rests on their typical-only Liberty, so such figures are estimates, and sign-off derates those views by 10%.

The tree is built by the tree builder from the ``core_clk`` entry on the west edge in the row channel, with a 30 ps skew limit over all of its sinks, the tile clock pins counted with the tile's own tree from its views. The macros' read clocks are taken off before the tree is built and joined to its nearest leaves, and ``axi_clk`` gets buffers at its root until its registers' mean arrival meets that of ``core_clk`` at SS. The figures it is built for, and those measured on the routed top of sign-off run 5 (runs/slice_clock.rst), are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivation
     - Run 5
   * - Insertion at the top's registers, SS
     - about 500 um from the entry to the farthest tile pin at about 0.6 ps/um, plus the tile's own tree of about 140 ps
     - 456.1 ps mean (434.4 to 485.7)
   * - Insertion at the top's registers, FF
     - 0.6 times the SS figure
     - 275.5 ps mean
   * - Derate on the uncommon clock path, FF
     - 5% on each side of a path whose registers share only the root buffers (about 60 ps), so about 21 ps
     - 21 ps on the port hold paths
   * - Skew at the tile boundary
     - tile clock pins within 20 ps, tile's own spread up to 20 ps, top's stage 9 and table stage within the 30 ps limit
     - 51.5 ps at SS, 30.7 ps at FF (aim 30 ps, limit 100 ps)

The derate and the skew set the hold padding on the port paths. A port's budget counts from a register at the mean arrival, so a hold check at an input compares that register's early arrival with the capturing register's late one, and about 25 to 40 ps must be added to each input bit whose own path is a buffer. Along the pass-through the checks at ``dfb_in``, between the stages and at ``dfb_out`` share the stages' arrivals, so skew on purpose moves this padding between them and removes none. A tree from the die centre would place the common root later, but every branch would then run about 480 um from the west entry, and at about 38 ps a repeated stage that costs 150 ps more insertion than the tree above.


Power and layers
----------------

The tiles route M1 to M6 and carry their grid up to M6 straps, which are their supply pins. The top routes signals up to M7 and carries its grid on M1, M2, M5, M8 and M9; M6 and M7 carry only via pads, so that the spines keep M6 for the buses and the pass-through keeps M7 over the tiles:

- rails on M1 and M2 along the rows, and M5 straps 0.12 um wide every 5.4 um a net over the rows;
- M8 straps 1.6 um wide every 10.8 um a net: across the spines and channels, and over each tile in the bands between the tile's pairs of M6 supply pins, clear of the stacks on those pins;
- M9 straps 1.6 um wide every 5.4 um a net over the whole die, so that a 16 um bump lands on two or three straps of its net;
- from each M5 strap to each M8 strap of its net that it crosses, three via arrays one above the other with pads of one size on M6 and M7 (1 x 2 cuts on a core strap); from each tile M6 pin to each M9 strap of its net that it crosses, a stack through M7 and M8;
- over each table macro, M5 straps 0.312 um wide every 2.16 um a net on the macro's M4 pins, joined to every M8 strap of the net that crosses them by arrays of 4 x 8 cuts.

The static drop limit of 3% per rail is shared out between the levels, because their drops add:

- 1% for the tile, measured from its M6 supply pins,
- 2% for the top, measured from source points at the chip's bump sites over the block.

The bump sites are the block's assumption until the chip's bump map is known: bumps of 16 um on a 50 um grid per rail, the VDD array of 9 x 6 bumps centred on the die and the VSS array of 8 x 5 bumps set off from it by 25 um in x and y. Each bump feeds the M9 straps of its net under its pad at its centre row and 6 um above and below it; scripts/bump_sources.py writes these points into the top's sign-off configuration.

Each table macro counts 2.5 mW, 20 mW for the eight in the middle of the vertical spine; the drop run adds the macro's Liberty power to it (5.7 mW a macro in all). The 16 tiles hold about 384,000 of the 402,000 cells, so most of the current in the top's mesh is drawn by the tiles. The top's drop run therefore loads each tile instance with that tile's power from its own workload run, drawn at its M6 pins.

Test
----

The design has full scan, shifted in mode ``shift`` at 100 MHz with both clocks at 10 ns.

- Each tile has two chains, stitched in layout. Its ``scan_in`` is unused and its ``scan_out`` tied low in RTL.
- The top has 32 chains (``scan_in[31:0]``, ``scan_out[31:0]``). Each runs through one tile chain and then a segment of top registers that ends beside its ``scan_out`` pin.
- The ``axi_clk`` registers take a separate segment behind a lockup latch.
- Clock gates stand on the table writes (one per macro) and on the point registers (48 per tile). All are behind the ``sdm_clock_gate`` wrapper around the kit's ``ICGx1_ASAP7_75t_L``, with ``scan_en`` on the test enable.
- The kit's simulation model of the table macro has other ports than its LEF and Liberty (one clock, no mask, and writes that OR into the row). The ``sdm_table_ram`` wrapper therefore comes with a model of ours, models/fakeregfile_128x64.sv, written from the Liberty pins and used in every RTL and netlist run.

Each of the 32 chains holds 1,140 flops of its tile chain and 153 to 155 of the top, 4,956 top flops and two lockup latches in all. One chain holds the ``axi_clk`` segment of 101 flops between the latches.

Verification
------------

The testbench checks both levels at their ports against the reference model (tb/sdm_model_pkg.sv), under sign-off's bench, coverage and mutant checks. It checks ``out_llr`` in every cycle, valid or not, so that gaps in the stream, the cycles around each core reset and page swaps under traffic are all judged. The tile also has a bench of its own, which checks its result and read ports with ties in distance between every two slots, because the LLRs of the slice are the same whichever of two tied points wins.

Sign-off's RTL equivalence leaves the 36 compare points of the quantizers' bin registers (``u_quant_stage.bin_codes``) to random simulation. These rest on an exhaustive run: every 8-bit input at every gain through all eight quantizers, 524,288 pairs, each checked at the LLRs against the model, on the RTL (``make quantizer-exhaustive-rtl``) and on the routed top's netlist with the routed tiles (``make quantizer-exhaustive-netlist``).


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Target
     - Value
     - Checked by
   * - Throughput
     - 2 symbols per cycle sustained, across a page swap
     - workload run on the netlist (``bench_symbols_per_cycle``)
   * - Latency
     - fixed, at most 18 core cycles (14 in the design)
     - workload run (``bench_latency_cycles``)
   * - Pass-through latency
     - 2 core cycles
     - workload run (``bench_dfb_latency_cycles``)
   * - Outline
     - rectangle of about 1.4:1, about 444 x 318 um, fixed at RTL freeze
     - die area goal from RTL freeze
   * - Tile utilization
     - 56% at the start
     - project script
   * - Plain channel width
     - at most 12 um
     - project script
   * - Layers
     - tiles M1 to M6, top signals up to M7, M8 and M9 for power
     - sign-off routing limits of each level
   * - Vt mix
     - SLVT at most 28% of cells, LVT unrestricted
     - project script
   * - Skew across the hierarchy
     - at most 100 ps (30 ps design target at the tile boundary)
     - flat timing, project script
   * - Static IR drop
     - 3% per rail (tile 1%, top 2%), with 2.5 mW per table macro
     - sign-off drop check of each level
   * - Cells
     - tile 48,000 and top 36,000 (twice the estimates)
     - sign-off

The measured figures, with the run that made each, are in the README and in runs/.

Release 1.1
-----------

Release 1.1 is a functional ECO of release 1.0's routed top. In mode ``func`` and from the first core edge on, ``out_llr`` is zero in every cycle in which ``out_valid`` is low, and while ``out_valid`` is high nothing changes. The FEC decoder reads ``out_llr`` in every cycle while it searches for its frame. It would take a held LLR as fresh evidence, where a zero is an erasure. Release 1.0 also left ``out_llr`` unknown after reset until the first valid sample, which a chip's four-state simulation sees on 96 outputs.

- Only the output register (stage 13) changes. It loads in every cycle, with zero LLRs where the stage 12 valid bit is low, so ``out_valid`` and ``out_llr`` leave the same edge and fall together one edge after a core reset begins.
- No flop is added, and the scan chains and the clock tree stay as they are.
- Before the first core edge after power-up the output flops are unknown, and in ``shift`` they carry scan data like every other flop. The rule holds in ``func`` alone.
- Ports, the 14-cycle latency, the register map, the pass-through and the tile are unchanged.

The interface document gives the outputs of both releases case by case. Release 1.0's sources stay as they are and still build. The RTL, model and testbench changes are patches in eco/, which ``make eco-src`` applies to a copy of the sources, and the patched testbench is seen to fail on release 1.0's RTL (``make eco-bench-bad``).

Release 2.0
-----------

Release 2.0 is the 1.25 GHz speed grade of the slice, 800 ps at SS, 0.63 V and 100 C. It carries 2.5 G symbols/s, and the chip's 60 slices then serve a 150-GBd line. It drops into the chip floorplan of release 1.x unchanged, and its function is that of release 1.1. The two levels are signed off in configurations of their own, ``sdm_tile_1250`` and ``sdm_slice_1250``, and release 2.0 has its own build folders, constraints and settings. Nothing that release 1.0's stages or release 1.1's patches read is changed, and both releases keep building to their final DEF checksums from the same checkout.

The figures of release 1.x below come from its runs. Release 2.0's own are in the release notes.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

Only the clock periods change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.x
     - Release 2.0
   * - ``core_clk``
     - 889 ps
     - 800 ps
   * - ``axi_clk``
     - 1,778 ps
     - 1,600 ps, ``core_clk`` divided by two
   * - Both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - Uncertainty, setup and hold
     - 27 and 8 ps
     - 27 and 8 ps
   * - Budgets in ``func``: west, east, pass-through, register port
     - 360, 440, 400/400, 890/890 ps
     - 360, 440, 400/400, 890/890 ps
   * - Budgets in ``func``: resets and scan ports, ``axi_rst_n`` included
     - 445 ps
     - 445 ps

The uncertainty stays because the jitter of the clock source does not scale with the period. The budgets stay because the neighbours, the chip's reset and test controllers and the wires to them are those of release 1.x.

At 800 ps the budgets leave these times inside the slice, after the setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Path
     - Derivation
     - Time
   * - West pins to stage 0
     - 800 - 360 - 27
     - 413 ps
   * - Stage 13 to the east pins
     - 800 - 440 - 27
     - 333 ps
   * - North pins to pass-through stage 1
     - 800 - 400 - 27
     - 373 ps
   * - Pass-through stage 2 to the south pins
     - 800 - 400 - 27
     - 373 ps
   * - Register port, against ``axi_clk``
     - 1,600 - 890 - 27
     - 683 ps
   * - Reset inputs to their registers
     - 800 - 445 - 27
     - 328 ps
   * - ``axi_rst_n`` through to the ready outputs
     - 1,600 - 445 - 890 - 27
     - 238 ps

The tightest is the path from ``axi_rst_n`` through the gating to the ready outputs. It has 238 ps, and in release 1.x it took 221 ps (+194.6 ps of output slack against 416 ps in the top's sign-off run 7). The reset path from ``core_rst_n`` to the control line took 346.8 ps in release 1.x, which is 18.8 ps over its 328 ps, so it must be made about 20 ps shorter.

Static drop
~~~~~~~~~~~

Dynamic power scales with the clock. Release 1.x's drops of 0.45% in the tile (sign-off run 3) and 1.73% in the top (sign-off run 7) become about 0.50% and 1.92% at 800 ps, before any SLVT or hold cell is added. The top would then keep under a tenth of a point of its 2% in reserve, while the tile keeps half of its 1%. We move 0.2 points from the tile to the top:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Share of the 3% per rail
     - Release 1.x
     - Release 2.0
   * - Tile, from its M6 supply pins
     - 1%
     - 0.8%
   * - Top, from the bump sites
     - 2%
     - 2.2%
   * - Sum per rail
     - 3%
     - 3%

The top's drop run counts 2.8 mW for each table macro, the 2.5 mW of release 1.x scaled with the read rate (2.5 x 1.25 / 1.125 = 2.78 mW). The macro's Liberty power already follows the clock, so this is stricter than the requirement's figure. We keep it as a deliberate margin.

Closing at 800 ps
~~~~~~~~~~~~~~~~~

A period 89 ps shorter turns the worst setup slack of release 1.x negative at both levels:

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Timing
     - Run
     - At 889 ps
     - At 800 ps
     - Worst path
   * - Tile
     - tile sign-off run 3
     - +50.7 ps
     - -38 ps
     - inside the tile
   * - Top
     - top sign-off run 7
     - +70.7 ps
     - -18 ps
     - gain register to a quantizer bin register
   * - Both levels flat
     - flat timing on run 7's layout
     - +43.3 ps
     - -46 ps
     - inside a tile

The tile's and the flat worst paths lie inside a tile, where the clock is common down to the tile's clock pin. The paths from the tiles to the centre keep at least 53 ps at 800 ps, and the top's own deficit lies in its centre logic. The top's clock tree is therefore no lever. We take the time from these levers, in this order:

#. Vt swaps to SLVT. In the kit a cell's SLVT and LVT variants share one footprint, so a swap costs no area. The slice is at 8.3% SLVT in release 1.1, against the limit of 28%. Each swap costs hold at FF, where release 1.1 keeps +7.7 ps in the tile, +5.4 ps in the top and +1.7 ps flat, so hold repair follows.
#. Sizing and buffering after the start, within the tile's routing room.
#. The tile's own clock tree, and useful skew between the tile's stages. The tree has 152 ps below the tile pin, so OCV costs at most about 15 ps on a path inside the tile.
#. Restructuring inside a stage, for example the level decode ahead of the distance adder, where every port keeps its cycle behaviour.

Synthesis is not among them. The tile was mapped for 889 ps, and the top with 150 ps of setup margin beyond the uncertainty (712 ps), so a new target of 800 ps gains the top nothing. The tile's core is 4,851 um\ :sup:`2`, and its start must stay in the band of 55.5 to 56.5% (56.02% in release 1.x), which leaves about 23 um\ :sup:`2` for growth. The release 2.0 tile therefore starts from release 1.x's synthesized netlist.

What stays
~~~~~~~~~~

- The function of release 1.1, with ``out_llr`` zero while ``out_valid`` is low.
- The ports, the register map, the pass-through and the 14-cycle latency, with every port offset of the interface document. No stage is added, and release 1.1's testbench checks the offsets unchanged.
- The outlines, 444.852 x 318.060 um for the top and 92.772 x 54.000 um for the tile, the tile's 56% start, and the top's floorplan with its 12 um channels.
- The pins and their order on both levels, and the supply straps on M9 on which the chip's bumps land.
- The layers, M1 to M6 in the tile and up to M7 in the top, with M8 and M9 for power.

The clock insertion delay can differ from release 1.x's, and the integration notes give the balance point of release 2.0.

Release 2.1
-----------

Release 2.1 is release 2.0 with crosstalk designed out of its layouts. It keeps release 2.0's function, netlists before layout, ports, pins, pin order, outlines, M9 supply straps, floorplan fences, clock structure, scan chains, latency and locked limits, and lays both levels out again with rules for the long nets. Its two levels are signed off as ``sdm_tile_1250_si`` and ``sdm_slice_1250_si``, whose configurations include release 2.0's locked limits unchanged. Release 2.1 has its own flow, build and hook folders, so nothing that releases 1.0, 1.1 and 2.0 read changes, and their final DEFs keep their checksums.

Crosstalk margin
~~~~~~~~~~~~~~~~

Sign-off times the extracted layout without crosstalk. The crosstalk margin is the project's own figure for what switching neighbours take from each endpoint:

- The delta of an endpoint is the layout tool's slack with its delay for switching neighbours off less its slack with that delay on. Both timings run in one session on sign-off's own extraction of the layout at that corner, with the level's constraints read after the parasitics and the tool's own margins on late data left out. Inputs of a gate that share a net are timed one by one, as sign-off times them.
- The margin of an endpoint is its sign-off slack in ``func`` less its delta, setup at SS and hold at FF.
- The figure stands only where the session's timing without the term agrees with sign-off. Over the 20 endpoints with the least sign-off slack, the two may differ by at most 5 ps.
- The target is a margin of at least 0 ps on every endpoint of each level, and on every endpoint of the flat hierarchy.

The flat margin is taken in one session with both levels' netlists and sign-off parasitics, each tile's read at its instance path, timed without and with the term. The term acts on the tiles' nets in that session. For each boundary class of the tile (``tbl_*``, ``res_*`` and the ``cfg_*`` groups), the flat margin is given beside a bound: the flat slack without the term less the sum of the top's and the tile's own delta at the tile pin that the path crosses. A class passes only if both are at least 0 ps.

``make xtalk-LEVEL`` gives a level's figure with its correlation table and the failing endpoints sorted into net classes, and ``make xtalk-flat-TOP`` the flat one. Each check fails on a missing report, an unparsed line or an endpoint without a delta (``make xtalk-bad``, ``make xtalk-flat-bad``).

Rules
~~~~~

On release 2.0's top, 30 endpoints missed hold at FF by up to 13.6 ps with the neighbours' term: the register port's inputs, the table macros' write enables and read addresses, and a few scan inputs of the centre, all short paths with 6 to 35 ps of delta. Release 2.1's top therefore repairs hold after routing with the term on, on the nets of the paths to the endpoints that miss the 5 ps hold margin and on no other net, so that no passing endpoint is padded and the global margin stays at 5 ps. The repair makes no setup change.

For setup, the classes of the first record are the table bus into the tiles (5,229 endpoints, worst -239.7 ps), the register port's write address and data to the point ports (an ``axi_clk`` to ``core_clk`` path with one core period, 773 ps after uncertainty), the spine stage buses, ``cfg_*`` into the tiles, the tile results into the spine merges and the core reset. Their worst stages are weak drivers (SDFHx1, BUFx2, INVx1, AO332x1) on nets of 20 to 65 um with 40 to 65% of their capacitance to neighbours, where the term adds 30 to 80 ps a stage, against 7 to 12 ps at the bus trees' BUFx8 and BUFx12f. Three rules were tried: repair on the term from the clock tree on, drive 8 on every repeater of the table bus chains kept from later repair, and a free track beside every table bus net. None came near the target, and none is part of release 2.1's layout. Release 2.1 therefore does not meet the setup margin at the top.

RTL freeze
----------

The RTL is frozen at the state of commit 3136117 (rtl/ and models/). From the freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.
