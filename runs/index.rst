Runs
====

Each row is a run that decided something. Slack is at ``SS_aged`` for setup and the worse of ``SS_aged`` and ``FF`` for hold; figures from the flow's own reports use its constraints, and figures from sign-off use the sign-off modes. Area is cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - area (um2)
     - record
   * - pipe flow 1
     - ``nsh_pipe``
     - placement
     - -310
     -
     -
     -
     -
     - 29,285
     - nsh_pipe_first_layout.rst
   * - pipe flow 2
     - ``nsh_pipe``
     - GDS
     - -14.9 (flow constraints)
     - -91
     - +13.8
     - 57 tracks on 57 gcell edges at the end of global routing
     - 0
     - 29,747
     - nsh_pipe_first_layout.rst
   * - pipe sign-off 1
     - ``nsh_pipe``
     - whole run
     - +32.8
     - 0
     - +12.4
     -
     - 0
     - 6,606 (cells only)
     - nsh_pipe_first_layout.rst
   * - pipe flow 3 and sign-off 2
     - ``nsh_pipe``
     - GDS, whole run
     - +16.8
     - 0
     - +12.6
     -
     - 0
     - 6,617 (cells only)
     - nsh_pipe_first_layout.rst
   * - pipe flow 4 and sign-off 3
     - ``nsh_pipe``
     - GDS, whole run, SIGNOFF PASS
     - +27.3
     - 0
     - +12.4
     -
     - 0
     - 6,578 (cells only)
     - nsh_pipe_first_layout.rst
   * - top flow 1
     - ``nsh_classifier``
     - placement
     - -11.4 without scan_en; -2,494 with it
     - -27.2 without scan_en
     -
     -
     -
     - 14,638 (top cells)
     - nsh_classifier_placement.rst
   * - top flow 2 and sign-off 1
     - ``nsh_classifier``
     - GDS, whole run ended by the host's memory limit during the deck
     - -84.0 (sign-off); -128.0 (flow, routed)
     - -52,368 (flow)
     - -4.1 (FF)
     - 1,436 tracks at the end of global routing
     - 0
     - 14,539 (top cells)
     - nsh_classifier_first_route.rst
   * - top flow 3 to 6
     - ``nsh_classifier``
     - trial layouts, routed
     - -63.0 to -220.9 (flow)
     -
     - -21.1 to -1.4
     - 155 to 762 tracks
     - 0
     -
     - nsh_classifier_first_route.rst
   * - top flow 7 and sign-off 2, 2b, 2c
     - ``nsh_classifier``
     - GDS; whole run ended in the DRC deck by the host's memory limit, drop, levels, goals and record run apart
     - -70.1 (sign-off); -68.9 (flow, routed)
     - -15,360 (sign-off)
     - met
     - 281 tracks at the end of global routing
     - 0
     - 14,630 (top cells)
     - nsh_classifier_first_route.rst
   * - top flow 8 and sign-off 3
     - ``nsh_classifier``
     - GDS from an empty build folder; whole run complete, DRC deck included
     - -70.1 (sign-off); -68.9 (flow, routed)
     - -15,360 (sign-off)
     - +6.8
     - 281 tracks at the end of global routing
     - 0
     - 18,692 (cells, sign-off)
     - nsh_classifier_whole_run3.rst
   * - top trials 9 to 11
     - ``nsh_classifier``
     - trial layouts: M7 track comb (two), wider M5 supply straps
     - -133.9 and -85.9 (flow); the first comb failed global routing
     -
     -
     - 10,802 and 432 tracks; 136,582 for the failed one
     - 0
     -
     - nsh_classifier_whole_run3.rst
   * - pipe sign-off 4
     - ``nsh_pipe``
     - whole run on the pipe rebuilt from the committed flow (same DEF as run 3)
     - +27.3 (sign-off)
     - 0
     - +12.4
     -
     - 0
     -
     - nsh_classifier_channels.rst
   * - top flows 12 to 15
     - ``nsh_classifier``
     - lane-channel trials, routed: tree from the pin, tree from the mouth, long nets held to M5 to M7 (detailed routing did not close), configuration lane at the centre
     - -195.7, -140.4, not routed, -118.8 (flow)
     -
     -
     - 1,150; 1,418; 444; 1,163 tracks
     - 0, 0, 504,326, 0
     -
     - nsh_classifier_channels.rst
   * - top flow 16 and sign-off 4
     - ``nsh_classifier``
     - lane channels, GDS; sign-off of every check but the DRC deck and the function checks; timing audit ran out of time
     - -113.1 (sign-off); -87.4 (flow, routed)
     - -31,770 (sign-off)
     - -1.7
     - 1,271 tracks at the end of global routing
     - 0
     - 575,268 (die)
     - nsh_classifier_channels.rst
   * - top flows 17 to 23 and slack checks
     - ``nsh_classifier``
     - registered token, balancing, area price and transition margin, routed; ``--only slack,electrical`` on each
     - -100.2 to -13.6 (sign-off); -52.8 to -18.8 (flow, routed)
     - -11,560 to -40 (sign-off)
     - -2.3 to +12.3
     -
     - 0
     -
     - nsh_classifier_closure.rst
   * - top flow 24 and slack check
     - ``nsh_classifier``
     - commit e10abde, routed; ``--only slack,electrical``
     - -3.5 (sign-off); -4.8 (flow, routed)
     - -7 (sign-off)
     - met
     - 757 tracks at the end of global routing
     - 0
     - 20,692 (cells)
     - nsh_classifier_closure.rst
   * - release 1.0
     - both
     - ``make -k signoff`` from a clean clone of commit 99f0e0b: GDS, whole run of each level, own checks; ``make handoff``
     - pipe +27.3, top -3.5 (sign-off)
     - top -6.8 (sign-off)
     - pipe +12.4, top met
     -
     - 0
     - 575,268 (die)
     - release_1_0.rst
   * - top flow 25, ECO and slack checks
     - ``nsh_classifier``
     - commit e9f4f67, routed with the ECO stage; ``--only slack,electrical,power``
     - +10.2 (sign-off)
     - 0 (sign-off)
     - +13.5 (sign-off)
     - 350 tracks at the end of global routing
     - 0
     - 20,621 (cells)
     - nsh_classifier_eco.rst
   * - top flow 26 and flat timing
     - ``nsh_classifier``
     - pipe trunk of three wide-wire segments a side, routed with the ECO stage; ``make check-flat-timing``; not kept
     - flat -62.2 (lane 3 inputs)
     - flat -68,068
     - flat +13.4
     -
     -
     -
     - nsh_classifier_mesh.rst
   * - top flow 27, flat timing and whole run 6
     - ``nsh_classifier``
     - commit 732fb82: M9 straps 2.0 um, spine-edge M8 straps, VSS bumps in the VDD rows, balance to the pipe's mean latency; ``make check-flat-timing``; ``signoff run --record``, cut off by a machine stop after its slack check; the balance target was reverted
     - -3.1 (sign-off); flat -22.1
     - -29 (sign-off)
     - +13.4 (flat, FF)
     - 897 tracks at the end of global routing
     - 0
     - 21,377 (cells)
     - nsh_classifier_mesh.rst
   * - top flow 28 and whole run 7
     - ``nsh_classifier``
     - commit 91cff82: the mesh and bumps of flow 27, balance to the pipe's shortest clock path; ``make check-flat-timing``; ``signoff run --record``, killed by out-of-memory in its DRC step, with no DRC, LVS or routing verdict
     - -0.57 (sign-off, 3 endpoints); flat -33.1
     - -1.0 (sign-off); flat -22,378
     - +12.5 (sign-off, FF)
     - 1,060 tracks at the end of global routing
     - 0
     - 21,187 (cells)
     - nsh_classifier_mesh.rst
   * - top flow 29, trial
     - ``nsh_classifier``
     - flow 28 with the 418 clock trunk nets held to M6 and M7; ``signoff run --only slack,electrical``; trunk wire 99.3% on M6 and M7; not kept
     - -2.1 (sign-off, 37 endpoints)
     - -25.8 (sign-off)
     - +14.4 (sign-off)
     - 1,178 tracks at the end of global routing
     - 0
     - 20,843 (cells)
     - nsh_classifier_mesh.rst
   * - top flow 30 and whole run 8
     - ``nsh_classifier``
     - commit 2c6a3ce: flow 28 with the narrow supply shapes at the east die edge and the pipes' edges removed after the grid, and the ECO stage ending after a round that changes no net; ``signoff run --only slack,electrical``; ``make check-flat-timing``; ``signoff run -j 12 --record``
     - +15.8 (sign-off); flat -7.3
     - 0 (sign-off); flat -68
     - +7.0 (sign-off)
     - 273 tracks at the end of global routing
     - 0
     - 19,837 (cells)
     - nsh_classifier_grid_edge.rst
   * - top flow 31
     - ``nsh_classifier``
     - commit eb81c3a: lane 0's identifier compare into every lane's ready register; global route
     - -219.3 (flow)
     - -9,340 (flow)
     -
     -
     -
     -
     - nsh_classifier_config_hold.rst
   * - top flow 32
     - ``nsh_classifier``
     - commit f3e7b53: the hold register in lane 0's port; global route
     - -459.7 (flow)
     - -88,791 (flow)
     -
     -
     -
     -
     - nsh_classifier_config_hold.rst
   * - top flow 33
     - ``nsh_classifier``
     - commit c23d2b2: the hold register at the top, in a region under the clock channel, a scan flop; detailed route
     - -540.8 (flow, global route); -145.1 (flow, routed)
     - -13,974 (flow, global route)
     -
     - 3,676 tracks, 1,768 edges short, at the end of global routing
     -
     -
     - nsh_classifier_config_hold.rst
   * - top flow 34 and whole run 9
     - ``nsh_classifier``
     - commit fa27a39: the hold register a plain flop; ``signoff run --only slack,electrical``; ``signoff run -j 10 --record``
     - -74.6 (flow, global route); -40.2 (sign-off, 15 endpoints)
     - -3,880 (flow, global route); -97.1 (sign-off)
     - +10.1 (sign-off)
     - 638 tracks at the end of global routing
     - 0
     - 20,188 (cells)
     - nsh_classifier_config_hold.rst
   * - top flow 35, trial
     - ``nsh_classifier``
     - flow 34 with the hold register's region 64 um west; global route; not kept
     - -259.2 (flow)
     - -39,452 (flow)
     -
     - 410 tracks
     -
     -
     - nsh_classifier_config_hold.rst
   * - top flow 36, trial
     - ``nsh_classifier``
     - flow 34 with the region 80 um west and BUFx12f port buffers on lane 0's compare inputs and the ready outputs; global route; not kept
     - -531.1 (flow)
     - -50,308 (flow)
     -
     - 4,022 tracks, 2,356 edges short
     -
     -
     - nsh_classifier_config_hold.rst
   * - top ECO trial on flow 34
     - ``nsh_classifier``
     - the routed flow 34 with the hold register moved 110 um west and those port buffers made BUFx12f, then the ECO stage's rounds; stopped after round 2; not kept
     - -148.2 (flow, round 1)
     - -1,415 (flow, round 1)
     -
     -
     -
     -
     - nsh_classifier_config_hold.rst
   * - top ECO trial A on flow 34
     - ``nsh_classifier``
     - the ECO reading the constraints after extraction and balancing ``config_hold`` in its first round; routed; ``--only slack``; not kept
     - -33.9 (flow); -28.2 (sign-off, 132 endpoints)
     - -1,935.6 (flow); -1,303 (sign-off)
     - +0.0 (sign-off)
     -
     -
     -
     - nsh_classifier_port_skew.rst
   * - top ECO trial B on flow 34
     - ``nsh_classifier``
     - the ECO of flow 34, then a second stage balancing port registers; routed; ``--only slack``; not kept
     - -19.5 (flow); -19.4 (sign-off, 4 endpoints)
     - -25.7 (flow); -25.0 (sign-off)
     - +10.8 (sign-off)
     -
     -
     -
     - nsh_classifier_port_skew.rst
   * - top ECO trial C on flow 34
     - ``nsh_classifier``
     - trial B with clock gates whose enable is short; routed; ``--only slack``; not kept
     - -2.9 (flow); -4.9 (sign-off, 25 endpoints)
     - -2.9 (flow); -39.3 (sign-off)
     - +3.6 (sign-off)
     -
     -
     -
     - nsh_classifier_port_skew.rst
   * - top flow 37 and whole run 10
     - ``nsh_classifier``
     - commit 619c27c: flow 34 with the second ECO stage (port registers, clock gates by enable and inputs); ``--only slack``; ``signoff run -j 10 --record``
     - -2.9 (flow); -1.5 (sign-off, 4 endpoints)
     - -2.9 (flow); -3.5 (sign-off)
     - +6.0 (sign-off)
     - unchanged from flow 34
     - 0
     - 20,189 (cells)
     - nsh_classifier_port_skew.rst
   * - top clock trials d to f on the placement of flow 37
     - ``nsh_classifier``
     - ``config_hold`` held out of the tree builder and fed from the tree afterwards; routed, first ECO; ``--only slack`` on trial e; not kept
     - -51.5 to -133.3 (flow); -37.0 (sign-off, trial e, 63 endpoints)
     -
     -
     -
     - up to 1,382 left by the first ECO's router (trial f)
     -
     - nsh_classifier_clock_balance.rst
   * - top clock trials g and i on the placement of flow 37
     - ``nsh_classifier``
     - sized balance, island cleared, short trunk nets held, gates up to six cells (g), registers delayed by BUFx4 (i); ``--only slack``; not kept
     - -24.4 (flow); -19.6 (g, 52 endpoints) and -17.4 (i, 48 endpoints) (sign-off)
     -
     -
     -
     - 0
     -
     - nsh_classifier_clock_balance.rst
   * - top flow 38 and whole run 11
     - ``nsh_classifier``
     - commit 482f903 (trial k): registers delayed by BUFx2 up to 28 ps after the port registers' mean; ``--only slack``; ``signoff run -j 10 --record``
     - -7.3 (flow); -5.4 (sign-off, 31 endpoints)
     - -70.3 (sign-off)
     - +8.3 (sign-off)
     - unchanged from flow 37
     - 0
     - 20,542 (cells)
     - nsh_classifier_clock_balance.rst
   * - top ECO build 1 on flow 38
     - ``nsh_classifier``
     - the first ECO with budgets read after extraction, the second with a 30 ps port threshold and boundary registers, a third with budgets on the final tree, hold-cell trim, LVT gates and the island's fill (BUFx2 alone for registers, trim under 10 ps); ``--only slack``; not kept
     - -8.0 (flow); -1.0 (sign-off, 2 endpoints)
     - -10.4 (flow); -1.1 (sign-off)
     - +2.6 (sign-off)
     - unchanged from flow 37
     - 0
     -
     - nsh_classifier_budgets.rst
   * - top flow 39 and whole run 12
     - ``nsh_classifier``
     - commit 1af19ea (build 2): register delay cells sized among BUFx2 to BUFx4 up to 30 ps after the mean, hold cells trimmed under 20 ps; ``--only slack``; ``signoff run -j 10 --record``
     - -1.5 (flow); +1.2 (sign-off)
     - -1.5 (flow); 0 (sign-off)
     - +3.4 (sign-off)
     - unchanged from flow 37
     - 0
     - 20,552 (cells)
     - nsh_classifier_budgets.rst
   * - pipe clock-slew trial
     - ``nsh_pipe``
     - commit 1d0a4c2 (reverted in a32c7f5): SRAM feeds' drivers sized up, BUFx12 at the SRAM clock pins, five repeaters; ``signoff run -j 4 --record``; not kept
     - +27.1 (sign-off)
     - 0 (sign-off)
     - +12.0 (sign-off)
     - unchanged
     - 0
     - 6,582 (cells)
     - clock_path_slew.rst
   * - top builds on the repaired pipe
     - ``nsh_classifier``
     - foot buffers, an island repeater, clock drivers sized on the router's estimate, a BUFx24 pipe trunk, tree distance 70 and 90 um; first ECO stage ended on 235 and 655 routing faults; not kept
     - -35.5 (flow, ECO round 4)
     - -355.7 (flow)
     -
     - routing faults in the ECO rounds
     - 235 and 655
     -
     - clock_path_slew.rst
   * - pipe clock-slew trial 2
     - ``nsh_pipe``
     - commit 4137e6d (reverted in e1a6af2): SRAM feeds tap one level above their leaf, a third buffer on feeds over 88 um, clock drivers sized up to 45 ps; ``signoff run -j 4 --record``; own clock-path slew 6 of 6; not kept
     - +22.95 (sign-off)
     - 0 (sign-off)
     - +11.0 (sign-off)
     - unchanged
     - 0
     - 6,587 (cells)
     - clock_path_slew.rst
   * - top on the trial pipe 2
     - ``nsh_classifier``
     - the top trial patch of the second round on the pipe of commit 4137e6d; ``signoff run --only slack,clocks``; ``make check-flat-timing`` (setup -56.63 ps, boundary skew 124.80 ps); not kept
     - -6.63 (sign-off)
     - -18.3 (sign-off)
     - +5.6 (sign-off)
     - 2,599
     - 0
     -
     - clock_path_slew.rst
   * - top on the signed-off pipe, second round
     - ``nsh_classifier``
     - the top trial patch of the second round on the pipe of commit e1a6af2; ``signoff run --only slack``; ``make check-flat-timing`` (setup -27.42 ps, insertion 741.00 ps); not kept
     - -6.18 (sign-off)
     - -114.8 (sign-off)
     - +4.55 (sign-off)
     - 790
     - 0
     -
     - clock_path_slew.rst

Sign-off figures are also in ``runs/signoff.csv``, written by ``signoff run --record``.
