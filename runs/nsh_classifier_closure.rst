Top setup and transition closure on the lane-channel floorplan
===============================================================

Sign-off run 4 of the top left setup at -113.1 ps over 1,178 endpoints, most of them configuration tokens from lane 0's FIFO head to column 3, and the bus between its stages at -56.5 ps. This round changed the RTL twice, for reasons read from the reports, and changed the flow's clock balancing and repair. Every layout below was built from an empty build folder at 8 threads, and every sign-off figure comes from ``signoff run signoff/nsh_classifier.toml --only slack,electrical`` on that layout, with the pipe of whole sign-off run 4 of the pipe (the pipe's DEF was rebuilt and is identical).

Configuration token
-------------------

The token's paths ran from lane 0's FIFO head at channel A's head through the dispatcher to the dispatch stages' data registers and clock-gate enables, up to 750 um. A clock gate is clocked about 190 ps ahead of its registers, so its enable had about 415 ps. Commit 9a1534b decides the token a cycle ahead and registers it in the dispatcher, with one copy for each pipe column, adds a copy register of the command for columns 2 and 3, loaded while the command waits at the head, and lets each dispatch stage decode from the command whether its pipe answers. The token then goes no earlier than the command's second cycle at the head; that cycle overlaps the drain, so the longest wait is unchanged (Design plan, Floorplan). The protocol models were not changed: they abstract the drain to the cycle in which no lane is busy, and the RTL's registered drain test and this cycle only delay the token.

A first version used one register for the dispatcher and column 0 together, which the placer put beside the dispatcher, 600 um from column 0's north stage: that enable missed by 126.7 ps in the flow. Column 0 now has a copy of its own.

Function checks on the final RTL (``signoff run --only lock,design,bench,coverage,mutants``): 5 of 5 passed, bench 16 of 16. Two mutants survive, and both are listed here rather than killed:

- ``u_command_east.copy_data[461]`` inverted. Bit 461 is byte 6 of the command's flit, part of the service path identifier, which every pipe ignores in a command (Interface, Configuration), so no test at the ports can see it.
- In pipe 4, the reset of the action stage's ``res_valid`` stuck inactive. The stage's input is reset, so the flop differs for one cycle inside the reset, while the result registers of lane 0 are held in reset. It became invisible at the top's ports when lanes 1 to 3 stopped merging pipe 4 (below). The pipe's own mutant run sees the pipe's ports.

Clock balancing
---------------

The loop that puts the top's registers the pipe's ``min_clock_tree_path`` (207.6 ps) after the pipe pins added a 28 ps delay cell at one root or the other until it came within 12 ps. It stepped over the window and alternated between the roots for 40 cells, about 560 ps on each tree; that build found 7,218 hold misses at global routing::

    [INFO FLW-0864] top registers 193.9 ps after the pipe pins, against 207.6 ps
    [INFO FLW-0864] top registers 222.5 ps after the pipe pins, against 207.6 ps
    (and so on, 40 cells)

It now stops at a change of side within 20 ps (commit a6f22bf). Its first cell at the root of the top's tree was a BUFx4 driving the tree's first branches, which sign-off read at 143.1 ps of transition; that cell is now a BUFx16f (commit 82174b4), and the final layout balanced in two cells, with the top's registers at 557.5 to 568.6 ps in the tree builder's estimate::

    [INFO FLW-0864] top registers 181.0 ps after the pipe pins, against 207.6 ps
    [INFO FLW-0864] top registers 214.7 ps after the pipe pins, against 207.6 ps

Repair
------

With the token fixed, the bus led at -100.2 ps at sign-off. Its 780 um between the stages ran on 16 BUFx3 at about 44 ps each, 0.88 ps/um, and in the flow's report the clock reached the east stage 64 ps before the west one. Skew cannot help: the bus's three segments share their skew terms, and the first stage's clock-gate enable from ``pb_in_valid`` has no slack to give. The repair had chosen small buffers because its price of area was the default; the top's cells take under 4% of its core. The repair now pays up to 30% of area for 1% of period (commit e10abde, in the tools file) and aims 20% under the transition limit (commit 82174b4), since the flow read transitions about 10 ps lower than sign-off.

Trial layouts, each built from the committed RTL of the round and the settings named:

.. list-table::
   :header-rows: 1

   * - layout
     - flow WNS / TNS (ps)
     - sign-off setup, endpoints, total
     - sign-off hold
     - pins over 100 ps at SS_aged, worst
   * - sign-off run 4 (RTL at freeze, commit be77ccf)
     - -87.4
     - -113.1 ps, 1,178, -31.8 ns
     - -1.7 ps
     - 8, 105.9 ps
   * - token registered, balancing fixed (a6f22bf)
     - -52.8 / -2,990
     - -100.2 ps, 543, -11.56 ns (bus)
     - -2.3 ps (4 at FF, result to pipe 6's scan input)
     - 27, 143.1 ps (root of the top's tree)
   * - D: area price 30
     - -27.2 / -417
     - -36.3 ps, 47, -0.66 ns (pipes 3, 7, 0 to their result registers)
     - +4.2 ps
     - 72, 142.8 ps
   * - G: D with wide late nets and closing of reachable ends
     - -32.3 / -423
     - -45.7 ps, 48, -0.77 ns
     - +4.2 ps
     - 129, 142.4 ps
   * - H: D with a BUFx16f at the root of the top's tree
     - -33.3 / -428
     - -41.9 ps, 81, -1.05 ns
     - +12.3 ps
     - 132, 129.4 ps
   * - I: H with repair 20% under the transition limit
     - -18.8 / -139
     - -13.6 ps, 5, -0.04 ns
     - +4.3 ps
     - 66, 124.8 ps
   * - I with lanes 1 to 3 merging their own pipes (e10abde, kept)
     - -4.8 / -7.0
     - -3.5 ps, 2, -0.007 ns (pipe 3's result register to lane 0's merge)
     - met
     - 36, 120.6 ps

A later trial on the kept layout's commit, repair 35% under the transition limit with 10 ps of setup margin, left 15 pins over (worst 115.8 ps) but missed setup by 30.5 ps on the east bus stage's clock-gate enable (17 endpoints) and hold by 2.9 ps at FF on a lane 0 input; it was not taken.

Trial G was not taken. A trial with the router's own aim at sign-off's timing model was stopped at global routing, where its repair read -581 ps on the east bus stage's clock-gate enable over 16,499 endpoints; the cause was not found. A trial with wide late nets alone was not completed.

The remaining setup paths carry pipe 3's configuration read results to lane 0's merge at channel A's head, about 700 um. With every pipe merged into every stream, each pipe's result register stood between the two channel heads (pipe 0's at x = 463 um, its pipe port at 138 um and channel A at 296 um), and the paths from pipes 0, 3, 4 and 7 into them missed. Commit 8401aa7 merges lanes 1 to 3 from their own two pipes only (Design plan, Floorplan).

The pins over 100 ps lie in the spine's south half around the lane FIFOs of lanes 1 to 3 (x = 339 to 483 um and 715 to 931 um), on repair buffers and FIFO logic, and read nearly the same at FF as at ``SS_aged``, so their transition is set by wire: the nets there are long for the placement's density. They are open.

Checks on the kept layout (``make check-layout-top``, ``make check-floorplan-top``): trunk wire 97.0% on M6 and M7, SLVT 31.0% of 133,544 cells, cells and pipes 66.5% of the core; floorplan and scan 13 of 13.
