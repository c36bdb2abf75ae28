Clock tree of the pipe
======================

The pipe's clock must reach every sink within 250 ps at ``SS_aged`` (Clocks in the plan). The routed pipe reached its flops between 232 and 266 ps and its SRAM clock pins as late as 325 ps (late arrivals with the 1.05 derate, extracted wires, no port driver). Its timing view gave a ``max_clock_tree_path`` of 309.8 ps rising and 330.8 ps falling at zero input slew. A trial brought the view's rising figure to 251.8 ps, but the longer SRAM feeds raised the worst clock edge from 55.5 to 86.2 ps, so the change was not taken and the pipe keeps its signed-off tree. The trial is described below.

Cause
-----

The SRAM clock pins are held out of the tree builder and hung on afterwards through two buffers each (``flow/nsh_pipe/cts_post.tcl``). Each SRAM was fed from the input net of the nearest ungated leaf buffer, which is the net of a tree buffer that already arrives at about 207 ps. The two buffers and 80 to 95 um of wire add about 113 ps more, so 14 of the 17 SRAMs came after every flop:

::

    0.0  core_clk (in)
   19.6  clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
  207.0  clkbuf_4_9__f_core_clk/Y (BUFx8_ASAP7_75t_L)
  252.3  u_match.g_bank[15].u_sram.u_ram_clkbuf_0/Y (BUFx24_ASAP7_75t_L)
  320.5  u_match.g_bank[15].u_sram.u_ram_clkbuf_1/Y (BUFx8_ASAP7_75t_L)
  325.4  u_match.g_bank[15].u_sram.u_ram/clk (fakeram_256x128)

Four of those feeds shared one net behind a BUFx4, whose edge was 55.5 ps, over the 50 ps clock limit.

Among the flops, the latest were behind clock gates that the tree builder had padded with a single buffer in front of the gate (``clkbuf_leaf_9_core_clk`` before ``u_value12.u_gate.u_icg``, 37.5 ps), so that they arrived about 12 ps after the deepest real branch, the row registers' gate that feeds the four channels (``u_match.u_rows``, 254 ps).

The tree's depth itself was not reduced. Trial trees on the placed database with BUFx12 and up only, with clusters of 64 and diameters of 80 to 120 um, or with BUFx24 at root and trunk all came out at the same or a later latency (``clock_tree_synthesis`` report CTS-0901, 245.6 to 287.6 ps at the latest sink, against 262.3 ps for the current settings). The wire setting of M5 for clock nets was already in place (``flow/nsh_pipe/parasitics.tcl``). The clock tree settings in ``flow/nsh_pipe/config.mk`` and ``flow/nsh_pipe/cts_pre.tcl`` are therefore unchanged.

Trial
-----

The trial's ``flow/nsh_pipe/cts_post.tcl`` picked each SRAM's feed by timing. The feeds are the ungated tree buffers other than BUFx4 and other than pads in front of a clock gate. For each SRAM, farthest from the die centre first, the feed is the one whose late arrival, plus 76 ps and 0.44 ps/um for the two buffers and the wire, lands nearest the median register arrival, within 140 um, with at most three SRAMs a feed. The buffer at the pin became a BUFx12, which drives the 25 fF pin with a sharper edge than a BUFx8. It still stands on the strap that feeds its row piece.

After the SRAMs are hung on, a pad in front of a clock gate is taken out where its branch arrives after the 75th percentile of the registers and would still come no more than 10 ps before the earliest register. In the last run this took out three pads (``clkbuf_leaf_9``, ``_10`` and ``_11_core_clk``, in front of the gates of ``u_value12``, ``u_value11`` and ``u_action.u_action``).

Results
-------

The runs used ``make -C /work/main PIPE_BUILD=/var/cache/nsh/pipe_cts FLOW_THREADS=4 AGED_STAMP=/var/cache/nsh/pipe_cts/aged.stamp -o <2_floorplan.odb> -o <3_place.odb> cts_timing.txt routed_timing.txt nsh_pipe_final nsh_pipe_views`` on 4 cores. The floorplan and placement of the reference build were reused, since their key depends on the thread count (it was built with 8). The reference build is ``build/nsh_pipe`` as it stood at commit f2fc83c before this work. It was rebuilt from the clock tree onwards during this work, so its figures below come from the readings taken of it first. Session figures are late arrivals at ``SS_aged`` in the func mode, in a timing session on ``6_final.odb`` with ``6_final.spef``, the flow constraints without driving cells, one corner loaded.

.. list-table::
   :header-rows: 1

   * - figure
     - reference
     - run 8
   * - view ``max_clock_tree_path``, rise at 0 / 50 ps input slew
     - 309.8 / 323.4 ps
     - 251.8 / 265.4 ps
   * - view ``max_clock_tree_path``, fall at 0 / 99.7 ps
     - 330.8 / 356.3 ps
     - 265.7 / 291.3 ps
   * - view ``min_clock_tree_path``, rise at 0 ps
     - 201.0 ps
     - 189.2 ps
   * - flops, late arrival
     - 231.9 to 265.8 ps
     - 232.5 to 264.4 ps
   * - SRAM clock pins, late arrival
     - 220.9 to 325.3 ps
     - 206.4 to 250.2 ps
   * - clock gates, late arrival
     - 63.6 to 170.0 ps
     - 64.2 to 176.8 ps
   * - setup WNS, func and shift, ``SS_aged`` and FF
     - 0.0 ps (func at ``SS_aged`` only)
     - 0.0 ps in all four
   * - worst hold slack, ``SS_aged`` / FF
     - 31.5 ps / not read
     - 31.6 / 12.9 ps (func and shift alike)
   * - clock slew over 50 ps, ``SS_aged``
     - 26 pins, worst 55.5 ps
     - 12 pins, worst 86.2 ps
   * - data transition over 100 ps, final
     - none
     - none (one at 103.4 ps after routing)
   * - CTS-0901, the tree builder's own report
     - 243.5 to 262.3 ps, skew 18.7 ps
     - unchanged

``report_clock_skew -setup`` gives 216.2 ps in run 8 and 210.7 ps in the reference. Both are set by the enable path of the clock gate ``u_match.u_key.u_gate.u_icg``, whose clock pin arrives at 55 ps, not by a pair of registers. The flops span 31.9 ps in run 8 against 33.9 ps before.

The flow's own report at the end of the tree (``cts_timing.txt``) gives WNS 0.0 ps and hold 15.0 ps, and after routing (``routed_timing.txt``) WNS 0.0 ps and hold 12.9 ps. In run 8 the clock tree step took 31 s, global routing 28 s, detailed routing 15 s, and the whole run from the tree to the views 153 s.

Open items
----------

- The view's rising figure is 1.8 ps over the 250 ps budget at zero input slew and 15.4 ps over at 50 ps (interpolated in the view's table). The latest flops are now the value registers ``u_value6``, ``g_value[8].u_value`` and ``g_value[7].u_value`` (263.4 to 264.4 ps in the session) and the row registers behind ``u_match.u_rows`` (261.6 ps), whose branch is real depth (gate, two trunk buffers 90 um apart, leaf). The value registers' gated branches were not examined.
- The falling figure is 265.7 ps at zero slew, 15.7 ps over.
- The clock slew limit fails on the wire from the first to the second buffer of twelve SRAM feeds (86.2 ps at ``u_match.g_bank[14].u_sram.u_ram_clkbuf_1/A`` over 137 um). Feeds within 110 um kept the edges near 60 ps but left the corner SRAMs ``g_bank[14]`` and ``g_bank[15]`` at 356 ps (run 7). A third buffer on the long feeds, or feeds from a dedicated branch, is untried.
- The static drop was not analysed. The buffer at each SRAM pin grew from BUFx8 to BUFx12 on the same strap.
- Port-register skew as sign-off measures it was not read: neither timer used here has ``all_fanout``, which the script used to find the port registers. The reference figures at FF and in shift mode were not read before the reference build changed.
- No sign-off run was made on this layout.
- The trial's script is not in the repository: the pipe keeps the tree of its signed-off layout.
