Integration
===========

The classifier (``nsh_classifier``) is delivered as a hard macro built in two levels on ASAP7. The top holds the lane inputs, the configuration decoder, the dispatcher, the collector and the two pass-through bus stages, and places eight copies of one hardened pipe (``nsh_pipe``) in a south and a north row of four, with a spine between them. The behaviour at the ports is given in the Interface document, and the floorplan, clocking and budgets in the Design plan. This document gives what a chip team needs to place, connect, time and test both levels.

Each figure below names the run that produced it. Records are cited by title and section. A figure without a named run is a rule or a setting of the flow, not a measurement.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - source
   * - ``nsh_pipe``
     - 267.57 x 168.21 um, die equal to core
     - the pipe's floorplan settings
   * - ``nsh_classifier``
     - 1,183.68 x 486.00 um, core 1,183.68 x 483.84 um (from y = 1.08 um)
     - the top's floorplan settings

The top's outline carries the lane channels described in the Design plan (Floorplan). Both outlines were judged in the release run of release 1.0 (Release 1.0, Verdicts), where the top's die area of 575,268 um2 met its goal of 590,000 um2 and the pipe's 45,007.9 um2 met 45,050 um2.

Pins
----

ASAP7 routes M5 and M7 vertically and M4 and M6 horizontally, so pins on the north and south edges are on M5 or M7 and pins on the west and east edges on M4.

Pipe
~~~~

Every signal pin of the pipe is on the north edge on M5, over the central column between x = 86.88 um and x = 180.69 um (four SRAM widths and two 10 um channels in from either side). In the south row (orientation R0) these pins face the spine, and in the north row (orientation MX) they face it as well.

.. list-table::
   :header-rows: 1

   * - pins
     - edge and layer
     - place
   * - ``core_clk``
     - north, M5
     - middle of the edge
   * - ``scan_en``, ``scan_mode``
     - north, M5
     - 3 um west and 3 um east of the middle
   * - ``scan_in[k]``, ``scan_out[k]``
     - north, M5
     - a pair in the k-th eighth of the central column, 1.2 um apart
   * - every other signal pin
     - north, M5
     - placed by the pin placer over the central column
   * - ``VDD``, ``VSS``
     - M6
     - horizontal straps 0.288 um wide across the whole pipe, 10.8 um apart a net, 16 of each

Top
~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge and layer
     - place
   * - ``hdr0_*``, ``hdr1_*``
     - south, M5 and M7
     - the 64 um foot of lane channel A (between pipe columns 0 and 1), lane 0 in the west half and lane 1 in the east half
   * - ``hdr2_*``, ``hdr3_*``
     - south, M5 and M7
     - the foot of lane channel C (between pipe columns 2 and 3), lane 2 west and lane 3 east
   * - ``core_rst_n``, ``core_clk``, ``buf_clk``, ``buf_rst_n``
     - south, M5
     - in that order from west to east, 0.96 um apart, ``core_clk`` at the middle of the edge, under the clock channel
   * - ``res0_*``, ``res1_*``
     - north, M5
     - centred on the head of lane channel A, 0.24 um apart
   * - ``res2_*``, ``res3_*``
     - north, M5
     - centred on the head of lane channel C, 0.24 um apart
   * - ``scan_mode``, ``scan_en``, ``scan_in[0:87]``, ``pb_in_valid``, ``pb_in_data[0:1023]``
     - west, M4
     - in that order from south to north, 0.096 um apart, centred on the spine's centre line
   * - ``scan_out[0:87]``, ``pb_out_valid``, ``pb_out_data[0:1023]``
     - east, M4
     - opposite their west counterparts, so ``pb_out_data[i]`` faces ``pb_in_data[i]``; the two places opposite ``scan_mode`` and ``scan_en`` are empty
   * - ``VDD``, ``VSS``
     - M9
     - vertical straps 2.0 um wide, VSS centred at x = 4.2 + 10 i um and VDD at x = 9.2 + 10 i um

Within a lane, the pins go in the order valid, first, last, tag, data, ready, spread evenly over the places at the channel's foot. The places are every second track of M5 (96 nm pitch) and of M7 (128 nm pitch), less the tracks under the top's M5 supply straps, merged in order of x. Each result group is in the order valid, hit, rule, action, tag, for the lower lane first.

Clocks
------

Both clocks enter at the middle of the top's south edge on M5 and climb the clock channel between pipe columns 1 and 2, through a buffer island at mid-height of the south pipe row, to the spine centre. From there trunks on M6 and M7 feed the pipe columns and the spine. Inside a pipe, the tree runs from the clock pin at the middle of the north edge on M5 and M6.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - what it clocks
   * - ``core_clk``
     - 689.6 ps (1.45 GHz)
     - 20.7 ps, 8 ps
     - everything but the bus stages
   * - ``buf_clk``
     - 800 ps (1.25 GHz), asynchronous to ``core_clk``
     - 24 ps, 8 ps
     - the two bus stages only
   * - both, in the shift mode
     - 10 ns
     - 300 ps, 8 ps
     - scan shift

The block's insertion budget from ``core_clk`` to any flop is 650 ps, 360 ps of it in the top and 250 ps in the pipe (Design plan, Clocks). The pipe's tree measured 237 ps of mean latency at its port registers with 31 ps of skew in the pipe's second whole sign-off run (First layout of the pipe, Sign-off, second whole run), on a layout whose DEF the release run rebuilt unchanged. In flat timing at ``SS_aged`` of the delivered layout (commit 1af19ea, ``make check-flat-timing``), ``core_clk`` reaches the block's clock pins between 422.2 and 691.8 ps after the pin (the earliest a clock gate's, the latest a flop's) and the latest SRAM clock pin at 725.7 ps; this is the latency that the block presents to chip clock-tree synthesis, and it misses the 650 ps budget. The top's timing views are written from the routed database with propagated clocks and no source latency, so the insertion inside the block is carried in the views' arcs.

The top's second ECO stage puts delay cells in front of the clock pins of port registers that end more than 30 ps before the mean of their clock's port registers, of clock gates whose enable or registers' inputs are short, which moves a gate's registers later with it, of registers whose data inputs still miss, a port register among them to at most 30 ps after the mean, and of registers at the pipes' pins that end more than 30 ps before the mean of those registers. On the delivered layout (commit 1af19ea, whole run 12 of the top, sign-off's clocks check) ``buf_clk``'s port registers lie within their limit, and 206 of ``core_clk``'s 2,595 lie more than 34.5 ps from their mean at ``SS_aged``, the worst ``u_port2.port_data[30]`` 37.1 ps before it: lane 2's port registers, which the LVT gate that the third ECO stage gave their clock gate moved about 11 ps earlier. In flat timing the skew between the top's registers and the pipes' registers across the boundary is 57.60 ps at ``SS_aged`` and 30.07 ps at ``FF``, within the plan's 60 ps.

Both levels' SDC hold every pin on a clock path to 50 ps of transition (``set_max_transition -clock_path``), which sign-off's electrical check does not judge. The own clock-path slew check (``make check-clock-slew-pipe``, ``make check-clock-slew-top``) reads, on the delivered layouts and sign-off's parasitics, 29 of the pipe's pins over it at ``SS_aged`` (54.99 ps at the worst, the SRAM clock feeds) and 31 of the top's (78.57 ps at the worst, the configuration hold's leaf at the clock channel's foot; the clock ports and the island buffers' inputs at 59.4 to 68.4 ps), and 9 of the top's at TT and at FF; the pipe meets it at TT and FF. The pins are listed in the README's open items.

Port budgets
------------

Port budgets are shares of the clock period, counted from the mean clock arrival at the registers behind each clock's ports rather than from an ideal clock at the pin (Design plan, Clocks). Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - share outside the block, setup
     - outside, hold
   * - ``hdrN_valid``, ``hdrN_first``, ``hdrN_last``, ``hdrN_tag``, ``hdrN_data``, ``hdrN_ready``
     - ``core_clk``
     - 40% (275.8 ps)
     - 0
   * - ``resN_*``
     - ``core_clk``
     - 50% (344.8 ps)
     - 0
   * - ``pb_in_*``, ``pb_out_*``
     - ``buf_clk``
     - 45% (360 ps)
     - 0
   * - ``scan_in``, ``scan_out`` of chains 0 to 83
     - ``core_clk``
     - 50%
     - 0
   * - ``scan_in``, ``scan_out`` of chains 84 to 87
     - ``buf_clk``
     - 50%
     - 0
   * - ``scan_en``
     - ``core_clk``, in the shift mode
     - 50% of 10 ns
     - 0
   * - ``scan_mode``
     - static
     - held at 0 in the functional mode and at 1 in the shift mode
     -
   * - ``core_rst_n``, ``buf_rst_n``
     - asynchronous
     - at most one period of their own clock to the synchroniser's first stage, no hold check
     -

Inside the top, every pipe port is registered on both sides of the boundary, and the pipe is built with half the period on each side of every port (both modes).

In whole run 12 of the top (the delivered layout, commit 1af19ea) every port path meets its budget at func ``SS_aged``; the closest are the scan inputs into pipe 0's dispatch stage and lane 0's data inputs, from +1.2 ps (``scan_in[5]``), 30 of them under +5 ps, the ready pins +61.9 ps or more and the result pins +49.3 ps or more, and every port path meets hold at ``FF``.

Supplies and bumps
------------------

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. The pipe's grid is M1 and M2 rails, M5 straps 0.12 um wide every 5.4 um, and the M6 straps that are its pins. At the top, M1 and M2 rails are fed from M5 straps 0.216 um wide every 5.4 um in the strips, channels and spine, and the M8 straps (1.6 um wide, 10.8 um pitch) and the M9 straps (2.0 um wide, 10 um pitch) carry the supply across the die. A further M8 strap 0.5 um wide runs 2.42 um inside each edge of the spine, VDD along the south edge and VSS along the north, where the regular straps leave the edge rows 10 um from a feed of that net. Each pipe's M6 straps are joined to M9 by a stack at each crossing with an M9 strap, two cuts wide, since the deck limits M7 to 640 nm across.

The bumps stand on the M9 straps in two 50 um grids that share their rows. A VDD bump is at x = 29.2 + 50 i um with its pad from y = 10 + 50 j um, and a VSS bump is 25 um east of it in the same row, so that both nets have a row 10 um inside the south and north die edges. The drop analysis feeds each bump at three points 8 um apart along its strap, under a 16 um pad. The bump list holds 230 VDD and 230 VSS bumps for the present outline; the easternmost bump columns are at x = 1,129.2 um (VDD) and 1,154.2 um (VSS).

The static drop limit of 3% a rail is shared between the levels: 1.0% in the pipe and 2.0% at the top, because the drops add.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - drop, VDD and VSS
     - run
   * - ``nsh_pipe``
     - 1.0%
     - 0.96% (worse rail)
     - release run (Release 1.0, Verdicts)
   * - ``nsh_classifier``
     - 2.0%
     - 13.36%, 12.49% at the pipes' centres, with each pipe's current drawn at the centres of its strap pins; up to 9.1% and 9.5% in the top's own cells at the die's north corners
     - whole run 12 of the top, layout of commit 1af19ea (Top: port budgets on the final tree, surplus hold cells, port and boundary balance, and the island's fill, Sign-off)
   * - ``nsh_classifier``
     - 2.0%
     - 1.63%, 1.75%, with each pipe's current drawn along its straps; the VSS figure at the clock buffer island in the clock channel
     - ``make check-ir-top`` on the layout of commit 1af19ea with the instance powers of whole run 12

The power behind these figures is 134.6 mW a pipe in the pipe's sign-off of the release run, of which the SRAMs took 118 mW in its run 2 (First layout of the pipe, Sign-off, second whole run), and 1,232.9 mW for the whole block in whole run 12 of the top. The own analysis meets the top's limit and sign-off's does not, and the top's drop stays open.

Reset
-----

Both resets are active low and asynchronous at the pins. Each is taken through a two-stage synchroniser on its own clock for assertion and release, and every register enters and leaves reset on a clock edge, so the clock must run while the reset is held.

1. At power-up, hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and ``buf_rst_n`` low for at least 8 ``buf_clk`` cycles, with both clocks running.
2. Release the resets in either order and at any phase. ``hdrN_ready`` rises at most 64 ``core_clk`` cycles after the first edge that samples ``core_rst_n`` at 1. The bus passes words from the fourth ``buf_clk`` edge that samples ``buf_rst_n`` at 1.
3. After reset the pairs are invalid, the extractors disabled and the rule-enable register 0, and every pair and extractor reads 0, so no packet hits. Match rows and actions are undefined after power-up and kept across a core reset. Write the pairs, the extractors and every match row and action of a rule before enabling the rule.

The full behaviour of each reset against transfers in progress is given in the Interface document (Resets). Inside the top, each pipe's ``rst_n`` comes from the top's reset tree two registers after the core synchroniser, and the pipe registers it once more. With ``scan_mode`` at 1 the pipe's reset follows its ``rst_n`` pin directly, so the tester controls it during capture. While the chains shift, both resets are held released.

Scan
----

The scan flops are the library's ``SDFH`` flops, swapped in after the floorplan and stitched by location after global placement. They have only an inverted output, so the shift data inverts at every stage of a chain. The reset synchronisers and the configuration hold register (``config_hold``) are kept out of the chains. Clock gates take their test enable from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - content
   * - ``nsh_pipe``
     - 8
     - ``core_clk``
     - the pipe's flops; each chain starts and ends on the flops under its own pin pair
   * - ``nsh_classifier``, chains 0 to 63
     - 64
     - ``core_clk``
     - top chain k passes through chain k mod 8 of pipe k / 8, with a top flop beside each of the pipe's scan pins and at most 250 um between top flops on the way from and to the top's scan pins
   * - ``nsh_classifier``, chains 64 to 83
     - 20
     - ``core_clk``
     - the top's other ``core_clk`` flops, in bands from south to north
   * - ``nsh_classifier``, chains 84 to 87
     - 4
     - ``buf_clk``
     - the flops of the two bus stages

In operation ``scan_en`` and ``scan_mode`` are static at 0, and the functional mode holds them there by case analysis. In the shift mode ``scan_mode`` is held at 1 and both clocks run at 10 ns, in phase. ``scan_en`` changes there between shift and capture, and sign-off times it from its pin to every scan flop, clock gate and pipe of both clocks against ``core_clk``, with half the period outside the block. In the release run's floorplan and scan checks (Release 1.0, Own checks), the pipe's eight chains held 825 to 830 flops and the top's 88 chains 511 to 838 of the top's own flops, each on one clock, against a plan of at most about 1,000 flops a chain (Design plan, Test). A top chain through a pipe adds that pipe chain's flops; the scan shift check shifted every chain end to end (4,270 cycles at the top).

Routing layers and keep-outs
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``nsh_pipe``
     - ``nsh_classifier``
   * - signal routing
     - M2 to M6
     - M2 to M7, with no signal over a pipe
   * - clock routing
     - M5 and M6
     - from M6 up
   * - supply grid
     - M1, M2, M5, M6; pins on M6
     - M1, M2, M5, M8, M9; pins on M9
   * - highest layer used
     - M6
     - M9

The pipe's abstract obstructs every layer that the pipe uses over its outline, and is opened over each signal pin and its spacing to wide metal out to the edge. The top keeps M7 over the pipes for the supply stacks, closes the clock channel to routing on M2 to M6 outside the buffer island, and keeps 80% of the M6 tracks in a 6 um corridor along the spine's centre line, between the outer pipe columns, free for the clock trunks. The island's rows are blocked for the clock trunk, and the top's rows stop 2.0 um short of each pipe in x and 1.08 um in y. Inside the pipe, the SRAMs keep a 2 um placement halo, and the grid leaves 2.0 um by 0.5 um around each SRAM.

The top uses every layer up to M9, so a chip route over the block must go above M9.

Estimates
---------

The SRAM models ship a single typical timing view. It is scaled by 1.06 for ``SS_aged``, used unscaled at ``TT`` and ``FF``, and derated by 10% at every corner. SRAM power is taken as 3.0 mW a ``fakeram_256x128`` and 1.0 mW a ``fakeram7_128x64``. These figures rest on those models and are estimates:

- every timing figure of a path through an SRAM, which includes the pipe's slack and the top's timing through the pipe's views;
- the pipe's power, whose SRAM share the pipe's record judges likely high, and the block's power, which takes the pipe's figure;
- the static drop at both levels, which rests on that power.

Hand-off views
--------------

``make handoff`` collects both levels' views in ``build/handoff/``, one folder a level. It never reruns a layout stage. A view older than its level's final database, or parasitics from a sign-off run that did not judge the present layout, stop it.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/LEVEL/``
     - made by
   * - layout
     - ``LEVEL.gds``
     - copied from the final stage
   * - abstract
     - ``LEVEL.lef``
     - the pipe's from its view step; the top's written with its slow view
   * - timing
     - ``LEVEL.SS_aged.lib``, ``LEVEL.TT.lib``, ``LEVEL.FF.lib``
     - the pipe's from its view step; the top's from its final database with the pipe's hand-off view of the same corner, one corner to a session
   * - netlist
     - ``LEVEL.v``
     - the final netlist
   * - parasitics
     - ``LEVEL.SS_aged.spef``, ``LEVEL.TT.spef``, ``LEVEL.FF.spef``
     - the level's last whole sign-off run
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - written from the final database with every corner's parasitics, the port budgets resolved against the routed clock tree, and then read at each corner on the netlist, where any warning or error rejects the file

The timing views of both levels carry no input driver in their input arcs, because the view script reads the constraints without a driving cell. The chip team counts its own driver into the input budget. Beside the views, ``build/handoff/reports/`` holds each level's last sign-off report and the own checks' reports, and ``build/handoff/MANIFEST.txt`` lists every view with its size, each sign-off verdict with its failed, open and unrun checks, and each report with its date, marking those older than the final database. A missing or empty view makes the target fail. A missing report is listed, not fatal.

Aged view
~~~~~~~~~

``make aged`` builds the ``SS_aged`` libraries in ``build/aged/``, from the kit under ``FLOW_HOME``, which must be set in the environment. It takes the kit's SS libraries of the AO, OA, SIMPLE, INVBUF and SEQ families in LVT, RVT and SLVT, and both SRAM libraries, and scales every ``cell_rise``, ``cell_fall``, ``rise_transition`` and ``fall_transition`` table by 1.06 in exact decimal arithmetic, keeping each value's notation. Nothing else changes. A compressed library is read through gunzip. A value that is not a number, a file with no delay or transition table, a table left open at the end of the file, or a missing file stops the script with the file, the line where there is one, and the reason, and leaves no output for that file.

``make test-aged`` checks the script on the cases of its own: a small library, plain and compressed, must give the hand-scaled result byte for byte, and a malformed number, a file with no tables, an unterminated table and a missing file must each be refused with its message and leave nothing behind.
