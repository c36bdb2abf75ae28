# Hand-off views of both levels from their final databases, with the last reports beside them.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS = SS_aged TT FF
HANDOFF_MODES = func shift
HANDOFF_LEVELS = nsh_pipe nsh_classifier
SIGNOFF_DIR ?= $(BUILD)/signoff

# The final databases and the files made with them are named by absolute path, so make takes
# them as they stand: a hand-off never reruns a layout stage, and a missing one stops it.
PIPE_FINAL = $(abspath $(PIPE_RESULTS))
TOP_FINAL = $(abspath $(TOP_RESULTS))
HANDOFF_PIPE = $(HANDOFF_DIR)/nsh_pipe
HANDOFF_TOP = $(HANDOFF_DIR)/nsh_classifier

handoff_views = $(addprefix $(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib .$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

# $(call handoff-step,LEVEL,NAME,COMMAND): the output goes to a log, whose end is shown on failure,
# and the target, which the command may have left half written, is removed
handoff-step = @mkdir -p $(HANDOFF_LOGS)/$(1) && echo "handoff $(1): $(2)" && \
  { $(3) > $(HANDOFF_LOGS)/$(1)/$(2).log 2>&1 || { tail -40 $(HANDOFF_LOGS)/$(1)/$(2).log; rm -f $@; exit 1; }; }

# $(call made-from,FILE,DATABASE): the file was written after the final database
made-from = @test $(1) -nt $(2) || { echo "$(1) is older than $(2); rebuild it first"; exit 1; }

# $(call signed-off,LEVEL): the level's last sign-off report read the final.def that is there now
signed-off = @digest=$$(sha256sum $(BUILD)/$(1)/final.def | cut -c1-64) && \
  grep -q "\"$(BUILD)/$(1)/final.def\": \"$$digest\"" $(SIGNOFF_DIR)/$(1)/report.json || \
  { echo "$(SIGNOFF_DIR)/$(1) did not judge the current $(BUILD)/$(1)/final.def"; exit 1; }

HANDOFF_RUN = run LOG_DIR=$(abspath $(HANDOFF_LOGS))/$(1)/orfs

.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@HANDOFF_DIR='$(HANDOFF_DIR)' HANDOFF_VIEWS='$(HANDOFF_VIEWS)' \
	  HANDOFF_FINAL='nsh_pipe $(PIPE_FINAL)/6_final.odb nsh_classifier $(TOP_FINAL)/6_final.odb' \
	  HANDOFF_SIGNOFF='$(foreach level,$(HANDOFF_LEVELS),$(level) $(SIGNOFF_DIR)/$(level))' \
	  HANDOFF_CHECKS='$(HANDOFF_CHECKS)' tclsh flow/common/handoff_manifest.tcl
	@echo "handoff: $(HANDOFF_DIR)/MANIFEST.txt"

# own checks' reports, as CHECK LEVEL PATH
HANDOFF_CHECKS = reset-simulation nsh_pipe build/xreset/nsh_pipe.log \
  reset-simulation nsh_classifier build/xreset/nsh_classifier.log \
  equivalence-pipe nsh_pipe build/eqcheck/nsh_pipe/eqcheck.out \
  equivalence-top nsh_classifier build/eqcheck/nsh_classifier/eqcheck.out \
  check-floorplan-pipe nsh_pipe build/checks/nsh_pipe/floorplan_check.log \
  check-floorplan-top nsh_classifier build/checks/nsh_classifier/floorplan_check.log \
  check-layout-pipe nsh_pipe build/checks/layout_figures/nsh_pipe/layout_figures.log \
  check-layout-top nsh_classifier build/checks/layout_figures/nsh_classifier/layout_figures.log \
  scan-shift-pipe nsh_pipe build/checks/scan_shift/nsh_pipe/results.txt \
  scan-shift-top nsh_classifier build/checks/scan_shift/nsh_classifier/results.txt \
  $(foreach run,func-SS_aged func-FF shift-SS_aged shift-FF,\
    check-flat-timing nsh_classifier build/checks/flat_timing/nsh_classifier/$(run)/report.txt) \
  check-ir-top nsh_classifier build/checks/ir_spread/VDD.log \
  check-ir-top nsh_classifier build/checks/ir_spread/VSS.log

# layout and netlist, as the final stage wrote them
$(HANDOFF_PIPE)/nsh_pipe.gds: $(abspath $(PIPE_BUILD)/final.gds) $(PIPE_FINAL)/6_final.odb
	$(call made-from,$<,$(word 2,$^))
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/nsh_classifier.gds: $(abspath $(TOP_BUILD)/final.gds) $(TOP_FINAL)/6_final.odb
	$(call made-from,$<,$(word 2,$^))
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PIPE)/nsh_pipe.v: $(PIPE_FINAL)/6_final.v $(PIPE_FINAL)/6_final.odb
	$(call made-from,$<,$(word 2,$^))
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/nsh_classifier.v: $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.odb
	$(call made-from,$<,$(word 2,$^))
	@mkdir -p $(@D)
	cp $< $@

# Parasitics are those of the level's last whole sign-off run, which extracts each corner from
# the final.def written from the final database, with the via resistances that its timing uses.
# The report must name the final.def that is there now.
$(HANDOFF_PIPE)/nsh_pipe.%.spef: $(abspath $(SIGNOFF_DIR)/nsh_pipe/parasitics/%.spef) $(abspath $(PIPE_BUILD)/final.def)
	$(call made-from,$(word 2,$^),$(PIPE_FINAL)/6_final.odb)
	$(call signed-off,nsh_pipe)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/nsh_classifier.%.spef: $(abspath $(SIGNOFF_DIR)/nsh_classifier/parasitics/%.spef) $(abspath $(TOP_BUILD)/final.def)
	$(call made-from,$(word 2,$^),$(TOP_FINAL)/6_final.odb)
	$(call signed-off,nsh_classifier)
	@mkdir -p $(@D)
	cp $< $@

# The pipe's timing views and abstract are those that nsh_pipe_views wrote from the same final
# database, one corner to a session, so they are copied.
$(HANDOFF_PIPE)/nsh_pipe.%.lib: $(abspath $(PIPE_BUILD)/views/nsh_pipe.%.lib) $(PIPE_FINAL)/6_final.odb
	$(call made-from,$<,$(word 2,$^))
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PIPE)/nsh_pipe.lef: $(abspath $(PIPE_BUILD)/views/nsh_pipe.lef) $(PIPE_FINAL)/6_final.odb
	$(call made-from,$<,$(word 2,$^))
	@mkdir -p $(@D)
	cp $< $@

# The top's, one corner to a session with the pipe's hand-off view of that corner. The top's
# configuration has no typical corner, so it is given here.
HANDOFF_TOP_MAKE = $(TOP_ORFS_MAKE) PIPE_VIEW_DIR=$(abspath $(HANDOFF_PIPE)) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(HANDOFF_PIPE)/nsh_pipe.TT.lib)'

$(HANDOFF_TOP)/nsh_classifier.%.lib: $(TOP_FINAL)/6_final.odb $(HANDOFF_PIPE)/nsh_pipe.%.lib flow/common/write_views.tcl \
  flow/common/abstract_pins.tcl
	@mkdir -p $(@D)
	$(call handoff-step,nsh_classifier,views_$*,$(HANDOFF_TOP_MAKE) $(call HANDOFF_RUN,nsh_classifier) \
	  CORNERS=$(call orfs_corner,$*) VIEW_NAME=$* RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
	  RUN_LOG_NAME_STEM=views_$* VIEWS_DIR=$(abspath $(@D)))

$(HANDOFF_TOP)/nsh_classifier.lef: $(HANDOFF_TOP)/nsh_classifier.SS_aged.lib
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

# Constraints of each mode, written from the final database with every corner and its parasitics
# loaded, then read at each corner in a fresh session on the netlist before they are kept.
HANDOFF_SDC_CHECK = flow/common/handoff_sdc_check.tcl

# $(call handoff-sdc-check,LEVEL,MAKE,FOLDER,MODE,CORNER,SDC): the reader must reach its last line
# with no message after the marker
handoff-sdc-check = @mkdir -p $(HANDOFF_LOGS)/$(1) && log=$(HANDOFF_LOGS)/$(1)/sdc_$(4)_$(5).log && echo "handoff $(1): sdc_$(4) at $(5)" && \
  { $(2) $(call HANDOFF_RUN,$(1)) NUM_CORES=1 CORNERS=$(call orfs_corner,$(5)) \
  RUN_SCRIPT=$(abspath $(HANDOFF_SDC_CHECK)) RUN_LOG_NAME_STEM=sdc_$(4)_$(5) \
  HANDOFF_NETLIST=$(abspath $(3)/$(1).v) HANDOFF_SDC=$(abspath $(6)) > $$log 2>&1 || \
  { tail -20 $$log; echo "$(6) does not read at $(5), see $$log"; exit 1; }; } && \
  if sed -n '/^handoff sdc: reading/,$$p' $$log | grep -E '^(Warning|Error)|\[(WARNING|ERROR)'; then \
  echo "$(6) does not read cleanly at $(5), see $$log"; exit 1; fi && \
  grep -q '^handoff sdc: [0-9]* clocks' $$log || { echo "$(6) was not read to its end at $(5), see $$log"; exit 1; }

# $(1) level, $(2) its ORFS make, $(3) its hand-off folder, $(4) its results, $(5) mode
define handoff-sdc
$(3)/$(1).$(5).sdc: $(4)/6_final.odb $(3)/$(1).v constraints/$(1)_$(5).sdc constraints/$(1).sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1).$(corner).spef $(HANDOFF_PIPE)/nsh_pipe.$(corner).lib) \
  flow/common/handoff_sdc.tcl $(HANDOFF_SDC_CHECK)
	@mkdir -p $$(@D)
	@rm -f $$@.new
	$$(call handoff-step,$(1),sdc_$(5),$$($(2)) $$(call HANDOFF_RUN,$(1)) CORNERS='slow typical fast' \
	  RUN_SCRIPT=$(abspath flow/common/handoff_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$(5) \
	  HANDOFF_PARASITICS='$(foreach corner,$(HANDOFF_CORNERS),$(call orfs_corner,$(corner)) $(abspath $(3)/$(1).$(corner).spef))' \
	  HANDOFF_MODE_SDC='$(abspath constraints/$(1)_$(5).sdc constraints/$(1).sdc)' HANDOFF_SDC=$$(abspath $$@.new))
	$$(call handoff-sdc-check,$(1),$$($(2)),$(3),$(5),SS_aged,$$@.new)
	$$(call handoff-sdc-check,$(1),$$($(2)),$(3),$(5),TT,$$@.new)
	$$(call handoff-sdc-check,$(1),$$($(2)),$(3),$(5),FF,$$@.new)
	@mv -f $$@.new $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff-sdc,nsh_pipe,PIPE_ORFS_MAKE,$(HANDOFF_PIPE),$(PIPE_FINAL),$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff-sdc,nsh_classifier,HANDOFF_TOP_MAKE,$(HANDOFF_TOP),$(TOP_FINAL),$(mode))))
