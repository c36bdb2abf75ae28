Top: the clock trees' balance, the island and the trunk layers, with the configuration hold
=========================================================================================

The layout of commit 619c27c carries the configuration hold (``config_hold``) and met the port-register skew, but against the layout of commit 2c6a3ce it missed top setup in sign-off (-1.5 ps on four scan inputs against +15.8 ps), the trunk-wire share (94.4% against 95.6%) and the own drop check (2.17% on VSS at the clock buffer island against 1.95%), and read worse flat figures: insertion 764.0 ps against 716.0 ps, boundary skew 116.62 ps against 61.39 ps at ``SS_aged``, flat setup -39.70 ps on 846 endpoints against -7.28 ps on 30. This round traced each rise and changed the flow where it arose. The pipe's layout is unchanged (final DEF md5 9c3f923fe8d6b58a990e0a9842f5ec93), and so are the top's RTL, constraints, synthesis and placement.

Causes
------

Each cause was read on the layout of commit 619c27c (its flow logs, and a session of sign-off's own timing on whole run 10's database and parasitics, as in "Top: clocks of early port registers and clock gates, after the ECO"), and against the top of commit 2c6a3ce, rebuilt to its clock tree in a folder of its own with a copy of the pipe's build (``make nsh_classifier_cts`` at that commit).

The pipes' trunk took a delay cell
  The clock-tree step puts delay cells at the root of the top's tree or of the pipes' trunk until the top's registers lie the pipe's ``min_clock_tree_path`` (207.6 ps) after the pipe pins. It used a fixed cell a side. At commit 619c27c it read 177.7 ps at the placement's estimate; a BUFx16f at the top's root overshot to 227.9 ps, and a BUFx4 at the trunk's root brought it back to 192.4 ps, where it stopped. In sign-off's timing of whole run 10 that BUFx4 took the trunk's root from 106.9 to 143.0 ps and the pipe pins read 434.5 to 442.4 ps, so every sink in the pipes came 36 ps later: the latest SRAM clock pin (the pipe pin plus the pipe's own 327 ps), the pipes' flops at the boundary against the top's registers, and the reference register of the flat constraints, which the pipes' flops dominate, so that the lane and scan inputs lost that much in flat setup. At commit 2c6a3ce the loop read 171.1 ps, put one BUFx16f at the top's root and stopped at 212.1 ps, with no cell at the trunk.

The configuration hold shapes the top's tree
  ``config_hold`` stands alone in the south strip under the clock channel. The tree builder gave it a branch of its own down the channel, with a leaf buffer in the island, and built the whole tree around it: it reported 536.3 to 582.0 ps for ``core_clk`` (45.7 ps of skew, 11 to 13 levels), against 547.4 to 562.1 ps (14.8 ps, 14 to 17 levels) at commit 2c6a3ce. At the placement's estimate the dispatch stages' and lanes' ungated registers (``in_lane``, ``in_last``, ``open_q``, ``config_open_q``) came 35 to 45 ps before their gated registers, and ``u_dispatch4.in_lane[0]`` against ``u_pipe4/flit_tag[3]`` is the worst pair of the boundary skew on both layouts of this round's kind. With ``config_hold`` held out of the tree builder (trial d below) the tree read 581.1 to 592.4 ps (11.3 ps), and the balance needed no delay cell (206.6 ps).

The island carried a leaf buffer
  The island's rows hold the two clocks' trunk buffers (BUFx16f, 16.2 and 19.1 uW in whole run 10's instance powers). The tree builder put the hold's leaf buffer there (``clkbuf_leaf_15``, a BUFx24 drawing 23.8 uW), and the repair a buffer of a lane path across the channel. Their current joins the trunk buffers' on the island's one M5 supply pair, and the drop there rose to 15.2 mV (2.17%).

Short trunk nets on the low layers
  1,005 um of the 17,887 um of trunk wire lay on M2 to M5, most of it on short nets between a gated tree's first buffers in the spine, for which the global router gives up the clock layer range. On the routed database of trial d, 230 trunk nets under 40 um of routed wire carried 375 of the 760 um below M6. At commit 2c6a3ce the share was 95.6% with nothing done to hold it.

Fix
---

- The balance sizes each delay cell by trial among BUFx2 to BUFx16f to the size that lands nearest the latency, takes it out again unless it gains 2 ps, and puts cells at the root of the early tree only (commit 4b80206; commit 482f903 removes two unused names). On this placement it puts one BUFx12f at the top's root (227.2 ps) and none at the trunk.
- After the tree, any cell in the island other than the trunk's two buffers moves to the south strip at the channel's foot, and placement blockages cover the island around them (commit b729131). The hold's leaf buffer now stands at the foot.
- laypnr's ``set_net_routing`` holds the trunk nets whose pins lie within 40 um to M6 and M7 before global routing and before each ECO stage's routing (commit f029955): 200 nets at global routing of the kept layout, 207 in its ECO stages.
- An ECO round now reads the router's fault report, routes on from its wires while faults are left (up to three more calls), and stops with an error if any remain (commit 7f26259). Before, a round whose router stopped with faults went on, since the design counted as routed.
- The second ECO stage (commit 7f24ca8) gives a clock gate up to six delay cells, counts its registers' scan inputs in its slack, and then gives BUFx2 delay cells at their own clock pins to registers whose data input still misses, by the gate step's rules; a port register may end at most 28 ps after the port registers' mean.

Builds
------

Every build is the top of commit 619c27c's RTL and placement (the floorplan, synthesis and placement stages rebuild the same placement), with the pipe unchanged, built at 8 threads in a folder of its own. Sign-off figures come from ``signoff run signoff/nsh_classifier.toml --only slack -D layout=build/FOLDER``; flat figures from ``checks/flat_timing.sh`` with the build's netlist and parasitics (func mode, ``SS_aged`` and FF); trunk wire from ``checks/layout_figures.sh`` on the build's DEF.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - a
     - sized balance and island, tree as at commit 619c27c
     - routed trunk wire 94.9%; stopped in its first ECO, superseded by g
   * - b
     - a, with every trunk net held to M6 and M7
     - routed trunk wire 99.4%; its first ECO stopped in round 3 on 409 spacing faults in the spine at x = 320 to 350 um
   * - d
     - a, with ``config_hold`` held out of the tree builder and fed afterwards, through a BUFx4 at its clock pin, from the tree net near the channel's mouth that lands nearest the mean
     - tree 581.1 to 592.4 ps; routed trunk wire 95.0%; its first ECO left -51.5 ps (flow) and stopped in round 6 on faults at the same place; 80.7 ps of transition at the hold's BUFx4
   * - e
     - d, with the short trunk nets held
     - sign-off -37.0 ps on 63 endpoints (``u_dispatcher.column_token_q[0]`` to pipe 4's dispatch stage, whose gate's clock came 24 ps earlier than at commit 619c27c in the tree's estimate); flat insertion 718.0 ps, boundary skew 64.26 ps, flat setup -29.57 ps on 209; trunk 97.6%; own drop 1.69% on VSS at ``buf_clk_island``
   * - f
     - e, with the hold's driver a BUFx16f at the channel's mouth
     - first ECO -133.3 ps (flow) at the enables of lane 0's FIFO gates; final extraction stopped on 403 routing faults that the ECO had left; not kept
   * - g
     - a, with the short trunk nets held, gates up to six cells, gate slack with scan inputs
     - sign-off -19.6 ps on 52 endpoints (``config_hold``'s input path, result registers into the merge registers); flat insertion 725.7 ps, boundary skew 67.93 ps, flat setup -13.68 ps on 30; trunk 97.7%; SLVT 28.9%
   * - i
     - g, with registers whose inputs miss delayed by BUFx4 up to 20 ps after the mean
     - sign-off -17.4 ps on 48 endpoints (the merge registers); flat setup -10.84 ps on 28
   * - k
     - i, with BUFx2 cells and up to 28 ps after the mean (commit 7f24ca8)
     - sign-off -5.4 ps on 31 endpoints; flat insertion 725.72 ps, boundary skew 67.93 ps, flat setup -4.88 ps on 28, hold +8.97 ps at FF; trunk 97.7%; SLVT 28.9%; kept
   * - m
     - k, with a BUFx16f at the channel's mouth driving the moved leaf buffer
     - first ECO -61.2 ps (flow); stopped, not kept
   * - n
     - k, with a driver for every clock buffer whose input transition passed 50 ps in the flow's reading
     - 20 drivers in the tree, -53.6 ps after the first round (flow); stopped, not kept

The own drop figure of trial e comes from ``checks/ir_spread.sh`` with whole run 10's instance powers, kept for the instances whose names the trial's DEF still holds (1,199.9 mW of 1,231.8 mW).

Holding ``config_hold`` out of the tree builder mends the tree's skew where it arises, but on the trees it gave, the first ECO stage did not close: the clock gates' enables from the dispatcher and lane 0's FIFO came up to 133 ps short, and its routing stopped on faults in the spine in two of the three builds. The hold therefore stays in the tree in the kept layout, and the tree's skew with it: flat insertion and boundary skew are 9.7 ps and 6.5 ps over their figures at commit 2c6a3ce.

In trial k the moved leaf buffer's input reads 78.6 ps of transition in the flow's own timing, against the constraints' 50 ps clock-path limit; sign-off's electrical check passes in whole run 11 (its worst pin, ``_50297_/A``, has 94.7 ps against 100 ps). Trials m and n, which gave that wire a driver of its own, each moved the first ECO far from closing and were stopped.

The delivered layout
--------------------

Trial k's flow files differ from commit 482f903 only in comments and in two unused names in ``pipe_trunk.tcl``. ``make nsh_classifier_final TOP_BUILD=build/top_main`` at commit 482f903 (synthesis 11 s, floorplan 14 s, placement 59 s, clock tree 53 s, routing 152 s, first ECO 953 s, second ECO 1,058 s, beside whole run 11) rebuilt the same final DEF as trial k, md5 434d78364bf7f7ffe55c9ed40c5b70ce; trial k's placed DEF is that of commit 619c27c (md5 154da7bb...). That is the layout of this round. Commit a22cc28 later moved code of the second ECO stage into shared procedures; that stage, run again from the same first ECO database, wrote the same final DEF.

The second ECO stage put BUFx4 cells in front of 15 port registers (the merge registers that ended 37.7 ps before the mean among them), one cell in front of each of five clock gates (the east bus stage, pipes 1 and 4's dispatch stages, lane 0's slot 1 and lane 1's slot 0 FIFO gates), and BUFx2 cells in front of 34 registers whose inputs still missed: 29 merge registers, ``config_hold`` (two), two dispatch registers and one result register. The clock balance put one BUFx12f at the root of the top's tree and none at the pipes' trunk.

In sign-off's timing of whole run 11 (its database and parasitics, as in Causes) the pipe pins read 392.5 to 408.4 ps, against 434.5 to 442.4 ps in whole run 10.

Sign-off
--------

Whole run 11 of the top, ``signoff run signoff/nsh_classifier.toml -j 10 --record`` on the layout of trial k (final DEF md5 434d78364bf7f7ffe55c9ed40c5b70ce, the layout of commit 482f903), 7,064 s, the pipe's layout and its whole run at commit fa27a39 unchanged::

    PASS  electrical   13 of 13 items passed, 1481 s
    OPEN  slack        35 of 36 items passed, 1486 s
            fail setup/func/SS_aged: -0.005438 ns (at least 0), scan_in[74] to u_dispatch0.in_data[35]$_DFF_P_/SI; 31 of 37741 endpoints miss, by 0.07029 ns in all
    OPEN  ir           0 of 2 items passed, 2677 s
            fail drop/VDD: 13.358 % (at most 2), 93.5 mV at u_pipe7 (1045.4, 391.116)
            fail drop/VSS: 12.487 % (at most 2), 87.4 mV at u_pipe4 (138.482, 396.422)
    FAIL  clocks       15 of 16 items passed, 5018 s
            fail port_skew/func/SS_aged/core_clk: 0.037674 ns (at most 0.03448), u_port3.open_q$_DFF_P_/CLK at 0.5676, mean 0.6052; 5 of 2595 port registers over
    FAIL  lvs          6 of 7 items passed, 5692 s
            fail wells: 2 n-wells reach no tap (fill every row): 591.138,99.1575 um, 591.138,99.5625 um
    PASS  routing      6 of 6 items passed, 6685 s
    PASS  drc          3 of 3 items passed, 7064 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL nsh_classifier (not signed off): 25 passed; failed: lvs, clocks; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=20542 ... power_mw=1232.7 period_ns=0.6896 setup_slack_ns=-0.005438 hold_slack_ns=0.008276

The function checks (lock, design, bench, coverage, mutants, gate-level simulation, equivalence, crossings) passed as before; the mutants' two survivors at the top are those listed in the README.

Setup
  The 31 endpoints are 16 scan inputs into the first flops of their chains at pipe 0's dispatch stage (to -5.4 ps), 13 of lane 0's data inputs into ``u_port0`` (to -4.5 ps), lane 2's port gate enable (-2.9 ps) and ``u_merge.rule[2]`` (-0.2 ps). ``config_hold``'s input path has +0.4 ps and its paths to the ready pins +45.4 ps or more; the result pins +33.8 ps or more. In a session of sign-off's own timing at FF on the run's database and parasitics, the four worst input paths hold by 29.4 to 45.5 ps: their hold buffers, which the flow's repair put in at both corners in one session, are more than sign-off's fast corner needs. The flow read the same input paths about 5 ps better than sign-off, so its second ECO stage did not take them on.

Clocks
  Five of ``core_clk``'s 2,595 port registers end more than 34.5 ps from their mean at ``SS_aged``, the worst lane 3's ungated ``open_q``, 37.7 ps before it. The second ECO stage balances port registers that end more than 35 ps before the mean in its own reading; on this tree the lanes' ungated registers lie just inside that in the flow and just outside in sign-off. The pending row records it.

LVS
  The two n-wells are the rows of the island's two trunk buffers. The placement blockages that keep the repairs out of the island (commit b729131) also keep the fillers out, so those rows' n-wells end at the buffers and reach no tap. Trial p, built from the delivered layout's first ECO database with the second ECO stage ending in the removal of the island's four blockages and a last fill, differs from the delivered layout in 164 fillers and the blockages alone (its other DEF components are the same); ``signoff run signoff/nsh_classifier.toml --only lvs -D layout=build/t24p`` on it was started after whole run 11 and stopped without a verdict at the end of this round. The change is not in the flow, since whole run 11 judged the layout without it.

The static drop reads as in whole runs 8 to 10 (in the run's voltage files, outside the pipes, 63.7 mV or 9.1% on VDD at the north-east corner and 66.3 mV or 9.5% on VSS at the north-west corner).

Own checks
----------

On the same layout (the build of commit 482f903), with the scripts that the make targets run:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - layout of commit 619c27c
   * - ``make check-floorplan-top`` (placed DEF md5 154da7bb..., as at commit 619c27c)
     - 13 of 13
     - 13 of 13
   * - ``make check-layout-top``
     - trunk wire 97.7% of 17,705.9 um on M6 and M7 (M2 30.6, M3 43.9, M4 153.6, M5 179.6 um), SLVT 28.9%
     - 94.4% of 17,887 um, 29.8%
   * - ``make scan-shift-top``
     - 99 of 99 (88 chains, 4,270 shift cycles)
     - 99 of 99
   * - ``make equivalence-top``
     - EQUIVALENT
     - EQUIVALENT
   * - ``make check-ir-top`` on whole run 11's powers (1,232.7 mW)
     - 1.63% (11.4 mV) on VDD at a node of ``u_pipe6``, 1.75% (12.3 mV) on VSS at ``buf_clk_island``
     - 1.66%, 2.17% (15.2 mV at ``buf_clk_island``)
   * - ``make check-flat-timing``
     - 20 of 23: setup -4.88 ps at func ``SS_aged`` (28 endpoints, ``scan_in[39]`` to ``u_dispatch0.in_data[4]`` SI the worst), insertion 725.72 ps (691.4 ps to the latest flop), boundary skew 67.93 ps at ``SS_aged`` and 37.01 ps at FF; hold +8.97 ps
     - 19 of 23: -39.70 ps on 846 endpoints, 764.0 ps, 116.62 and 65.09 ps; hold +6.90 ps

Against the layout of commit 2c6a3ce (716.0 ps, 61.39 ps and -7.28 ps on 30 endpoints), flat setup is back, insertion is 9.7 ps and boundary skew 6.5 ps over.

Hand-off views
--------------

``make handoff`` then wrote both levels' views from the delivered layout and whole run 11 (``build/handoff/MANIFEST.txt``: every view present; the top's sign-off verdict FAIL with lvs and clocks failed and ir and slack open). The manifest lists every own check of both levels; all but two were run in this round on the delivered layout (the pipe's on its unchanged layout). The reset simulation of both levels, which reads the RTL, dates from the previous round and was not run again, as the RTL is unchanged; the pipe's floorplan check likewise.
