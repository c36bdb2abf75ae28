Lane channels at the top
========================

Whole sign-off runs 1 to 3 of the top showed that the lanes and results cannot cross the pipes unbuffered on M7: the best of three attempts left 209 ps of transition against 100 ps (review row A2). The floorplan now takes them through two channels with repeaters, one between pipe columns 0 and 1 for lanes and results 0 and 1, one between columns 2 and 3 for lanes and results 2 and 3, as derived in the plan (Floorplan). The die grew from 1,100.16 to 1,183.68 um (575,268 um2 against the 590,000 um2 goal). The change was read before it was built by a reader who had no part in it; rows C1 to C10 of the design review hold the findings.

All flows ran at 8 threads. The trials ran in a build folder of their own (``TOP_BUILD=build/top_chan``); the layout that was kept is the flow of commit be77ccf in ``build/nsh_classifier`` (``make nsh_classifier_ci``).

Floorplan and placement
-----------------------

The floorplan check on the placed top (``make check-floorplan-top``) passes its channels, pins and lane-pin items: channels of 48.078, 8.142 and 48.078 um in both rows, 80 cells in the island and none elsewhere in the clock channel, and all 2,096 lane pins inside their feet. Its ``input`` item needs the pipe's chain lengths, which ``make check-floorplan-pipe`` writes first.

::

    cells 87147 (taps aside), cell area 16271 um2, pipes 360064 um2, core 572712 um2
    SLVT 21913 cells, 25.1%
    wns max 0.0   tns max 0.0   worst slack min 4.1
    signal nets with cells on both sides of a pipe row and over a pipe column: 2

The first placement of the change missed only the result outputs: ``res0_valid`` took 503 ps against 324 ps, because the one result reset synchroniser stood 300 um from either channel head and gated all four streams. Each lane channel now has a lane and a result synchroniser of its own (commit 5634383), which the function checks passed before layout (lock, design, bench with 16 items, coverage, and mutants, ``signoff run --only lock,design,bench,coverage,mutants``).

Clock tree
----------

The first tree of the new floorplan reached the top's registers at 1,026 to 1,060 ps and the pipes' clock pins at 730 to 759 ps (core_clk, ``SS_aged``, placement wires). Two causes were read from its paths:

- The tree was built from the clock pin at the south edge, and its first branches stood beside the pin. The buffers up the clock channel, which went in after the tree, then sent every branch up the channel, back down to the south strip and up again, about 100 ps.
- The tree balanced the top's registers against the pipes' latest internal clock path (``max_clock_tree_path``, 280 to 330 ps), through a tree that reached the pipes late.

The channel's buffers now go in ahead of the tree, so its root is the channel's mouth in the spine. The pipe clock pins are held out of the tree and get an H-tree of their own with nine BUFx16f and 516 um on every branch, and delay cells at one of the two roots put the top's registers the pipe's ``min_clock_tree_path`` (207.6 ps) after the pipe pins. In the kept layout the tree builder reports 696.4 to 718.5 ps for core_clk and 537.3 to 560.8 ps for buf_clk, and the balance ended 216.7 ps apart after five delay cells:

::

    [INFO CTS-0901]  Latency 696.4 - 718.5 ps, skew 22.0 ps, largest slew at a register 38.6 ps, wire 30924 um
    [INFO FLW-0864] top registers 334.3 ps after the pipe pins, against 207.6 ps
    [INFO FLW-0864] top registers 216.7 ps after the pipe pins, against 207.6 ps

The top's own tree is still deep: every ungated register is padded to the clock-gated ones, and the trunk runs about 0.55 ps/um. The insertion delay therefore still misses 650 ps.

Routing
-------

Global routing ended with 1,271 tracks of overflow on 1,224 gcell edges, all with free tracks, and detailed routing with no violation. The flow's routed timing (its own constraints, scan enable free):

.. list-table::
   :header-rows: 1

   * - figure
     - crossings (whole run 3)
     - lane channels
   * - setup WNS, flow
     - -70.1 ps (sign-off)
     - -87.4 ps
   * - setup TNS, flow
     - -15.36 ns (sign-off)
     - -20.2 ns
   * - worst paths
     - bus between its stages
     - configuration tokens from lane 0's FIFO to the dispatch stages of columns 2 and 3 (-84.2 ps), the bus (-34.3 ps)
   * - die
     - 534,678 um2
     - 575,268 um2

The configuration tokens, about 180 wires from lane 0's FIFO head, go to all eight dispatch stages, up to 750 um from channel A's head. The review's row C2 foresaw this.

Trials not taken
----------------

- Nets longer than 100 um held to M5 to M7 by the router's own layer rule (13,123 nets): global routing put 67% of M6 in use, and detailed routing did not close (504,326 violations after two rounds, DRT-9910). Taken out.
- Lane 0's FIFO, the configuration decoder and the dispatcher held in a region at the spine's centre: the worst paths moved to lane 0's own path, from the port registers to the FIFO's clock-gate enables 490 um away (-118.8 ps) and from the FIFO to column 0's dispatch stages (-80.8 ps), worse than the kept layout. Clock-gate enables, clocked ahead of their registers, bind both placements, as the first bus stage's does.

Sign-off run 4 of the top
-------------------------

``taskset -c 0-9 signoff run signoff/nsh_classifier.toml --only gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults -j 10`` on the kept layout, with the pipe's layout of whole sign-off run 4 of the pipe (SIGNOFF PASS, 29 checks). The DRC deck and the function checks were left out: the deck took two hours on the old floorplan, and the function checks had passed on this RTL the same day (``--only lock,design,bench,coverage,mutants``, 5 of 5). The run shared the host with CI and with ``make check-ir-top``.

::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS_aged: 8 pins over; worst _55476_/A 0.1059 ns (at most 0.1)
    OPEN  slack        32 of 36 items passed
        fail setup/func/SS_aged: -0.11311 ns (at least 0), u_fifo0.head_q[31]$_DFF_P_/QN to u_dispatch7.in_data[31]$_DFF_P_/D; 1177 of 36737 endpoints miss, by 31.77 ns in all
        fail output_setup/func/SS_aged: -0.003386 ns (at least 0), u_dispatch7.in_data[390]$_DFF_P_/QN to scan_out[46]
        fail hold/func/FF: -0.001717 ns (at least 0), u_dispatch2.in_data[355]$_DFF_P_/QN to u_pipe2/in_data[355]
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 12.057 % (at most 2), 84.4 mV at u_pipe3 (1045.4, 99.204)
        fail drop/VSS: 12.347 % (at most 2), 86.4 mV at u_pipe0 (138.482, 93.897)
    OPEN  clocks       0 of 1 items passed
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    ERROR goals        1 of 3 items passed
    figures: synth_cells=37860 die_area_um2=5.7527e+05 core_area_um2=5.7271e+05 cell_area_um2=19695 wire_length_um=3.543e+06 power_mw=1269.5 period_ns=0.6896 setup_slack_ns=-0.11311 hold_slack_ns=-0.001717
    SIGNOFF FAIL nsh_classifier (not signed off): 15 passed; failed: sdc, constrained, exceptions, goals; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: lock, design, bench, coverage, mutants, drc, record

The 15 passed checks include LVS, routing (6 of 6, in 2 h 35 min with the host shared) and levels. The die-area goal passed; the two bench goals failed only because the bench was left out of the run. Power is 1,269.5 mW (whole run 3: 1,246.4 mW), cell area 19,695 um2 and wire 3.54 m (3.21 m).

Of the 1,178 setup misses at ``SS_aged``, 837 run from lane 0's FIFO head to the dispatch stages of column 3, 78 between the bus stages (worst -56.5 ps), and one is the first bus stage's clock-gate enable from ``pb_in_valid`` (-3.1 ps). The lane ready outputs meet with 91.4 ps or more.

.. list-table::
   :header-rows: 1

   * - check
     - whole run 3 (crossings)
     - run 4 (lane channels)
   * - electrical
     - 1,224 pins over, worst 288 ps
     - 8 pins over, worst 105.9 ps
   * - setup, ``SS_aged``
     - -70.1 ps, 1,459 endpoints, -15.36 ns
     - -113.1 ps, 1,178 endpoints, -31.8 ns
   * - hold, FF
     - +6.8 ps
     - -1.7 ps, one endpoint
   * - drop, sign-off
     - 11.9% VDD, 14.1% VSS
     - 12.06% VDD, 12.35% VSS
   * - drop, ``make check-ir-top``
     - 4.10% VDD, 9.16% VSS
     - 6.05% VDD, 4.52% VSS

The timing audit behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` did not finish in its 60 minutes with the host shared; the configuration now gives each tool six times the default time (``patience = 6``). Run again with that (``signoff run --only clocks,sdc,constrained,exceptions``, 86 minutes), sdc (23 of 23), constrained and exceptions passed, and clocks passed every item, port-register skew included; its one failed item only asks that the pending row for clocks be removed, which it is. The sign-off drop still lies at the pipes' centres with their stacks at full width, so the figure keeps coming from the model that draws a pipe's current at its strap centres. The own check finds the top's own worst point at the spine's south edge beside channel A's head (load_slew218634, 347.7, 184.95), among the repeaters where the lane wires turn into the spine; the drop there is the top grid's, and is open.

Flat timing (``make check-flat-timing``, both netlists with their parasitics) on the same layout:

::

    FAIL setup/func/SS_aged: wns -87.41 ps, tns -61223.90 ps, 3056 violating endpoints
    PASS hold/func/FF: wns 7.82 ps, tns 0.00 ps, 0 violating endpoints
    FAIL insertion/func/SS_aged: max 854.32 ps (limit 650.00), min 549.52 ps over 67565 clock pins of core_clk
      pins: 67244 flop (latest 794.82 ps), 136 memory (latest 854.32 ps), 185 clock gate (latest 698.95 ps)
    FAIL boundary_skew/func/SS_aged: max |skew| 86.47 ps (limit 60.00) over 5088 register pairs through 5016 pipe pins
    PASS boundary_skew/func/FF: max |skew| 56.93 ps (limit 60.00) over 5088 register pairs through 5016 pipe pins

Against whole run 2 of the old floorplan, the boundary skew fell from 137.0 to 86.5 ps at ``SS_aged`` and from 85.4 to 56.9 ps at FF, and flat hold went from -10.8 ps to a pass; insertion rose from 805.5 to 854.3 ps. The worst flat setup path is a scan hop that this check times in the func mode.

Not run on this layout: the DRC deck.

The layout of this run has a fault that the CI dry run of commit 1342a97 found: the scan swap's keep-out pattern (``*reset_sync.*``) missed the per-channel synchronisers' new names, so their eight flops became scan flops on the chains, and the floorplan and scan check failed its ``chain_keep_out`` item. The pattern is ``*reset_sync*.*`` since commit ca26413. On a placement with the new pattern (``make TOP_BUILD=build/top_fix build/top_fix/placed.def``) the floorplan and scan check passes all 13 items, with 14 synchroniser flops plain and none on a chain. That layout has not been through sign-off; the figures above are those of the faulty one, where eight flops differ.
