# nsh_classifier: build, layout and sign-off

SHELL := /bin/bash
BUILD := build
THREADS ?= 8

.PHONY: all aged test-aged model ci signoff signoff-pipe signoff-top clean

all: ci

include tools/tools.mk
include flow/flow.mk
include flow/nsh_classifier/rules.mk
include flow/handoff.mk

# aged view
aged: $(BUILD)/aged/.done

$(BUILD)/aged/.done: scripts/aged_view.tcl
	tclsh scripts/aged_view.tcl $(BUILD)/aged
	touch $@

# integration: the README's test command
ci:
	bash scripts/ci.sh

# the layout as far as CI takes it at each level
.PHONY: nsh_pipe_ci nsh_classifier_ci
nsh_pipe_ci: nsh_pipe_place nsh_pipe_final nsh_pipe_views
nsh_classifier_ci: nsh_classifier_place nsh_classifier_cts nsh_classifier_route nsh_classifier_final

# own checks of the placed floorplans and of equivalence
.PHONY: check-floorplan-pipe check-floorplan-top
check-floorplan-pipe: nsh_pipe_place
	bash checks/floorplan_check.sh nsh_pipe $(BUILD)/nsh_pipe/placed.def

check-floorplan-top: nsh_classifier_place
	bash checks/floorplan_check.sh nsh_classifier $(BUILD)/nsh_classifier/placed.def

# own checks of the routed layouts: trunk layers, SLVT share, utilisation
.PHONY: check-layout-pipe check-layout-top test-layout
check-layout-pipe: nsh_pipe_final
	bash checks/layout_figures.sh nsh_pipe $(BUILD)/nsh_pipe/final.def

check-layout-top: nsh_classifier_final
	bash checks/layout_figures.sh nsh_classifier $(BUILD)/nsh_classifier/final.def

test-layout:
	bash tests/layout_figures_test.sh

# flat timing across the hierarchy: both netlists with their parasitics, both modes, SS_aged and FF
.PHONY: check-flat-timing check-flat-timing-pipe test-flat-timing
check-flat-timing:
	bash checks/flat_timing.sh nsh_classifier

check-flat-timing-pipe:
	bash checks/flat_timing.sh nsh_pipe

test-flat-timing:
	bash tests/flat_timing_test.sh

# scan shift through every chain of each level's final netlist
.PHONY: scan-shift-pipe scan-shift-top test-scan-shift
scan-shift-pipe:
	bash checks/scan_shift.sh nsh_pipe

scan-shift-top:
	bash checks/scan_shift.sh nsh_classifier

test-scan-shift:
	bash tests/scan_shift_test.sh

# clock-path slew of each level's routed layout against the SDC's clock-path limit, both modes
# at SS_aged, TT and FF, on the parasitics of the level's last sign-off run (or those that
# CLOCK_SLEW_SIGNOFF names), which sign-off's electrical check does not judge
.PHONY: check-clock-slew-pipe check-clock-slew-top test-clock-slew
check-clock-slew-pipe:
	bash checks/clock_slew.sh nsh_pipe

check-clock-slew-top:
	bash checks/clock_slew.sh nsh_classifier

test-clock-slew:
	bash tests/clock_slew_test.sh

# static drop of the top with each pipe's current drawn along its supply straps, on the
# instance powers of the top's last whole sign-off run (outside CI)
.PHONY: check-ir-top test-ir-spread
check-ir-top:
	bash checks/ir_spread.sh $(BUILD)/nsh_classifier/final.def $(BUILD)/signoff/nsh_classifier/power/instances.tsv

test-ir-spread:
	bash tests/ir_spread_test.sh

test-aged:
	bash tests/aged_view_test.sh

# protocol models, outside CI
model:
	bash model/murphi/run.sh

# sign-off: every level to GDS, a whole run of the command at each level, then the own checks
signoff: signoff-pipe signoff-top own-checks

signoff-pipe: nsh_pipe_final nsh_pipe_views
	signoff run signoff/nsh_pipe.toml

signoff-top: signoff-pipe nsh_classifier_final
	signoff run signoff/nsh_classifier.toml

.PHONY: own-checks
own-checks: reset-simulation equivalence-pipe equivalence-top check-floorplan-pipe check-floorplan-top \
  check-layout-pipe check-layout-top scan-shift-pipe scan-shift-top check-clock-slew-pipe check-clock-slew-top \
  check-flat-timing check-ir-top

clean:
	rm -rf $(BUILD)/*
