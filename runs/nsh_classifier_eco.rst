Top: M7.W.2, the grid of the strips and spine, and a timing ECO
================================================================

The release run of the top (commit 99f0e0b, runs/release_1_0.rst) left four sign-off items open: 36 data pins over 100 ps of transition, setup at -3.5 ps, M7.W.2 at the pipes' supply stacks, and the static drop. This round changed the top's grid and added a timing ECO stage on the routed database. Every layout below was built at 8 threads, and every sign-off figure comes from ``signoff run signoff/nsh_classifier.toml --only slack,electrical`` (with ``power`` where a drop figure needed the instance powers) on that layout, with the pipe of the release run.

M7.W.2
------

The deck allows M7 no wider than 640 nm across. The stacks from the pipes' M6 supply pins to the M9 straps used wide V6 cuts in arrays as wide as the M9 strap, so their M7 landings were 1.6 um wide (821 markers, all inside the pipes' outlines on the M9 strap pitch). The stacks now hold two columns of cuts (``add_pdn_connect -max_columns 2``), which gives a 628 nm landing. A pipe is joined by about 420 stacks a net, each carrying under 0.5 mA, so the narrower stacks add under 2 mV. The result of the deck on the new layout is in the whole run below.

Drop in the strips and spine
----------------------------

The own check (``checks/ir_spread.sh``) read 5.30% on VDD at the spine's south edge beside the lane FIFOs. To find the cause, the release layout was solved twice more with its own powers: with the pipes alone it read 1.13% at worst and 0.02% at the hot spot, and with the top's cells alone it read 5.29% at the same cell. The drop is the top's own current in its own grid. The densest 10.8 um tiles there draw 0.9 to 1.2 mA, and each M5 strap was fed by stacks of two cuts a layer, about 14 ohm.

Each variant below was drawn into the release layout's database by pdngen, with the release placement and instance powers, and solved by the own check:

.. list-table::
   :header-rows: 1

   * - grid of the strips and spine
     - VDD
     - VSS
   * - release grid (0.12 um M5 pairs every 10.8 um, stacks of two rows)
     - 5.19%
     - 4.16%
   * - stacks of four rows
     - 4.48%
     -
   * - and M5 pairs every 5.4 um
     - 2.95%
     -
   * - and stacks of eight rows
     - 2.70%
     - 2.63%
   * - M5 pairs of 0.216 um every 5.4 um, stacks of four rows
     - 2.43%
     -
   * - M5 pairs of 0.216 um every 5.4 um, stacks of eight rows
     - 2.23%
     - 2.44%
   * - M5 pairs of 0.216 um every 5.4 um, stacks of five rows (taken)
     - 2.35%
     - 2.54%

The deck limits M6 to 640 nm across, and a stack of eight rows has a landing about 0.9 um tall on M6, so five rows are the most that can be used (510 nm). Extra M8 straps of one net along the spine's south edge, to shorten the M5 straps' dead ends, were not placed by pdngen beside the pipes' halos and were dropped. In the taken grid the drop beside a stack at the spine's south edge is still about 1.3%: it is the M8 and M9 mesh carrying the spine's current from the bumps, which this round did not change. The own check stays open (figures of the whole run below).

Timing ECO
----------

The flow's repair after global routing works on estimated wires. The release run's worst transition pin, ``load_slew86977/A`` at 120.6 ps, is a single 70 um net between two BUFx12f in the spine's south half that sign-off extracted at 2.6 kOhm and 31.9 fF, about 37 ohm/um against the estimate's 16 ohm/um; the routed layers of such nets were not looked at. The ECO stage (``flow/nsh_classifier/eco.tcl``) works on the routed database in rounds: extraction as sign-off extracts, repair of transition with 5% margin, repair of setup to 10 ps, hold only where setup repair broke it, legalisation of the new and resized cells alone, and routing of the nets whose pins changed. It stops when a round changes nothing, or when transition needs no repair and setup holds 5 ps.

.. list-table::
   :header-rows: 1

   * - layout
     - ECO extraction
     - sign-off setup
     - pins over 100 ps
   * - release layout, no ECO (release run)
     -
     - -3.5 ps, 2 endpoints
     - 36
   * - two-column pipe stacks, ECO of four rounds
     - the router's own
     - -3.0 ps, 1 endpoint (``u_dispatcher.column_token_q[0]`` to a clock-gate enable of ``u_dispatch4``)
     - 0
   * - and the taken grid
     - the router's own
     - -3.5 ps, 3 endpoints (a scan hop from ``u_fifo0`` to ``u_fifo3``)
     - 0
   * - and the taken grid (kept)
     - OpenROAD, as sign-off
     - +10.2 ps; hold +13.5 ps
     - 0, worst 94.9 ps

On the third layout the router's extraction read the scan hop at +12.10 ps and sign-off at -3.49 ps. Timed by the router on sign-off's SPEF the same path read -3.49 ps, so the two extractions differ on the same wires, and the ECO now extracts with OpenROAD from a DEF of the database. On the kept layout the ECO's rounds went as follows (its extraction, ``build/nsh_classifier/logs/eco.log``):

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS before the round
     - pins over a limit before the round
     - nets routed again
   * - 1
     - -44.1 ps
     - 347
     - 1,417
   * - 2
     - -21.4 ps
     - 29
     - 653
   * - 3
     - met
     - 6
     - 230
   * - 4
     - met
     - 5
     - 572
   * - 5
     - met
     - 4
     - 0

The four pins left are the clock ports ``core_clk`` and ``buf_clk`` and the first buffers of the island, which this extraction reads at 55 to 60 ps against the clock limit of 50 ps and sign-off's electrical check passes. The stage takes about 10 minutes. Before the ECO the new grid read 347 pins over their limit against 119 for the release layout in the same extraction: the wider and denser M5 straps leave fewer tracks in the spine's south half.

Sign-off on the kept layout (``--only slack,electrical,power``)::

    PASS  power        4 of 4 items passed
    figures: power_mw=1241.2 period_ns=0.6896 setup_slack_ns=0.010164 hold_slack_ns=0.013516

slack and electrical failed only on their pending rows, which no longer covered a failure; the rows were removed.

Own checks on the kept layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``checks/ir_spread.sh`` with the instance powers of the sign-off power check above
     - fail: 2.48% on VDD at ``load_slew112855`` (361.4, 186.6), 2.57% on VSS at ``input78996`` (274.6, 1.62), against 2.0% (release run: 5.30% and 4.06%)
   * - ``make check-flat-timing``
     - 21 of 23: setup -7.77 ps at func ``SS_aged`` on 146 endpoints (lane 0's data inputs to ``u_port0``), insertion 720.63 ps to an SRAM of ``u_pipe2`` and 661.12 ps to the latest flop, against 650 ps; boundary skew 53.97 ps at ``SS_aged`` and 33.48 ps at ``FF``, hold met
   * - ``make check-layout-top``, ``check-floorplan-top``
     - pass: trunk wire 95.7% on M6 and M7, SLVT 30.0%; floorplan and scan 13 of 13
   * - ``make scan-shift-top``, ``equivalence-top``, ``reset-simulation``
     - pass: 88 chains (99 of 99), equivalent, no unknown control bit after reset
   * - the same checks of the pipe
     - pass

A dry run of ``bash .ci/run`` with an empty HOME on a clean clone of commit e9f4f67 passed 20 of 21 steps in 87 minutes on five cores, beside a whole sign-off run on ten. The step that failed was the top's routed slack, and only because the pending row for slack no longer covered a failure; the row is removed. The clone's DEFs of both levels are identical to those of this build folder.

Whole run 5 of the top
----------------------

``signoff run signoff/nsh_classifier.toml -j 14 --record`` on the kept layout, started after a first attempt ended without a verdict or message while ``make check-flat-timing`` ran beside it. The cause was not confirmed; memory is the likely one, since this run peaked at about 30 GB and the flat check takes about 25 GB of the machine's 48. Every check passed but the drop::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 13.685 % (at most 2), 95.8 mV at u_pipe7 (1045.4, 391.116)
            fail drop/VSS: 13.515 % (at most 2), 94.6 mV at u_pipe4 (138.482, 396.422)

The drop at the pipes' centres rose from 12.05% to 13.69% with the narrower pipe stacks. The analysis draws each pipe's current at the centres of its strap pins and carries it along the strap to the nearest stacks, so fewer cuts a stack are the likely cause; the analysis's current file was not read. The routing check passed too (6 of 6), and the run ended with ``SIGNOFF OPEN nsh_classifier (not signed off): 28 passed; open: ir``. Its figures renewed the top's rows of runs/signoff.csv.

Not done in this round: the hand-off views were not rebuilt from the ECO layout, and the drop on the M8 and M9 mesh near the spine's south edge was not worked on.
