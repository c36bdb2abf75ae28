Top: port budgets on the final tree, surplus hold cells, port and boundary balance, and the island's fill
========================================================================================================

On the layout of commit 482f903 whole run 11 of the top missed setup (-5.4 ps on 31 endpoints), failed the port-register skew of ``core_clk`` (37.7 ps against 34.5 ps) and the wells item of LVS, and the own flat timing read insertion 725.7 ps and boundary skew 67.93 ps, over the figures of the layout of commit 2c6a3ce (716.0 ps and 61.39 ps) ("Top: the clock trees' balance, the island and the trunk layers, with the configuration hold"). This round traced each miss on that layout and changed the ECO stages where each arose. The RTL, constraints, synthesis, placement, clock tree and routing are unchanged (placed DEF md5 154da7bb..., as at commit 619c27c), and so is the pipe (final DEF md5 9c3f923fe8d6b58a990e0a9842f5ec93).

Causes
------

Each figure below was read on the layout of commit 482f903, in a laypnr session of the flow's own timing on its second ECO database and parasitics (both corners, the constraints read after the parasitics, as the ECO stages read them), unless it names sign-off.

The second ECO stage timed its last rounds against stale budgets
  The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are read. The second ECO stage read them on the first ECO's database, where they picked ``u_result5.rule[1]``, and kept that register through its rounds while its delay cells moved the mean later. Read again on the final database, the constraints pick ``u_command_east.copy_data[187]`` (late arrival 645.2 ps at the slow corner), and sign-off picked ``u_dispatch5.in_data[88]`` (644.7 ps); the flow then reads -5.6 ps from ``scan_in[74]`` to ``u_dispatch0.in_data[35]`` SI, against sign-off's -5.4 ps. The stage's last report had read -7.3 ps at ``u_merge.rule[2]`` and did not list the input paths. The first ECO stage read the SDC that the routing stage wrote, whose registers the clock-tree step had picked from the placement's estimate: on the first ECO's routed database they lay 2.0 ps (``core_clk``) and 3.1 ps (``buf_clk``) from the mean at the slow corner, and 2.6 and 4.7 ps at the fast one. Picking the register over both corners at once, where sign-off picks it at each corner alone, costs nothing measurable here: the register picked over both lies 0.05 ps from the slow corner's mean.

Hold cells that the fast corner no longer needs
  The failing input paths carry two to nine hold cells from the pins and hold by 29 to 46 ps at the fast corner in the flow's own reading (30.4 ps at ``u_dispatch0.in_data[35]`` SI, against 29.6 ps in a session of sign-off's own timing at FF): the flow reads hold as sign-off does on the final wires. The hold cells came from the repair after the clock tree, against the placement's estimate and before the ECO stages' delay cells moved the clocks, and no later step takes a hold cell out.

A clock gate's enable from a lane's pins
  ``u_port2.u_port_gate``'s enable comes from ``hdr2_valid`` through three cells and misses by 2.9 ps in sign-off. The ICGx1 RVT gate needs about 57 ps of setup at the slow corner; the LVT gate of the same footprint about 41 ps. The second ECO stage's delay cell at the gate's clock was taken out because the paths that its registers launch would have kept 1.1 ps.

The merge register's delay cell
  The second ECO stage gave ``u_merge.rule[2]`` one BUFx2 (20.6 ps after the port registers' mean); a second would have put it 40.7 ps after, over the 28 ps bound, so it missed by 0.2 ps in sign-off.

The port-register balance's threshold
  The second ECO stage balanced port registers that ended more than 35 ps before the mean in its reading, above sign-off's 34.5 ps limit; the lanes' ungated registers ended just inside that in the flow and up to 37.7 ps out in sign-off.

The island's blockages
  The placement blockages over the clock buffer island, which keep the repairs out (commit b729131), kept the fillers out too, so the n-wells of the two trunk buffers' rows reached no tap.

Early registers at the pipes' pins
  Of the 4,894 registers on paths into or out of a pipe's pins, 20 ended 31 to 47 ps before their mean (the dispatch stages' and lanes' ungated registers, two reset-tree registers, a few result registers), and ``u_dispatch4.in_lane[0]`` made the worst boundary pair in flat timing. They are those that the tree builder, shaping the top's tree around the configuration hold's branch, left early.

The top's tree and the insertion
  Insertion is the pipe pins' arrival (about 400 ps through the island, the mouth and the trunk) plus the pipe's own 327 ps to its latest SRAM. The tree's skew (45.7 ps at the tree builder's estimate) is not spent on purpose: ``clock_tree_synthesis -useful_skew 0`` and ``-may_skew 0`` built the same tree (536.3 to 582.0 ps). With ``-max_skew 20`` the builder kept 64 ps in reserve for routing, reached 9.0 ps of skew but 721.3 to 730.4 ps of latency at 19 to 20 levels, and the balance then read the top's registers 347.5 ps after the pipe pins against 207.6 ps. Each of these was a run of the clock-tree stage alone on the kept placement; none was kept.

Fix
---

- The first ECO stage reads the database alone, extracts, and then reads the constraints (commit 0813400).
- The second ECO stage (commit 75f6f32) balances port registers that end more than 30 ps before the mean, and lets a register's delay cells take it at most 30 ps after it: 4.5 ps inside sign-off's limit on both sides. For a register whose input still misses it tries BUFx2, BUFx3 and BUFx4 at each step and keeps the cell that leaves the most slack within the rules. Its last step gives a BUFx2 to each register at a pipe's pins that ends more than 30 ps before the mean of those registers, by the same rules.
- A third ECO stage (``eco_close.tcl``, commit 1af19ea) reads the constraints on the final tree, takes hold cells out of input paths with under 20 ps of setup, slowest first, while every end behind the cell keeps 10 ps of hold, gives a clock gate whose enable has under 10 ps the LVT gate if the design's negative slack does not grow and hold stays, repairs in the rounds of the first stage, and then removes the island's blockages and fills the island.

Builds
------

Both builds are the top of this round's flow from the first ECO stage on, built at 8 threads in a folder of its own from the placement, clock tree and routing of commit 482f903. Sign-off figures come from ``signoff run signoff/nsh_classifier.toml --only slack -D layout=build/FOLDER``; flat figures from ``checks/flat_timing.sh`` with the build's netlist and parasitics (func mode, ``SS_aged`` and FF); trunk wire and SLVT share from ``checks/layout_figures.sh``.

.. list-table::
   :header-rows: 1

   * - build
     - flow
     - result
   * - 1
     - commits 0813400 to 1af19ea, except: delay cells for registers whose inputs miss BUFx2 alone, up to 28 ps after the mean; hold cells trimmed from input paths under 10 ps of setup, among the first 1,000 ends; a gate's LVT gate kept while hold stays above zero. Its third stage, run again with the next smaller hold cell tried after one is put back, wrote the same DEF
     - final DEF md5 b4d1fdc1...; sign-off setup -1.0 ps on 2 endpoints (``u_result3.rule[2]`` to ``u_merge.rule[2]``, ``hdr0_data[485]`` to ``u_port0.port_data[485]``, which held by 45.6 ps with eight hold cells), hold +2.6 ps; flat setup -11.92 ps on 5 (``u_fifo0.head_q[75]`` to ``u_command_east.copy_data[75]``), boundary skew 57.58 ps, insertion 725.73 ps, hold +3.12 ps at FF; trunk 97.7%, SLVT 28.9%
   * - 2
     - commit 1af19ea
     - final DEF md5 5a6473742dc065f236b47967691b6d19; sign-off setup +1.2 ps, hold +3.4 ps; flat setup -1.55 ps on 1 (``u_fifo0.head_q[75]`` to ``u_command_east.copy_data[75]``, +15.2 ps in sign-off), boundary skew 57.60 ps, insertion 725.73 ps, hold +3.78 ps at FF; kept

Build 2 is the delivered layout (``build/nsh_classifier``): first ECO 16 minutes, second ECO 18, third ECO 8, beside other runs. The second ECO stage put a BUFx4 in front of 21 port registers, one delay cell in front of five clock gates, 34 cells in front of registers whose inputs missed (27 BUFx4, one BUFx3 and six BUFx2; ``u_merge.rule[2]`` took a BUFx4, 27.8 ps after the mean) and a BUFx2 in front of 19 boundary registers; ``u_result7.valid[0]`` was left, since the paths it launches would have kept -2.3 ps. The third took 36 hold cells out of lane 0's data inputs and the scan inputs into pipe 0's dispatch stage, gave ``u_port2.u_port_gate`` the LVT gate (enable -2.1 to +12.9 ps in the flow), and filled the island.

Sign-off
--------

Whole run 12 of the top, ``signoff run signoff/nsh_classifier.toml -j 10 --record`` on build 2 (final DEF md5 5a6473742dc065f236b47967691b6d19, the layout of commit 1af19ea), 8,275 s, the pipe's layout and its whole run at commit fa27a39 unchanged::

    PASS  electrical   13 of 13 items passed, 2281 s
    PASS  slack        36 of 36 items passed, 2286 s
    FAIL  clocks       15 of 16 items passed, 5573 s
            fail port_skew/func/SS_aged/core_clk: 0.03712 ns (at most 0.03448), u_port2.port_data[30]$_DFF_P_/CLK at 0.568, mean 0.6052; 206 of 2595 port registers over
    OPEN  ir           0 of 2 items passed, 5864 s
            fail drop/VDD: 13.358 % (at most 2), 93.5 mV at u_pipe7 (1045.4, 391.116)
            fail drop/VSS: 12.487 % (at most 2), 87.4 mV at u_pipe4 (138.482, 396.422)
    PASS  lvs          7 of 7 items passed, 6630 s
    PASS  routing      6 of 6 items passed, 8216 s
    PASS  drc          3 of 3 items passed, 8275 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL nsh_classifier (not signed off): 27 passed; failed: clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=36908 cell_area_um2=20552 power_mw=1232.9 period_ns=0.6896 setup_slack_ns=0.001245 hold_slack_ns=0.00343

The function checks (lock, design, bench, coverage, mutants, gate-level simulation, equivalence, crossings) passed as before; the bench reads 18 cycles of latency and 4 flits a cycle.

Setup and hold
  Every endpoint meets. The worst is ``scan_in[5]`` into ``u_dispatch0.in_data[229]`` SI at +1.2 ps, and 30 input paths from lane 0's data pins and the scan pins have less than +5 ps. ``config_hold``'s input path has +6.9 ps, the ready pins +61.9 ps or more and the result pins +49.3 ps or more. Hold is +3.4 ps at FF (a scan hop in lane 1's FIFO, ``u_fifo1.head_q[192]`` to ``u_fifo1.slot0_q[398]`` SI); the port inputs hold by +10.5 ps or more at FF.

Clocks
  206 of ``core_clk``'s 2,595 port registers end more than 34.5 ps before their mean at ``SS_aged``, the worst ``u_port2.port_data[30]`` 37.1 ps before it: lane 2's port registers behind ``u_port2.u_port_gate``. The third ECO stage gave that gate the LVT gate, whose clock-to-output is about 10 ps shorter: in the flow's reading the gate's output went from 494.9 to 485.4 ps and ``u_port2.port_data[30]`` from 617.2 to 606.1 ps, against a port-register mean of about 638 ps. The gate step checks the enable, the design's negative slack and hold, but not the port registers' offset from their mean, which the second ECO stage bounds. Lane 3's ungated registers, which failed in whole run 11, are within the limit. The pending row records the miss; the fix is in "Still open".

LVS
  7 of 7: the island's fill ends the wells fault of whole run 11.

The static drop reads as in whole run 11, and so do the top's own cells at the north corners in the run's voltage files (63.7 mV or 9.1% on VDD at the north-east corner, 66.3 mV or 9.5% on VSS at the north-west corner).

Own checks
----------

On the same layout (build 2, ``build/nsh_classifier``), with the scripts that the make targets run:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - layout of commit 482f903
   * - ``make check-floorplan-top`` (placed DEF as at commit 619c27c)
     - 13 of 13
     - 13 of 13
   * - ``make check-layout-top``
     - trunk wire 97.7% of 17,868.7 um on M6 and M7 (M2 32.1, M3 45.3, M4 154.9, M5 183.1 um), SLVT 29.0%
     - 97.7%, 28.9%
   * - ``make scan-shift-top``
     - 99 of 99, 88 chains (after the LVT clock gate's model was added to the scan bench, commit d609a22; before it the chain trace stopped at that gate)
     - 99 of 99
   * - ``make equivalence-top``
     - EQUIVALENT
     - EQUIVALENT
   * - ``make reset-simulation``
     - 0 unknown control bits after reset at both levels
     - the same
   * - ``make check-flat-timing``
     - 21 of 23: setup -1.55 ps on 1 endpoint at func ``SS_aged`` (``u_fifo0.head_q[75]`` to ``u_command_east.copy_data[75]``, +15.2 ps in sign-off); insertion 725.73 ps (691.81 ps to the latest flop); boundary skew 57.60 ps at ``SS_aged`` and 30.07 ps at FF, the worst pair ``u_pipe7/u_action.res_lane[0]`` to ``u_result7.valid[0]``; hold +3.78 ps at FF; shift mode met
     - 20 of 23: setup -4.88 ps on 28, insertion 725.72 ps, boundary skew 67.93 ps
   * - ``make check-ir-top`` on the instance powers of whole run 12
     - 1.63% VDD at a node of ``u_pipe6``, 1.75% VSS at ``buf_clk_island``
     - 1.63% VDD, 1.75% VSS

Flat setup reads the path inside the top 16.8 ps worse than sign-off because flat timing takes the top's wires from the flow's own extraction (``6_final.spef``) and sign-off from its own; the path is listed in ``signoff/pending``. The remaining boundary pair is ``u_result7.valid[0]``, the one early boundary register that the second ECO stage left, since a delay cell would have left the paths it launches at -2.3 ps.

Still open
----------

- Flat insertion (725.73 ps) is not back at 716.0 ps: the pipes' trunk and the top's tree are those of commit 482f903.
- Flat setup reads -1.55 ps on one path inside the top, which sign-off reads at +15.2 ps; flat timing takes the top's wires from the flow's own extraction.
- Port-register skew: the gate step of the third ECO stage is to keep the port registers behind a gate within the second stage's bounds, or to give the faster gate's output a delay cell that restores its registers' arrival. Neither was built.
- The margins are thin: setup +1.2 ps and hold +3.4 ps in whole run 12.
