# 512-connection derivative
#
# The derivative is built from release 1.2's RTL on the late kit update's kit, with the
# released flow scripts and settings of its own. Its stages use the same sums as every
# other stage, so a change runs on down only as far as the outputs change.

SLICE_512 = cce_slice_512
TOP_512 = cce_top_512
SLICE_512_BUILD = build/$(SLICE_512)
TOP_512_BUILD = build/$(TOP_512)
CONNECTIONS_512 = 512

# Level modules of the derivative
# make writes them from the released level modules, renamed, with 512 connections as the
# slice's default, so that the top instantiates it with no parameter override.
DERIVATIVE_RTL_DIR = build/derivative/rtl
SLICE_512_SOURCE = $(DERIVATIVE_RTL_DIR)/$(SLICE_512).sv
TOP_512_SOURCE = $(DERIVATIVE_RTL_DIR)/$(TOP_512).sv
RTL_512 = $(filter-out rtl/cce_slice.sv rtl/cce_top.sv,$(RTL)) $(SLICE_512_SOURCE) $(TOP_512_SOURCE)

# $(call write_level,SOURCE,OUTPUT,SED SCRIPT,CHANGED LINES)
# Each run writes its own temporary copy, since steps that run side by side ask for them.
define write_level
	@mkdir -p $(DERIVATIVE_RTL_DIR)
	@copy=$$(mktemp $(2).XXXXXX) && sed $(3) $(1) > $$copy && \
	changed=$$(diff $(1) $$copy | grep -c '^>' || true) && \
	if [ "$$changed" != $(4) ]; then \
	  echo "FAIL $(2): $$changed lines differ from $(1), expected $(4)"; rm -f $$copy; exit 1; \
	elif cmp -s $$copy $(2); then \
	  rm $$copy; \
	else \
	  chmod 644 $$copy && mv $$copy $(2) && echo "Wrote $(2) from $(1)"; \
	fi
endef

SLICE_512_RENAME = -e '1s|.*|// Slice of 512 connections, written by make from rtl/cce_slice.sv|' \
  -e 's/^module cce_slice$$/module cce_slice_512/' -e 's/^\(  parameter int CONNECTIONS = \)256$$/\1512/'
TOP_512_RENAME = -e '1s|.*|// Top of 512 connections a port, written by make from rtl/cce_top.sv|' \
  -e 's/^module cce_top [(]$$/module cce_top_512 (/' -e 's/^  cce_slice u_slice/  cce_slice_512 u_slice/'

.PHONY: derivative-sources
derivative-sources: release-1.3-sources
	$(call write_level,$(RELEASE_1_3)/rtl/cce_slice.sv,$(SLICE_512_SOURCE),$(SLICE_512_RENAME),3)
	$(call write_level,$(RELEASE_1_3)/rtl/cce_top.sv,$(TOP_512_SOURCE),$(TOP_512_RENAME),10)

# Kit after the late kit update
# The folder holds links to the kit's files, with its extraction rules and wire estimates
# replaced by the scaled ones that make eco-kit writes. The layout scripts read the
# estimates and rules from the kit's folder, so the derivative's stages take it as theirs.
KIT_UPDATE = build/derivative/asap7
KIT_UPDATE_FILES = $(BANNED_CELLS) $(ECO_RULES) $(ECO_ESTIMATES)

.PHONY: derivative-kit
derivative-kit: eco-kit
	@if [ "$$(readlink $(KIT_UPDATE)/rcx_patterns.rules)" != $(CURDIR)/$(ECO_RULES) ] || \
	    [ "$$(readlink $(KIT_UPDATE)/setRC.tcl)" != $(CURDIR)/$(ECO_ESTIMATES) ]; then \
	  rm -rf $(KIT_UPDATE).new && mkdir -p $(KIT_UPDATE).new && \
	  for entry in $(PLATFORM_DIR)/*; do ln -s $$entry $(KIT_UPDATE).new/; done && \
	  ln -sf $(CURDIR)/$(ECO_RULES) $(KIT_UPDATE).new/rcx_patterns.rules && \
	  ln -sf $(CURDIR)/$(ECO_ESTIMATES) $(KIT_UPDATE).new/setRC.tcl && \
	  rm -rf $(KIT_UPDATE) && mv -T $(KIT_UPDATE).new $(KIT_UPDATE) && \
	  echo "Wrote $(KIT_UPDATE), the kit with the scaled rules and estimates"; \
	else \
	  echo "$(KIT_UPDATE) is up to date"; \
	fi

# Slice
SLICE_512_CONFIG = flow/$(SLICE_512).cfg.tcl
SLICE_512_NETLIST = $(SLICE_512_BUILD)/synth/$(SLICE_512).v
SLICE_512_VIEWS = $(SLICE_512_BUILD)/views
SLICE_512_SYNTH_ENV = DESIGN_TOP=$(SLICE_512) SYNTH_DIR=$(SLICE_512_BUILD)/synth SYNTH_SDC=$(SLICE_FUNC_SDC) \
  DESIGN_RTL="$(RTL_512)" CONNECTIONS=$(CONNECTIONS_512) BANNED_CELLS=$(BANNED_CELLS)
SLICE_512_ENV = FLOW_CONFIG=$(SLICE_512_CONFIG) BUILD_DIR=$(SLICE_512_BUILD) NETLIST=$(SLICE_512_NETLIST) \
  CONNECTIONS=$(CONNECTIONS_512) PLATFORM_DIR=$(KIT_UPDATE) BANNED_CELLS=$(BANNED_CELLS)
SLICE_512_FILES = $(SLICE_512_CONFIG) $(SLICE_CONFIG) $(SLICE_FUNC_SDC) $(PNR_FILES) $(KIT_UPDATE_FILES) $(SLOW_LIBS)

.PHONY: synth-slice-512 floorplan-slice-512 pdn-slice-512 scan-slice-512 global-place-slice-512 stitch-slice-512 \
  place-slice-512 cts-slice-512 route-slice-512 eco-slice-512 final-slice-512 views-slice-512

# $(call slice_512_stage,OUTPUT,INPUT,SCRIPTS)
slice_512_stage = $(call stage,$(SLICE_512_BUILD)/$(1),$(2) $(SLICE_512_FILES) $(foreach script,$(3),flow/$(script).tcl),$(foreach script,$(3),$(SLICE_512_ENV) $(PNR) flow/$(script).tcl &&) true,$(SLICE_512_BUILD)/logs/$(firstword $(3)).log)

synth-slice-512: derivative-sources derivative-kit
	$(call stage,$(SLICE_512_NETLIST),$(RTL_512) $(SLICE_FUNC_SDC) $(SYNTH_DERIVATIVE_FILES) $(BANNED_CELLS) $(SLOW_LIBS),$(SLICE_512_SYNTH_ENV) $(SYNTH_DERIVATIVE),$(SLICE_512_BUILD)/logs/synth.log)
	@grep -h "^cells\|^area\|^worst" $(SLICE_512_BUILD)/synth/results.rpt

floorplan-slice-512: synth-slice-512
	$(call slice_512_stage,floorplan.odb,$(SLICE_512_NETLIST),floorplan)

# The SRAMs get their routing obstructions once the grid over them is built, since the
# grid builder leaves obstructed areas bare
pdn-slice-512: floorplan-slice-512
	$(call slice_512_stage,pdn.odb,$(SLICE_512_BUILD)/floorplan.odb,pdn sram_obstructions)

scan-slice-512: pdn-slice-512
	$(call slice_512_stage,scan.odb,$(SLICE_512_BUILD)/pdn.odb,scan_insert)

# Spare cells join after global placement, in the same stage
global-place-slice-512: scan-slice-512
	$(call slice_512_stage,place.odb,$(SLICE_512_BUILD)/scan.odb,place spare_cells)

stitch-slice-512: global-place-slice-512
	$(call slice_512_stage,stitch.odb,$(SLICE_512_BUILD)/place.odb,scan_stitch)

place-slice-512: stitch-slice-512
	$(call slice_512_stage,placed.def,$(SLICE_512_BUILD)/stitch.odb,detail_place)
	@cat $(SLICE_512_BUILD)/reports/placed_summary.rpt

cts-slice-512: place-slice-512
	$(call slice_512_stage,cts.odb,$(SLICE_512_BUILD)/placed.odb $(FAST_LIBS),cts)
	@cat $(SLICE_512_BUILD)/reports/cts_summary.rpt

route-slice-512: cts-slice-512
	$(call slice_512_stage,routed.odb,$(SLICE_512_BUILD)/cts.odb $(FAST_LIBS),route)
	@cat $(SLICE_512_BUILD)/reports/routed_summary.rpt

# $(call derivative_gds,BUILD,DESIGN,EXTRA LEFS,EXTRA GDS)
derivative_gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(1)/klayout.lyt --lef-files $(KIT_LEFS) $(3) --reference-dir $(1) && \
  GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def \
    -rd in_files="$(KIT_GDS) $(4)" -rd seal_file= -rd layer_map= -rd tech_file=$(1)/klayout.lyt \
    -rd out_file=$(1)/final.gds -r $(FLOW_HOME)/util/def2stream.py

# Repair on the routed database, from its extraction, what the flow's repair could not see:
# the scan enable's tree under its case analysis
eco-slice-512: route-slice-512
	$(call slice_512_stage,eco.odb,$(SLICE_512_BUILD)/routed.odb $(FAST_LIBS),eco)
	@cat $(SLICE_512_BUILD)/reports/eco_summary.rpt

final-slice-512: eco-slice-512
	$(call slice_512_stage,final.def,$(SLICE_512_BUILD)/eco.odb $(FAST_LIBS) flow/final.tcl,final_after_eco)
	$(call stage,$(SLICE_512_BUILD)/final.gds,$(SLICE_512_BUILD)/final.def $(KIT_LEFS) $(KIT_GDS),$(call derivative_gds,$(SLICE_512_BUILD),$(SLICE_512)),$(SLICE_512_BUILD)/logs/gds.log)
	@cat $(SLICE_512_BUILD)/reports/final_summary.rpt

# Write the top's views of the slice, one corner a session
SLICE_512_VIEW_FILES = $(SLICE_512_BUILD)/final.def $(SLICE_512_FILES) flow/views.tcl
views-slice-512: final-slice-512
	$(call stage,$(SLICE_512_VIEWS)/$(SLICE_512)_slow.lib,$(SLICE_512_VIEW_FILES),$(SLICE_512_ENV) CORNER=slow $(PNR) flow/views.tcl,$(SLICE_512_BUILD)/logs/views_slow.log)
	$(call stage,$(SLICE_512_VIEWS)/$(SLICE_512)_fast.lib,$(SLICE_512_VIEW_FILES) $(FAST_LIBS),$(SLICE_512_ENV) CORNER=fast $(PNR) flow/views.tcl,$(SLICE_512_BUILD)/logs/views_fast.log)
	$(call stage,$(SLICE_512_VIEWS)/$(SLICE_512)_typical.lib,$(SLICE_512_VIEW_FILES) $(TYPICAL_LIBS),$(SLICE_512_ENV) CORNER=typical $(PNR) flow/views.tcl,$(SLICE_512_BUILD)/logs/views_typical.log)
	@ls $(SLICE_512_VIEWS)

# Hold the placed slice to its floorplan and scan targets
.PHONY: check-slice-512 test-check-slice-512
check-slice-512: place-slice-512
	$(SLICE_512_ENV) DEF=$(SLICE_512_BUILD)/placed.def $(PNR) flow/check_floorplan.tcl

# The check must fail on a layout with a pin moved off its edge
test-check-slice-512: place-slice-512
	@mkdir -p $(SLICE_512_BUILD)/tests
	@python3 tests/cases/move_pin.py $(SLICE_512_BUILD)/placed.def $(SLICE_512_BUILD)/tests/pin_moved.def ev_ready
	@if $(SLICE_512_ENV) DEF=$(SLICE_512_BUILD)/tests/pin_moved.def $(PNR) flow/check_floorplan.tcl \
	    > $(SLICE_512_BUILD)/tests/pin_moved.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a moved pin"; exit 1; \
	elif grep -q "FAIL pin ev_ready" $(SLICE_512_BUILD)/tests/pin_moved.log; then \
	  echo "PASS: the floorplan check caught the moved pin"; \
	else \
	  tail -5 $(SLICE_512_BUILD)/tests/pin_moved.log; echo "FAIL: the floorplan check failed for another reason"; exit 1; \
	fi

# Top
TOP_512_CONFIG = flow/$(TOP_512).cfg.tcl
TOP_512_NETLIST = $(TOP_512_BUILD)/synth/$(TOP_512).v
TOP_512_VIEWS = $(TOP_512_BUILD)/views
SLICE_512_LEF = $(SLICE_512_VIEWS)/$(SLICE_512).lef
SLICE_512_SLOW_LIB = $(SLICE_512_VIEWS)/$(SLICE_512)_slow.lib
SLICE_512_FAST_LIB = $(SLICE_512_VIEWS)/$(SLICE_512)_fast.lib
SLICE_512_TYPICAL_LIB = $(SLICE_512_VIEWS)/$(SLICE_512)_typical.lib
TOP_512_SYNTH_ENV = DESIGN_TOP=$(TOP_512) SYNTH_DIR=$(TOP_512_BUILD)/synth SYNTH_SDC=$(TOP_512_SYNTH_SDC) \
  DESIGN_RTL="$(RTL_512)" MACRO_LIBERTY=$(SLICE_512_SLOW_LIB) BLACKBOXES=$(SLICE_512) BANNED_CELLS=$(BANNED_CELLS)
TOP_512_ENV = FLOW_CONFIG=$(TOP_512_CONFIG) BUILD_DIR=$(TOP_512_BUILD) NETLIST=$(TOP_512_NETLIST) \
  SLICE_LEF=$(SLICE_512_LEF) SLICE_LIBERTY=$(SLICE_512_SLOW_LIB) SLICE_FAST_LIBERTY=$(SLICE_512_FAST_LIB) \
  PLATFORM_DIR=$(KIT_UPDATE) BANNED_CELLS=$(BANNED_CELLS)
TOP_512_FILES = $(TOP_512_CONFIG) $(TOP_CONFIG) $(TOP_FUNC_SDC) $(PNR_FILES) $(KIT_UPDATE_FILES) $(SLOW_LIBS) \
  $(SLICE_512_LEF) $(SLICE_512_SLOW_LIB)

.PHONY: synth-top-512 floorplan-top-512 pdn-top-512 scan-top-512 global-place-top-512 stitch-top-512 place-top-512 \
  cts-top-512 route-top-512 eco-top-512 final-top-512 views-top-512 power-sources-512

# $(call top_512_stage,OUTPUT,INPUT,SCRIPTS)
top_512_stage = $(call stage,$(TOP_512_BUILD)/$(1),$(2) $(TOP_512_FILES) $(foreach script,$(3),flow/$(script).tcl),$(foreach script,$(3),$(TOP_512_ENV) $(PNR) flow/$(script).tcl &&) true,$(TOP_512_BUILD)/logs/$(firstword $(3)).log)

# The top is synthesized against the functional mode with a setup margin on the core clock
TOP_512_SYNTH_MARGIN = constraints/$(TOP_512)_synth.sdc
TOP_512_SYNTH_SDC = $(TOP_512_BUILD)/synth_func.sdc
synth-top-512: derivative-sources views-slice-512
	$(call stage,$(TOP_512_SYNTH_SDC),$(TOP_FUNC_SDC) $(TOP_512_SYNTH_MARGIN),cat $(TOP_FUNC_SDC) $(TOP_512_SYNTH_MARGIN) > $(TOP_512_SYNTH_SDC),$(TOP_512_BUILD)/logs/synth_sdc.log)
	$(call stage,$(TOP_512_NETLIST),$(RTL_512) $(TOP_512_SYNTH_SDC) $(SYNTH_DERIVATIVE_FILES) $(BANNED_CELLS) $(SLOW_LIBS) $(SLICE_512_SLOW_LIB),$(TOP_512_SYNTH_ENV) $(SYNTH_DERIVATIVE),$(TOP_512_BUILD)/logs/synth.log)
	@grep -h "^cells\|^area\|^worst" $(TOP_512_BUILD)/synth/results.rpt

floorplan-top-512: synth-top-512
	$(call top_512_stage,floorplan.odb,$(TOP_512_NETLIST),top_floorplan)

pdn-top-512: floorplan-top-512
	$(call top_512_stage,pdn.odb,$(TOP_512_BUILD)/floorplan.odb,top_pdn)

# Power sources of both derivative levels' IR-drop checks, from the top's power grid
SOURCES_512 = signoff/$(SLICE_512).sources.toml signoff/$(TOP_512).sources.toml
power-sources-512: pdn-top-512
	$(call stage,signoff/$(SLICE_512).sources.toml,$(TOP_512_BUILD)/pdn.odb flow/power_sources.tcl $(TOP_512_CONFIG) $(TOP_CONFIG),$(TOP_512_ENV) \
	  TOP_PDN_DB=$(TOP_512_BUILD)/pdn.odb SLICE_SOURCES=signoff/$(SLICE_512).sources.toml TOP_SOURCES=signoff/$(TOP_512).sources.toml \
	  $(PNR) flow/power_sources.tcl,$(TOP_512_BUILD)/logs/power_sources.log)

scan-top-512: pdn-top-512
	$(call top_512_stage,scan.odb,$(TOP_512_BUILD)/pdn.odb,scan_insert)

global-place-top-512: scan-top-512
	$(call top_512_stage,place.odb,$(TOP_512_BUILD)/scan.odb,top_place spare_cells)

stitch-top-512: global-place-top-512
	$(call top_512_stage,stitch.odb,$(TOP_512_BUILD)/place.odb,top_scan_stitch)

place-top-512: stitch-top-512
	$(call top_512_stage,placed.def,$(TOP_512_BUILD)/stitch.odb,detail_place)
	@cat $(TOP_512_BUILD)/reports/placed_summary.rpt

cts-top-512: place-top-512
	$(call top_512_stage,cts.odb,$(TOP_512_BUILD)/placed.odb $(TOP_FIGURES) flow/clock_branch.tcl $(FAST_LIBS) $(SLICE_512_FAST_LIB),top_cts top_clock_branch)
	@cat $(TOP_512_BUILD)/reports/cts_summary.rpt

route-top-512: cts-top-512
	$(call top_512_stage,routed.odb,$(TOP_512_BUILD)/cts.odb $(TOP_FIGURES) flow/clock_branch.tcl $(FAST_LIBS) $(SLICE_512_FAST_LIB),top_route top_clock_balance)
	@cat $(TOP_512_BUILD)/reports/routed_summary.rpt

# Repair the last misses on the routed database, from its extraction
eco-top-512: route-top-512
	$(call top_512_stage,eco.odb,$(TOP_512_BUILD)/routed.odb $(FAST_LIBS) $(SLICE_512_FAST_LIB),eco)
	@cat $(TOP_512_BUILD)/reports/eco_summary.rpt

final-top-512: eco-top-512
	$(call top_512_stage,final.def,$(TOP_512_BUILD)/eco.odb $(TOP_FIGURES) $(FAST_LIBS) $(SLICE_512_FAST_LIB),top_final)
	$(call stage,$(TOP_512_BUILD)/final.gds,$(TOP_512_BUILD)/final.def $(SLICE_512_BUILD)/final.gds $(SLICE_512_LEF) $(KIT_LEFS) $(KIT_GDS),$(call derivative_gds,$(TOP_512_BUILD),$(TOP_512),$(SLICE_512_LEF),$(SLICE_512_BUILD)/final.gds),$(TOP_512_BUILD)/logs/gds.log)
	@cat $(TOP_512_BUILD)/reports/final_summary.rpt

# Write the top's own views, one corner a session
TOP_512_VIEW_ENV = $(TOP_512_ENV) SLICE_TYPICAL_LIBERTY=$(SLICE_512_TYPICAL_LIB)
TOP_512_VIEW_FILES = $(TOP_512_BUILD)/final.def $(TOP_512_FILES) flow/views.tcl flow/top_views.tcl \
  $(SLICE_512_FAST_LIB) $(SLICE_512_TYPICAL_LIB)
views-top-512: final-top-512
	$(call stage,$(TOP_512_VIEWS)/$(TOP_512)_slow.lib,$(TOP_512_VIEW_FILES),$(TOP_512_VIEW_ENV) CORNER=slow $(PNR) flow/top_views.tcl,$(TOP_512_BUILD)/logs/views_slow.log)
	$(call stage,$(TOP_512_VIEWS)/$(TOP_512)_fast.lib,$(TOP_512_VIEW_FILES) $(FAST_LIBS),$(TOP_512_VIEW_ENV) CORNER=fast $(PNR) flow/top_views.tcl,$(TOP_512_BUILD)/logs/views_fast.log)
	$(call stage,$(TOP_512_VIEWS)/$(TOP_512)_typical.lib,$(TOP_512_VIEW_FILES) $(TYPICAL_LIBS),$(TOP_512_VIEW_ENV) CORNER=typical $(PNR) flow/top_views.tcl,$(TOP_512_BUILD)/logs/views_typical.log)
	@ls $(TOP_512_VIEWS)

# Hand-off views of both derivative levels in build/handoff/512, as for the releases; the
# constraints by mode come from the released levels' files, which the derivative shares
# $(call mode_sdc_512,LEVEL BUILD,LEVEL ENV,LEVEL,MODE,RELEASED LEVEL)
mode_sdc_512 = $(call stage,$(1)/views/$(3)_$(4).sdc,$(1)/final.def $(1)/views/$(3).spef constraints/$(5)_$(4).sdc flow/mode_sdc.tcl $(PNR_FILES) $(SLOW_LIBS),$(2) MODE=$(4) MODE_SDC=constraints/$(5)_$(4).sdc $(PNR) flow/mode_sdc.tcl,$(1)/logs/sdc_$(4).log)

.PHONY: handoff-512
handoff-512: views-slice-512 views-top-512
	$(call mode_sdc_512,$(SLICE_512_BUILD),$(SLICE_512_ENV),$(SLICE_512),func,$(SLICE))
	$(call mode_sdc_512,$(SLICE_512_BUILD),$(SLICE_512_ENV),$(SLICE_512),shift,$(SLICE))
	$(call mode_sdc_512,$(TOP_512_BUILD),$(TOP_512_ENV),$(TOP_512),func,$(TOP))
	$(call mode_sdc_512,$(TOP_512_BUILD),$(TOP_512_ENV),$(TOP_512),shift,$(TOP))
	@$(call handoff,$(SLICE_512_BUILD),$(SLICE_512),512)
	@$(call handoff,$(TOP_512_BUILD),$(TOP_512),512)

# Trial clock tree across both levels at their first placement
# Each level's tree stage is written out with placement estimates, and the flat timing
# check measures every flop and SRAM clock pin from the top's clock pin.
CLOCK_TRIAL_512 = build/checks/derivative/clock_trial
.PHONY: clock-trial-512
clock-trial-512: cts-slice-512 cts-top-512
	$(call stage,$(SLICE_512_BUILD)/clock_trial/$(SLICE_512).spef,$(SLICE_512_BUILD)/cts.odb $(SLICE_512_FILES) flow/trial_parasitics.tcl,$(SLICE_512_ENV) $(PNR) flow/trial_parasitics.tcl,$(SLICE_512_BUILD)/logs/trial_parasitics.log)
	$(call stage,$(TOP_512_BUILD)/clock_trial/$(TOP_512).spef,$(TOP_512_BUILD)/cts.odb $(TOP_512_FILES) flow/trial_parasitics.tcl,$(TOP_512_ENV) $(PNR) flow/trial_parasitics.tcl,$(TOP_512_BUILD)/logs/trial_parasitics.log)
	@$(SUBMAKE) check-flat-timing SLICE=$(SLICE_512) TOP=$(TOP_512) TOP_FUNC_SDC=$(TOP_FUNC_SDC) FLAT=$(CLOCK_TRIAL_512) FLAT_CROSSING=0 CROSSING_LOADS= \
	  FLAT_SESSIONS="func:slow func:fast" PLATFORM_DIR=$(KIT_UPDATE) \
	  SLICE_CHECK_NETLIST=$(SLICE_512_BUILD)/clock_trial/$(SLICE_512).v SLICE_CHECK_SPEF_SLOW=$(SLICE_512_BUILD)/clock_trial/$(SLICE_512).spef \
	  SLICE_CHECK_SPEF_FAST=$(SLICE_512_BUILD)/clock_trial/$(SLICE_512).spef TOP_CHECK_NETLIST=$(TOP_512_BUILD)/clock_trial/$(TOP_512).v \
	  TOP_CHECK_SPEF_SLOW=$(TOP_512_BUILD)/clock_trial/$(TOP_512).spef TOP_CHECK_SPEF_FAST=$(TOP_512_BUILD)/clock_trial/$(TOP_512).spef || true
	@grep -h "^insertion\|^clock sinks" $(CLOCK_TRIAL_512)/func_*.log

# Prove the synthesized and the placed slice, scan and spares included, equal to the RTL
.PHONY: equiv-slice-512 equiv-placed-slice-512 equiv-top-512
equiv-slice-512: synth-slice-512
	$(call equivalence,$(SLICE_512),$(RTL_512),$(SLICE_512_NETLIST),$(SLICE_512_BUILD)/synth/stages,CONNECTIONS=$(CONNECTIONS_512),$(SLICE_512_BUILD)/equivalence)

equiv-placed-slice-512: place-slice-512
	$(call equivalence,$(SLICE_512),$(RTL_512),$(SLICE_512_BUILD)/placed.v,$(SLICE_512_BUILD)/synth/stages,CONNECTIONS=$(CONNECTIONS_512),$(SLICE_512_BUILD)/equivalence_placed)

# Prove the synthesized top equal to its RTL, the slices as black boxes
equiv-top-512: synth-top-512
	$(call equivalence,$(TOP_512),$(RTL_512),$(TOP_512_NETLIST),$(TOP_512_BUILD)/synth/stages,,$(TOP_512_BUILD)/equivalence,$(SLICE_512),clk apb_clk)

# Sign-off of the derivative, with the release bars when SIGNOFF_FLAGS has them
SIGNOFF_512_FLAGS ?= $(SIGNOFF_FLAGS)
.PHONY: layouts-512 signoff-slice-512 signoff-top-512
layouts-512: handoff-512

signoff-slice-512: handoff-512 power-sources-512
	signoff run signoff/$(SLICE_512).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_512_FLAGS)

# The top's run reads the slice's views and layout, not its sign-off run, so it goes on when
# the slice's run has found a miss
signoff-top-512: handoff-512 power-sources-512
	signoff run signoff/$(TOP_512).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_512_FLAGS)

# Draw the routed levels of the derivative
.PHONY: picture-slice-512 picture-top-512
picture-slice-512: final-slice-512
	$(call stage,$(SLICE_512_BUILD)/layout.png,$(SLICE_512_BUILD)/final.def $(SLICE_512_CONFIG) $(SLICE_CONFIG) flow/picture.tcl,$(SLICE_512_ENV) DEF=$(SLICE_512_BUILD)/final.def PICTURE=$(SLICE_512_BUILD)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl,$(SLICE_512_BUILD)/logs/picture.log)
	cp $(SLICE_512_BUILD)/layout.png runs/$(SLICE_512)_layout.png

picture-top-512: final-top-512
	$(call stage,$(TOP_512_BUILD)/layout.png,$(TOP_512_BUILD)/final.def $(TOP_512_CONFIG) $(TOP_CONFIG) flow/picture.tcl,$(TOP_512_ENV) DEF=$(TOP_512_BUILD)/final.def PICTURE=$(TOP_512_BUILD)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl,$(TOP_512_BUILD)/logs/picture.log)
	cp $(TOP_512_BUILD)/layout.png runs/$(TOP_512)_layout.png

# Hold the placed top to its floorplan and scan targets
.PHONY: check-top-512
check-top-512: place-top-512
	$(TOP_512_ENV) DEF=$(TOP_512_BUILD)/placed.def $(PNR) flow/top_check_floorplan.tcl

# The top's check must fail on a layout with a port pin moved to the far edge
.PHONY: test-check-top-512
test-check-top-512: place-top-512
	@mkdir -p $(TOP_512_BUILD)/tests
	@python3 tests/cases/move_pin.py $(TOP_512_BUILD)/placed.def $(TOP_512_BUILD)/tests/pin_moved.def ev0_ready
	@if $(TOP_512_ENV) DEF=$(TOP_512_BUILD)/tests/pin_moved.def $(PNR) flow/top_check_floorplan.tcl \
	    > $(TOP_512_BUILD)/tests/pin_moved.log 2>&1; then \
	  echo "FAIL: the top's floorplan check passed a moved pin"; exit 1; \
	elif grep -q "FAIL pin ev0_ready" $(TOP_512_BUILD)/tests/pin_moved.log; then \
	  echo "PASS: the top's floorplan check caught the moved pin"; \
	else \
	  tail -5 $(TOP_512_BUILD)/tests/pin_moved.log; echo "FAIL: the top's floorplan check failed for another reason"; exit 1; \
	fi
