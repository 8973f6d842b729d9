Top: flow timing against sign-off
=================================

The final step of the top's flow read +3.0 ps of worst setup slack at SS and +0.2 ps of hold at FF
on the routed top, where sign-off reads +70.2 ps and +7.1 ps on the same layout. Repair that works
on a timer 67 ps more pessimistic than sign-off spends cells, SLVT and hold padding on paths that
sign-off passes. We timed the current routed top both ways, endpoint by endpoint, and took the
difference apart.

Runs
----

- Sign-off's timing alone (``--only slack,corners``, 4 cores, 19 minutes) on the current
  ``final.def``. Both modes pass every corner::

    PASS  slack        36 of 36 items passed, 1123 s
    figures: period_ns=0.889 setup_slack_ns=0.070223 hold_slack_ns=0.007136

- The final step's timing, repeated in the layout tool on ``8_final.odb`` and ``final.spef`` with
  the flow's libraries, constraints and hooks. It gives the step's own figures::

    corner slow setup WNS 3.02 TNS 0.00 hold WNS 5.28 TNS 0.00
    corner fast setup WNS 156.25 TNS 0.00 hold WNS 0.19 TNS 0.00

- The same timing with one cause removed at a time, every endpoint's slack written out, and
  sign-off's own SPEF read in place of the flow's for the extraction term.

Causes
------

Sign-off times the flat layout in OpenSTA, one corner a session, with the constraints' 5% derates,
the 10% on the table macro and parasitics from OpenRCX. It models no crosstalk. The flow's timer
differs in four ways, listed by size.

- Switching neighbours. The layout tool's sign-off aim, which the constraints hook turns on, adds
  a delay for neighbours whose timing windows meet a net. It takes 63 ps from the worst sign-off path and
  300 ps from the long table bus wires into the tiles, which sign-off passes with 300 ps to spare.
  At FF it takes 3 to 8 ps of hold from every short path.
- The aim's own margins on late data. It scales late data by 4% because the macro's Liberty
  measures slews at other marks than the cells', and adds terms for gates whose inputs switch
  together. They take 10 to 45 ps on setup and nothing on hold.
- Extraction. The layout tool's extractor and OpenRCX differ by under 1 ps on the worst paths and
  by up to 30 ps either way on some long spine nets, all with over 150 ps of setup slack.
- Port budgets. The final step read the constraints before the SPEF, so the registers' mean clock
  arrival was taken without wires, and both corners share one reference register. The core inputs
  counted from 11.7 ps too early, which made the port paths look better than sign-off.

Clock uncertainty (27 and 8 ps), the derates, CRPR and the tile's timing views are the same in
both. With the same SPEF and the aim's timing parts off, the flow's timer gives sign-off's slack on
every register path to within 0.04 ps.

Contributions on single paths (ps; flow minus sign-off, each term removed in turn):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Check
     - Flow
     - Crosstalk
     - Aim margins
     - Extraction
     - Port reference
     - Sign-off
     - Proposed
   * - ``u_control_line.valid[5]`` (from ``core_rst_n``)
     - setup SS
     - 7.8
     - -63.1
     - -10.5
     - -0.4
     - +11.7
     - 70.2
     - 69.4
   * - ``u_config.gains[22]`` (from ``core_rst_n``)
     - setup SS
     - 8.4
     - -60.0
     - -15.7
     - +0.9
     - +11.6
     - 71.5
     - 72.0
   * - ``g_tile[7].u_tile/tbl_data[370]``
     - setup SS
     - 3.0
     - -302.7
     - -16.4
     - -24.0
     - 0.0
     - 346.0
     - 322.0
   * - ``g_pair_a[3].u_pair.reduced[156]``
     - setup SS
     - 35.9
     - -54.6
     - -45.1
     - -7.1
     - -0.3
     - 143.0
     - 135.6
   * - ``u_reduce_b_east.reduced[130]/SI``
     - hold FF
     - 2.9
     - -4.3
     - 0.0
     - +0.1
     - 0.0
     - 7.1
     - 7.2

Fix
---

The final step turns off the aim's crosstalk and fitted terms (``plain_timing`` hook) and reads
the constraints again after each SPEF. The rest of the aim stays. On the current layout the step
then reads::

    corner slow setup WNS 69.42 TNS 0.00 hold WNS 23.44 TNS 0.00
    corner fast setup WNS 198.24 TNS 0.00 hold WNS 7.23 TNS 0.00

Flow minus sign-off on the 100 worst endpoints (ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoints
     - Worst, flow / sign-off
     - Mean
     - Range
     - Std. dev.
   * - setup SS, before
     - sign-off's worst 100
     - 3.0 / 70.2
     - -50.6
     - -72.0 to -23.3
     - 11.9
   * - setup SS, before
     - flow's worst 100
     -
     - -192.9
     - -344.6 to -58.2
     - 78.9
   * - hold FF, before
     - sign-off's worst 100
     - 0.2 / 7.1
     - -5.4
     - -7.3 to -3.5
     - 0.9
   * - hold FF, before
     - flow's worst 100
     -
     - -11.9
     - -63.1 to -4.0
     - 8.0
   * - setup SS, after
     - sign-off's worst 100
     - 69.4 / 70.2
     - -0.6
     - -6.7 to +1.3
     - 2.0
   * - setup SS, after
     - flow's worst 100
     -
     - -2.0
     - -7.7 to +1.3
     - 3.0
   * - hold FF, after
     - sign-off's worst 100
     - 7.2 / 7.1
     - +0.2
     - -0.4 to +0.7
     - 0.2
   * - hold FF, after
     - flow's worst 100
     -
     - -0.1
     - -7.9 to +0.7
     - 1.4

The changed final step also ran through to its outputs in a scratch folder from the current
``7_route.odb`` (exit 0, 0 router markers, 662 SLVT cells swapped as before).

The flow now carries both changes (commits bf3ca97 and d69ca96): the timing parts are off from
the tree step on, repair keeps 5 ps of hold, and the final step reads the constraints after the
SPEF. Rebuilt from the floorplan, the top has the 65,699 cells and 3,835 hold cells of the trial
with the 5 ps margin, and its SLVT share of 6.8% is far under the 27% at which the post-route
swap acted, so that step is gone.

Repair stages
-------------

The tree and routing steps repair on the same aim. On the final netlist the aim reads the placement
estimate 78 ps, the global-route estimate 62 ps and the extraction 62 ps worse than sign-off on
sign-off's worst 100 endpoints (means), and costs 5 ps of hold at FF at every stage. Without its
timing parts the global-route estimate lies within 7.5 ps of sign-off on those endpoints, and the
placement estimate 9 ps on the safe side on average (19 ps at most).

We ran the tree, routing and final steps again from the present ``5_place.odb`` with the parts
off from the tree on. Sign-off's timing of these trial layouts was not run. The figures marked
(own timing) come from OpenRCX and OpenSTA run as sign-off runs them, which gave exactly sign-off's
+70.2 and +7.1 ps on the current layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS (flow / own timing)
     - Hold FF (flow / own timing)
     - Hold cells
     - SLVT before the swap
     - Cells
   * - current
     - 3.0 / 70.2 (sign-off)
     - 0.2 / 7.1 (sign-off)
     - 6,590
     - 28.0%
     - 65,384
   * - trial, hold margin 0
     - 54.7 / 59.5
     - 0.4 / -1.9
     - 2,960
     - 6.9%
     - 64,825
   * - trial, hold margin 5 ps
     - 65.1 / 70.7
     - 5.9 / 5.5
     - 3,835
     - 6.8%
     - 65,699

With no hold margin one AXI input (``u_axi_slave.write_addr[4]``) missed hold by 1.9 ps, because
repair times both corners in one session and the port budgets then count from a register near the
mean at both. A hold margin of 5 ps covers that. The trial with the margin used 2,755 fewer hold
cells and left 6.8% SLVT, but 2,249 more repeaters for long wires and 924 more rebuffers.

Not checked
-----------

- Sign-off was not run on the changed final step's layout or on the trial layouts. The trials'
  figures rest on our own timing.
- Crosstalk is judged by no check. With the aim's term off, the flow no longer sees the 55 to 300
  ps that the layout tool's crosstalk term adds on the tightest paths and the table bus, and
  nothing else measures it.
- Away from the worst 100, hold at FF reads up to 18 ps better in the flow than in sign-off, on
  table bus inputs of the tiles (extraction). Every endpoint that reads more than 2 ps better keeps
  at least 25 ps of hold in sign-off. That was checked on the current layout only.
- The output ports stay up to 56 ps pessimistic at SS (43 on average) and up to 25 ps at FF,
  because the layout tool counts an output budget from the reference register's early arrival.
  These ports keep at least 140 ps of setup and 30 ps of hold in the flow, so no repair acts on
  them.
- The shift mode and the TT corner were not compared. Sign-off's shift-mode hold equals the
  functional one.
- Placement still repairs on the aim (78 ps pessimistic on its estimate, with 70 ps of setup
  margin on top). It was not tried without it.
- The trials were not taken to GDS, DRC, LVS or the equivalence check.
- Paths through the table macros rest on its typical-only Liberty and are estimates.
