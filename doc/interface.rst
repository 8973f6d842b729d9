Turquoise-SDM slice interface
=============================

The slice ``sdm_slice`` has three interfaces: a sample stream that enters on the west edge and leaves as LLRs on the east edge, a 512-bit pass-through bus from north to south, and an AXI4-Lite register port on the north edge. This document gives what can be seen at them, and the testbench checks against it. Widths are for ``LANES`` = 2, and a width that depends on ``LANES`` is also given as a formula.

The document describes release 1.1. Release 1.0 differs from it only in what ``out_llr`` shows while ``out_valid`` is low (see Outputs between valid samples), and everything else here holds for both releases.


Clocks and edges
----------------

``core_clk`` has a period of 889 ps and ``axi_clk`` one of 1778 ps. ``axi_clk`` is divided by two outside the block, and each of its rising edges coincides with a rising edge of ``core_clk``. Edges are counted in ``core_clk`` rising edges. An ``axi_clk`` edge H is followed by the core edge H+1, at which ``axi_clk`` falls, and then by the next ``axi_clk`` edge H+2.

- A cycle is the interval between two adjacent core edges. "After edge n" means in the cycle that begins at edge n.
- An input sampled at edge n is the value it holds in the cycle that ends at edge n.
- A handshake completes at the edge that samples valid and ready both high. An output that is set after ``axi_clk`` edge n can therefore complete a handshake at edge n+2 at the earliest.

Release 2.0, the 1.25 GHz speed grade, differs at the ports only in the clock periods: ``core_clk`` has 800 ps and ``axi_clk`` 1,600 ps, divided and aligned as above. Every port, budget and cycle offset in this document is that of release 1.1.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 12 6 12 7 10 15 38

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget (func)
     - Function
   * - ``core_clk``
     - in
     - 1
     - west
     -
     -
     - core clock, 889 ps
   * - ``axi_clk``
     - in
     - 1
     - west
     -
     -
     - register port clock, 1778 ps, ``core_clk`` divided by two with aligned rising edges
   * - ``core_rst_n``
     - in
     - 1
     - west
     - ``core_clk``
     - 445 ps input
     - core reset, synchronous, active low
   * - ``axi_rst_n``
     - in
     - 1
     - west
     - ``axi_clk``
     - 445 ps input
     - AXI reset, synchronous, active low, gates the ready and valid outputs
   * - ``in_valid``
     - in
     - 1
     - west
     - ``core_clk``
     - 360 ps input
     - one valid for both lanes
   * - ``in_data``
     - in
     - 32*LANES (64)
     - west
     - ``core_clk``
     - 360 ps input
     - samples
   * - ``out_valid``
     - out
     - 1
     - east
     - ``core_clk``
     - 440 ps output
     - LLR valid
   * - ``out_llr``
     - out
     - 48*LANES (96)
     - east
     - ``core_clk``
     - 440 ps output
     - LLRs
   * - ``dfb_in``
     - in
     - 512
     - north
     - ``core_clk``
     - 400 ps input
     - pass-through input
   * - ``dfb_out``
     - out
     - 512
     - south
     - ``core_clk``
     - 400 ps output
     - ``dfb_in`` two cycles later
   * - ``axi_*``
     - both
     - 112 (17 signals)
     - north
     - ``axi_clk``
     - 890 ps input and output
     - register port
   * - ``scan_en``
     - in
     - 1
     - west
     - ``core_clk``
     - 445 ps input
     - scan enable, low in ``func``
   * - ``scan_in``
     - in
     - 32
     - west
     - ``core_clk``
     - 445 ps input
     - scan chain inputs, two per tile
   * - ``scan_out``
     - out
     - 32
     - west
     - ``core_clk``
     - 445 ps output
     - scan chain outputs, tied low in RTL

A budget is the delay outside the block against the named clock, counted from the mean clock arrival at the block's registers. It is an input delay for inputs and an output delay for outputs, and the least delay is 0 for all ports. In mode ``shift`` both clocks run at 10 ns and every port has 4 ns.

The register port signals:

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Signal
     - Dir
     - Width
     - Notes
   * - ``axi_awaddr``
     - in
     - 15
     - byte address, bits 1:0 ignored
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     -
   * - ``axi_wdata``
     - in
     - 32
     -
   * - ``axi_wstrb``
     - in
     - 4
     - byte enables
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     -
   * - ``axi_bresp``
     - out
     - 2
     - OKAY 2'b00, SLVERR 2'b10
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     -
   * - ``axi_araddr``
     - in
     - 15
     - byte address, bits 1:0 ignored
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     -
   * - ``axi_rdata``
     - out
     - 32
     - 0 with SLVERR
   * - ``axi_rresp``
     - out
     - 2
     - OKAY 2'b00, SLVERR 2'b10
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     -

There are no prot signals. ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` come from registers and are defined only while ``axi_bvalid`` or ``axi_rvalid`` is high.


Sample stream
-------------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Format
   * - ``in_data[32*l + 8*c +: 8]``
     - component c of lane l, two's complement, with c = 0 X I, 1 X Q, 2 Y I, 3 Y Q
   * - ``out_llr[48*l + 6*k +: 6]``
     - LLR of label bit k (0 to 7) of lane l, two's complement, -31 to 31, positive where bit 0 is the more likely

Timing
~~~~~~

The stage 0 register captures ``in_valid`` and ``in_data`` at a core edge n. The sample's LLRs appear at ``out_valid`` and ``out_llr`` after edge n+13, so a sample presented in cycle t is seen in cycle t+14. The latency is fixed, and there is no backpressure.

``out_valid`` is high for one cycle for each valid sample, and ``out_llr`` carries that sample's LLRs in the same cycle.

Outputs between valid samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 ``out_llr`` is zero in every cycle in which ``out_valid`` is low, in mode ``func`` and from the first core edge after power-up on. The FEC decoder reads ``out_llr`` in every cycle and takes a zero as an erasure. Release 1.0 holds the last LLRs instead.

The output register (stage 13) loads in every cycle. It takes the LLRs where the valid bit of stage 12 is high and zero where it is low, and ``out_valid`` takes that valid bit, so the two outputs leave the same edge and always agree. The register has no reset, so both outputs fall one edge after a core reset begins. In the table, r is the first edge that samples ``core_rst_n`` low and e the first edge after r that samples it high, as under Core reset.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Cycle
     - ``out_valid``
     - ``out_llr``, release 1.0
     - ``out_llr``, release 1.1
   * - Before the first core edge after power-up
     - unknown
     - unknown
     - unknown
   * - After edge n+13 for a valid sample captured at edge n
     - high
     - the sample's LLRs
     - the sample's LLRs
   * - A gap in the valid stream
     - low
     - the last LLRs, held (unknown until the first valid output)
     - zero
   * - After edge r, the first edge of a core reset
     - high if a sample reached the output register at r, else low
     - that sample's LLRs, else held
     - that sample's LLRs, else zero
   * - From edge r+1 until the first sample captured at edge e or later comes out
     - low
     - held
     - zero
   * - The first cycle after the reset (the one that ends at edge e)
     - low, unless the reset lasted one cycle (row above)
     - held
     - zero
   * - Mode ``shift``
     - scan data
     - scan data
     - scan data

The valid line of stages 0 to 12 is unknown from power-up until the first core reset, so ``out_valid`` has no defined value until after edge r+1 of that reset. The rule above holds in that time too, but a receiver must ignore the outputs then, and a four-state simulation sees both unknown. In ``shift`` the output flops are part of the scan chains like every other flop, and the stream outputs are defined again after a core reset in ``func``.

Function
~~~~~~~~

A sample takes one page P, with that page's four gains and its shift, when it is quantized at stage 2 (the edges are under Page swap below). Both lanes of a cycle take the same page. For lane l, component c and label bit k::

   bin[l][c] = clamp(((x[l][c] * GAIN[P][c] + 64) >>> 7) + 32, 0, 63)
   D[l][p]   = sum over c = 0..3 of TABLE[4l + c][{P, bin[l][c]}][level(p, c)]
   d         = c[k] - m
   mag       = min((d + (s ? 1 << (s-1) : 0)) >> s, 31)    with s = SHIFT[P]
   llr[l][k] = L[k] ? -mag : mag

- x is signed 8-bit and GAIN unsigned 8-bit. All arithmetic is at full width.
- TABLE[i][row][k] is bits 8k+7:8k of row ``row`` of macro i, and level(p, c) is bits 3c+2:3c of POINT p.
- m, L and c[k] form the result of lane l over the 256 points. The point with the least ``{D, label}`` gives m and L, so ties go to the lower label. c[k] is the least D among points whose label bit k differs from L[k], or 1023 if there are none. The specification (section Function) gives the merge that computes it.

Pass-through
~~~~~~~~~~~~

``dfb_out`` is ``dfb_in`` delayed by two core cycles. A value sampled at edge n appears after edge n+1. The bus has no reset and no valid, and neither reset affects it.


Register port
-------------

The port is AXI4-Lite with 32-bit data and a 15-bit byte address whose bits 1:0 are ignored. On top of the AXI4-Lite rules the slave behaves as follows.

- It serves one access at a time, from acceptance to response, and is either idle or busy.
- When idle, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high.
- It becomes busy at the edge at which it accepts an AR, or the first half (AW or W) of a write. While busy the three ready outputs are low, except that the missing half of the write being served is still accepted.
- It is idle again after the edge at which the response handshake (B or R) completes. A read that waits behind a write (below) keeps it busy until the read's own R handshake.
- All ready and valid outputs come from registers. Only ``axi_rst_n`` gates them (see AXI reset).
- Unused register bits read 0 and ignore writes. ``axi_rdata`` is 0 with SLVERR.
- Registers lie on word addresses. Address bits 1:0 of ``axi_awaddr`` and ``axi_araddr`` are not decoded, so an access to a byte address within a word reaches that word.
- No register is wider than 20 bits, so ``axi_rdata[31:20]`` is always 0, and the low bit of ``axi_bresp`` and ``axi_rresp`` is always 0 (only OKAY and SLVERR are given).

Issue and execution
~~~~~~~~~~~~~~~~~~~

The issue edge H of an access is an ``axi_clk`` edge:

- for a write, the edge at which both AW and W have been accepted (the later of the two handshakes),
- for a read, the edge of its AR handshake,
- for a read that waited behind a write, the edge of that write's B handshake.

The access is executed at core edge H+1. Its checks (core reset, active page) are made at that edge, and a register write or read takes place there.

After a response handshake at edge E the next access can be accepted at edge E+2. If the master answers at once, register writes, TABLE writes and register reads follow each other every three ``axi_clk`` cycles, POINT writes every four and POINT reads every five.

A read and a write at one edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If an AR handshake and the first half of a write complete at the same edge, the write is served first. The read waits until the write's B handshake has completed, and that edge is its issue edge. A read accepted at the same edge as a write therefore returns the value after the write (the old value if the write got SLVERR), and a read accepted before a write returns the old value. Because the slave is busy from the first accepted half of an access, a read and a write cannot meet in any other way.


Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 30 11 23 13 13 10

   * - Offset
     - Register
     - Bits
     - Read
     - Write
     - Reset
   * - 0x0000
     - CTRL
     - 0 PAGE (active page)
     - OKAY
     - OKAY
     - 0
   * - 0x0004
     - STATUS
     - 0 active page, 1 core reset
     - OKAY
     - SLVERR
     -
   * - 0x0100 + 0x20*page + 4*c
     - GAIN
     - 7:0 gain of component c
     - OKAY
     - idle page only
     - 32
   * - 0x0110 + 0x20*page
     - SHIFT
     - 2:0 LLR shift
     - OKAY
     - idle page only
     - 0
   * - 0x1000 + 4*p
     - POINT p
     - 11:0 levels, 19:12 label
     - OKAY
     - OKAY
     - kept
   * - 0x4000 + 8*((4*lane + c)*128 + 64*page + bin) + 4*half
     - TABLE
     - 31:0 half of a row
     - SLVERR
     - idle page only
     - kept

The reset column is the value after a core reset. "Kept" means not reset, so POINT and TABLE contents are unknown until firmware writes them. A write to the active page gets SLVERR and changes nothing.

Every other address gets SLVERR for reads and writes, 0x0114 to 0x011C among them. The per-page registers lie at these offsets:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Page 0
     - Page 1
   * - GAIN, c = 0 to 3
     - 0x0100, 0x0104, 0x0108, 0x010C
     - 0x0120, 0x0124, 0x0128, 0x012C
   * - SHIFT
     - 0x0110
     - 0x0130

With ``LANES`` = 2 the POINT registers span 0x1000 to 0x13FC, and TABLE spans 0x4000 to 0x5FFC (0x4000 + 0x1000*LANES - 4 in general).

Fields
~~~~~~

- STATUS bit 0 is the active page. Bit 1 is 1 if ``core_rst_n`` was sampled low at the executing edge H+1.
- POINT p (0 to 255) is slot p[3:0] of tile p[7:4]. Bits 3c+2:3c hold the level index of component c, and bits 19:12 the label.
- A TABLE address selects macro i = 4*lane + c, the row ``{page, bin}`` of that macro, and one half of the row. Half h holds levels 4h to 4h+3, with level 4h+j in write data bits 8j+7:8j, which is row bits 32h+8j+7:32h+8j. With ``LANES`` = 2 the address bits are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address bits
     - Field
   * - 2
     - half
   * - 8:3
     - bin
   * - 9
     - page (macro address bit 6)
   * - 12:10
     - macro i = 4*lane + c
   * - 14:13
     - 2'b10

Byte strobes
~~~~~~~~~~~~

``axi_wstrb`` is honoured as byte enables by all registers.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Register
     - Strobes used
     - Bits each strobe enables
   * - CTRL
     - 0
     - bit 0
   * - GAIN
     - 0
     - bits 7:0
   * - SHIFT
     - 0
     - bits 2:0
   * - POINT
     - 0, 1, 2
     - strobe 0 bits 7:0, strobe 1 bits 15:8, strobe 2 bits 19:16 (strobe 3 is ignored)
   * - TABLE
     - 0 to 3
     - strobe j drives the macro's write mask for level 4*half + j, and the other half of the row is not written

A write whose strobes enable none of the register's used bits changes nothing and gets OKAY. The rules for the active page, the core reset, STATUS and unmapped addresses still give SLVERR. The response edge does not depend on the strobes. For example, a POINT write with ``axi_wstrb`` = 4'b0100 changes only label bits 19:16 and keeps the levels.


Access timing
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Access
     - Takes effect
     - Response set after edge
   * - CTRL, GAIN or SHIFT write
     - The register is written at core edge H+1.
     - H+2 (B)
   * - CTRL write that changes PAGE
     - PAGE is written at H+1. Samples captured at stage 0 at edge H or later use the new page, its gains and its shift, and samples captured at H-1 or earlier the old ones. The last table read of the old page is at edge H+2.
     - H+2 (B)
   * - TABLE write
     - The macro row is written at the ``axi_clk`` edge H+2 (``wclk``) if the row's page is idle after core edge H+1 and ``core_rst_n`` was sampled high at H+1. Otherwise nothing is written and B is SLVERR.
     - H+2 (B)
   * - POINT write
     - The tile's point register is written at core edge H+3. Samples captured at stage 0 at edge H-2 or later use the new levels and label, and samples captured at H-3 or earlier the old ones.
     - H+4 (B)
   * - CTRL, STATUS, GAIN or SHIFT read
     - The value held in the cycle that ends at core edge H+1 is returned.
     - H+2 (R)
   * - POINT read
     - The point register as it stands after core edge H+1 is returned.
     - H+6 (R)
   * - STATUS write, TABLE read, unmapped address
     - Nothing changes, SLVERR.
     - H+2 (B or R)

The response edge depends only on the kind of access. It is the same for OKAY and SLVERR and for any strobes. A write response is returned after the write has taken effect, so firmware that waits for B sees the new state.

For STATUS bit 0, "the value held in the cycle that ends at H+1" means that a core reset sampled first at H+1 is shown in bit 1 while bit 0 still shows the page from before it.


Accesses and the stream
-----------------------

The slave serves one access at a time, so two accesses cannot overlap. Accesses meet only the stream and the resets.

Page swap
~~~~~~~~~

Let a CTRL write that changes PAGE have issue edge H.

- Samples captured at stage 0 at edge H or later are quantized at stage 2 (edge H+2 or later) with the new page, its four gains and its shift. Samples captured at H-1 or earlier use the old page, gains and shift.
- The last table read of the old page is at edge H+2, and B is set after the same edge.
- The earliest next access is issued at H+6, so a row write to the page just left reaches its macro at H+8 at the earliest.
- The stream loses no cycle in a swap.

A CTRL write of the page that is already active changes nothing in the stream and answers at H+2.

Writes to the active page
~~~~~~~~~~~~~~~~~~~~~~~~~

A TABLE, GAIN or SHIFT write whose page is the active one after core edge H+1 gets SLVERR and changes nothing. The page after H+1 includes the effect of a core reset sampled at H or H+1, which makes page 0 active. Because only the idle page can be written, a macro's read port and write port are on different pages at the edge of a row write, and a row write never changes what a sample in flight reads.

Point-map write
~~~~~~~~~~~~~~~

Let a POINT write have issue edge H. The top drives the tile's configuration port in the cycle after core edge H+2, and the point register is written at core edge H+3. Each sample reads the levels and the label once, at stage 6, so a sample captured at stage 0 at edge H-2 or later uses the whole new register, and one captured at H-3 or earlier the whole old one. No sample sees part of a write. The stream does not stop.

Table row write
~~~~~~~~~~~~~~~

A row write lands on the idle page at ``axi_clk`` edge H+2. Samples see it only after a later swap makes that page active.


Errors
------

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Case
     - Response
   * - Address outside the map
     - SLVERR for reads and writes
   * - STATUS write
     - SLVERR
   * - TABLE read
     - SLVERR
   * - TABLE, GAIN or SHIFT write to the active page
     - SLVERR, no change
   * - Any access whose executing edge H+1 samples ``core_rst_n`` low, other than a STATUS read
     - SLVERR, no change
   * - STATUS read whose executing edge samples ``core_rst_n`` low
     - OKAY, bit 1 set

``axi_rdata`` is 0 with SLVERR.


Core reset
----------

``core_rst_n`` is synchronous to ``core_clk``, active low and sampled at core edges. Let r be the first core edge that samples it low, and e the first edge after that which samples it high.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Effect of the core reset
   * - Samples
     - A sample captured at stage 0 at edge n with n+13 at most r comes out as usual, so the one that reaches the output register at r still comes out. Every later sample in flight at edge r is dropped, and the samples presented in the cycles ending at r to e-1 are not taken.
   * - ``out_valid``
     - Low after edge r+1, until the first sample captured at edge e or later comes out (after edge e+13 at the earliest). The valid registers of stages 0 to 12 take the reset at r. The output register has no reset and follows stage 12, because the reset pin is on the west edge and the output register at the east end.
   * - ``out_llr``
     - Zero from edge r+1 on, while ``out_valid`` is low (release 1.1). Release 1.0 keeps its value.
   * - CTRL.PAGE, GAIN, SHIFT
     - 0, 32 and 0 (both pages) at each edge that samples the reset low.
   * - POINT, TABLE
     - Kept.
   * - Pass-through
     - Not affected.
   * - Register port
     - Not reset. It still accepts accesses, and each is judged at its executing edge.

Accesses near a core reset:

- An access whose executing edge H+1 samples ``core_rst_n`` low gets SLVERR and changes nothing. A STATUS read is the exception and returns OKAY with bit 1 set.
- A register write executed at H+1 and followed by a reset sampled at H+2 has already taken effect and gets OKAY. The reset then returns the register to its reset value.
- A TABLE write whose executing edge sampled ``core_rst_n`` high is written at H+2 even if a reset is sampled at H+2, and gets OKAY.
- A TABLE write executed just after a reset (sampled at H, not at H+1) is judged with page 0 active, so a row of page 0 is refused and a row of page 1 is written.
- A POINT write whose executing edge sampled ``core_rst_n`` high completes at H+3 even if a reset is sampled at H+2 or H+3, and gets OKAY, because point maps are kept.
- A reset of a single core cycle therefore refuses an access only if it falls on that access's executing edge, whether the reset edge is an ``axi_clk`` edge or the core edge between two.

In the first cycle after the reset, the sample presented in the cycle that ends at edge e is captured and processed with page 0, gains of 32 and shift 0, and an access executed at edge e is served normally. ``out_valid`` is low and ``out_llr`` zero in that cycle, except after a reset of a single cycle (e = r+1), where the outputs still show the sample that reached the output register at r, if there was one.


AXI reset
---------

``axi_rst_n`` is synchronous to ``axi_clk``, active low and sampled at ``axi_clk`` edges. Let R be the first ``axi_clk`` edge that samples it low, and E the first ``axi_clk`` edge after that which samples it high.

- ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low in every ``axi_clk`` cycle in which ``axi_rst_n`` is low. They are gated by ``axi_rst_n`` without a register, because a registered ready would still complete a handshake at edge R. No handshake therefore completes at an edge that samples ``axi_rst_n`` low.
- The slave and the table write port return to idle at R.
- A write whose address and data were both accepted before R (H at R-2 or earlier) completes once, as in the access timing table, even where its effect edge is R or later. It gets no B, even if ``axi_bvalid`` had already been set.
- A write of which only one half (AW or W) was accepted before R is discarded. Nothing is written and there is no B.
- A read accepted before R, issued or waiting, gets no R. Reads have no side effects.
- Configuration, point maps, tables, the active page and the stream are untouched.

In the first ``axi_clk`` cycle after the reset, the cycle that ends at E, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high. An access presented in that cycle is accepted at E and served normally. Samples presented during the AXI reset or just after it are processed as usual.

We gate these outputs on a combinational path from the ``axi_rst_n`` pin to five output pins within one ``axi_clk`` cycle. With the 890 ps output budget and the 27 ps setup uncertainty, ``axi_rst_n`` needs an input budget of half the core period, 445 ps, as the port table gives for both resets. That leaves 1778 - 890 - 445 - 27 = 416 ps for the path inside the block. An input budget of 890 ps, as for the other ``axi_*`` ports, would leave -29 ps.

The two resets are independent. With both asserted, each acts on its domain as above.


Firmware sequence
-----------------

A channel estimate update runs as follows. Each step waits for the response of the access before it and checks that it is OKAY.

#. Read STATUS. Bit 0 is the active page A, and the idle page is I = 1 - A.
#. Write the rows of page I in all eight tables (two halves for each of 64 bins, 1,024 writes), the four gains of page I and the shift of page I.
#. Write CTRL with PAGE = I. Samples captured from the issue edge of this write on use the new estimate.
#. After the B of that write, page A is idle and may be rewritten for the next estimate.

If any response is SLVERR, a core reset may have returned the active page to 0 (STATUS bit 1 shows a reset in progress), and the update starts again from step 1. A core reset leaves no record once it has ended, so the update sees only a reset that falls on the executing edge of one of its accesses; one between two accesses returns the page, gains and shift while every response stays OKAY. After any core reset, firmware starts the update again from step 1.

After power-up or a scan shift, POINT registers and both table pages are unknown. Firmware writes all 256 POINT registers and the rows, gains and shift of page 1, and then swaps to page 1. The LLRs of samples taken before that are unknown. A point map can also be rewritten during traffic, with the timing above.
