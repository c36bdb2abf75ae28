# The pipe enters synthesis and layout as a macro, through its hand-off views.

TOP_BUILD := build/nsh_classifier
TOP_KEYS := $(TOP_BUILD)/keys
TOP_LOGS := $(TOP_BUILD)/logs
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/nsh_classifier/base
TOP_CONFIG := flow/nsh_classifier/config.mk
TOP_SDC := constraints/nsh_classifier.sdc
TOP_RTL = rtl/pkg/nsh_pkg.sv $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv))
TOP_PIPE_VIEWS = $(PIPE_VIEWS) $(PIPE_BUILD)/views/nsh_pipe.lef
TOP_THREADS ?= 8

# same cell choice as the pipe: LVT scan-ready flops, no DFFHQx4
TOP_DONT_USE = $(PIPE_DONT_USE)

TOP_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) TOP_BUILD=$(abspath $(TOP_BUILD)) \
  PIPE_VIEW_DIR=$(abspath $(PIPE_BUILD)/views) PIPE_GDS=$(abspath $(PIPE_BUILD)/final.gds) NUM_CORES=$(TOP_THREADS) $(LAYOUT_FLOW_VARIABLES) $(TOP_LAYOUT_FLOW_VARIABLES) \
  SDC_FILE=$(abspath $(TOP_SDC)) FLOW_SDC_FILE=$(abspath $(TOP_SDC)) \
  AGED_LIB_FILES='$(abspath $(AGED_LIB_FILES))' DONT_USE_CELLS='$(TOP_DONT_USE)'

# A step's output goes to its log, whose end is shown if the step fails; its time is
# added to times.txt.
# $(call top-step,NAME,COMMAND)
top-step = @mkdir -p $(TOP_LOGS) && echo "nsh_classifier: $(1)" && start=$$(date +%s) && \
  { $(2) > $(TOP_LOGS)/$(1).log 2>&1 || { tail -40 $(TOP_LOGS)/$(1).log; exit 1; }; } && \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_LOGS)/times.txt

# synthesis, with the pipe as a library cell of its slow view
TOP_SYNTH_LIBS = $(AGED_LIB_FILES) $(PIPE_BUILD)/views/nsh_pipe.SS_aged.lib
TOP_SYNTH_LEFS = $(PIPE_LEFS) $(PIPE_BUILD)/views/nsh_pipe.lef

$(TOP_KEYS)/synth.key: private KEY_TEXT = $(TOP_DONT_USE)
$(TOP_KEYS)/synth.key: $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_LIBS) $(TOP_SYNTH_LEFS) $(SYNTHESIS_SCRIPT) \
  tools/tools.mk FORCE
	$(update-key)

$(TOP_BUILD)/synth.v: $(TOP_KEYS)/synth.key
	$(call top-step,synthesis,$(call synthesize,nsh_classifier,$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),$(TOP_DONT_USE),$@.new,$(TOP_BUILD)/synthesis))
	@mv -f $@.new $@

# floorplan: pins by edge, pipes, channels and island, taps, grid, scan swap
TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG) $(addprefix flow/nsh_classifier/,geometry.tcl pins.tcl \
  floorplan.tcl pdn.tcl pdn_post.tcl parasitics.tcl) flow/common/scan_swap.tcl

$(TOP_KEYS)/floorplan.key: private KEY_TEXT = $(LAYOUT_FLOW_VARIABLES) $(TOP_LAYOUT_FLOW_VARIABLES) $(TOP_THREADS) $(TOP_DONT_USE)
$(TOP_KEYS)/floorplan.key: $(TOP_KEYS)/synth.key $(TOP_FLOORPLAN_INPUTS) $(TOP_PIPE_VIEWS) tools/tools.mk \
  $(TOP_LAYOUT_SETTINGS) FORCE
	$(update-key)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_KEYS)/floorplan.key | $(TOP_BUILD)/synth.v
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call top-step,floorplan,$(TOP_ORFS_MAKE) do-1_synth && $(TOP_ORFS_MAKE) do-floorplan)

# placement: global placement, scan chains, port buffers, repair, legalisation
TOP_PLACE_INPUTS = $(addprefix flow/nsh_classifier/,place_post.tcl scan_chains.tcl port_buffers.tcl \
  place_repair.tcl)

$(TOP_KEYS)/place.key: $(TOP_KEYS)/floorplan.key $(TOP_PLACE_INPUTS) FORCE
	$(update-key)

$(TOP_RESULTS)/3_place.odb: $(TOP_KEYS)/place.key | $(TOP_RESULTS)/2_floorplan.odb
	$(call top-step,place,$(TOP_ORFS_MAKE) do-place)

# clock tree, trunks up the channel through the island, repair
TOP_CTS_INPUTS = $(addprefix flow/nsh_classifier/,cts_pre.tcl clock_trunk.tcl pipe_trunk.tcl cts_post.tcl)

$(TOP_KEYS)/cts.key: $(TOP_KEYS)/place.key $(TOP_CTS_INPUTS) FORCE
	$(update-key)

$(TOP_RESULTS)/4_cts.odb: $(TOP_KEYS)/cts.key | $(TOP_RESULTS)/3_place.odb
	$(call top-step,cts,$(TOP_ORFS_MAKE) do-cts)

$(TOP_KEYS)/route.key: $(TOP_KEYS)/cts.key flow/nsh_classifier/route_pre.tcl FORCE
	$(update-key)

# the routed database is kept as 5_3_routed, since the ECO writes the flow's 5_route
$(TOP_RESULTS)/5_3_routed.odb: $(TOP_KEYS)/route.key | $(TOP_RESULTS)/4_cts.odb
	$(call top-step,route,$(TOP_ORFS_MAKE) do-route)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_3_routed.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# timing ECO: repair against the extracted routed wires, and route again what it changed
$(TOP_KEYS)/eco.key: $(TOP_KEYS)/route.key flow/nsh_classifier/eco.tcl flow/nsh_classifier/eco_procs.tcl \
  flow/nsh_classifier/eco_extract.tcl FORCE
	$(update-key)

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_KEYS)/eco.key | $(TOP_RESULTS)/5_3_routed.odb
	$(call top-step,eco,$(TOP_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/nsh_classifier/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_EXTRACT_EXE=$(EXTRACT_EXE) ECO_EXTRACT_TCL=$(abspath flow/nsh_classifier/eco_extract.tcl))
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc
	cp $@ $(TOP_RESULTS)/5_route.odb

# second timing ECO: port registers' clocks balanced, budgets from the routed tree
$(TOP_KEYS)/eco_skew.key: $(TOP_KEYS)/eco.key flow/nsh_classifier/eco_skew.tcl flow/nsh_classifier/eco_procs.tcl \
  flow/nsh_classifier/eco_extract.tcl FORCE
	$(update-key)

$(TOP_RESULTS)/5_5_eco_skew.odb: $(TOP_KEYS)/eco_skew.key | $(TOP_RESULTS)/5_4_eco.odb
	$(call top-step,eco_skew,$(TOP_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/nsh_classifier/eco_skew.tcl) \
	  RUN_LOG_NAME_STEM=eco_skew ECO_EXTRACT_EXE=$(EXTRACT_EXE) ECO_EXTRACT_TCL=$(abspath flow/nsh_classifier/eco_extract.tcl))
	cp $(TOP_RESULTS)/5_5_eco_skew.sdc $(TOP_RESULTS)/5_route.sdc
	cp $@ $(TOP_RESULTS)/5_route.odb

# third timing ECO: budgets from the balanced tree, surplus hold cells out, the island filled
$(TOP_KEYS)/eco_close.key: $(TOP_KEYS)/eco_skew.key flow/nsh_classifier/eco_close.tcl flow/nsh_classifier/eco_procs.tcl \
  flow/nsh_classifier/eco_extract.tcl FORCE
	$(update-key)

$(TOP_RESULTS)/5_6_eco_close.odb: $(TOP_KEYS)/eco_close.key | $(TOP_RESULTS)/5_5_eco_skew.odb
	$(call top-step,eco_close,$(TOP_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/nsh_classifier/eco_close.tcl) \
	  RUN_LOG_NAME_STEM=eco_close ECO_EXTRACT_EXE=$(EXTRACT_EXE) ECO_EXTRACT_TCL=$(abspath flow/nsh_classifier/eco_extract.tcl))
	cp $(TOP_RESULTS)/5_6_eco_close.sdc $(TOP_RESULTS)/5_route.sdc
	cp $@ $(TOP_RESULTS)/5_route.odb

$(TOP_KEYS)/final.key: $(TOP_KEYS)/eco_close.key $(PIPE_BUILD)/final.gds FORCE
	$(update-key)

$(TOP_RESULTS)/6_final.odb: $(TOP_KEYS)/final.key | $(TOP_RESULTS)/5_6_eco_close.odb
	$(call top-step,final,$(TOP_ORFS_MAKE) do-finish)

# save points: DEF, picture and timing, as for the pipe; $(1) name, $(2) key, $(3) result
define top-save-point
$(TOP_BUILD)/$(1).def: $(TOP_KEYS)/$(2).key | $(TOP_RESULTS)/$(3).odb
	$$(call top-step,def_$(1),$$(TOP_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) \
	  RUN_LOG_NAME_STEM=def_$(1) LAYOUT_DB=$(abspath $(TOP_RESULTS)/$(3).odb) LAYOUT_DEF=$$(abspath $$@.new))
	@mv -f $$@.new $$@

$(TOP_BUILD)/$(1).png: $(TOP_KEYS)/$(2).key | $(TOP_BUILD)/$(1).def
	$$(call top-step,image_$(1),$$(TOP_ORFS_MAKE) run OPENROAD_EXE=$$(PICTURE_EXE) \
	  RUN_SCRIPT=$(abspath flow/common/layout_image.tcl) RUN_LOG_NAME_STEM=image_$(1) \
	  LAYOUT_DEF=$$(abspath $(TOP_BUILD)/$(1).def) LAYOUT_IMAGE=$$(abspath $$@))

$(TOP_BUILD)/$(1)_timing.txt: $(TOP_KEYS)/$(2).key | $(TOP_RESULTS)/$(3).odb
	$$(call top-step,timing_$(1),$$(TOP_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) \
	  RUN_LOG_NAME_STEM=timing_$(1) LAYOUT_DB=$(abspath $(TOP_RESULTS)/$(3).odb) \
	  TIMING_REPORT=$$(abspath $$@.new))
	@mv -f $$@.new $$@
endef

$(eval $(call top-save-point,floorplan,floorplan,2_floorplan))
$(eval $(call top-save-point,placed,place,3_place))
$(eval $(call top-save-point,cts,cts,4_cts))
$(eval $(call top-save-point,routed,route,5_3_routed))
$(eval $(call top-save-point,final,final,6_final))

# size, worst paths by interface and the nets over the pipes of the placed top
$(TOP_BUILD)/placed_report.txt: $(TOP_KEYS)/place.key flow/nsh_classifier/placed_report.tcl | $(TOP_RESULTS)/3_place.odb
	$(call top-step,report_placed,$(TOP_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/nsh_classifier/placed_report.tcl) \
	  RUN_LOG_NAME_STEM=report_placed LAYOUT_DB=$(abspath $(TOP_RESULTS)/3_place.odb) \
	  PLACED_REPORT=$(abspath $@.new))
	@mv -f $@.new $@

# the spine's horizontal wires after a trial global route of the placed top
$(TOP_BUILD)/placed_congestion.txt: $(TOP_KEYS)/place.key flow/nsh_classifier/congestion.tcl | $(TOP_RESULTS)/3_place.odb
	$(call top-step,congestion_placed,$(TOP_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/nsh_classifier/congestion.tcl) \
	  RUN_LOG_NAME_STEM=congestion_placed LAYOUT_DB=$(abspath $(TOP_RESULTS)/3_place.odb) \
	  CONGESTION_REPORT=$(abspath $@.new))
	@mv -f $@.new $@

$(TOP_BUILD)/final.gds: $(TOP_KEYS)/final.key | $(TOP_RESULTS)/6_final.odb
	$(call top-step,gds,$(TOP_ORFS_MAKE) do-gds)
	cp $(TOP_RESULTS)/6_final.gds $@

.PHONY: nsh_classifier_synth nsh_classifier_floorplan nsh_classifier_place nsh_classifier_cts \
  nsh_classifier_route nsh_classifier_final
nsh_classifier_synth: $(TOP_BUILD)/synth.v
nsh_classifier_floorplan: $(TOP_BUILD)/floorplan.def $(TOP_BUILD)/floorplan.png
nsh_classifier_place: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png $(TOP_BUILD)/placed_timing.txt \
  $(TOP_BUILD)/placed_report.txt $(TOP_BUILD)/placed_congestion.txt
nsh_classifier_cts: $(TOP_BUILD)/cts.def $(TOP_BUILD)/cts_timing.txt
nsh_classifier_route: $(TOP_BUILD)/routed.def $(TOP_BUILD)/routed_timing.txt
nsh_classifier_final: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png
