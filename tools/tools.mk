# synthesis: gatesyn with the project's script
SYNTHESIS_EXE ?= gatesyn
SYNTHESIS_SCRIPT := tools/synthesis.tcl
FLOW_THREADS ?= 8

# $(call synthesize,TOP,FILES,SDC,LIBS,LEFS,DONT_USE,NETLIST,REPORTS)
# The run record makes the exit code tell whether the run came to its end.
synthesize = mkdir -p $(8) && \
  SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' SYNTH_LEFS='$(5)' \
  SYNTH_DONT_USE='$(6)' SYNTH_NETLIST='$(7)' SYNTH_REPORTS='$(8)' SYNTH_THREADS=$(FLOW_THREADS) \
  $(SYNTHESIS_EXE) --run-record $(8)/run.json $(SYNTHESIS_SCRIPT) > $(8)/synthesis.log 2>&1

# place and route: laypnr runs the stock flow's steps and the project's hooks
LAYOUT_EXE ?= $(shell command -v laypnr)
LAYOUT_FLOW_VARIABLES = OPENROAD_EXE=$(LAYOUT_EXE)

# the top's own settings of laypnr, sourced by the top's placement and routing hooks
TOP_LAYOUT_SETTINGS := tools/layout_top.tcl
TOP_LAYOUT_FLOW_VARIABLES = LAYOUT_SETTINGS_TCL=$(abspath $(TOP_LAYOUT_SETTINGS))

# equivalence of each level's last netlist to the RTL, by eqcheck
PIPE_LAST_NETLIST ?= build/nsh_pipe/orfs/results/asap7/nsh_pipe/base/6_final.v
TOP_LAST_NETLIST ?= build/nsh_classifier/orfs/results/asap7/nsh_classifier/base/6_final.v

.PHONY: equivalence-pipe equivalence-top reset-simulation
equivalence-pipe:
	bash tools/eqcheck/run.sh nsh_pipe $(PIPE_LAST_NETLIST)

equivalence-top:
	bash tools/eqcheck/run.sh nsh_classifier $(TOP_LAST_NETLIST)

# four-state simulation from an unknown start: no control output is unknown once reset has acted
reset-simulation:
	bash tools/xreset/run.sh nsh_classifier
	bash tools/xreset/run.sh nsh_pipe

# scan shift: the simulator behind checks/scan_shift.sh
SCAN_SHIFT_SIMULATE ?= tools/scanshift/simulate.sh
export SCAN_SHIFT_SIMULATE
