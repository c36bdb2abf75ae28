First placement of the top
==========================

The top was synthesized with the pipe as a hardened block and placed with the pipe's views from its routed database (``make nsh_classifier_place``, 4 threads). The figures are from ``build/nsh_classifier/placed_report.txt`` and ``placed_timing.txt`` of the flow at commit b776351.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells of the top's own
     - 38,050 (33,796 in the trial without register keeping)
   * - placed cells, taps aside
     - 104,183, cell area 14,638 um2
   * - utilisation
     - 70.4% of the core with the pipes, 8.5% of the core beside them
   * - SLVT share
     - 15.9% of the top's cells
   * - setup WNS, every path of the flow's constraints
     - -2,494 ps
   * - setup WNS without the paths from ``scan_en`` and ``scan_mode``
     - -11.4 ps (TNS -27.2 ps)
   * - worst interface path
     - ``hdr3_ready`` output, -7.5 ps; ``pb_out_data[48]`` +1.7 ps; ``res0_valid`` +24.9 ps
   * - spine cut, busiest of seven
     - M4 41%, M6 38%, M2 26% of the tracks
   * - scan chains (floorplan check)
     - 88, longest 837 flops, each on one clock, synchronisers plain

Every path worse than -12 ps starts at ``scan_en``:

::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_pipe3 (rising edge-triggered flip-flop clocked by core_clk)
         1    0.7   15.9    1.4    1.4 v scan_en (in)
         1    7.3   29.1   42.8   44.2 v input83407/Y (BUFx4_ASAP7_75t_L)
         1    7.2   35.0   67.4  111.6 v load_slew124858/Y (BUFx4_ASAP7_75t_R)
         ... 48 more buffers in series ...
                29.6    2.6 2634.1 v u_pipe3/scan_en (nsh_pipe)
                            -2494.2   slack (VIOLATED)

``scan_en`` is static in operation and sign-off holds it by case analysis in both modes, so the miss exists only in the flow's own constraints. It still shows a real fault: repair drove the enable to 16,204 scan flops and eight pipes as one serial chain of about fifty buffers, 2.6 ns long. That passes at the 10 ns shift clock but is no buffer tree. ``scan_en`` needs a buffer tree of its own before placement repair, and the flow's constraints should time it as the shift mode does.

The floorplan check fails one item: four repair buffers (``load_slew*``) stand in the central south channel beside the clock-buffer island, where the plan allows clock cells only. It is listed in signoff/pending.

After a first clock-tree run the flow reports WNS -152 ps; that stage has not been examined yet, and the top has not been routed.
