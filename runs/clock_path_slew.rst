Clock-path transition at both levels
====================================

The SDC of both levels holds every pin on a clock path to 50 ps of transition (``set_max_transition -clock_path 50``), beside 100 ps for the design. Sign-off's electrical check passed both levels while pins on clock paths stood over 50 ps: it does not judge the clock-path limit. An own check now measures it, and this round traced the pins over the limit at both levels and tried a repair at each. The repair of the pipe met the limit and passed the pipe's whole sign-off run, but the top could not be closed again on the repaired pipe's views in this round, so both levels keep their signed-off layouts (pipe final DEF md5 9c3f923fe8d6b58a990e0a9842f5ec93, top final DEF md5 5a6473742dc065f236b47967691b6d19, the layouts of commit 1af19ea), and the pins over the limit stand as open items in the README.

The own check
-------------

``checks/clock_slew.sh`` (``make check-clock-slew-pipe``, ``make check-clock-slew-top``) reads a level's routed netlist with the parasitics of that level's last sign-off run, in both modes at ``SS_aged``, TT and FF, one OpenSTA session each, with the sign-off mode files ahead of the level's SDC and the clocks propagated. It takes the limit from the SDC's own ``set_max_transition -clock_path`` lines as they run and fails every pin on a clock path (OpenSTA's clock network, the clock gates' outputs included, also in the shift mode, where the clock gates' Liberty is mended as in flat timing) whose slew exceeds it. An SDC without the limit, parasitics that are missing or leave a driver unannotated, a timer message, an unparsed report line or a run that does not finish fail it. The pipe enters the top as its Liberty view, so each level's check covers its own pins. ``tests/clock_slew_test.sh`` (``make test-clock-slew``) runs it on a clock port, two buffers and one register (``tests/cases/clock_slew``): within the limit it passes, and it fails a wire that is over the limit at ``SS_aged`` only (72.25 ps, under the design's 100 ps), one over it at both corners, an unannotated net, an SDC without the limit and a missing parasitics file; 6 of 6 cases behave so. CI runs it on the parasitics of its routed sign-off runs and passes it where each failing item is named in the README's open items.

Figures
-------

On the signed-off layouts, with the parasitics of ``signoff run signoff/nsh_pipe.toml --only slack --out build/so_pipe_base`` and of ``signoff run signoff/nsh_classifier.toml --only slack --out build/so_top`` on each, this round:

.. list-table::
   :header-rows: 1

   * - item
     - verdict
     - figure
   * - ``nsh_pipe:electrical:slew/func/SS_aged``, ``.../shift/SS_aged``
     - FAIL
     - 29 of 7,377 clock-path pins over 50 ps; worst ``u_match.g_bank[1].u_sram.u_ram_clkbuf_0/A`` and ``u_match.g_bank[4].u_sram.u_ram_clkbuf_0/A``, 54.99 ps
   * - ``nsh_pipe:electrical:slew/*/TT``, ``.../FF``
     - PASS
     - worst 46.07 ps (TT) and 45.30 ps (FF), ``u_match.g_bank[15].u_sram.u_ram_clkbuf_1/A``
   * - ``nsh_classifier:electrical:slew/func/SS_aged``, ``.../shift/SS_aged``
     - FAIL
     - 31 of 19,200 clock-path pins over 50 ps; worst ``clkbuf_leaf_15_core_clk_spine143858/A`` 78.57 ps, ``buf_clk_island144183/A`` 68.35 ps
   * - ``nsh_classifier:electrical:slew/func/TT``, ``.../shift/TT``
     - FAIL
     - 9 pins over; worst ``clkbuf_leaf_15_core_clk_spine143858/A`` 73.59 ps, ``clkbuf_7_3__f_buf_clk_spine143860/A`` 60.85 ps
   * - ``nsh_classifier:electrical:slew/func/FF``, ``.../shift/FF``
     - FAIL
     - 9 pins over; worst ``clkbuf_leaf_15_core_clk_spine143858/A`` 72.71 ps, ``clkbuf_7_3__f_buf_clk_spine143860/A`` 58.10 ps

Both layouts were rebuilt this round from the flow of commit 1af19ea and came out as signed off (the md5 figures above). The counts take in each level's own ports, whose slew the SDC's port driver sets.

Causes
------

The pipe
  Each SRAM's clock pin is held out of the tree and fed afterwards through two buffers of its own, the first (BUFx24) beside the nearest ungated leaf buffer, on that leaf's input net, the second (BUFx8) at the pin ("Clock tree of the pipe"). Four feeds share the net of ``clkbuf_4_4__f_core_clk``, a BUFx4 that the tree builder sized for four leaf buffers: with four BUFx24 inputs more it reaches 54.76 ps at its output and 54.81 to 54.99 ps at its eight loads. Two more feeds share the net of ``clkbuf_4_5__f_core_clk`` (a BUFx12), at 50.74 to 51.14 ps. The second buffer drives the SRAM's 25 fF clock pin, which gives the BUFx8 50.78 to 53.38 ps at its output at all 17 SRAMs. That makes the 29 pins.

The top
  Of the 31 pins at ``SS_aged``, read with the wire lengths of the routed database: the two clock ports (59.44 ps at ``core_clk``, 60.17 ps at ``buf_clk``) and the island buffers' inputs (64.46 and 68.35 ps), since each port's net runs about 101 um up the channel from the pin to the island and the SDC drives it with a BUFx4 of the slow library; the configuration hold's leaf buffer at the channel's foot, fed over 189.5 um of wire from a BUFx12 in the spine (78.57 ps); 24 inputs of tree buffers on nets of 90 to 193 um of routed wire between the rows that border the pipes, such as the three leaves behind ``clkbuf_9_13__f_core_clk_spine143858`` (a BUFx12, 181.4 um, 58.60 to 68.30 ps) and the four buffers behind ``clkbuf_3_0_0_core_clk_spine143858`` (a BUFx24, 192.6 um, 53.73 to 60.68 ps); and two clock pins at the end of long leaf nets, ``u_bus_port_reset_sync.stage1`` (97.0 um, 57.66 ps) and ``u_fifo3.u_slot0_gate.u_icg`` (51.04 ps). The lengths and drivers come from a laypnr session on the final database; the slews are the check's.

The repair of the pipe (tried, not kept)
----------------------------------------

Commit 1d0a4c2 added a clock-path slew repair after the SRAM feeds (reverted in commit a32c7f5): the driver of any clock net with a pin over the target is sized up through the tree's buffer list, and where the driver is already a BUFx24, the loads over the target get a BUFx16f half way to them. At 45 ps on the placement's estimate it sized up four tree buffers (``clkbuf_4_4__f_core_clk`` from BUFx4 to BUFx8, ``clkbuf_4_5__f_core_clk`` to BUFx24), the 17 pin buffers from BUFx8 to BUFx12, and put repeaters on the five longest feeds (``g_bank[6]``, ``[7]``, ``[10]``, ``[14]`` and ``[15]``). The whole sign-off run of the pipe on it (``signoff run signoff/nsh_pipe.toml -j 4 --record``, final DEF md5 a8bff794...) passed: SIGNOFF PASS, 28 checks, setup +27.1 ps, hold +12.0 ps, port-register skew 19.8 ps; the own check, before it counted the ports, passed 6 of 6, worst 47.45 ps. The pipe's timing view moved: ``max_clock_tree_path`` 317.6 and 342.6 ps (rise, fall) against 309.8 and 330.8 ps, ``min_clock_tree_path`` 196.2 and 211.7 ps against 201.0 and 214.2 ps.

The top on the repaired pipe (tried, not kept)
----------------------------------------------

The new timing view changed the top's synthesis and placement, and on them the tree builder built ``core_clk`` 19 to 20 levels deep, 634.0 to 648.7 ps with 14.7 ps of skew, against 11 to 13 levels and 536.3 to 582.0 ps (45.7 ps) on the signed-off pipe; ``buf_clk`` 539.5 to 564.4 ps against 469.8 to 495.8 ps. The trunk of commit 1af19ea gave the same on the new placement (640.2 to 655.0 ps), so the depth came from the placement. ``-max_skew 60`` and ``45`` gave 718.3 to 736.0 and 626.2 to 647.4 ps, ``-load_ratio 0.4`` and ``0.5`` changed nothing, a cluster of 32 sinks gave 551.1 to 583.6 ps, and ``CTS_BUF_DISTANCE`` 90 gave 13 to 17 levels, 519.3 to 534.8 ps. Each figure is the tree builder's own report (CTS-0901) on the placed database of the repaired pipe.

Changes tried on that placement, each read at the routed stage with the first ECO stage's extraction, which mirrors sign-off's:

- A buffer at each clock pin's foot in the south strip, ahead of the island: the island buffers' inputs fell from 82 ps to 35 ps in the placement's estimate, and the trunk reached the channel's mouth at 123.4 ps against 120.2 ps.
- The configuration hold's branch: about 176 um of M7 down the clock channel, 2.4 kOhm and 17.4 fF, reached its leaf at 79.8 ps. A rule of three times the width and twice the spacing on that net, routed again, read 80.4 ps. A repeater in the island, beside the trunk buffers, read 39.9 ps at the leaf as a BUFx6f (37.6 ps as a BUFx8, 54.1 ps as a BUFx4) on the global router's estimate; its current would join the trunk buffers' on the island's one M5 pair, where a BUFx24 leaf had once taken the own drop to 2.16% against 2.0% ("Top: the clock trees' balance, the island and the trunk layers, with the configuration hold"). Its drop was not measured.
- A repair against the extracted wires in every round of the ECO stages: a cell that was sized up moved or was routed again worse, so that ``clkbuf_2_1_0__17455_/A`` went from 46.8 to 87.3 and 102.1 ps as its driver grew twice, and the first ECO stage read -122.1 ps after its first round.
- A repair after the tree, on the global router's estimate, which reads the tree nets that detour round the pipes near their extracted figures (the placement's estimate read ``clkbuf_7_0_0``'s net at 29.4 ps, extraction at 51.9 ps, the router's estimate at 60.3 ps): with repeaters, the registers behind a repair cell came 111 ps later on average than the rest (mean late arrival 1,194 against 1,083 ps), and the second ECO stage found port registers 75 ps after their mean; sized alone (34 drivers), 4 to 6 pins stayed at 50.6 to 65.2 ps once routed, and the pipes' trunk reached 50.6 to 55.9 ps (BUFx16f) and 50.6 ps (BUFx24) on its first segment towards a column, under 40 ps with BUFx24 and three steps from a node to a column.
- None of these builds finished its first ECO stage: with the repair sized alone at a tree distance of 70 um it stopped with unrouted nets after 235 routing faults in round 5 (-35.5 ps before that round), and at 90 um it still had 655 faults after three router calls in round 2, where it was stopped.

The second round (tried, not kept)
----------------------------------

A second round repaired both levels in the flow and built the top twice, once on the repaired pipe and once on the signed-off one; neither top met sign-off's setup, so both levels keep the layouts of commit 1af19ea. The trial flows are kept as patches, ``runs/trials/clock_path_round2_pipe.patch`` and ``runs/trials/clock_path_round2_top.patch``, each generated by ``git diff`` and applying with ``git apply`` at commit e1a6af2, outside the build and CI.

The pipe (commit 4137e6d, reverted in e1a6af2)
  The SRAM feeds as before, then ``flow/common/clock_slew.tcl`` sizing up the driver of any clock net with a pin over 45 ps on the placement's estimate, sizing only. On that alone (trial build 1) one pin stayed over once extracted: ``u_match.g_bank[15].u_sram.u_ram_clkbuf_1/A`` at 61.42 ps (58.52 at TT, 57.93 at FF), the second buffer of a feed that starts 95.3 um from its pin, over 121 um of wire (2.18 kOhm, 14.4 fF; the feed of ``g_bank[14]``, as long, has 11.0 fF and stayed under 44 ps). A third buffer half way on feeds over 88 um (build 2) met it, but put ``max_clock_tree_path`` up to 317.2 and 342.6 ps (rise, fall). Build 3 also made each feed tap the net one level above its leaf's input, so that the SRAMs, 34 ps after the latest register in flat timing, come with their registers: ``max_clock_tree_path`` 289.9 and 311.6 ps against 309.8 and 330.8 ps. Its whole run (``signoff run signoff/nsh_pipe.toml -j 4 --record``, final DEF md5 bf124e34..., whose rows in ``runs/signoff.csv`` a whole run of the signed-off pipe afterwards wrote back unchanged) passed: SIGNOFF PASS, 28 checks, setup +22.95 ps, hold +11.0 ps. The own clock-path slew check on its parasitics passed 6 of 6, worst 46.37 ps at ``SS_aged`` (``u_match.g_bank[11].u_sram.u_ram_clkbuf_0/A``), 40.71 ps at TT and 39.78 ps at FF; the layout figures (trunk wire 98.3% on M5 and M6, SLVT 7.0%), the floorplan and scan check (12 of 12), the scan shift (14 of 14) and the equivalence passed too. But the taps loaded the tree's third level, which the sizing then sped up, and ``min_clock_tree_path`` fell to 173.4 and 186.8 ps against 201.0 and 214.2 ps. The mean clock arrival at the pipe's port registers did not move (237.9 ps against 237.5 ps, sign-off's clocks check on each layout), so the minimum fell at registers that are no port registers. The top balances its registers to the pipe pins plus that minimum, so the pipe pins came about 28 ps later and the spread between the two figures grew from 108.8 to 116.5 ps.

The top (the top patch)
  - Each clock pin gets a BUFx16f at its foot in the south strip, ahead of the island, so that the port and the island buffer's input no longer sit on the 101 um net behind the SDC's port driver.
  - The configuration hold's clock pin is held out of the tree and fed from ``core_clk``'s foot buffer, a few um away, through a delay line of BUFx2 cells in the south strip (25 to 30 cells), sized by trial to land at the top registers' mean (within 6.4 ps on the placement's estimate).
  - The tree builder's depth jumps with small changes of the placement: on the placement over the repaired pipe, ``-distance_between_buffers`` 60, 65, 70, 75 and 80 gave ``core_clk`` 601.3 to 614.9, 604.9 to 620.8, 539.6 to 564.0, 630.5 to 642.7 and 573.6 to 585.2 ps; on the placement of build 1, 70 gave 630.0 to 652.3 ps and 80 539.1 to 558.9 ps; 90 and 100 gave shallower trees at times but left nets of 100 um and more, 76 to 84 ps at the first branches. The tree is built on trial at 60 to 80 um and kept at the distance whose latest register comes earliest.
  - After the tree, clock drivers are sized up on the global router's estimate, with the routing stage's layer rules, to 42 ps; the first delay cell of the clock balance at the tree's root is a BUFx16f or BUFx24, since a BUFx12f there left the first branches at 64 to 74 ps; the pipes' trunk has a BUFx24 at its root and nodes (a BUFx16f reached 49 to 51 ps at the far end of each node's two 80 um segments).
  - Clock nets whose pins lie within 60 um route from M4: held to M6 and M7, the leaf nets of the gated trees in the crowded spine ran up M7 to a free M6 track some 20 um away and back to each pin, 182 um of wire for pins 51 um apart, 61 to 71 ps at the loads.
  - The ECO rounds take the wires off the signal nets that the router's faults name before each further router call: called again on the same wires, the router left 239 faults three times at the head of lane channel 0, and the first ECO stage stopped; with the rip-up every round finished.
  - The third ECO stage's gate step refuses the LVT gate where a port register behind it would end more than 30 ps before its clock's port-register mean.

  At the routed stage, read with the first ECO stage's extraction, the top on the repaired pipe had two clock-path pins over 50 ps (``u_bus_reset_sync.stage1`` and ``stage2``, 51.02 ps, a BUFx12 leaf over 68 um, which the 42 ps target then addressed); a build on the pipe of build 1 without the sizing, with its tree at 90 um, had 12.

The top on the repaired pipe (final DEF md5 a4cf1c5c...)
  The repaired pipe's view moved the top's synthesis and placement, and global routing ended with 2,599 tracks of overflow against 778 (the head of lane channel 0, where lanes 0 and 1 turn into the spine); without the sizing after the tree it was 2,912, without the M4 rule 2,652, so neither caused it. The ECO stages finished with the rip-up (the first stage at -20.7 ps, -158.7 ps in all, in the flow's reading). ``signoff run signoff/nsh_classifier.toml --only slack,clocks --out build/so_top_new``: setup -6.63 ps at func ``SS_aged`` on 6 of 37,741 endpoints (``u_fifo3.slot0_q[131]`` to ``u_fifo0.slot1_q[324]`` SI); the port-register skew of ``core_clk`` met at every corner (26.99 ps at func ``SS_aged``, 33.63 ps at FF, against 34.5 ps) and ``buf_clk``'s too, so the pending row would have gone. The own clock-path slew check on its parasitics: 9 pins over at ``SS_aged``, worst ``clkbuf_2_1_0__17455_/A`` 68.21 ps (47.13 ps at the routed stage of the build before it, with the 44 ps target; the ECO rounds, which route changed nets again, are the likely cause, and which clock nets they changed was not read), 4 at TT, 3 at FF. ``make check-flat-timing``: setup -56.63 ps on 1,836 endpoints, insertion 730.11 ps, boundary skew 124.80 ps at ``SS_aged`` and 77.29 ps at FF against 60 ps; hold met. The boundary skew and insertion follow from the pipe's new minimum: the top's registers were balanced to it, and so came about 28 ps earlier against the pipe's port registers, which had not moved.

The top on the signed-off pipe (final DEF md5 eb286bc6...)
  On the placement of commit 1af19ea (global routing 790 tracks of overflow), the tree was built at 75 um (595.1 ps to the latest register). The first ECO stage met up to 595 routing faults a round, each cleared by the rip-up, and ended at -25.1 ps, -3,588.5 ps in all (lanes 0 and 1's data inputs, about 17 ps short, where the second stage could not delay their port gates without putting their registers 39 and 55 ps after the port registers' mean); the third stage ended at -18.0 ps in the flow's reading (the configuration hold's paths to the ready pins and two result registers' paths into the merge). ``signoff run ... --only slack --out build/so_top_z``: setup -6.18 ps on 81 endpoints (``scan_in[59]`` to ``u_dispatch0.in_data[162]`` SI), hold +4.55 ps. The own clock-path slew check: 14 pins over at ``SS_aged``, worst ``clkbuf_3_4__f__17458_/A`` 100.47 ps and ``clkbuf_3_5__f__17458_/A`` 87.26 ps, the trees behind ``u_fifo1``'s clock gates in the spine; 13 at TT and FF. ``make check-flat-timing``: setup -27.42 ps on 449 endpoints, insertion 741.00 ps, boundary skew 61.52 ps at ``SS_aged`` against 60 ps; the clock's arrival at the pipe pins was not read apart, and the foot buffer, one stage more on every path from the pin, is the likely cause of the insertion.

Report excerpts of the second round
  The pipe of commit 4137e6d, ``signoff run signoff/nsh_pipe.toml -j 4 --record``::

    SIGNOFF PASS nsh_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  The top on that pipe, ``signoff run signoff/nsh_classifier.toml --only slack,clocks --out build/so_top_new``::

    FAIL  slack        35 of 36 items passed, 564 s
            fail setup/func/SS_aged: -0.00663 ns (at least 0), u_fifo3.slot0_q[131]$_DFF_P_/QN to u_fifo0.slot1_q[324]$_DFF_P_/SI; 6 of 37741 endpoints miss, by 0.01825 ns in all
    port_skew/func/SS_aged/core_clk pass 0.026985 ns (at most 0.03448), u_dispatch0.in_data[421]$_DFF_P_/CLK at 0.5902, mean 0.5632; 0 of 2595 port registers over

  Its own checks (``checks/clock_slew.sh nsh_classifier`` on those parasitics, ``make check-flat-timing``)::

    FAIL nsh_classifier:electrical:slew/func/SS_aged: 9 of 19218 clock-path pins over the SDC's limit of 50 ps; worst clkbuf_2_1_0__17455_/A 68.21 ps, clkbuf_2_0_0__17455_/A 67.53 ps
    FAIL setup/func/SS_aged: wns -56.63 ps, tns -47375.46 ps, 1836 violating endpoints
    FAIL insertion/func/SS_aged: max 730.11 ps (limit 650.00), min 388.29 ps over 68072 clock pins of core_clk
    FAIL boundary_skew/func/SS_aged: max |skew| 124.80 ps (limit 60.00) over 5034 register pairs through 5016 pipe pins

  The top on the signed-off pipe, ``signoff run signoff/nsh_classifier.toml --only slack --out build/so_top_z``, and its own checks::

    FAIL  slack        35 of 36 items passed, 545 s
            fail setup/func/SS_aged: -0.006182 ns (at least 0), scan_in[59] to u_dispatch0.in_data[162]$_DFF_P_/SI; 81 of 37741 endpoints miss, by 0.1148 ns in all
    FAIL nsh_classifier:electrical:slew/func/SS_aged: 14 of 19554 clock-path pins over the SDC's limit of 50 ps; worst clkbuf_3_4__f__17458_/A 100.47 ps, clkbuf_3_5__f__17458_/A 87.26 ps
    FAIL setup/func/SS_aged: wns -27.42 ps, tns -2412.37 ps, 449 violating endpoints
    FAIL insertion/func/SS_aged: max 741.00 ps (limit 650.00), min 421.77 ps over 68072 clock pins of core_clk
    FAIL boundary_skew/func/SS_aged: max |skew| 61.52 ps (limit 60.00) over 5034 register pairs through 5016 pipe pins

  No layout picture of the trial tops is kept: neither layout was kept, and the pictures in runs/ are of the delivered layouts.

Integration
-----------

``bash .ci/run`` on a clean clone of commit e839327, with an empty HOME, passed 25 of 25 steps in 4,928 s. It rebuilt both layouts with the signed-off DEFs (the md5 figures above), and its two clock-path slew steps failed the items above, each named in the README's open items, which the steps accept.

What is still open
------------------

The pins listed above stand in the README's open items by their names. What the second round showed the next one needs:

- a pipe repair whose view keeps ``min_clock_tree_path``, since the top's registers, the boundary skew and the flat insertion follow it: the sizing that sped up the tree above the taps moved it, not the port registers. Balancing the top to the port registers' mean instead was tried at commit 732fb82 and left the lane inputs short ("Top: the M9 mesh, the bumps and the clock balance target");
- the gated trees in the spine held under 50 ps through the ECO rounds, whose rerouted clock nets and delay cells undo the repair after the tree;
- the lane inputs and the configuration hold's paths to the ready pins, which the top on the signed-off pipe left short once its tree no longer carried the hold's branch.
