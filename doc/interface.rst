Interface
=========

The classifier (``nsh_classifier``) takes NSH headers on four 512-bit lanes and returns one 80-bit result per packet on four result streams, one stream for each lane. Lane 0 also carries configuration packets, which write and read the tables of the eight classifier pipes (``nsh_pipe``). A 1,025-bit pass-through bus on its own clock crosses the block unchanged.

Values are given in SystemVerilog notation. The sizes used below are those of the package ``nsh_pkg``.

Ports of the classifier
-----------------------

In each lane and result port name, N is the lane number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.45 GHz
   * - ``buf_clk``
     - in
     - 1
     -
     - pass-through bus clock, 1.25 GHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``buf_rst_n``
     - in
     - 1
     - asynchronous
     - bus reset, active low
   * - ``hdrN_valid``
     - in
     - 1
     - ``core_clk``
     - a header flit is offered
   * - ``hdrN_first``
     - in
     - 1
     - ``core_clk``
     - the flit is the first of its packet
   * - ``hdrN_last``
     - in
     - 1
     - ``core_clk``
     - the flit is the last of its packet
   * - ``hdrN_tag``
     - in
     - 8
     - ``core_clk``
     - packet tag, returned with the result; taken from the last flit
   * - ``hdrN_data``
     - in
     - 512
     - ``core_clk``
     - 64 header bytes, byte 0 in bits 511:504
   * - ``hdrN_ready``
     - out
     - 1
     - ``core_clk``
     - the lane accepts the offered flit
   * - ``resN_valid``
     - out
     - 1
     - ``core_clk``
     - a result is present for one cycle
   * - ``resN_hit``
     - out
     - 1
     - ``core_clk``
     - a rule matched (data packet), or the command was carried out (configuration packet)
   * - ``resN_rule``
     - out
     - 7
     - ``core_clk``
     - index of the matching rule, 0 on a miss and for configuration packets
   * - ``resN_action``
     - out
     - 64
     - ``core_clk``
     - action of the matching rule, 0 on a miss; read data for a configuration read
   * - ``resN_tag``
     - out
     - 8
     - ``core_clk``
     - tag of the packet
   * - ``pb_in_valid``
     - in
     - 1
     - ``buf_clk``
     - bus word valid
   * - ``pb_in_data``
     - in
     - 1024
     - ``buf_clk``
     - bus word
   * - ``pb_out_valid``
     - out
     - 1
     - ``buf_clk``
     - ``pb_in_valid`` two ``buf_clk`` cycles later
   * - ``pb_out_data``
     - out
     - 1024
     - ``buf_clk``
     - ``pb_in_data`` two ``buf_clk`` cycles later, while ``pb_out_valid`` is 1
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 88
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 88
     - per chain
     - scan chain outputs

A lane transfer takes place in a cycle in which ``hdrN_valid`` and ``hdrN_ready`` are both 1. The sender must hold a flit and its other inputs unchanged until it is taken. ``hdrN_ready`` comes from registers and doesn't depend on ``hdrN_valid`` in the same cycle. Results have no back-pressure. The pass-through bus has no handshake: a word is taken in every ``buf_clk`` cycle in which ``pb_in_valid`` is 1.

Packets
-------

A packet is one or more flits on one lane. The first carries ``hdrN_first`` = 1 and the last ``hdrN_last`` = 1; a one-flit packet has both. Byte p of a packet is byte p mod 64 of its flit p / 64, and byte i of a flit is ``hdrN_data[511-8*i -: 8]``. Cycles without a transfer may lie between the flits of a packet. The sender must finish a packet that it has started without waiting for a transfer on another lane.

The first 8 bytes are the NSH base header and the service path header. The classifier reads these fields:

.. list-table::
   :header-rows: 1

   * - field
     - place
     - use
   * - Length
     - byte 1, bits 5:0
     - header length L = 4 x Length bytes
   * - MD type
     - byte 2, bits 3:0
     - context headers are read only when it is 2
   * - service path identifier
     - bytes 4 to 6, byte 4 most significant
     - 0xFFFFFF on lane 0 marks a configuration packet

With MD type 2, the context headers are a chain of TLVs starting at byte 8. A TLV at byte t has its class in bytes t and t+1 (t most significant), its type in byte t+2 and its length n in bits 6:0 of byte t+3 (bit 7 is ignored). The next TLV starts at t + 4 + 4 x ceil(n / 4). The longest TLV takes 132 bytes. A TLV start counts only while t < L, and the chain ends at the first start at or beyond L. Bytes at or beyond L are never read as a TLV header or a field, and a header can span up to four flits (L is at most 252). Flits after the fourth are accepted and ignored.

Classification
--------------

Each pipe holds the same tables. A TLV at start t matches pair j when pair j is valid and its class and type equal those of the TLV.

Extractor e produces the 16-bit field e of the key. When it is enabled:

- with source 0 (service path header) it takes bytes o and o+1 of the packet, where o is its offset. Both bytes must lie in bytes 0 to 7.
- with source 1 (TLV) it takes bytes t+o and t+o+1, where t is the start of the first TLV (the lowest t) that matches its pair. Both bytes must lie inside that TLV's unpadded extent, t to t+3+n.

In both cases both bytes must also lie below L and within the flits that the packet delivered. The field is byte p in bits 15:8 and byte p+1 in bits 7:0. A disabled extractor, an absent TLV, or a byte outside these bounds gives a field of 0.

The key is ``{field7, ..., field0}``, 128 bits. Key byte k is ``key[8*k +: 8]``, so field e gives key bytes 2e (its low byte) and 2e+1. Rule r matches when bit r of the rule-enable register is 1 and, for every k from 0 to 15, bit r of match row (k, key byte k) is 1. A byte that a rule ignores has bit r set in all 256 rows of that key byte. The result takes the lowest matching rule: hit 1, its index and its action. Without a match, hit, rule and action are 0.

Configuration
-------------

A packet on lane 0 whose service path identifier is 0xFFFFFF is a configuration packet. On lanes 1 to 3 such a packet is classified as data. The command lies in the first flit, and the rest of the packet is ignored:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - values
   * - 8
     - opcode
     - 0x01 write, 0x02 read
   * - 9
     - pipe
     - bits 2:0, the pipe that a read addresses
   * - 10
     - table
     - 0 pairs, 1 extractors, 2 rule enable, 3 match rows, 4 actions
   * - 11
     - half
     - bit 0, for a read of rule enable or a match row: 0 gives bits 63:0, 1 gives bits 127:64
   * - 12 to 13
     - index
     - 16 bits, byte 12 most significant
   * - 16 to 31
     - data
     - 128 bits, byte 16 in bits 127:120

Other bytes are ignored.

.. list-table::
   :header-rows: 1

   * - table
     - index
     - entry, in the data field
     - read value, in the result's action field
   * - 0 pairs
     - 0 to 7
     - bit 24 valid, bits 23:8 class, bits 7:0 type
     - the same bits, the rest 0
   * - 1 extractors
     - 0 to 7
     - bit 15 enable, bit 14 source, bits 10:8 pair, bits 7:0 offset
     - the same bits, the rest 0
   * - 2 rule enable
     - 0
     - bits 127:0, bit r for rule r
     - the half selected by byte 11
   * - 3 match rows
     - 256 x k + v, k from 0 to 15, v from 0 to 255
     - bits 127:0, bit r for rule r
     - the half selected by byte 11
   * - 4 actions
     - 0 to 127
     - bits 63:0
     - bits 63:0

Every command, read or write, goes to all eight pipes in one cycle, so their tables stay equal. Exactly one pipe returns the result: the pipe that byte 9 names for a read, and pipe 0 for any other command. A read returns that pipe's copy. A command with an unknown opcode or table, or an index out of its table's range, changes nothing.

Every configuration packet gives exactly one result, on result stream 0, in lane 0's packet order. Its tag is the packet's tag, hit is 1 when the command was carried out and 0 otherwise, rule is 0, and action is the read value for a read that is carried out and 0 otherwise.

After reset the pairs are invalid, the extractors disabled and the rule-enable register 0, and every pair and extractor reads 0, so no packet hits. Reset leaves the match rows and actions as they were, and their contents are undefined after power-up. Software writes every match row and action of a rule before it enables the rule.

Ordering and shared resources
-----------------------------

In the table, before and after compare cycles, so a flit accepted in the same cycle as another is neither before nor after it. At 16 slots, lane N's packets go to pipes N and N+4 in turn, starting with pipe N after a core reset, and every flit of a packet goes to the same pipe.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - packets on one lane
     - results leave in the lane's packet order, at most one a cycle. The lane's two pipes have the same fixed latency and take at most one last flit a cycle between them, so they never finish in the same cycle
   * - packets on different lanes
     - the order between result streams is free. Results of different lanes can leave in the same cycle, each on its own stream
   * - configuration result and lane 0 data results
     - the configuration result comes from pipe 0 or from the pipe that a read addresses, possibly a pipe of another lane, and always leaves on result stream 0. Its command goes to the pipes in a cycle with no flit, so it never finishes in the same cycle as a data result of lane 0
   * - configuration packet and data packets on lane 0
     - a data packet before it in lane 0 sees none of its write, and one after it sees all of it
   * - configuration write and data packets on lanes 1 to 3
     - a packet whose first flit was accepted no later than the configuration packet's last flit sees none of the write, and a packet whose first flit was accepted later sees all of it
   * - write and a later read of the same entry
     - the read returns the written value, even directly behind the write, since both go through lane 0 in order and every pipe holds the same copy. A read returns the entry as left by every command before it on lane 0 and by none after it. A match row or action not written since power-up reads as an undefined value
   * - configuration write and lookups in flight
     - a lookup that entered a pipe before the write sees the old tables at every stage, and one that entered after it sees the new tables at every stage. A packet is never split, because no command enters a pipe between the flits of one packet
   * - changing one rule
     - each write is atomic on its own. To change rule r without a window in which a mix of old and new rows hits, write the new rule at a free index s, then enable s and clear r in one write of the rule-enable register. Because the lowest matching rule wins, s must keep r's priority against every rule that overlaps it: no rule between s and r may match a key that the rule matches. If no such index is free, the rules between are first moved one at a time by the same method
   * - configuration packet and packet starts
     - a command waits from the cycle after its packet's last flit is taken. While it waits, no lane starts a new packet, lane 0's next packet included. Packets already started are finished first, including their gaps, and the command then goes to all eight pipes in one cycle with no flit. ``hdrN_ready`` is 1 again from 14 cycles before the command's result. ``hdrN_ready`` can fall while a command waits, but never while the lane's packet at the dispatcher is unfinished, so a started packet can always finish

Latency and throughput
----------------------

Without contention, a data packet's result is valid 18 ``core_clk`` cycles after the cycle in which its last flit was accepted (``TOP_LATENCY`` in ``nsh_pkg``), and a configuration packet's result 19 cycles after. The limit is 20. A configuration packet is without contention when no other lane takes a flit in the cycle of its last flit or has a packet in progress then, and no earlier command waits. The classifier accepts a flit on every lane in every cycle while no configuration command waits.

At 8 slots a data packet's result comes after 19 cycles, and ``hdrN_ready`` is 0 in the cycle after a flit that is not its packet's last. A configuration packet's result still comes after 19 cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - every lane, the dispatcher, the collector and all eight pipes return to their reset state. ``hdrN_ready`` and ``resN_valid`` are 0 from the second ``core_clk`` edge after ``core_rst_n`` falls until the lanes are released, after the pipes, at most 64 ``core_clk`` cycles after the first edge that samples ``core_rst_n`` at 1. A result that leaves before the second edge is valid. Results due before that edge leave. Every other packet in flight, and every flit accepted after ``core_rst_n`` falls, gives no result. A configuration command whose result has not left may or may not have been carried out, so a match row or action that it writes holds either its old or its new value. The bus is not affected
   * - ``buf_rst_n``
     - 8 ``buf_clk`` cycles
     - both bus stages are emptied. ``pb_out_valid`` is 0 from the second ``buf_clk`` edge after ``buf_rst_n`` falls, and a word that leaves before that edge is correct. Counting the ``buf_clk`` edges that sample ``buf_rst_n`` at 1, the words offered at the first two are discarded, the word at the third is either discarded or passed, and every later word is passed. The classifier is not affected

Both resets are taken through a two-stage synchroniser on their own clock for assertion and release, so they may change at any time. Every register enters and leaves reset on a clock edge. After a core reset, each lane accepts and discards flits until one with ``hdrN_first`` = 1, so a packet that the reset interrupted yields no result, even where the sender resumes it, unless a resumed flit carries ``hdrN_first`` = 1, which starts a packet. While a packet is in progress, ``hdrN_first`` is ignored.

Ports of the pipe
-----------------

``nsh_pipe`` is hardened once and placed eight times. Every input goes to a register and every output comes from one.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the classifier's reset distribution
   * - ``in_valid``
     - in
     - 1
     - a flit or a configuration token is present
   * - ``in_token``
     - in
     - 1
     - the cycle carries a configuration token, with the configuration packet's first flit in ``in_data``
   * - ``in_respond``
     - in
     - 1
     - this pipe returns the token's result
   * - ``in_first``, ``in_last``
     - in
     - 1 each
     - first and last flit of a packet, both 0 in a token cycle
   * - ``in_lane``
     - in
     - 2
     - lane of the packet, returned with the result
   * - ``in_tag``
     - in
     - 8
     - tag of the packet, taken from the last flit
   * - ``in_data``
     - in
     - 512
     - flit
   * - ``res_valid``
     - out
     - 1
     - a result is present
   * - ``res_lane``, ``res_hit``, ``res_rule``, ``res_action``, ``res_tag``
     - out
     - 2, 1, 7, 64, 8
     - the result and its lane
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - test mode and scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains

A pipe takes one packet at a time: the first flit of a packet comes after the last flit of the one before, and no token comes between them. At ``SLOTS`` below 16, flits come at least 16 / ``SLOTS`` cycles apart. ``res_valid`` is 1 exactly ``PIPE_LATENCY`` (13) cycles after the cycle that presents a last flit, or a token with ``in_respond`` = 1. The pipe never stalls.

A token reads or writes each table at the stage where lookups use it, counted in cycles after the cycle that presents the token or flit. Flits and tokens never share a stage, so every packet sees a write token wholly or not at all, and a read token returns the table as left by every token before it.

.. list-table::
   :header-rows: 1

   * - table
     - stage
   * - pairs
     - 3
   * - extractors
     - 5
   * - match rows
     - 8
   * - rule enable
     - 10
   * - actions
     - 11
