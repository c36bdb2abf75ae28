# Layout flow of the hardened pipe. Each stage leaves a save point, and reruns only when
# the content of its inputs changes: its key, a digest of those inputs and of the key of
# the stage before, is rewritten only when the digest differs.

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR = $(FLOW_HOME)/platforms/asap7
PICTURE_EXE ?= $(shell command -v openroad)
# the top's ECO extracts its rounds with the same tool as sign-off
EXTRACT_EXE ?= $(PICTURE_EXE)

# aged slow view, built by scripts/aged_view.tcl; LVT first, as the flow reads it
AGED_DIR ?= build/aged
AGED_FAMILIES = AO_%_SS_nldm_211120 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120 \
  INVBUF_%_SS_nldm_220122 SEQ_%_SS_nldm_220123
AGED_LIB_FILES = $(foreach vt,LVT RVT SLVT,$(foreach family,$(AGED_FAMILIES),\
  $(AGED_DIR)/asap7sc7p5t_$(subst %,$(vt),$(family)).lib)) \
  $(AGED_DIR)/fakeram_256x128.lib $(AGED_DIR)/fakeram7_128x64.lib
AGED_STAMP ?= $(AGED_DIR)/.done

$(AGED_LIB_FILES): $(AGED_STAMP)

PIPE_BUILD := build/nsh_pipe
PIPE_KEYS := $(PIPE_BUILD)/keys
PIPE_ORFS := $(PIPE_BUILD)/orfs
PIPE_RESULTS := $(PIPE_ORFS)/results/asap7/nsh_pipe/base
PIPE_LOGS := $(PIPE_BUILD)/logs
PIPE_CONFIG := flow/nsh_pipe/config.mk
PIPE_SDC := constraints/nsh_pipe.sdc
PIPE_RTL = rtl/pkg/nsh_pkg.sv $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/pipe/*.sv))
PIPE_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_128x64.lef

# Flops stay LVT and scan-ready (DFFHQN, swapped later for SDFH); DFFHQx4 has no scan twin.
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
PIPE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

PIPE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PIPE_CONFIG)) WORK_HOME=$(abspath $(PIPE_ORFS)) \
  NUM_CORES=$(FLOW_THREADS) $(LAYOUT_FLOW_VARIABLES) \
  SDC_FILE=$(abspath $(PIPE_SDC)) FLOW_SDC_FILE=$(abspath $(PIPE_SDC)) \
  AGED_LIB_FILES='$(abspath $(AGED_LIB_FILES))' DONT_USE_CELLS='$(PIPE_DONT_USE)'

# A step's output goes to its log, whose end is shown if the step fails.
# $(call pipe-step,NAME,COMMAND)
pipe-step = @mkdir -p $(PIPE_LOGS) && echo "nsh_pipe: $(1)" && \
  { $(2) > $(PIPE_LOGS)/$(1).log 2>&1 || { tail -40 $(PIPE_LOGS)/$(1).log; exit 1; }; }

# key of a stage: its inputs' content, the settings named in KEY_TEXT, the key before
define update-key
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(KEY_TEXT)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
$(PIPE_KEYS)/synth.key: private KEY_TEXT = $(PIPE_DONT_USE)
$(PIPE_KEYS)/synth.key: $(PIPE_RTL) $(PIPE_SDC) $(AGED_LIB_FILES) $(SYNTHESIS_SCRIPT) tools/tools.mk FORCE
	$(update-key)

$(PIPE_BUILD)/synth.v: $(PIPE_KEYS)/synth.key
	$(call pipe-step,synthesis,$(call synthesize,nsh_pipe,$(PIPE_RTL),$(PIPE_SDC),$(AGED_LIB_FILES),$(PIPE_LEFS),$(PIPE_DONT_USE),$@.new,$(PIPE_BUILD)/synthesis))
	@mv -f $@.new $@

# floorplan: outline, scan swap, fixed pins, SRAMs, taps, power grid
PIPE_FLOORPLAN_INPUTS = $(PIPE_CONFIG) flow/nsh_pipe/parasitics.tcl flow/common/scan_swap.tcl \
  flow/nsh_pipe/pins.tcl flow/nsh_pipe/floorplan.tcl flow/nsh_pipe/channel_registers.tcl \
  flow/nsh_pipe/pdn.tcl

$(PIPE_KEYS)/floorplan.key: private KEY_TEXT = $(LAYOUT_FLOW_VARIABLES) $(FLOW_THREADS) $(PIPE_DONT_USE)
$(PIPE_KEYS)/floorplan.key: $(PIPE_KEYS)/synth.key $(PIPE_FLOORPLAN_INPUTS) tools/tools.mk FORCE
	$(update-key)

$(PIPE_RESULTS)/2_floorplan.odb: $(PIPE_KEYS)/floorplan.key | $(PIPE_BUILD)/synth.v
	@mkdir -p $(PIPE_RESULTS)
	@cp $(PIPE_BUILD)/synth.v $(PIPE_RESULTS)/1_2_yosys.v
	@cp $(PIPE_SDC) $(PIPE_RESULTS)/1_2_yosys.sdc
	$(call pipe-step,floorplan,$(PIPE_ORFS_MAKE) do-1_synth && $(PIPE_ORFS_MAKE) do-floorplan)

# placement: first placement, scan stitch, pins, placement, repair, detailed placement
PIPE_PLACE_INPUTS = flow/common/scan_stitch.tcl flow/nsh_pipe/place_repair.tcl

$(PIPE_KEYS)/place.key: $(PIPE_KEYS)/floorplan.key $(PIPE_PLACE_INPUTS) FORCE
	$(update-key)

$(PIPE_RESULTS)/3_place.odb: $(PIPE_KEYS)/place.key | $(PIPE_RESULTS)/2_floorplan.odb
	$(call pipe-step,place,$(PIPE_ORFS_MAKE) do-place)

# clock tree and its repair
PIPE_CTS_INPUTS = flow/nsh_pipe/cts_pre.tcl flow/nsh_pipe/cts_post.tcl

$(PIPE_KEYS)/cts.key: $(PIPE_KEYS)/place.key $(PIPE_CTS_INPUTS) FORCE
	$(update-key)

$(PIPE_RESULTS)/4_cts.odb: $(PIPE_KEYS)/cts.key | $(PIPE_RESULTS)/3_place.odb
	$(call pipe-step,cts,$(PIPE_ORFS_MAKE) do-cts)

# global and detailed routing
$(PIPE_KEYS)/route.key: $(PIPE_KEYS)/cts.key FORCE
	$(update-key)

$(PIPE_RESULTS)/5_route.odb: $(PIPE_KEYS)/route.key | $(PIPE_RESULTS)/4_cts.odb
	$(call pipe-step,route,$(PIPE_ORFS_MAKE) do-route)

# fill, final reports and GDS
$(PIPE_KEYS)/final.key: $(PIPE_KEYS)/route.key FORCE
	$(update-key)

$(PIPE_RESULTS)/6_final.odb: $(PIPE_KEYS)/final.key | $(PIPE_RESULTS)/5_route.odb
	$(call pipe-step,final,$(PIPE_ORFS_MAKE) do-finish)

# Save points: the DEF of a stage for sign-off, its picture drawn by OpenROAD from that
# DEF, and its timing with estimated wires. $(1) name, $(2) stage key, $(3) ORFS result
define pipe-save-point
$(PIPE_BUILD)/$(1).def: $(PIPE_KEYS)/$(2).key | $(PIPE_RESULTS)/$(3).odb
	$$(call pipe-step,def_$(1),$$(PIPE_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) \
	  RUN_LOG_NAME_STEM=def_$(1) LAYOUT_DB=$(abspath $(PIPE_RESULTS)/$(3).odb) LAYOUT_DEF=$$(abspath $$@.new))
	@mv -f $$@.new $$@

$(PIPE_BUILD)/$(1).png: $(PIPE_KEYS)/$(2).key | $(PIPE_BUILD)/$(1).def
	$$(call pipe-step,image_$(1),$$(PIPE_ORFS_MAKE) run OPENROAD_EXE=$$(PICTURE_EXE) \
	  RUN_SCRIPT=$(abspath flow/common/layout_image.tcl) RUN_LOG_NAME_STEM=image_$(1) \
	  LAYOUT_DEF=$$(abspath $(PIPE_BUILD)/$(1).def) LAYOUT_IMAGE=$$(abspath $$@))

$(PIPE_BUILD)/$(1)_timing.txt: $(PIPE_KEYS)/$(2).key | $(PIPE_RESULTS)/$(3).odb
	$$(call pipe-step,timing_$(1),$$(PIPE_ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) \
	  RUN_LOG_NAME_STEM=timing_$(1) LAYOUT_DB=$(abspath $(PIPE_RESULTS)/$(3).odb) \
	  TIMING_REPORT=$$(abspath $$@.new))
	@mv -f $$@.new $$@
endef

$(eval $(call pipe-save-point,floorplan,floorplan,2_floorplan))
$(eval $(call pipe-save-point,placed,place,3_place))
$(eval $(call pipe-save-point,cts,cts,4_cts))
$(eval $(call pipe-save-point,routed,route,5_route))
$(eval $(call pipe-save-point,final,final,6_final))

# GDS, merged with the cells' and SRAMs' layouts by KLayout
$(PIPE_BUILD)/final.gds: $(PIPE_KEYS)/final.key | $(PIPE_RESULTS)/6_final.odb
	$(call pipe-step,gds,$(PIPE_ORFS_MAKE) do-gds)
	cp $(PIPE_RESULTS)/6_final.gds $@

# timing views at each sign-off corner and the abstract, one corner to a session
orfs_corner = $(patsubst SS_aged,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(1))))
PIPE_VIEWS = $(foreach corner,SS_aged TT FF,$(PIPE_BUILD)/views/nsh_pipe.$(corner).lib)

$(PIPE_KEYS)/views.key: $(PIPE_KEYS)/final.key flow/common/write_views.tcl flow/common/abstract_pins.tcl FORCE
	$(update-key)

$(PIPE_BUILD)/views/nsh_pipe.%.lib: $(PIPE_KEYS)/views.key | $(PIPE_RESULTS)/6_final.odb
	$(call pipe-step,views_$*,$(PIPE_ORFS_MAKE) run CORNERS=$(call orfs_corner,$*) VIEW_NAME=$* \
	  RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$* VIEWS_DIR=$(abspath $(PIPE_BUILD)/views))

$(PIPE_BUILD)/views/nsh_pipe.lef: $(PIPE_BUILD)/views/nsh_pipe.SS_aged.lib

.PHONY: nsh_pipe_synth nsh_pipe_floorplan nsh_pipe_place nsh_pipe_cts nsh_pipe_route nsh_pipe_final \
  nsh_pipe_views
nsh_pipe_synth: $(PIPE_BUILD)/synth.v
nsh_pipe_floorplan: $(PIPE_BUILD)/floorplan.def $(PIPE_BUILD)/floorplan.png
nsh_pipe_place: $(PIPE_BUILD)/placed.def $(PIPE_BUILD)/placed.png $(PIPE_BUILD)/placed_timing.txt
nsh_pipe_cts: $(PIPE_BUILD)/cts.def $(PIPE_BUILD)/cts_timing.txt
nsh_pipe_route: $(PIPE_BUILD)/routed.def $(PIPE_BUILD)/routed_timing.txt
nsh_pipe_final: $(PIPE_BUILD)/final.def $(PIPE_BUILD)/final.gds $(PIPE_BUILD)/final.png
nsh_pipe_views: $(PIPE_VIEWS) $(PIPE_BUILD)/views/nsh_pipe.lef
