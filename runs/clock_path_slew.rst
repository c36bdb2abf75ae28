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

Integration
-----------

``bash .ci/run`` on a clean clone of commit e839327, with an empty HOME, passed 25 of 25 steps in 4,928 s. It rebuilt both layouts with the signed-off DEFs (the md5 figures above), and its two clock-path slew steps failed the items above, each named in the README's open items, which the steps accept.

What is still open
------------------

The pins listed above stand in the README's open items by their names. A repair of the pipe that keeps its timing view, or a top that is closed again on the repaired pipe's view, is what the next round needs; the top's clock-path misses need the hold's branch and the island's supply settled together.
