Release 1.0
===========

Release 1.0 is commit 99f0e0b. It was built once from a clean clone of that commit, with ``build`` a link to an empty folder, by ``make -k signoff THREADS=8`` pinned to ten cores, from 00:53 to 03:17 UTC (2 hours 24 minutes). ``-k`` lets the own checks run after the top's sign-off fails. A CI run of the README's test command (``bash .ci/run`` with an empty HOME on a clean clone of commit e10abde, five cores) ran beside it and passed 21 of 21 steps in 62 minutes; the commits between e10abde and 99f0e0b change the Makefile's own-check prerequisites, ``runs/signoff.csv`` and documents, and the four floorplan and layout checks were then run again on the later commit in that clone and passed.

Both levels were rebuilt from RTL. The pipe's final DEF is identical to that of whole sign-off run 4 of the pipe, and the top's final DEF is identical to the layout of the last slack check in the record of the top's setup and transition closure (both by MD5 of the file).

Verdicts
--------

::

    SIGNOFF PASS nsh_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nsh_classifier (not signed off): 24 passed; failed: record; open: ir, drc, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The pipe's figures: setup +27.3 ps, hold +12.4 ps, static drop 0.96% (6.75 mV), power 134.6 mW, die 45,007.9 um2. The top's: setup -3.5 ps, hold +6.0 ps, power 1,238.4 mW, cell area 19,959 um2, wire 3.43 m, 36,626 synthesized cells.

The pipe's sign-off took about 13 minutes and the top's 1 hour 41 minutes, most of it the DRC deck (1,167 of 5,831 windows) and the routing check. The top's checks that passed include LVS, routing, equivalence, gate-level simulation, crossings, clocks (port-register skew included), sdc, constrained, exceptions, levels and the three goals (die area 575,268 um2 against 590,000 um2). Because the top failed, ``signoff run --release`` was not run at either level.

Top, open and failed items:

::

    fail setup/func/SS_aged: -0.003501 ns (at least 0), u_result3.valid[0]$_DFF_P_/QN to u_merge.action[61]$_DFF_P_/D; 2 of 37742 endpoints miss, by 0.006758 ns in all
    fail slew/func/SS_aged: 36 pins over; worst load_slew86977/A 0.1206 ns (at most 0.1), rebuffer138067/A 0.1181 ns (at most 0.1)
    fail drop/VDD: 12.053 % (at most 2), 84.4 mV at u_pipe3 (1045.4, 99.204)
    fail drop/VSS: 12.341 % (at most 2), 86.4 mV at u_pipe0 (138.482, 93.897)
    fail rule/M7.W.2: 821 of 'Max. horizontal width of M7 : 640nm' at (914.20, 179.82) in nsh_classifier, (344.20, 179.82) in nsh_classifier, (339.20, 180.20) in nsh_classifier and 818 more; stock blocks have none
    fail die_area_um2: 5.7527e+05, recorded as 5.3468e+05 (within 1.07e+04)

The M7.W.2 markers stand 5 um apart in x, on the pitch of the M9 supply straps, inside the pipes' outlines: they are the M7 landings of the stacks from each pipe's M6 supply pins to the M9 straps, which were widened to the straps' full 1.6 um in commit be77ccf. V6.S.1-2-3 of whole run 3 (4,929 markers) no longer appears. The record check compares the top's figures with those of whole run 3 on the old floorplan; seven more figures (cell and core area, synthesized cells, timed and excepted endpoints, setup slack, wire length) fail the same way. The pipe's record passed after its bench figures were renewed.

Mutants that survived, each listed and not killed:

- top: ``u_command_east.copy_data[461]`` inverted, a command byte that every pipe ignores, and the reset of pipe 4's action-stage ``res_valid`` held off, which the result registers' own reset hides at the top's ports (record of the top's setup and transition closure);
- pipe: in ``nsh_pipe_hop.sv``, bit 0 of a slot's leave mask in the second hop of the TLV walker stuck at 0 (``u_double.g_hop[1].u_hop.g_slot[3].leave``). No test found it; it needs one that ends a TLV hop in slot 3 of the second hop.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation, both levels
     - pass: 0 unknown control bits after reset
   * - equivalence of each level's last netlist to the RTL
     - both equivalent
   * - floorplan and scan
     - pipe 12 of 12, top 13 of 13
   * - layout figures
     - trunk wire 98.1% (pipe, M5-M6) and 97.0% (top, M6-M7); SLVT 9.3% and 31.0%; cells and macros 65.8% and 66.5% of the core
   * - scan shift through every chain
     - pipe 14 of 14, top 99 of 99 (88 chains, 4,270 shift cycles)
   * - flat timing
     - fails 2 of 23: setup -13.55 ps on 17 endpoints at func ``SS_aged`` (``hdr2_valid`` to ``u_port2.open_q``, and scan hops); insertion 714.53 ps to an SRAM in ``u_pipe2`` and 655.02 ps to the latest flop, against 650 ps. Boundary skew 56.72 ps (``SS_aged``) and 32.62 ps (FF) passes, and hold passes in both modes
   * - the top's drop with the pipes' current along their straps
     - fails: 5.30% on VDD at ``load_slew105911`` (347.1, 184.95) and 4.06% on VSS at ``input74332`` (282.3, 1.62), against 2.0%

Hand-off
--------

``make handoff`` in the same clone and build folder then took 64 seconds and wrote, for each level, GDS, LEF, Liberty at ``SS_aged``, TT and FF, the final netlist, SPEF for each corner and SDC for ``func`` and ``shift``, with both levels' sign-off reports and the own checks' reports, into ``build/handoff``. It was run once more after the own checks had finished, so that the manifest names their final reports. The three SPEF files of a level are equal, since sign-off extracts once with one set of rules. From its manifest:

::

    present  nsh_classifier/nsh_classifier.gds           303851238 bytes
    present  nsh_classifier/nsh_classifier.SS_aged.lib    12472439 bytes
    present  nsh_classifier/nsh_classifier.func.sdc        2082487 bytes
    present  nsh_pipe: verdict PASS, report of 2026-12-24 01:08 UTC
    present  nsh_classifier: verdict FAIL, report of 2026-12-24 02:53 UTC
    present  check-flat-timing func-SS_aged/report.txt, 2026-12-24 03:04 UTC: 5 passed, 2 failed
    present  check-ir-top ir_spread/VSS.log, 2026-12-24 03:16 UTC: 0 passed, 1 failed

Comparison with the README
--------------------------

Every figure in the README's table of targets was read from this run's log, its reports and its own checks, and agrees with them; the rows that name another run (none at present) would say so. The README's earlier figures from sign-off run 4 of the top appear only as the starting points of the changes.
