Design plan
===========

The NSH metadata classifier sits in the ingress half of a service-chaining router. It receives NSH headers from the parser on four 512-bit lanes, builds a 128-bit key of eight 16-bit fields taken from the service path header or from MD type-2 context TLVs, matches the key against 128 ternary rules, and returns hit, rule index, 64-bit action and packet tag for every packet. The behaviour at the ports is specified in the interface document. This document gives the structure, the floorplan, the clocking and the budgets behind it.

The block is built in two levels on ASAP7: a classifier pipe (``nsh_pipe``), hardened once and placed eight times, and a top (``nsh_classifier``) holding the lane inputs, the configuration decoder, the dispatcher, the collector and the pass-through bus stages.

Levels, clocks and corners
--------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top level
     - ``nsh_classifier``, about 32,000 instances of its own, pipes ``u_pipe0`` to ``u_pipe7``
   * - partition
     - ``nsh_pipe``, about 36,000 instances and 17 SRAMs
   * - core clock
     - ``core_clk``, 689.6 ps (1.45 GHz)
   * - buffer clock
     - ``buf_clk``, 800 ps (1.25 GHz), asynchronous to ``core_clk``, clocks only the bus stages
   * - modes
     - ``func``; ``shift`` (scan shift, both clocks at 10 ns, ``scan_en`` and ``scan_mode`` at 1 by case analysis)
   * - uncertainty
     - setup 3% of the period (20.7 ps, 24 ps, 300 ps in ``shift``), hold 8 ps
   * - corners
     - ``SS_aged`` (slow), ``TT`` (typical), ``FF`` (fast)
   * - sign-off
     - setup at ``SS_aged``; hold at ``SS_aged`` and ``FF``; 5% on-chip variation early and late; extracted parasitics

The ``SS_aged`` corner is the end-of-life view. It is built from the kit's SS libraries (0.63 V, 100 C) by scaling every delay and output-transition table by 1.06, and nothing else. The SRAM models ship a single timing view, which is scaled the same way for ``SS_aged`` and used unscaled at ``FF``. The SRAMs carry a 10% derate at every corner, and every timing figure that rests on them is an estimate.

Sizing parameter
----------------

``SLOTS`` in ``nsh_pkg`` is the number of 4-byte TLV slots that a pipe decodes in a cycle. A pipe takes 4 x ``SLOTS`` header bytes a cycle. At 16 it takes one flit a cycle, and eight pipes take twice the four lanes' rate. Because a flit holds 16 slots, the values that divide it (8 and 16) are the ones accepted. Below 16 a pipe takes a flit every 16 / ``SLOTS`` cycles, and the lane's ready admits a packet's flits at that rate, so no backlog builds behind the last flit.

Pipe
----

Units in pipeline order at 16 slots:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - input and window
     - registers the flit and keeps the previous flit of the packet, a 128-byte window
   * - slot decoders (16)
     - read a TLV header at each 4-byte slot, compare class and type with the eight pairs, and compute the slot of the next TLV
   * - TLV walker
     - resolves which slots start a TLV. The chain from every possible entry slot is worked out ahead by pointer doubling, so the only one-cycle loop is the register that holds where the next flit's first TLV starts. A TLV longer than the rest of the flit carries over, by up to 33 slots (a 132-byte TLV at slot 15). Starts at or beyond the header length, and every start when the MD type is not 2, are masked outside the loop
   * - extractors (8)
     - each takes a 16-bit field at a programmed offset from the header or from the first TLV matching a programmed pair. The TLV's position and length are held across flits, and the field is taken when the window covers it
   * - match
     - key byte k addresses match SRAM k (256 x 128, a bit per rule). Rows are registered beside their SRAMs with the first AND level (four SRAMs a channel) ahead of the registers. The last AND level, the 128-bit rule-enable register and the priority select follow in one stage
   * - action
     - the rule index reads the 128 x 64 action SRAM
   * - configuration
     - tokens update the pair, extractor and rule-enable registers as they pass the stage that uses them, and the SRAMs at the read stage in place of a lookup

The pipe never stalls once a flit is accepted, and its latency from the last flit to its result is fixed at 13 cycles.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - lane input (4)
     - port registers at the south edge with a registered ready, then a lane FIFO in the spine
   * - configuration decoder
     - turns a lane-0 packet with service path identifier 0xFFFFFF into a write or read token
   * - dispatcher
     - assigns each packet of lane N to whichever of pipes N and N+4 is free, streams its flits one a cycle, and sends tokens to all eight pipes in a cycle with no flit once every started packet has finished
   * - collector
     - merges the results onto the four result streams: lane 0 from all eight pipes (configuration reads answer from any pipe), lanes 1 to 3 from their own two pipes
   * - bus stages
     - two 1,025-bit register stages on ``buf_clk``
   * - reset and clock wrappers
     - reset synchronisers and the clock-gate wrapper

A lane has at most one packet in progress, so at 16 slots one free pipe of its two is always at hand, and the lane loses no throughput by being bound to one pipe column. Binding the lanes removes a 4-to-1 selection of 512-bit flits at the input of every pipe, and the lanes' wires stay in their own column of the spine.

Each lane's flits reach the pipes in order and each pipe has a fixed latency, so each lane's results leave the pipes in its packet order, at most one a cycle, and the collector needs no reorder storage.

Latency
-------

.. list-table::
   :header-rows: 1

   * - where
     - registers
   * - top ingress: port register, lane FIFO head, dispatch register at the pipe
     - 3
   * - pipe: input, decode, doubling, walker, locate, extract 1, extract 2 and key, match SRAM, row registers, last AND and priority, action SRAM, result, port
     - 13
   * - top egress: collector register at the pipe, lane merge register
     - 2
   * - total at 16 slots
     - 18
   * - total at 8 slots (the last flit's second half adds a cycle)
     - 19

The limit is 20 cycles from the last header flit to the result.

Memories
--------

Each pipe has 16 ``fakeram_256x128`` (16.72 x 84.0 um, pins on one long edge on M4) and one ``fakeram7_128x64`` (16.72 x 21.6 um), 136 in the block. Each is used through a wrapper. The project's behavioural models of both replace rows on a write, because the kit's model of the first ORs writes into the row and the second has none. For power and IR drop the SRAMs are taken at 3.0 mW (256 x 128) and 1.0 mW (128 x 64), as estimates.

Floorplan
---------

Top, 1,183.68 x 486.00 um (575,268 um2 against the 590,000 um2 goal), from south to north:

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - south strip
     - 15.12 um
     - port buffers, the lane reset synchroniser, and the feet of the lane channels
   * - south pipe row
     - 168.21 um
     - pipes 0 to 3, orientation R0, ports facing north
   * - spine
     - 123.66 um
     - lane FIFOs at the channel heads, dispatcher, collector, configuration decoder, bus stages, clock trunks
   * - north pipe row
     - 168.21 um
     - pipes 4 to 7, orientation MX, ports facing south
   * - north strip
     - 10.8 um
     - result port buffers

Column N holds pipes N and N+4, which serve lane N. From west to east a row is pipe column 0, lane channel A, column 1, the clock channel, column 2, lane channel C and column 3. Channel A carries lanes 0 and 1 from the south edge to the spine and result streams 0 and 1 from the spine to the north edge; channel C does the same for lanes and results 2 and 3. Each lane and each result stream therefore stays beside its own column, and no signal net runs over a pipe. M7 over the pipes carries only the supply stacks. The clock channel is a plain channel of 8.1 um with the clock-buffer island at mid-height of its south half.

A lane channel is 48.08 um wide between the pipes' outlines, and its rows stop 2 um short of each pipe. Its width is set by its wires:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - wires in a lane (valid, first, last, 8-bit tag, 512-bit data, ready)
     - 524
   * - wires up the south half of a lane channel (two lanes)
     - 1,048
   * - vertical tracks, M5 at 48 nm and M7 at 64 nm (M3 is left to the repeaters' own wiring)
     - 36.5 per um
   * - less the M5 supply pair (0.504 um in every 5.4 um), at the router's 75% of each layer
     - 25.9 wires per um
   * - width for 1,048 wires
     - 40.5 um
   * - margin for the repeaters' via stacks, the clock branches and scan
     - 7.6 um (16%)
   * - wires up the north half (two result streams of 81)
     - 162

The lane pins sit at the channel's foot on the south edge, lane 0 (or 2) in its west half and lane 1 (or 3) in its east half. Pins take every second track of M5 (96 nm) and of M7 (128 nm), 18.2 pins per um, less the M5 tracks under the M5 supply pairs, 17.1 pins per um, so the 1,048 pins need 61.4 um; the foot is 64 um wide and reaches 8 um under each neighbouring pipe, inside the south strip. The result pins sit at the channel's head on the north edge, on M5 every 240 nm, 39 um for the 162 pins.

Repeaters hold the data transition to 100 ps at ``SS_aged``. From the aged Liberty, a BUFx4 driving 100 um of M5 (17.7 fF with the next input) gives about 62 ps at its output and 74 ps at the far end, and about 72 ps of delay, 0.72 ps/um. A BUFx8 driving 150 um of M7 or M6 gives about 64 ps at the far end and 0.44 ps/um; at 200 um it reaches 98 ps, too close to the limit. The lane path from the port register at the channel foot to the lane FIFO at the channel head is about 190 um, two or three repeaters and about 150 ps of the 690 ps cycle. The lane FIFOs sit in the spine at the channel heads, and the dispatch registers at each pipe's ports, up to 300 um further along the spine.

Each lane's port registers, the fan-in of its ready and the channel's lane reset synchroniser are placed at the channel's foot, and the result merge registers with the channel's result reset synchroniser at its head. Each lane channel has a lane and a result synchroniser of its own (west for lanes 0 and 1, east for 2 and 3): one shared pair would stand about 300 um from both channels, and at the first placement of this floorplan the shared result synchroniser's path to ``res0_valid`` took 503 ps against 324 ps. The synchronisers are equal, so they assert and release on the same edges, as far as any one of them is exact.

Every lane's ready falls in the cycle after lane 0 takes a configuration packet's last flit. Lane 0's port finds that flit from the service path identifier compare of a first flit, or from a register that marks an open configuration packet, and one register at the top (``config_hold``) holds it for a cycle. Each lane gates its ready output with that register while it has no packet of its own open, and holds its ready register low from it in the next cycle, after which the dispatcher's hold, set by the command's write into lane 0's FIFO, takes over until the token. The path from lane 0's pins at channel A's foot to the ready pins of lanes 2 and 3 at channel C's foot, about 590 um, therefore has one cycle with 40% of the period outside the block at each end. The register stands in a region of its own in the south strip under the clock channel, so that the input path and the path to the far ready pins each cross about half the distance, and it is a plain flop, kept out of the scan chains, whose setup time (12.0 ps) is less than half a scan flop's (28.7 ps). Its lone branch of the clock tree ends about 55 ps before the other port registers'; the top's second ECO stage brings it to their mean with two delay cells at its clock pin. With the compare driving every ready register directly, lane 3's missed setup by 219.3 ps at global route.

The configuration token is decided a cycle ahead and registered in the dispatcher, with one copy for each pipe column, so that each dispatch stage's clock-gate enable comes from a register nearby. The command's first flit reaches the stages of columns 0 and 1 from lane 0's FIFO head, beside them at channel A's head, and the stages of columns 2 and 3 from a copy register that loads while the command waits at that head. Each dispatch stage decodes from the command whether its pipe answers. The token therefore goes no earlier than the command's second cycle at the head. That cycle overlaps the drain of packets in progress, which already takes a registered cycle, so the longest wait of a command is unchanged. At the lane-channel layout the token's paths from lane 0's FIFO head to the stages of column 3, up to 750 um, missed setup by up to 113.1 ps at ``SS_aged`` (sign-off run 4 of the top), and clock-gate enables are clocked about 190 ps ahead of their registers.

The merge of lanes 1 to 3 takes only the lane's own two pipes, since a pipe carries only its lane's packets and lane 0's commands. With every pipe merged into every stream, as at freeze, each pipe's result register drew towards the spine's centre between the two channel heads, and the paths from pipes 0, 3, 4 and 7 into their result registers missed setup by up to 36.3 ps at ``SS_aged``. Lane 0's merge still takes all eight pipes, so the result registers of columns 2 and 3 keep a path to channel A's head for configuration reads.

The spine carries the bus (1,025 wires) from the west to the east edge, one lane at most in any cross-section between a channel head and its column's ports, the result streams between the pipes' ports and the channel heads, and the configuration tokens (about 180 wires) and read results (about 80) between lane 0's channel head and all eight pipes, about 860 um at most. That is under 2,500 horizontal wires against about 3,300 on M4 and M6 at 75%. The bus, the tokens and the read results are the long ones, and at 0.72 ps/um on M4 an 860 um token path would take about 760 ps, so they are meant for M6 (0.44 ps/um); the lanes and the local result wires take M4. A corridor on M6 along the spine's centre line is kept for the clock trunks.

The two bus stages are placed from the three segments' budgets. The constraints give the outside 45% of the 800 ps period at each port, which leaves 440 ps from the pin to the first stage and from the second stage to the pin, and the whole period between the stages. Less about 60 ps for clock-to-output, setup and uncertainty, the middle segment has about 740 ps, which at the M4 rate of 0.72 ps/um covers about 1,000 um, so each stage must stand at least about 95 um from its edge. The first stage's clock gate takes its enable from ``pb_in_valid`` and is clocked about 200 ps ahead of the stage's flops, which leaves the enable about 170 ps of wire, 230 um at the M4 rate or 380 um at the M6 rate. The stages stand at 17% and 83% of the die width (about 200 um and 984 um from the west edge), inside both bounds and clear of the lane channels' heads and feet (272 to 328 um and 856 to 912 um), where 1,048 lane wires turn into the spine. The 784 um between them take about 565 ps at the M4 rate. The bus is repaired with a wire model between M4's and M6's, and the buffer clock reaches both stages within its 40 ps port skew.

Pipe, 267.57 x 168.21 um (1:1.59), 62% of the core taken by cells and macros at the first floorplan: the 16 match SRAMs sit in a west and an east half, each two rows of two face-to-face pairs. A pair is mirrored so that its pin edges face a 10 um channel, and the back edges of neighbouring pairs abut. The SRAMs are flush with the north and south edges. The channels hold the row registers and the first AND level. A central column about 93 um wide holds the input registers and window at the north edge, the decoders, walker and extractors, the key registers, the final AND and priority select, and the action SRAM. The ports sit on the north edge on M5 over the central column. The macros take 50.7% of the die.

Layers: the pipe routes signals on M1 to M6 and has its grid up to M6; the top routes signals on M1 to M7 outside the pipes, and has its grid on M8 and M9.

Clocks
------

The core clock enters at the centre of the south edge and runs up the clock channel to the spine's south edge, through the buffer island at mid-height, so that no segment is longer than about 90 um. The buffer clock takes the same route. Both buffers go in ahead of the tree, whose root is then the channel's mouth. From the mouth the top's registers get the tree builder's tree, with a branch down each lane channel to the lane port registers at its foot. The eight pipe clock pins are held out of it and get an H-tree of their own along the spine's centre line: from the centre to a node over each lane channel, then to each column's centre, then 62 um up and down to the two pipes' pins, 516 um and nine BUFx16f on every branch. A delay cell at the root of the tree that arrives early, sized to land nearest, then puts the top's registers, on average, the pipe's shortest internal clock path (its timing view's ``min_clock_tree_path``, where its port registers lie) after the pipe pins; only one of the two trees takes cells, since a cell at each root would delay the pipes' insertion for a few ps of balance. The island's rows carry the two clocks' trunk buffers and nothing else: a cell that the tree builder puts there moves to the channel's foot, and the island is blocked for the repairs that follow, because the island's supply comes from one M5 pair. In each pipe a trunk on M5 and M6 runs from the clock pin at the middle of the north edge to the central column and the four channels.

Insertion from ``core_clk`` to any flop is at most 650 ps. The budget is 360 ps in the top to the farthest pipe's clock pin (about 720 um) and 250 ps inside the pipe, 610 ps in all. The top's own leaves are balanced to the pipes' port registers, which the pipe's timing view gives as its clock pin's latency, and every sink inside a pipe is reached within the pipe's 250 ps. The farthest pin needs about 0.45 ps/um with clock transitions held to 50 ps, which is why the top takes the larger share. Port budgets count from the mean clock arrival at the registers of each clock's ports, as the sign-off command measures them, not from an ideal clock at the pin. The lane port registers of both channels, the lane reset synchroniser that drives the ready outputs and the result merge registers are such port registers, so their clock arrivals must lie within 5% of the period (34.5 ps) of their mean, and the tree gives the synchroniser a branch of its own; the two channel branches are therefore of equal length from the spine centre. The buffer clock has its own tree to the two bus stages, balanced so that both stages lie within 30 ps of their mean arrival. Clock nets keep transitions to 50 ps and data nets to 100 ps at ``SS_aged``. At least 95% of the trunk wire lies on the named layers; the short trunk nets are held to M6 and M7, since the router otherwise takes M2 to M5 for them in the crowded spine.

Power
-----

The pipe's grid is M1 and M2 rails, M5 straps across the whole pipe (over the SRAMs they also reach the M4 supply pins, and in the channels they leave vertical signal tracks), and M6 straps that are its supply pins. The top's grid is M8 and M9 straps fed from a bump array, joined to each pipe's M6 pins and to the top's own rows. The static IR-drop limit of 3% a rail is shared as 1.0% in the pipe and 2.0% at the top, because the drops of the two levels add.

Each pipe draws 136.4 mW, about 195 mA at 0.7 V, taken from M9 to its M6 strap pins by about 420 stacks a net, one at each crossing of an M9 strap and an M6 pin, with the V6 and V8 cuts at the pitches the deck allows. With no signal over the pipes, M7 there is free for them. The deck allows M7 no wider than 640 nm across, so each stack holds two columns of cuts and its M7 landing is 628 nm wide; at under 0.5 mA a stack, its drop is under 2 mV.

The top's own cells draw about 147 mW (release run of the top: 1,238.4 mW less the eight pipes), 210 mA. Their rows take it through M1 and M2 rails from M5 straps, which are fed from the M8 straps every 10.8 um along their length by stacks. The densest rows are not the lane channels' feet but the spine's south edge beside the lane FIFOs of lanes 1 to 3, where a 10.8 x 10.8 um tile draws up to 1.2 mA (about 10 uA/um2). With the first grid, M5 pairs of 0.12 um every 10.8 um fed by stacks of two cuts a layer, such a tile dropped 14 mV in its stack alone (V5 to V7 about 14 ohm), and the own drop check read 5.30% on VDD. The strips, channels and spine therefore have M5 pairs of 0.216 um (2.1 ohm/um) every 5.4 um a net, fed by stacks of five rows of cuts (about 5.6 ohm), the most that keep a stack's M6 landing under the deck's 640 nm. A stack then serves 5.4 x 10.8 um, at most 0.6 mA, which drops 3.4 mV in the stack and I R L / 8 = 1.7 mV along the strap between two feeds. The rows at the spine's south edge lie up to 9 um past the last VDD feed, which adds about 4.7 mV there. The rest is the M8 and M9 mesh, which carries the spine's current from the bumps: the own check, on the release layout with this grid drawn in, read 1.3% even beside a stack at the spine's south edge, and 2.35% on VDD and 2.54% on VSS at worst, against 2.0%. The pairs take 9.3% of the M5 tracks, which the channel table above allows for.

That grid left the spine's edges and the mesh. The spine's first M8 strap from the south is VSS and its last from the north is VDD, so the rows along its south edge hang 10 um off the end of their VDD feed (about 4.5 mV at the lane FIFOs), and those along its north edge as far off their VSS feed. A 0.5 um M8 strap of the missing net runs 2.42 um inside each edge, as close to the pipes as the grid keeps a strap and 1.1 um from the other net's strap, which the regular M8 straps allow only at 1.6 um wide. M9 is 0.4 ohm a square, so its straps take the deck's widest, 2.0 um, which lowers the mesh's drop between bump rows by about a fifth. The VSS bumps stand in the VDD rows, 25 um east of them, so that both nets have a row 10 um inside the south and north die edges, where the strips' port buffers draw; before, the first VSS row lay 35 um from the south edge. The two clock island buffers stand over the M5 pair that crosses the island. Solved on the layout of whole run 5 with its instance powers, the own check read 1.69% on VDD and 1.98% on VSS with this grid (the variants are in the run record "Top: the M9 mesh, the bumps and the clock balance target", Drop in the top's own rows).

Test
----

Scan uses the library's scan flops, swapped in after the floorplan and stitched by location after global placement, in chains of at most about 1,000 flops, each on one clock. Each pipe's eight chains start and end on flops at its scan pins, and the top puts a chain flop beside each pipe's scan pins and each top scan port, so that no scan hop runs unregistered across the spine. The reset synchronisers stay out of the chains. The library's scan flops have only an inverted output, so every chain inverts at each stage. Clock gates use ``ICGx1_ASAP7_75t_R`` with the test enable on ``scan_en``, behind a wrapper.

Threshold flavours: LVT for flops and clock buffers, SLVT only where timing needs it, at most 35% of instances.

RTL freeze
----------

The RTL is frozen at commit ec9a607. At freeze the pipe's die and core are 267.57 x 168.21 um, and the top's die was 1,100.16 x 486.00 um. The lane channels (review row A2) widened the top to 1,183.68 x 486.00 um with a core of 1,183.68 x 483.84 um; the RTL is unchanged by it. After freeze an RTL change needs a reason from a report, a review row or a failing test, and is recorded with the run that called for it. Four such changes were made after the lane channels: a lane and a result reset synchroniser for each channel, the registered configuration token with the command copy for columns 2 and 3, the merge of lanes 1 to 3 from their own pipes, and the configuration hold of every lane's ready from lane 0's taking of a configuration packet's last flit, each described above with the runs or the test that called for it.
