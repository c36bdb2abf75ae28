# nsh_classifier: build, layout and sign-off

SHELL := /bin/bash
BUILD := build
THREADS ?= 8

.PHONY: all aged test-aged model ci signoff signoff-pipe signoff-top clean

all: ci

include tools/tools.mk
include flow/flow.mk
include flow/nsh_classifier/rules.mk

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
nsh_classifier_ci: nsh_classifier_place

# own checks of the placed floorplans and of equivalence
.PHONY: check-floorplan-pipe check-floorplan-top
check-floorplan-pipe:
	bash checks/floorplan_check.sh nsh_pipe $(BUILD)/nsh_pipe/placed.def

check-floorplan-top:
	bash checks/floorplan_check.sh nsh_classifier $(BUILD)/nsh_classifier/placed.def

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
own-checks: reset-simulation equivalence-pipe equivalence-top check-floorplan-pipe check-floorplan-top

clean:
	rm -rf $(BUILD)/*
