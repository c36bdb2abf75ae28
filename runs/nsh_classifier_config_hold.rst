Top: lane ready around a configuration command, and scan enable in the shift mode
==================================================================================

Every lane's ready followed a configuration packet's first flit instead of its last. The dispatcher counted a command from the configuration decoder's start, when the first flit was in lane 0's port register, so ready fell in the third cycle after that flit, whatever the packet's length. After a one-flit packet the lanes took first flits in the two cycles after it, while the command waited, and a lane 0 packet taken then returned its result 21 cycles after its last flit (23 at 8 slots). During a slow three-flit configuration packet every data lane stopped three cycles after the first flit. The shift mode of both levels also held ``scan_en`` by case analysis, so no sign-off mode timed the scan-enable network.

Fix
---

The hold now starts in the cycle in which lane 0 takes a configuration packet's last flit (commits eb81c3a, f3e7b53 and c23d2b2). Lane 0's port finds that flit from the identifier compare of a first flit or from a register that marks an open configuration packet. One register at the top, ``config_hold``, holds it for a cycle. Each lane gates its ready output with it while no packet of its own is open, and holds its ready register low from it in the next cycle, after which the dispatcher's hold takes over from the command's write into lane 0's FIFO until the token. ``config_hold`` stands in a region of its own in the south strip under the clock channel, and stays out of the scan chains (commit fa27a39).

The shift mode of both levels now holds only ``scan_mode`` by case analysis, and ``scan_en`` keeps its input budget of half the 10 ns period (commit ad61b49).

Tests
-----

The ``config_gap`` run of the bench now ends with two directed cases on an idle block (commits b463c75 and 516acb5): a one-flit read of the rule-enable register with every lane offering a one-flit packet from the next cycle, and a three-flit read whose flits come 9 cycles apart while lanes 1 to 3 stream one-flit packets. On the RTL of commit 96e9e3c it failed at 16 and at 8 slots::

    BENCH FAIL config_gap: cycle 1516: lane 1 packet 627 (offered after a one-flit read) started in the cycle after the last flit of the one-flit read, while its command waits
    BENCH FAIL config_gap: cycle 1537: lane 0 packet 630 (behind a one-flit read): result 21 cycles after its last flit, beyond the limit of 20
    BENCH FAIL config_gap: cycle 1578: lane 1 packet 636 (streamed past a three-flit read): offered flit not taken 3 cycles after the first flit of the three-flit read, before its last flit, while no configuration command waits

The second commit checks the whole wait: no lane starts from the cycle after the last flit until 14 cycles before the command's result, every lane is ready from then on, and the one-flit read's result comes 19 cycles after its flit. Three changes to the dispatcher in a scratch copy were each caught by ``config_gap`` alone (the hold cleared a cycle late, cleared a cycle early, and ready returning a cycle early). With the repair the bench passes 16 of 16 items at 16 slots, and ``config_gap`` passes at 8 slots, where ``latency``, ``workload`` and ``tlv_chains`` fail on figures set for 16 slots (an 18-cycle latency, full throughput, and the watchdog's 40,000 cycles). ``tlv_chains`` passed at 8 slots on the old RTL (33,082 cycles); the repaired RTL takes commands one at a time, since lane 0 takes no packet while one waits, so its configuration-heavy runs take more cycles (``config`` 4,970 to 9,068 cycles at 16 slots).

``signoff run signoff/nsh_classifier.toml --only lock,design,bench,coverage,mutants`` on the RTL of commit c23d2b2 passed all five checks, with the two survivors already listed in the README (``u_command_east.copy_data[461]`` and the reset of pipe 4's ``res_valid``).

Layout
------

The compare from lane 0's pins in channel A's foot to the ready pins of lanes 2 and 3 in channel C's foot, about 590 um apart, has one cycle, with 40% of the period outside the block at each end. Each layout below is the top built from the commit named, with the pipe unchanged (final DEF md5 9c3f923fe8d6b58a990e0a9842f5ec93). Global-route figures are the flow's own (``5_global_route.rpt``).

.. list-table::
   :header-rows: 1

   * - build
     - change
     - global route, worst and total setup slack (ps)
     - overflow at the end of global routing
     - worst path
   * - commit 96e9e3c, rebuilt
     - none (reference)
     - 0, 0
     - 273 tracks
     - none
   * - 1, commit eb81c3a
     - compare into every lane's ready register
     - -219.3, -9,339.8
     - not kept
     - ``hdr0_data[469]`` to ``u_port3.ready_q``
   * - 2, commit f3e7b53
     - hold register in lane 0's port, at channel A's foot
     - -459.7, -88,791.3
     - not kept
     - after the clock tree, ``config_taken`` to ``hdr3_ready`` -93.9; the repair stopped early on it
   * - 3, commit c23d2b2
     - hold register at the top, region under the clock channel (a scan flop)
     - -540.8, -13,974.2
     - 3,676 tracks, 1,768 edges short
     - after the clock tree, input path -8.9, ``hdr3_ready`` -10.1
   * - 4, commit fa27a39
     - hold register plain
     - -74.6, -3,879.6
     - 638 tracks, no edge short
     - after the ECO stage, ``hdr0_data[463]`` to ``config_hold`` -27.2
   * - 5, trial
     - flow 4 with the hold register's region 64 um west
     - -259.2, -39,451.5
     - 410 tracks, no edge short
     - ``u_fifo0.head_q[522]`` to ``u_dispatcher.column_token_q[0]``; the repair stopped early on it
   * - 6, trial
     - flow 4 with the region 80 um west, and BUFx12f port buffers on lane 0's compare inputs and on the ready outputs
     - -531.1, -50,308.3
     - 4,022 tracks, 2,356 edges short
     - ``u_command_east.copy_data[238]`` to ``u_dispatch7.in_data[238]``

Each change to the top's RTL or floorplan moves its synthesis (36,634 cells at commit 96e9e3c, 36,916 at commit c23d2b2, with a different mapping across the whole top) and its global placement as a whole, and the congestion at the spine's south edge, above the south pipes, came and went with it: the reference build had 255 congestion reports at global route, build 3 had 1,437, most of them between x = 300 and 1,000 um at y = 150 to 250 um. A single path far out of reach also stops the flow's repair early ("the target was taken to be out of reach"), which leaves hundreds of other ends failing, as in builds 2 and 5.

In build 4 after the clock tree, at the flow's own budgets, the register's clock arrived about 115 ps before the reference register of the port budgets, so the input path missed while the paths to the ready pins had room. After the flow's ECO stage, with the register at the clock channel's centre::

    config_hold$_SDFF_PP0_/D (DFFHQNx2_ASAP7_75t_L)  1163.0 1190.2  -27.2 (VIOLATED)
    hdr0_ready (output)                                993.9  990.9    3.1 (MET)
    hdr2_ready (output)                                993.9  955.2   38.7 (MET)
    hdr3_ready (output)                                993.9  957.3   36.7 (MET)

An ECO trial on build 4's routed database moved the register 110 um west out of its region and made those 31 port buffers BUFx12f, then ran the ECO stage's rounds. The moved register's clock net then reached it with 83.4 ps of transition against 50 ps, and the paths to the ready pins failed by up to 148.2 ps after the first round; the trial was stopped and not kept.

Build 4 is the layout of this round. Its final DEF has md5 c276bc717d1279428d35559f00203b1b.

Sign-off
--------

``signoff run signoff/nsh_pipe.toml -j 4 --record`` on the pipe's unchanged layout, with ``scan_en`` now timed in its shift mode::

    PASS  slack        36 of 36 items passed, 384 s
    SIGNOFF PASS nsh_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.027281 hold_slack_ns=0.012422

Whole run 9 of the top, ``signoff run signoff/nsh_classifier.toml -j 10 --record`` on build 4::

    FAIL  slack        35 of 36 items passed, 1282 s
            fail setup/func/SS_aged: -0.040205 ns (at least 0), hdr0_data[463] to config_hold$_SDFF_PP0_/D; 15 of 37741 endpoints miss, by 0.09705 ns in all
    FAIL  clocks       14 of 16 items passed, 4133 s
            fail port_skew/func/SS_aged/core_clk: 0.054658 ns (at most 0.03448), config_hold$_SDFF_PP0_/CLK at 0.5396, mean 0.5942; 1 of 2595 port registers over
            fail port_skew/func/TT/core_clk: 0.03633 ns (at most 0.03448), config_hold$_SDFF_PP0_/CLK at 0.3917, mean 0.428; 1 of 2595 port registers over
    OPEN  ir           0 of 2 items passed, 4693 s
    PASS  lvs          7 of 7 items passed, 5113 s

In the shift mode, where ``scan_en`` is now timed from its port with half the 10 ns period outside the block, its worst setup slack is +1.09 ns at the top (to ``u_pipe7``) and +4.14 ns in the pipe, and no hold path from it is among the worst reported; the slack check passes every shift item at both levels.

The rest of whole run 9, 6,884 s in all::

    PASS  routing      6 of 6 items passed, 6635 s
    PASS  drc          3 of 3 items passed, 6884 s
            note: the deck ran on 1167 of the die's 5831 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL nsh_classifier (not signed off): 26 passed; failed: slack, clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... setup_slack_ns=-0.040205 hold_slack_ns=0.010148 timed_endpoints=95109

The static drop reads as in whole run 8 (13.36% on VDD at ``u_pipe7``, 12.49% on VSS at ``u_pipe4``, and in the top's own cells 63.9 mV, 9.1%, on VDD at the north-east corner and 66.4 mV, 9.5%, on VSS at the north-west corner). The slack, port-skew, drop, flat-timing, trunk-wire and own-drop misses stand in ``signoff/pending``. With those rows, ``signoff run signoff/nsh_classifier.toml --only slack,clocks -j 10`` on the same layout reads both checks open (``OPEN  slack  35 of 36``, ``OPEN  clocks  14 of 16``).

Own checks on build 4
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - layout of commit 2c6a3ce
   * - ``make check-floorplan-pipe``, ``make check-floorplan-top``
     - 12 of 12, 13 of 13
     - 13 of 13 at the top
   * - ``make check-layout-top``
     - trunk wire 94.4% on M6 and M7 (fails 95%), SLVT 29.8%
     - 95.6%, 24.6%
   * - ``make scan-shift-top``
     - 99 of 99, after ``config_hold`` was listed as kept off the chains (commit c29e690); 98 of 100 before
     - 99 of 99
   * - ``make equivalence-top``
     - EQUIVALENT
     - EQUIVALENT
   * - ``signoff run --early build/nsh_classifier/placed.def``
     - 5 passed
     - passed
   * - ``make check-ir-top`` on whole run 9's powers
     - 1.66% on VDD, 2.16% on VSS at ``buf_clk_island`` (fails 2.0%)
     - 1.80%, 1.95%
   * - ``make check-flat-timing``
     - 19 of 23: setup -68.81 ps (1,725 endpoints), insertion 764.0 ps, boundary skew 115.61 ps (SS_aged) and 64.43 ps (FF); hold +11.77 ps
     - 20 of 23: -7.28 ps, 716.0 ps, 61.39 ps; hold +7.64 ps

A second build of the top from the same commit in a folder of its own (``make nsh_classifier_final TOP_BUILD=build/top8``) gave the same final DEF (md5 c276bc717d1279428d35559f00203b1b). The integration run was not tried on this layout.
