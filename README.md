# Sintaluta-NMC: NSH metadata classifier

`nsh_classifier` classifies the NSH headers of a service-chaining router's ingress half. It takes headers on four 512-bit lanes, builds a 128-bit key from eight 16-bit fields of the service path header and MD type-2 context TLVs, matches it against 128 ternary rules held in SRAM, and returns hit, rule, 64-bit action and tag for each packet on four result streams, in each lane's packet order. Lane 0 also carries in-band configuration packets that write and read the tables. A 1,025-bit packet-buffer bus passes through on its own clock. The block is built on ASAP7 at 1.45 GHz and closes on an end-of-life (aged) slow library: eight copies of one hardened pipe, `nsh_pipe`, and a top level with the lane inputs, dispatcher, collector and bus stages.

![nsh_classifier, routed](runs/nsh_classifier_final.png)

The routed top (`build/nsh_classifier/final.png`, scaled to 1,400 pixels): the south and north rows of four pipes (shown by their abstracts), the spine between them, the lanes climbing the two lane channels from their feet on the south edge and the results leaving at the channels' heads on the north edge (M7, pink), and the bus entering west and leaving east along the spine (M6, blue). No signal runs over a pipe.

**Status: not signed off.** The pipe has SIGNOFF PASS (whole sign-off run 4 of the pipe, 29 checks, on the layout rebuilt at commit 1342a97). The top's floorplan changed this round: the lanes and results no longer cross the pipes but climb two buffered lane channels, and the pipes get a clock trunk of their own (runs/nsh_classifier_channels.rst). Sign-off run 4 of the top judged that layout with every check but the DRC deck and the function checks; LVS, routing, levels and the die-area goal passed; it left setup (configuration tokens across the spine, the bus), transition on 8 pins, and the static drop open, and its timing audit ran out of time; run again alone with more time, clocks, sdc, constrained and exceptions passed, the port-register skew included. In that layout the eight flops of the new reset synchronisers had been swapped to scan flops, a fault of the scan keep-out pattern that is fixed in commit ca26413 and not yet re-signed. Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit ec9a607, with one later change for the lane channels (commit 5634383).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| latency, last header flit to result | 20 cycles | 18 cycles | bench `+test=latency`, commit 0ad71d6 |
| throughput, four lanes back to back | 3.8 flits a cycle | 4.0 | bench `+test=workload`, commit 0ad71d6 |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 at both levels | signoff --only mutants, commit 1f22b25 |
| coverage of lines and branches | 90% | passed at both levels | CI, commit bf177a8 |
| pipe sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, die 45,007.9 um2 against the 45,050 um2 goal | whole sign-off run 4 of the pipe, commit 1342a97 |
| pipe setup and hold slack, SS_aged and FF, OCV | 0 ps | setup +27.3 ps, hold +12.4 ps (estimate: SRAM paths) | whole sign-off run 3 of the pipe, commit bf177a8 |
| pipe clock latency and skew | 250 ps of the 650 ps | 237 ps mean at the port registers, skew 30 ps | whole sign-off run 3 of the pipe, commit bf177a8 |
| pipe static IR drop | 1.0% | 0.97% VDD, 0.87% VSS (estimate on assumed SRAM power) | whole sign-off run 3 of the pipe, commit bf177a8 |
| top setup slack, SS_aged | 0 ps | -113.1 ps, 1,178 endpoints: configuration tokens to column 3 (837), the bus between its stages (-56.5 ps, 78) | sign-off run 4 of the top (all but DRC and the function checks), commit 1342a97 |
| top hold slack, FF | 0 ps | -1.7 ps on one pipe input | sign-off run 4 of the top (all but DRC and the function checks), commit 1342a97 |
| transition, data pins | 100 ps | 105.9 ps, 8 pins over (whole run 3: 288 ps on the pipe crossings, 1,224 pins) | sign-off run 4 of the top (all but DRC and the function checks), commit 1342a97 |
| port-register skew, both clocks | 34.5 ps core_clk, 40 ps buf_clk | met: clocks 16 of 17, sdc, constrained and exceptions pass (old floorplan: 73.6 ps) | `signoff run --only clocks,sdc,constrained,exceptions` on the layout of sign-off run 4, patience 6, commit 992ff72 |
| top static IR drop | 2.0% | 12.06% VDD, 12.35% VSS, at the pipes' centres, where the analysis draws each pipe's current at the centres of its strap pins | sign-off run 4 of the top (all but DRC and the function checks), commit 1342a97 |
| top static IR drop, pipes' current along their straps | 2.0% | 6.05% VDD at the spine's south edge beside channel A's head, 4.52% VSS at a port buffer at channel A's foot | `make check-ir-top` on the layout of sign-off run 4, commit 1342a97 |
| top DRC | no class beyond a stock block's | not run on the lane-channel layout (whole run 3 of the old floorplan: V6.S.1-2-3, 4,929 markers, since given a cut pitch) | whole sign-off run 3 of the top, commit f1672bb |
| insertion delay, core_clk to any flop, flat | 650 ps | 794.8 ps to the latest flop, 854.3 ps to the latest SRAM clock pin (old floorplan: 805.5 ps) | `make check-flat-timing` on the layout of sign-off run 4 of the top, commit 1dac9ce |
| skew across the pipe boundary, flat | 60 ps | 86.5 ps (SS_aged), 56.9 ps (FF) (old floorplan: 137.0 and 85.4 ps) | `make check-flat-timing` on the layout of sign-off run 4 of the top, commit 1dac9ce |
| flat setup and hold, both levels together | 0 ps | setup -87.41 ps (func, SS_aged), hold met (+7.82 ps at FF) (old floorplan: -48.3 and -10.8 ps) | `make check-flat-timing` on the layout of sign-off run 4 of the top, commit 1dac9ce |
| clock-trunk wire on the named layers | 95% | pipe 98.1% on M5-M6 (commit 7dcce1b); top 96.9% on M6-M7 | `make check-layout-top` on the lane-channel trial layout (build/top_chan), commit be77ccf |
| SLVT share | 35% of instances | pipe 9.3% (commit 7dcce1b); top 30.0% | `make check-layout-top` on the lane-channel trial layout (build/top_chan), commit be77ccf |
| pipe cells (synthesized) | 72,000 planned | 28,370 | runs/synthesis_slots.rst |
| top die area | 590,000 um2 | 575,268 um2 (1,183.68 x 486.00 um) | sign-off run 4 of the top (all but DRC and the function checks), commit 1342a97 |
| top cells of its own (synthesized) | 64,000 planned | 38,050 | runs/nsh_classifier_placement.rst, commit b776351 |

Figures from a sign-off run rest on the SRAMs' single typical timing view, scaled for the aged corner, and are estimates for paths through the SRAMs. Figures of the top rest on the pipe's abstract and timing views.

## RTL freeze

The RTL is frozen at commit ec9a607. At freeze the pipe's die and core outline are 267.57 x 168.21 um (45,008 um2; sign-off counts 38,704 um2 of rows as its core area), and the top's die was 1,100.16 x 486.00 um. The lane channels widened the top to 1,183.68 x 486.00 um (575,268 um2) with a core of 1,183.68 x 483.84 um. After freeze an RTL change needs a reason from a report, a review row or a failing test. One has been made: commit 5634383 gives each lane channel its own lane and result reset synchronisers, because the shared result synchroniser's path to `res0_valid` took 503 ps against 324 ps at the first placement of the channels.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout, Tcl with tcllib, and the sign-off command `signoff`, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, and which of them runs each step, are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: the aged view and its test, the four-state reset simulation, bench, coverage and mutants at both levels, both levels to GDS, routed slack and routing at both levels, early sign-off on both placed layouts, the floorplan and scan check, the layout figures and the scan shift at both levels, the equivalence of each level's last netlist to the RTL, and the tests of the own checks |
| `make nsh_pipe_final nsh_pipe_views` | the pipe from RTL to GDS, LEF and timing views |
| `make nsh_classifier_final` | the top from RTL to GDS |
| `make handoff` | each level's GDS, LEF, Liberty at SS_aged, TT and FF, final netlist, SPEF by corner and SDC by mode, with the sign-off reports and the own checks' reports, in build/handoff (needs a whole sign-off run of each level on the final layouts) |
| `make check-ir-top` | static drop of the routed top with each pipe's current drawn along its supply straps, on the instance powers of the top's last whole sign-off run (about 25 minutes; outside CI). It stands beside sign-off's drop check, whose model of a hardened block draws the current at the centres of its pin shapes |
| `make check-flat-timing` | flat timing of the routed top with each pipe's netlist and parasitics, both modes, SS_aged and FF, with insertion delay and boundary skew (about 8 minutes and 25 GB; outside CI) |
| `make own-checks` | every own check: reset simulation, equivalence, floorplan and scan, layout figures, scan shift, flat timing and the top's drop with the pipes' current spread |
| `make model` | the two protocol models of dispatch, credits, token drain and collector (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, then a whole sign-off run of each and the project's own checks |
| `signoff run signoff/nsh_pipe.toml` | a whole sign-off run of the pipe (about 25 minutes) |
| `signoff run signoff/nsh_classifier.toml` | a whole sign-off run of the top (2 hours 37 minutes at -j 11 alone on the old floorplan, two hours of it in the DRC deck; up to 30 GB) |
| `signoff run signoff/nsh_classifier.toml -D layout=build/FOLDER --only slack` | sign-off checks on a trial layout built with `make TOP_BUILD=build/FOLDER` |

`build/` holds everything that is built; a stage is redone only when the content of its inputs changes.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, packet and configuration formats, ordering, latency and resets
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes: pins, clocks, supplies, budgets, resets, scan, layers and the hand-off views
- [runs/](runs/): the table of runs and the record of each run that decided something

## Open items

Every check that does not pass yet is listed in `signoff/pending` with its reason and figure. The main ones:

- Setup at the top (-113.1 ps). Lane 0's FIFO head sends the configuration tokens to all eight dispatch stages, up to 750 um across the spine (review row C2). Moving the FIFO to the spine's centre moved the miss to lane 0's own clock-gate enables (-118.8 ps in a trial). The dispatch and FIFO stages are clock-gated, and their gates are clocked ahead of their registers, which costs each enable path about 130 ps. A register stage on the token path, or enables registered near their gates, is the next step; both change the RTL.
- The bus between its stages (-56.5 ps) and the first stage's enable from `pb_in_valid` (-3.1 ps), review rows A3 and C5.
- The top's clock tree reaches its registers at about 700 ps: every ungated register is padded to the clock-gated ones. Flat timing on the lane-channel layout gives 794.8 ps of insertion to the latest flop and 854.3 ps to the latest SRAM, and 86.5 ps of boundary skew at SS_aged; flat hold now passes.
- Static drop at the top (review rows A4, C3): sign-off reads 12.1% on VDD and 12.3% on VSS at the pipes' centres; with the pipes' current drawn along their straps (`make check-ir-top`) the worst is 6.05% on VDD at the spine's south edge beside channel A's head, where the lane repeaters stand. VSS reads 4.52% at a port buffer at channel A's foot.
- DRC was not run on the lane-channel layout; the M5-to-M8 stacks now have the cut pitch that V6.S.1-2-3 asked for.
- Transition on 8 pins at up to 105.9 ps.
- The pipe's internal clock tree reaches its latest sinks at 310 to 331 ps against the plan's 250 ps. A trial (runs/nsh_pipe_clock_tree.rst) reached 251.8 ps but broke the clock slew limit on the SRAM feeds, and was not taken.
- The interface document states that no lane starts a packet while a configuration command waits; the RTL lets a lane start one in the two cycles after a one-flit configuration packet's flit, while its registered ready falls. The testbench does not check this case.
- The own checks `check-flat-timing` and `check-ir-top` fail with their misses listed under own keys in `signoff/pending`.
