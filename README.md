# Sintaluta-NMC: NSH metadata classifier

`nsh_classifier` classifies the NSH headers of a service-chaining router's ingress half. It takes headers on four 512-bit lanes, builds a 128-bit key from eight 16-bit fields of the service path header and MD type-2 context TLVs, matches it against 128 ternary rules held in SRAM, and returns hit, rule, 64-bit action and tag for each packet on four result streams, in each lane's packet order. Lane 0 also carries in-band configuration packets that write and read the tables. A 1,025-bit packet-buffer bus passes through on its own clock. The block is built on ASAP7 at 1.45 GHz and closes on an end-of-life (aged) slow library: eight copies of one hardened pipe, `nsh_pipe`, and a top level with the lane inputs, dispatcher, collector and bus stages.

![nsh_pipe, routed](runs/nsh_pipe_final.png)

The pipe after routing: sixteen match SRAMs in face-to-face pairs with the row registers in their channels, the central column with the header logic, and the action SRAM at its foot.

**Status: not signed off.** The pipe has a routed database and GDS, and its last whole sign-off run left IR drop and mutants open; the mutants have since passed with a new bench run. The top level has been placed but not routed. See the table and the open items below.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| latency, last header flit to result | 20 cycles | 18 cycles | bench `+test=latency`, commit 0ad71d6 |
| throughput, four lanes back to back | 3.8 flits a cycle | 4.0 | bench `+test=workload`, commit 0ad71d6 |
| pipe setup slack, aged slow corner, OCV | 0 ps | +16.8 ps (estimate: SRAM paths) | whole sign-off run of the pipe, commit 37194d7 |
| pipe hold slack, aged slow and fast | 0 ps | +12.6 ps | whole sign-off run of the pipe, commit 37194d7 |
| pipe clock insertion and skew | 250 ps of the 650 ps | 237 ps, skew 31 ps | whole sign-off run of the pipe, commit 37194d7 |
| top setup slack at placement, functional paths | within 5% of the period | -11.4 ps (-2,494 ps on the static scan_en chain) | runs/nsh_classifier_placement.rst, commit b776351 |
| SLVT share | 35% of instances | 14.1% (pipe) | pipe flow report, commit 1ec4178 |
| pipe cells (synthesized) | 72,000 planned | 28,370 | runs/synthesis_slots.rst |
| top cells of its own (synthesized) | 64,000 planned | 38,050 | runs/nsh_classifier_placement.rst, commit b776351 |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 at both levels | signoff --only mutants, commit 1f22b25 |
| static IR drop in the pipe | 1.0% | 1.45% (missed; estimate on assumed SRAM power) | whole sign-off run of the pipe, commit 37194d7 |
| clock-trunk wire on named layers | 95% | not measured yet | |

Figures marked as coming from a sign-off run rest on the SRAMs' single typical timing view, scaled for the aged corner, and are estimates for paths through the SRAMs.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout, Tcl with tcllib, and the sign-off command `signoff`, which is the project's sign-off. The synthesis, layout, simulation and equivalence tools, and which of them runs each step, are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: the aged view and its test, bench, coverage and mutants at both levels, the pipe's layout to GDS and views, the top's placement, early sign-off on both placed layouts, the floorplan and scan check, and the equivalence of each level's last netlist to the RTL |
| `make nsh_pipe_final nsh_pipe_views` | the pipe from RTL to GDS, LEF and timing views |
| `make nsh_classifier_place` | the top from RTL to placement |
| `make model` | the two protocol models of dispatch, credits, token drain and collector (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, then a whole sign-off run of each and the project's own checks |
| `signoff run signoff/nsh_pipe.toml` | a whole sign-off run of the pipe |

`build/` holds everything that is built; a stage is redone only when the content of its inputs changes.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, packet and configuration formats, ordering, latency and resets
- [doc/design_review.rst](doc/design_review.rst): the review table
- [runs/](runs/): the table of runs and the record of each run that decided something

## Open items

Every check that does not pass yet is listed in `signoff/pending` with its reason.
