Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. A second reading of the plan and the requirements added cases S1 to S5. The rows A1 to A6 come from the layouts. The lane channels that replaced the crossings over the pipes (A2) were read by a reader who had no part in the change and was given only the plan, the interface document and the locked limits, which added C1 to C10. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-flit packet with Length 2 has no context headers, yet the walker chains from byte 8 into the inner packet, where a MAC address reads as a TLV header and can match a programmed pair.
     - serious
     - TLV starts at or beyond the header length (Length x 4 bytes from the first flit) are masked outside the walker loop. Fields beyond the header give 0.
     - bench run ``test=malformed``: a programmed pair forged after the header at ten lengths and across flit ends
   * - R2
     - A TLV at slot 15 with length 127 (132 bytes) puts the next start 33 slots past the flit's end. A carry sized for one flit wraps and decodes payload as a header, and a field near the TLV's end lies two flits after its header.
     - serious
     - The walker carries up to 33 slots. Extractors hold the matched TLV's absolute position across flits.
     - bench run ``test=tlv132``: the header set in tests/cases with a 132-byte TLV at every start slot from 2 to 15, a field in its last bytes
   * - R3
     - A 128-bit match row cannot be read back through a 64-bit action field.
     - serious
     - Rule enable and match rows are read as two 64-bit halves. The interface document gives the read layout of every table.
     - bench run ``test=config``: every table kind written and read back
   * - R4
     - A write token broadcast while a lane streams a four-flit packet lands between its flits, and the packet sees half old and half new pairs. With staggered lanes the token never finds a free cycle, and eight pipes give eight results for one command.
     - serious
     - While a token waits no lane starts a packet. Packets in progress finish and the token goes to all pipes in a cycle with no flit. Exactly one pipe responds.
     - bench runs ``test=config`` and ``test=config_gap`` with writes while every lane is mid-packet; both protocol models
   * - R5
     - Changing a rule takes four row writes, and between them a key can hit a rule that neither the old nor the new table set holds.
     - serious
     - Each write is atomic. A rule is staged at a free index and swapped in by one write of the 128-bit rule-enable register.
     - bench run ``test=rule_swap`` in mid-traffic, every result checked against the model
   * - R6
     - ``core_rst_n`` falls just after an edge while ``hdr0_ready`` is 1. The sender counts a flit as taken while the port register clears it, and pipes that sample the reset on different edges let one pipe miss a token.
     - serious
     - Assertion and release are both synchronised, the synchronised reset reaches all pipes at equal register depth, ``hdrN_ready`` is gated by the synchronised reset, and the lanes are released after the pipes. Minimum lengths are specified.
     - bench runs ``test=core_reset``, ``test=buf_reset`` and ``test=both_reset``: each reset alone and both together at the minimum length in mid-traffic during a burst of writes, then a read of every pipe's tables
   * - R7
     - The latency table counted one AND stage where the text had two, and at 8 slots a four-flit packet's last flit arrives three cycles late (22 cycles).
     - serious
     - The first AND level sits ahead of the row registers and the last is merged with the priority select (18 cycles). Below 16 slots the lane ready admits flits at the pipe's rate (19 cycles at 8).
     - bench run ``test=latency``, ``FIGURE latency_cycles`` against the 20-cycle limit
   * - R8
     - Scan-in arcs stay timed in ``func``. A pipe's last chain flop 300 um inside it, 470 um of spine and a 50% output budget leave negative slack on the top's scan output.
     - serious
     - Pipe chains start and end on flops at the pipe's scan pins, and the top puts a chain flop beside each pipe's scan pins and each top scan port.
     - the floorplan and scan check on the placed top (chains of 834 flops at most, a flop beside each pipe's scan pins); placed top timing in ``func``
   * - R9
     - The core clock crosses 168 um of channel with no cells. Unbuffered M7 gives 57 to 68 ps of transition against 50 ps.
     - serious
     - A clock-buffer island at mid-height of the central south channel keeps segments to about 90 um.
     - whole sign-off run 2 of the top: clock transition at every register clock pin within the limit; the trunk from the pin to the island is driven by the island's BUFx16f
   * - R10
     - With M5 straps only over the SRAMs, the central column's rails join the grid only where an M6 strap crosses them, about one row in 40.
     - serious
     - M5 straps run across the whole pipe.
     - pipe ``grid`` check of the whole sign-off run, passed
   * - R11
     - The farthest pipe clock pin is about 720 um from the root, which needs about 350 ps in the top, not 300.
     - minor
     - Insertion budget of 360 ps in the top and 250 ps in the pipe (610 of 650).
     - pipe: 237 ps mean at its port registers (sign-off, ``clocks``); flat timing of the routed top (``make check-flat-timing``): missed, see signoff/pending
   * - R12
     - A BUFx4 driving 180 um of M7 gives about 115 ps at the load, and the default wire resistance makes repair buffer over the pipes.
     - minor
     - BUFx12f-class drivers on every lane and result crossing, estimated with M7's resistance and capacitance, never buffered over a pipe.
     - whole sign-off run 2 of the top: missed, see A2
   * - S1
     - An extractor reads 2 bytes at offset 4 of a TLV of length 0. The bytes belong to the next TLV, so a sender can choose key bits by shortening a TLV.
     - serious
     - A TLV field is 0 unless both bytes lie inside the matched TLV's unpadded length, the header length and the flits received.
     - bench run ``test=malformed``: matched TLVs of length 0 to 7 followed by another TLV
   * - S2
     - A header with MD type 1 has fixed context data at bytes 8 to 23, which the walker reads as TLVs and can match a programmed pair.
     - serious
     - The MD type is taken with the Length from the first flit, and every TLV start is masked unless it is 2. Header fields still work.
     - bench run ``test=malformed``: MD types 0, 1, 3 and 15 with context that imitates a programmed pair
   * - S3
     - After a core reset in mid-packet, the sender holds the next flit valid and the block takes it as a new header, which could even be a configuration packet.
     - serious
     - Each lane has ``hdrN_first``. After a core reset a lane accepts and discards flits until one has it set.
     - bench run ``test=reset_resume``: a reset after each flit of a packet that the sender then resumes
   * - S4
     - A lane pauses inside a packet while a write waits, so every lane stalls for the whole gap. A dispatcher built to a three-cycle drain would instead put the token inside the paused packet.
     - serious
     - Gaps are legal and the drain ends on last flits, not on a count. A sender must finish a started packet without waiting on another lane.
     - bench run ``test=config_gap``: a packet held open 60 cycles during a write; both protocol models with gaps
   * - S5
     - Swapping a modified rule into a free index of lower priority than an overlapping rule changes which rule wins.
     - serious
     - The staged index must keep the rule's priority against every overlapping rule, and the rules in between are moved first where none is free. This is a rule for software and is given in the interface document.
     - bench run ``test=rule_swap`` with overlapping rules 10, 20, 40 and 90
   * - A1
     - The dispatcher binds lane N to pipes N and N+4 in place of spreading packets over all eight. At 8 slots a lane streams a packet into one pipe at half rate, so four lanes of four-flit packets reach about 2.5 flits a cycle, below the 3.8 goal.
     - minor
     - None at 16 slots, where a pipe takes a flit every cycle and a lane never needs more than one pipe. ``SLOTS`` stays at 16, and the plan says that 8 slots lowers the throughput.
     - bench run ``test=workload``, ``FIGURE flits_per_cycle``
   * - A2
     - Side by side over a pipe, a 170 um M7 crossing has 41 of its 46 fF to its neighbours. Extracted, a lane crossing reached 255 ps of transition against 100 ps, where the plan's estimate with M7's own capacitance gave about 80 ps.
     - serious
     - Crossings driven by BUFx16f, channels closed below M7 outside the island, and two-cut supply stacks over the pipes to free M7. The rule of twice the width and spacing given to the crossings reaches only the global router: the detailed router draws them at the default width and spacing (every M7 segment of theirs is TAPER in the routed DEF). A trial that closed every second M7 track over the pipes and gave each crossing a track of its own cut the worst transition from 288 to 209 ps, with 1,183 pins still over, and left the bus 134 ps short. The crossings' own resistance (2.4 to 4.4 kOhm) binds as much as their coupling. Open: a crossing needs a buffer within the pipe's height, or a wider wire that the router keeps.
     - whole sign-off runs 1 to 3 of the top, ``electrical``; the trials in the record of whole sign-off run 3 of the top
   * - A3
     - The first bus stage's clock gate takes its enable from ``pb_in_valid`` and is clocked about 200 ps ahead of the stage's flops. A quarter of the die from the west edge, the enable missed its setup by 77 ps.
     - serious
     - The stages moved to 15% of the die from each edge. The enable then met, but the 770 um between the stages missed by 70 ps with its repair buffers. Open: the stages' position and the repair of the long bus nets.
     - whole sign-off runs 1 to 3 of the top, ``slack``
   * - A4
     - The top's static drop reads 11.9% on VDD and 14.1% on VSS at the pipes, against 2.0%. The drop analysis draws a hardened block's current at the centre of each of its supply pin shapes. A pipe's straps run its whole width, so its 136.4 mW enters the top's grid at three points a strap and runs along the strap to the nearest stacks. The pipe's own grid takes it from the strap every 5.4 um.
     - serious
     - An own check, ``make check-ir-top``, draws the pipes' current along their straps. It reads 1.4 to 2.0% at the pipes. The worst drop is then in the top's own logic: 4.1% on VDD and 9.2% on VSS in the south strip, where the 2,096 crossing drivers stand in eight rows, and the spine's south edge. Open: the strips' grid and the spread of the crossing drivers.
     - whole sign-off run 3 of the top, ``ir`` and ``drc``; ``make check-ir-top`` on its layout
   * - A5
     - Every lane's ready must fall in the cycle after lane 0 takes a configuration packet's last flit. That is a one-cycle path from lane 0's pins at channel A's foot through the service path identifier compare to the ready pins of lanes 2 and 3 at channel C's foot, about 590 um, with 40% of the period outside the block at each end. Driving every ready register from the compare missed setup by 219.3 ps at global route.
     - serious
     - One plain register (``config_hold``) in the south strip under the clock channel holds the taking of the flit for a cycle. Each lane gates its ready output with it and holds its ready register from it in the next cycle. Its clock ended 54.7 ps before the port registers' mean, and the path into it missed by 40.2 ps in whole run 9 of the top. The second ECO stage puts delay cells in front of its clock pin while its input misses, up to 30 ps after the port registers' mean, and repairs the paths to the ready pins after it: in whole run 12 the path into it has +6.9 ps and those to the ready pins +61.9 ps or more. The register's lone branch down the clock channel also shapes the core clock's tree (A6).
     - bench run ``test=config_gap``; whole runs 9 to 12 of the top, ``slack`` and ``clocks``
   * - A6
     - The configuration hold stands alone in the south strip under the clock channel, and the core clock's tree builder shaped the whole tree around its branch down the channel: 45.7 ps of skew at its estimate against 14.8 ps without the hold, a leaf buffer in the clock buffer island, and the dispatch stages' ungated registers 35 to 45 ps before their gated ones. The clock balance's fixed delay cells then overshot and delayed the pipes' trunk as well, by 36 ps.
     - serious
     - The balance sizes one delay cell at the early tree's root only; the island keeps only the trunk's two buffers; the short trunk nets are held to M6 and M7; the second ECO stage delays the clocks of registers whose inputs still miss, and of registers at the pipes' pins that end more than 30 ps before the mean of those registers. Flat insertion fell from 764.0 to 725.7 ps and boundary skew from 116.62 to 57.60 ps, within its 60 ps limit, against 716.0 and 61.39 ps before the hold. Open: the tree's skew with the hold in it, and with it the insertion, 9.7 ps over its figure before the hold. With the hold held out of the tree builder and fed afterwards, the tree read 11.3 ps of skew, but the first ECO stage did not close on the trees that this gave; fed by a delay line from the clock's foot, with the ECO rounds ripping up the nets of routing faults, the tops of the second clock-path round closed their ECO stages but missed sign-off setup by 6.2 to 6.6 ps and read 730.1 and 741.0 ps of flat insertion (Clock-path transition at both levels, The second round); a skew limit of 20 ps on the tree builder gave 9.0 ps of skew at 721 to 730 ps of latency.
     - ``make check-flat-timing``, ``make check-ir-top`` and ``make check-layout-top`` on the layout of commit 1af19ea, and whole run 12 of the top (Top: port budgets on the final tree, surplus hold cells, port and boundary balance, and the island's fill)
   * - A7
     - Both levels' SDC hold clock paths to 50 ps of transition, which sign-off's electrical check does not judge. The pipe's SRAM clock feeds load a tree net behind a BUFx4 to 54.99 ps, and a BUFx8 drives each SRAM's 25 fF clock pin at up to 53.38 ps; in the top the clock ports' 101 um nets to the island, the configuration hold's 190 um branch down the clock channel and tree nets of up to 193 um between the pipes reach up to 78.57 ps (31 pins at ``SS_aged``, 9 at TT and FF).
     - serious
     - Open. An own check measures the limit at both levels (``make check-clock-slew-pipe``, ``make check-clock-slew-top``). A repair of the pipe's feeds met it and passed the pipe's whole run, but the repaired pipe's timing view moved the top's placement and tree, and the top was not closed again on it; the pins over the limit are open items in the README.
     - the own clock-path slew check on the layouts of commit 1af19ea, and its test on its own cases (Clock-path transition at both levels)
   * - C1
     - The plan balances the lane port registers to the pipes' port registers, about 440 ps down the tree. Measured from an ideal clock at the pin, ``hdrN_ready`` would take 440 + 60 + 216 + 45 ps against 393 ps, the results 694 ps against 324 ps, and every lane input would need about 200 ps of hold repair at FF. The plan did not say which clock the port budgets count from, nor that the result merge registers and the ready's synchroniser are port registers.
     - serious
     - The plan now states that port budgets count from the mean clock arrival at each clock's port registers, as the sign-off command measures them, names the lane port registers, the lane reset synchroniser and the result merge registers as port registers held within 34.5 ps of their mean, and gives the synchroniser a branch of its own.
     - sign-off run 4 of the top: ``slack`` times every port against the mean arrival of its clock's port registers; the port-register skew itself (``clocks``) did not finish in that run, see signoff/pending
   * - C2
     - The plan put the bus on M6 and M7, but M7 is vertical. Lane 0's configuration tokens (about 180 wires) and the read results (about 80) cross up to 860 um of spine from channel A's head to column 3; on M4 at 0.72 ps/um that takes about 760 ps against 690 ps. The ``pb_in_valid`` enable meets only at the M6 rate.
     - serious
     - The plan's spine budget now counts the tokens and read results and sends the long wires (bus, tokens, read results) to M6 and the lanes to M4, and the bus is repaired with a wire model between M4's and M6's. No register is added, since the RTL is frozen; the token and read paths are judged at placement and global routing.
     - sign-off run 4 of the top: setup -113.1 ps from lane 0's FIFO head to the dispatch stages of columns 2 and 3; a trial that moved the FIFO to the spine's centre and one that held long nets to M5 to M7 are in the record of the lane channels. After freeze the token was registered for each pipe column and the command copied for columns 2 and 3 (commit 9a1534b), and lanes 1 to 3 merge only their own pipes (commit 8401aa7): sign-off's slack check on the layout of commit e10abde reads -3.5 ps on two endpoints, pipe 3's read results to lane 0's merge, in the record of the top's setup and transition closure
   * - C3
     - The drop derivation covered only the M5 straps between M8 feeds (2.6 mV, 0.37%). The bumps, M9, M8 and the stacks carry 1.78 A, and the pipes' stacks had no cut count.
     - serious
     - The pipes' stacks were widened to the full width of each M9 strap, which broke M7.W.2, and now hold two columns of cuts (628 nm). The strips and spine have M5 pairs of 0.216 um every 5.4 um with stacks of five rows, derived in the plan from the densest tiles at the spine's south edge. The M9 straps are 2.0 um wide, a 0.5 um M8 strap of the missing net runs along each edge of the spine, and the VSS bumps stand in the VDD rows, so that both nets have a row 10 um inside the south and north edges.
     - ``make check-ir-top`` on the layout of commit 91cff82 with the instance powers of whole run 7: 1.69% on VDD and 1.90% on VSS, against 2.48% and 2.57% with the mesh and bumps of whole run 5; sign-off's ``ir`` in whole run 7 reads 13.35% and 12.49% at the pipes' centres and up to 9.5% in the top's cells beside the outer pipes, and stands open in signoff/pending; on the layout of commit 2c6a3ce ``make check-ir-top`` reads 1.80% and 1.95% on whole run 8's powers, and sign-off 13.36% and 12.49%
   * - C4
     - The bands summed to 486.34 um against a 486 um die, since the spine was given as 124 um.
     - minor
     - The spine is 123.66 um, and the north pipes start on a row boundary.
     - the floorplan, by construction in the flow's geometry
   * - C5
     - The bus budgets counted 45% inside the block, where the constraints leave 55% (440 ps) at each port, and stages at 23% and 77% fall on the lane channels' heads, where 1,048 lane wires turn into the spine. The enable from ``pb_in_valid`` does bound the first stage, to about 230 um at the M4 rate.
     - minor
     - The stages stand at 17% and 83% (about 200 um and 984 um), inside the window that the middle segment (at least 95 um from each edge) and the enable (at most 230 um at the M4 rate) leave, and clear of the channel heads.
     - sign-off run 4 of the top: the bus between its stages misses by 56.5 ps (78 endpoints) and the first stage's enable from ``pb_in_valid`` by 3.1 ps, open
   * - C6
     - Pins cannot stand under the M5 straps and their stacks, which leaves 17.6 pins per um, so 1,048 pins need 59.4 of the 60 um foot.
     - minor
     - The foot is 64 um, 8 um under each neighbouring pipe, and the pin script skips the M5 tracks under the straps. With the M5 pairs of 0.216 um every 5.4 um (row C3) that leaves 17.1 pins per um, and the pins need 61.4 um.
     - the floorplan: every lane pin placed (the pin script stops with an error when a foot has too few places)
   * - C7
     - The shared lane reset synchroniser drives both feet, 300 um away, and meets the ready's output budget by about 38 ps on M4.
     - minor
     - None in the RTL, which is frozen. The synchroniser stands midway between the feet in a region of its own.
     - sign-off run 4 of the top: ``hdrN_ready`` meets with 91.4 ps or more
   * - C8
     - The plan gave the pipe as 268.8 x 168.0 um, over the locked 45,050 um2, with the macros at 50.6% of the core.
     - minor
     - The plan gives the frozen 267.57 x 168.21 um (45,008 um2), with the macros at 50.7% of the die.
     - the pipe's LEF view
   * - C9
     - The path to the farthest pipe clock pin is about 761 um, not 720 um, which leaves 18 ps of the top's 360 ps share.
     - minor
     - None. The total still fits 650 ps, and the flat timing check measures it.
     - not measured on the lane-channel layout; the tree builder reports 696.4 to 718.5 ps to the top's registers (record of the lane channels)
   * - C10
     - The north halves of the lane channels carry 162 wires in 48 um and stand mostly idle, about 14,100 um2.
     - minor
     - None for now. Moving the FIFOs and the collector there would allow a shorter spine, a change left for a later floorplan.
     - not covered
