# Sintaluta-NMC: NSH metadata classifier

`nsh_classifier` classifies the NSH headers of a service-chaining router's ingress half. It takes headers on four 512-bit lanes, builds a 128-bit key from eight 16-bit fields of the service path header and MD type-2 context TLVs, matches it against 128 ternary rules held in SRAM, and returns hit, rule, 64-bit action and tag for each packet on four result streams, in each lane's packet order. Lane 0 also carries in-band configuration packets that write and read the tables. A 1,025-bit packet-buffer bus passes through on its own clock. The block is built on ASAP7 at 1.45 GHz and closes on an end-of-life (aged) slow library: eight copies of one hardened pipe, `nsh_pipe`, and a top level with the lane inputs, dispatcher, collector and bus stages.

![nsh_classifier, routed](runs/nsh_classifier_final.png)

The routed top of commit 1af19ea (`build/nsh_classifier/final.png`, scaled to 1,400 pixels): the south and north rows of four pipes (shown by their abstracts), the spine between them, the lanes climbing the two lane channels from their feet on the south edge and the results leaving at the channels' heads on the north edge (M7, pink), the bus entering west and leaving east along the spine (M6, blue), and the configuration hold's wires along the south strip between the channels' feet.

**Status: not signed off.** Release 1.0 (below) was built by one `make -k signoff` from a clean checkout of commit 99f0e0b. Since then the top has gained a timing ECO stage on its routed database, a denser grid in its strips and spine, an M9 mesh with shared bump rows, and a hook that removes the grid's narrow supply shapes at the edges (runs/nsh_classifier_eco.rst, runs/nsh_classifier_mesh.rst, runs/nsh_classifier_grid_edge.rst). Every lane's ready falls in the cycle after lane 0 takes a configuration packet's last flit, as the interface document states, through one register between the lane channels (`config_hold`), and the shift mode of both levels times `scan_en` from its port (runs/nsh_classifier_config_hold.rst). A second timing ECO stage puts delay cells in front of the clock pins of port registers that end far before the others, of clock gates whose enable or registers' inputs are short (runs/nsh_classifier_port_skew.rst), of registers whose inputs still miss and of early registers at the pipes' pins. The clock balance sizes one delay cell at the early tree's root only, the clock buffer island keeps only the trunk's two buffers, and the short clock trunk nets are held to M6 and M7 (runs/nsh_classifier_clock_balance.rst). A third ECO stage reads the port budgets on the final tree, takes surplus hold buffers out of input paths that miss setup, gives a clock gate whose enable is short the LVT gate, and fills the clock buffer island (runs/nsh_classifier_budgets.rst). The pipe keeps SIGNOFF PASS (28 checks, its layout unchanged). On the layout of commit 1af19ea, whole run 12 of the top passed 27 checks, slack (setup +1.2 ps, hold +3.4 ps), LVS, DRC, routing, electrical, equivalence, crossings, levels and the function checks among them; clocks failed on the port-register skew of `core_clk`, 37.1 ps against 34.5 ps on 206 of 2,595 port registers, lane 2's port registers, which the LVT gate of their clock gate moved about 11 ps earlier; the static drop stands open. Sign-off's electrical check does not judge the SDC's 50 ps clock-path transition limit; the own clock-path slew check finds 29 of the pipe's pins and 31 of the top's over it at SS_aged (9 of the top's at TT and FF), which stand under Open items by name (runs/clock_path_slew.rst). Flat timing reads boundary skew 57.60 ps within its 60 ps limit, insertion 725.7 ps over the 650 ps limit, and flat setup -1.55 ps on one path inside the top that sign-off reads at +15.2 ps. Every miss that sign-off reports stands in `signoff/pending` with its figure and cause, the clock-path misses under Open items, and the record of each deciding run is in [runs/](runs/index.rst).

## Targets and measured results

A row names its run. The release run is `make -k signoff` on an empty build folder at commit 99f0e0b (runs/release_1_0.rst). The delivered layout is the top built at commit 1af19ea (final DEF md5 5a6473742dc065f236b47967691b6d19); whole run 12 of the top is `signoff run signoff/nsh_classifier.toml -j 10 --record` on it, and its own checks come from the scripts that the make targets named run, on the same layout (runs/nsh_classifier_budgets.rst). The whole run of the pipe at commit fa27a39 is `signoff run signoff/nsh_pipe.toml -j 4 --record` on the pipe's layout, which is unchanged since the release run.

| target | limit | measured | run |
|---|---|---|---|
| latency, last header flit to result | 20 cycles | 18 cycles for a data packet, 19 for a configuration packet without contention | whole run 12 of the top, bench (`test=latency`, `test=config_gap`) |
| throughput, four lanes back to back | 3.8 flits a cycle | 4.0 | whole run 12 of the top, bench |
| mutants | the command's thresholds | passed at both levels; the top's two survivors are listed under Open items | whole run 12 of the top; whole run of the pipe at commit fa27a39 |
| coverage of lines and branches | 90% | passed at both levels | whole run 12 of the top; whole run of the pipe at commit fa27a39 |
| pipe sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with `scan_en` timed in the shift mode; die 45,007.9 um2 against the 45,050 um2 goal | whole run of the pipe at commit fa27a39 (final DEF md5 9c3f923f...) |
| pipe setup and hold slack, SS_aged and FF, OCV | 0 ps | setup +27.3 ps, hold +12.4 ps (estimate: SRAM paths) | whole run of the pipe at commit fa27a39 |
| pipe static IR drop | 1.0% | 0.96% (6.75 mV; estimate on assumed SRAM power) | release run, commit 99f0e0b (the pipe's layout is unchanged since) |
| top setup slack, SS_aged | 0 ps | +1.2 ps (`scan_in[5]` into `u_dispatch0.in_data[229]` SI); 30 input paths from lane 0 and the scan inputs under +5 ps; `config_hold`'s input path +6.9 ps, the ready pins +61.9 ps or more, the result pins +49.3 ps or more | whole run 12 of the top |
| top hold slack, SS_aged and FF | 0 ps | +3.4 ps (FF, a scan hop in lane 1's FIFO); port inputs +10.5 ps or more | whole run 12 of the top |
| transition, data pins, SS_aged | 100 ps | no pin over its limit (electrical 13 of 13) | whole run 12 of the top |
| transition, clock paths (the SDC's `-clock_path` limit), SS_aged, TT and FF | 50 ps | pipe: 29 pins over at SS_aged, worst 54.99 ps, TT and FF met; top: 31 pins over at SS_aged, worst 78.57 ps, and 9 at TT and FF | `make check-clock-slew-pipe` and `make check-clock-slew-top` on the parasitics of `signoff run ... --only slack` on the layouts of commit 1af19ea (runs/clock_path_slew.rst) |
| port-register skew, both clocks | 34.5 ps core_clk, 40 ps buf_clk | buf_clk met; core_clk 37.1 ps at func SS_aged on 206 of 2,595 port registers, lane 2's port registers behind its port gate, the worst `u_port2.port_data[30]` (clocks 15 of 16) | whole run 12 of the top |
| top static IR drop | 2.0% | 13.36% VDD, 12.49% VSS at the pipes' centres, where the analysis draws each pipe's current; up to 9.1% and 9.5% in the top's own cells at the die's north corners | whole run 12 of the top |
| top static IR drop, pipes' current along their straps | 2.0% | 1.63% VDD at a node of `u_pipe6`, 1.75% VSS at `buf_clk_island`, the clock buffer island in the clock channel | `make check-ir-top` on the instance powers of whole run 12 |
| top DRC | no class beyond a stock block's | pass (3 of 3) on the deck's sample of 1,167 of 5,831 windows | whole run 12 of the top |
| top equivalence, gate-level simulation | pass | pass | whole run 12 of the top |
| top LVS | pass | pass (7 of 7) | whole run 12 of the top |
| top routing | pass | pass (6 of 6) | whole run 12 of the top |
| insertion delay, core_clk to any flop, flat | 650 ps | 725.7 ps to the latest SRAM clock pin, 691.8 ps to the latest flop | `make check-flat-timing` |
| skew across the pipe boundary, flat | 60 ps | 57.60 ps (SS_aged), 30.07 ps (FF) | `make check-flat-timing` |
| flat setup and hold, both levels together | 0 ps | setup -1.55 ps on 1 endpoint (func, SS_aged): `u_fifo0.head_q[75]` to `u_command_east.copy_data[75]`, which sign-off reads at +15.2 ps; hold met (+3.78 ps at FF); shift mode met | `make check-flat-timing` |
| clock-trunk wire on the named layers | 95% | pipe 98.1% on M5-M6, top 97.7% on M6-M7 | pipe: `make check-layout-pipe` on its layout (unchanged since commit 91cff82); top: `make check-layout-top` |
| SLVT share | 35% of instances | pipe 9.3%, top 29.0% | as the row above |
| top die area | 590,000 um2 | 575,268 um2 (1,183.68 x 486.00 um) | release run (commit 99f0e0b), goals; the outline is unchanged since |
| pipe cells (synthesized) | 72,000 planned | 28,424 | release run, commit 99f0e0b; the pipe is unchanged since |
| top cells of its own (synthesized) | 64,000 planned | 36,908 | whole run 12 of the top (`synth_cells`) |

Figures from a sign-off run rest on the SRAMs' single typical timing view, scaled for the aged corner, and are estimates for paths through the SRAMs. Figures of the top rest on the pipe's abstract and timing views.

## Release 1.0

Release 1.0 is commit 99f0e0b. `make -k signoff` was run once on a clean clone of it with an empty build folder: both levels from RTL to GDS, a whole sign-off run of each, then the own checks (`-k` so that the own checks run although the top's sign-off fails). The pipe passed and the top did not, so `signoff run --release` was not run, and the top is released from this routed layout as it stands. The hand-off views were then built from the same build folder by `make handoff`. The run, its verdicts and the comparison with this README are recorded in [runs/release_1_0.rst](runs/release_1_0.rst). Every deliverable is in the repository or built by make: RTL and testbench (`rtl/`, `tb/`, `model/`), constraints by mode (`constraints/`), synthesis, scan, floorplan, power grid, placement, clock tree and routing scripts (`flow/`, `tools/`), sign-off configuration (`signoff/`), documents (`doc/`), records (`runs/`), own checks (`checks/`, `tests/`) and the Makefile with the hand-off views. A timing ECO stage on the top's routed database came after the release (runs/nsh_classifier_eco.rst).

## RTL freeze

The RTL is frozen at commit ec9a607. At freeze the pipe's die and core outline are 267.57 x 168.21 um (45,008 um2; sign-off counts 38,704 um2 of rows as its core area), and the top's die was 1,100.16 x 486.00 um. The lane channels widened the top to 1,183.68 x 486.00 um (575,268 um2) with a core of 1,183.68 x 483.84 um. After freeze an RTL change needs a reason from a report, a review row or a failing test. Four have been made, each with its function checks passed (lock, design, bench, coverage, mutants):

- commit 5634383 gives each lane channel its own lane and result reset synchronisers, because the shared result synchroniser's path to `res0_valid` took 503 ps against 324 ps at the first placement of the channels;
- commit 9a1534b registers the configuration token a cycle ahead, one copy for each pipe column, copies the command for columns 2 and 3, and lets each dispatch stage decode its responder, because the token's paths across the spine missed setup by up to 113.1 ps in sign-off run 4 of the top. A command now goes to the pipes no earlier than its second cycle at lane 0's head;
- commit 8401aa7 merges lanes 1 to 3 from their own two pipes only, because the all-to-all merge drew every pipe's result register to the spine's centre (runs/nsh_classifier_closure.rst).
- commits eb81c3a, f3e7b53 and c23d2b2 hold every lane's ready from the cycle after lane 0 takes a configuration packet's last flit, through one register (`config_hold`) in the south strip between the lane channels, because lanes took first flits in the two cycles after a one-flit configuration packet and stopped taking flits three cycles after a longer one's first flit, which the config_gap run of the bench shows (runs/nsh_classifier_config_hold.rst).

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout, Tcl with tcllib, and the sign-off command `signoff`, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, and which of them runs each step, are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: the aged view and its test, the four-state reset simulation, bench, coverage and mutants at both levels, both levels to GDS, routed slack and routing at both levels, early sign-off on both placed layouts, the clock-path slew of both routed layouts, the floorplan and scan check, the layout figures and the scan shift at both levels, the equivalence of each level's last netlist to the RTL, and the tests of the own checks. The function checks run beside the layouts, and each level's sign-off runs beside the next build step (scripts/ci.sh) |
| `make nsh_pipe_final nsh_pipe_views` | the pipe from RTL to GDS, LEF and timing views |
| `make nsh_classifier_final` | the top from RTL to GDS, with the three timing ECO stages on its routed database (1,425 s, 891 s and 546 s at 8 threads beside other runs, at commit 1af19ea) |
| `make handoff` | each level's GDS, LEF, Liberty at SS_aged, TT and FF, final netlist, SPEF by corner and SDC by mode, with the sign-off reports and the own checks' reports, in build/handoff (needs a whole sign-off run of each level on the final layouts) |
| `make check-ir-top` | static drop of the routed top with each pipe's current drawn along its supply straps, on the instance powers of the top's last whole sign-off run (about 25 minutes; outside CI). It stands beside sign-off's drop check, whose model of a hardened block draws the current at the centres of its pin shapes |
| `make check-clock-slew-pipe`, `make check-clock-slew-top` | the slew of every pin on a clock path of the level's routed netlist against the SDC's clock-path limit (`set_max_transition -clock_path`, 50 ps), both modes at SS_aged, TT and FF, on the parasitics of the level's last sign-off run; sign-off's electrical check does not judge that limit, and this check stands in for it. `make test-clock-slew` runs it on the cases in tests/cases/clock_slew |
| `make check-flat-timing` | flat timing of the routed top with each pipe's netlist and parasitics, both modes, SS_aged and FF, with insertion delay and boundary skew (about 8 minutes and 25 GB; outside CI) |
| `make own-checks` | every own check: reset simulation, equivalence, floorplan and scan, layout figures, scan shift, clock-path slew, flat timing and the top's drop with the pipes' current spread |
| `make model` | the two protocol models of dispatch, credits, token drain and collector (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, then a whole sign-off run of each and the project's own checks; `make -k signoff` goes on to the own checks where a level fails |
| `signoff run signoff/nsh_pipe.toml` | a whole sign-off run of the pipe (about 13 minutes on ten cores in the release run) |
| `signoff run signoff/nsh_classifier.toml` | a whole sign-off run of the top (1 hour 41 minutes on ten cores in the release run, the DRC deck last to finish) |
| `signoff run signoff/nsh_classifier.toml -D layout=build/FOLDER --only slack` | sign-off checks on a trial layout built with `make TOP_BUILD=build/FOLDER` |

`build/` holds everything that is built; a stage is redone only when the content of its inputs changes.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, packet and configuration formats, ordering, latency and resets
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes: pins, clocks, supplies, budgets, resets, scan, layers and the hand-off views
- [runs/](runs/): the table of runs and the record of each run that decided something

## Open items

Every sign-off check that does not pass stands in `signoff/pending` with its reason and figure; the clock-path transition misses, which sign-off does not report, are named below. On the layout of commit 1af19ea (whole run 12 of the top and the own checks, runs/nsh_classifier_budgets.rst):

- Port-register skew at sign-off: 37.1 ps against 34.5 ps on 206 of `core_clk`'s 2,595 port registers, lane 2's port registers behind `u_port2.u_port_gate`. The third ECO stage gave that gate the LVT gate, whose enable setup is about 16 ps shorter, to mend the enable's miss; its clock-to-output is also about 10 ps shorter, and the gate step does not check the port registers' offset from their mean, which the registers behind it had at 21 ps early in the flow's reading before the swap. A gate step held to the port-register bound is in the top trial patch of the second clock-path round (runs/clock_path_slew.rst); on the trial top built with it on the repaired pipe the skew met at every corner (26.99 ps at func SS_aged), but that top missed setup, so the step is not in the flow.
- Flat timing (`make check-flat-timing`): 21 of 23 pass; insertion 725.7 ps to the latest SRAM clock pin and 691.8 ps to the latest flop against 650 ps, not back at the 716.0 ps of the layout of commit 2c6a3ce. The top's own tree is shaped around the configuration hold's branch down the clock channel (45.7 ps of skew at the tree builder's estimate, against 14.8 ps before the hold); a skew limit on the tree builder reached 9.0 ps but took its latency to 721 to 730 ps, and with the register held out of the tree builder and fed by a delay line from the clock's foot, the second clock-path round's trial tops read 730.1 and 741.0 ps and missed setup (runs/clock_path_slew.rst), so neither is in the flow. Flat setup reads -1.55 ps on one path inside the top, which sign-off reads at +15.2 ps, since flat timing takes the top's wires from the flow's own extraction.
- Margins: in whole run 12 setup has +1.2 ps and 30 input paths less than +5 ps, and hold +3.4 ps.
- Static drop: sign-off reads 13.36% on VDD and 12.49% on VSS at the pipes' centres, where it draws each pipe's current, and up to 9.1% and 9.5% in the top's own cells at the die's north corners. The own check, which spreads each pipe's current along its straps, reads 1.63% on VDD and 1.75% on VSS. On an earlier layout, with each pipe's current drawn at three points a strap, as sign-off draws it, the own check read 6.48% at sign-off's worst pipe node and 5.2% at sign-off's worst corner cell; the two analyses differ by about a factor of two on those nodes, which is not explained, so the row stays open, not 'tool:'. The SRAM power counted (118 mW a pipe against 49 mW from the specification's figures) makes the figures pessimistic.
- A configuration command waits alone: lane 0 takes no packet while one waits, so back-to-back commands take about five cycles each without contention, and the configuration-heavy bench runs take more cycles than before (`config` 9,068 against 4,970 at 16 slots). At 8 slots the bench's `latency`, `workload` and `tlv_chains` runs fail on their 16-slot figures (an 18-cycle latency, full throughput, and the watchdog's 40,000 cycles, which `tlv_chains` passed on the RTL of commit 96e9e3c); `config_gap` passes there.
- Mutants: two survivors at the top, `u_command_east.copy_data[461]` (a byte that every pipe ignores) and the reset of pipe 4's `res_valid` (hidden at the ports by the result registers' own reset). The pipe's survivor of the release run is caught by a directed round of the TLV chain test.
- Clock-path transition (known issues). The SDC holds every pin on a clock path to 50 ps; sign-off's electrical check does not judge that limit and passes both levels, and the own clock-path slew check (`make check-clock-slew-pipe`, `make check-clock-slew-top`, on the parasitics of `signoff run ... --only slack` on the layouts of commit 1af19ea) fails these items (runs/clock_path_slew.rst):
  - `nsh_pipe:electrical:slew/func/SS_aged` and `nsh_pipe:electrical:slew/shift/SS_aged`: 29 of 7,377 clock-path pins over 50 ps, the worst `u_match.g_bank[1].u_sram.u_ram_clkbuf_0/A` and `u_match.g_bank[4].u_sram.u_ram_clkbuf_0/A` at 54.99 ps: the four SRAM clock feeds behind the tree's BUFx4 `clkbuf_4_4__f_core_clk`, two behind `clkbuf_4_5__f_core_clk`, and the BUFx8 at each of the 17 SRAM clock pins (50.78 to 53.38 ps at its output). TT and FF pass (worst 46.07 and 45.30 ps).
  - `nsh_classifier:electrical:slew/func/SS_aged` and `nsh_classifier:electrical:slew/shift/SS_aged`: 31 of 19,200 clock-path pins over 50 ps, the worst `clkbuf_leaf_15_core_clk_spine143858/A` at 78.57 ps (the configuration hold's leaf at the clock channel's foot, 189.5 um from its driver in the spine) and `buf_clk_island144183/A` at 68.35 ps; the two clock ports (59.44 and 60.17 ps) and both island buffers' inputs, whose 101 um nets the SDC's port driver drives; and 24 tree buffer inputs and two clock pins on nets of 90 to 193 um between the pipes.
  - `nsh_classifier:electrical:slew/func/TT` and `nsh_classifier:electrical:slew/shift/TT`: 9 pins over, the worst the same leaf at 73.59 ps and `clkbuf_7_3__f_buf_clk_spine143860/A` at 60.85 ps.
  - `nsh_classifier:electrical:slew/func/FF` and `nsh_classifier:electrical:slew/shift/FF`: 9 pins over, the same two at 72.71 and 58.10 ps.
  Two rounds of repair are recorded in runs/clock_path_slew.rst, and neither is in the flow. In the second, the pipe of commit 4137e6d met the limit (worst 46.37 ps, `make check-clock-slew-pipe` on its parasitics) and passed its whole sign-off run (`signoff run signoff/nsh_pipe.toml -j 4 --record`), but its view's shortest clock-tree path fell from 201.0 to 173.4 ps, to which the top balances its registers; the top built on it, with foot buffers at the clock pins, a delay line for the configuration hold and clock drivers sized after the tree, missed sign-off setup by 6.63 ps (`signoff run ... --only slack,clocks`) and flat boundary skew by 64.8 ps (`make check-flat-timing`), and the same top on the signed-off pipe of commit e1a6af2 missed setup by 6.18 ps (`signoff run ... --only slack`) and kept 14 clock-path pins over the limit. The trial flows are `runs/trials/clock_path_round2_pipe.patch` and `runs/trials/clock_path_round2_top.patch`, outside the build and CI, which apply with `git apply` at commit e1a6af2.
- Integration: `bash .ci/run` on a clean clone of commit 144115c with an empty HOME passed 25 of 25 steps in about 3,780 s, both layouts rebuilt with the signed-off DEFs; the commits after it change records and the README's text alone.
