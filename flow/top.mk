# Top level

TOP = cce_top
TOP_BUILD ?= build/$(TOP)
TOP_RTL ?= $(SLICE_RTL)
TOP_FUNC_SDC = constraints/$(TOP)_func.sdc
TOP_CONFIG = flow/$(TOP).cfg.tcl
TOP_NETLIST = $(TOP_BUILD)/synth/$(TOP).v

# The routed slice's views and layout, which views-slice and final-slice write
SLICE_LEF = $(SLICE_VIEWS)/$(SLICE).lef
SLICE_SLOW_LIB = $(SLICE_VIEWS)/$(SLICE)_slow.lib
SLICE_FAST_LIB = $(SLICE_VIEWS)/$(SLICE)_fast.lib
SLICE_GDS = $(SLICE_BUILD)/final.gds

TOP_SYNTH_ENV = DESIGN_TOP=$(TOP) SYNTH_DIR=$(TOP_BUILD)/synth SYNTH_SDC=$(TOP_FUNC_SDC) \
  DESIGN_RTL="$(TOP_RTL)" MACRO_LIBERTY=$(SLICE_SLOW_LIB) BLACKBOXES=$(SLICE)
TOP_PNR_ENV = FLOW_CONFIG=$(TOP_CONFIG) BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIBERTY=$(SLICE_SLOW_LIB) \
  SLICE_FAST_LIBERTY=$(SLICE_FAST_LIB)

.PHONY: synth-top floorplan-top pdn-top scan-top global-place-top stitch-top place-top \
  cts-top route-top eco-top final-top views-top picture-top check-top early-top equiv-top equiv-placed-top clean-top

# $(call top_stage,OUTPUT,INPUT,SCRIPT)
top_stage = $(call stage,$(TOP_BUILD)/$(1),$(2) $(TOP_CONFIG) $(TOP_FUNC_SDC) flow/$(3).tcl $(PNR_FILES) $(SLOW_LIBS) $(SLICE_LEF) $(SLICE_SLOW_LIB),$(TOP_PNR_ENV) $(PNR) flow/$(3).tcl,$(TOP_BUILD)/logs/$(3).log)

synth-top: views-slice
	$(call stage,$(TOP_NETLIST),$(TOP_RTL) $(TOP_FUNC_SDC) $(SYNTH_TOP_FILES) $(SLOW_LIBS) $(SLICE_SLOW_LIB),$(TOP_SYNTH_ENV) $(SYNTH_TOP),$(TOP_BUILD)/logs/synth.log)
	@grep -h "^cells\|^area\|^worst" $(TOP_BUILD)/synth/results.rpt || true

floorplan-top: synth-top
	$(call top_stage,floorplan.odb,$(TOP_NETLIST),top_floorplan)

pdn-top: floorplan-top
	$(call top_stage,pdn.odb,$(TOP_BUILD)/floorplan.odb,top_pdn)

# The slice's flop swap serves the top as it is
scan-top: pdn-top
	$(call top_stage,scan.odb,$(TOP_BUILD)/pdn.odb,scan_insert)

global-place-top: scan-top
	$(call top_stage,place.odb,$(TOP_BUILD)/scan.odb,top_place)

stitch-top: global-place-top
	$(call top_stage,stitch.odb,$(TOP_BUILD)/place.odb,top_scan_stitch)

place-top: stitch-top
	$(call top_stage,placed.def,$(TOP_BUILD)/stitch.odb,detail_place)
	@cat $(TOP_BUILD)/reports/placed_summary.rpt

# Figures of the clock tree across the hierarchy, used from the tree stage on
TOP_FIGURES = flow/top_clock_figures.tcl

cts-top: place-top
	$(call top_stage,cts.odb,$(TOP_BUILD)/placed.odb $(TOP_FIGURES) $(FAST_LIBS) $(SLICE_FAST_LIB),top_cts)
	@cat $(TOP_BUILD)/reports/cts_summary.rpt

route-top: cts-top
	$(call top_stage,routed.odb,$(TOP_BUILD)/cts.odb $(TOP_FIGURES) $(FAST_LIBS) $(SLICE_FAST_LIB),top_route)
	@cat $(TOP_BUILD)/reports/routed_summary.rpt

# Stream the final DEF with the kit's cells and the routed slice
TOP_GDS_MERGE = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(TOP_BUILD)/klayout.lyt --lef-files $(KIT_LEFS) $(SLICE_LEF) --reference-dir $(TOP_BUILD) && \
  GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_BUILD)/final.def \
    -rd in_files="$(KIT_GDS) $(SLICE_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_BUILD)/klayout.lyt \
    -rd out_file=$(TOP_BUILD)/final.gds -r $(FLOW_HOME)/util/def2stream.py

# Repair the last misses on the routed database, from its extraction
eco-top: route-top
	$(call top_stage,eco.odb,$(TOP_BUILD)/routed.odb $(FAST_LIBS) $(SLICE_FAST_LIB),eco)
	@cat $(TOP_BUILD)/reports/eco_summary.rpt

final-top: eco-top
	$(call top_stage,final.def,$(TOP_BUILD)/eco.odb $(TOP_FIGURES) $(FAST_LIBS) $(SLICE_FAST_LIB),top_final)
	$(call stage,$(TOP_BUILD)/final.gds,$(TOP_BUILD)/final.def $(SLICE_GDS) $(SLICE_LEF) $(KIT_LEFS) $(KIT_GDS),$(TOP_GDS_MERGE),$(TOP_BUILD)/logs/gds.log)
	@cat $(TOP_BUILD)/reports/final_summary.rpt

# Write the top's own views, one corner a session
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_ENV = $(TOP_PNR_ENV) SLICE_TYPICAL_LIBERTY=$(SLICE_VIEWS)/$(SLICE)_typical.lib
TOP_VIEW_FILES = $(TOP_BUILD)/final.def $(TOP_CONFIG) $(TOP_FUNC_SDC) flow/views.tcl flow/top_views.tcl $(PNR_FILES) \
  $(SLICE_VIEWS)/$(SLICE)_slow.lib $(SLICE_VIEWS)/$(SLICE)_fast.lib $(SLICE_VIEWS)/$(SLICE)_typical.lib

views-top: final-top
	$(call stage,$(TOP_VIEWS)/$(TOP)_slow.lib,$(TOP_VIEW_FILES) $(SLOW_LIBS),$(TOP_VIEW_ENV) CORNER=slow $(PNR) flow/top_views.tcl,$(TOP_BUILD)/logs/views_slow.log)
	$(call stage,$(TOP_VIEWS)/$(TOP)_fast.lib,$(TOP_VIEW_FILES) $(FAST_LIBS),$(TOP_VIEW_ENV) CORNER=fast $(PNR) flow/top_views.tcl,$(TOP_BUILD)/logs/views_fast.log)
	$(call stage,$(TOP_VIEWS)/$(TOP)_typical.lib,$(TOP_VIEW_FILES) $(TYPICAL_LIBS),$(TOP_VIEW_ENV) CORNER=typical $(PNR) flow/top_views.tcl,$(TOP_BUILD)/logs/views_typical.log)
	@ls $(TOP_VIEWS)

# Draw the routed top for the README
picture-top: final-top
	$(call stage,$(TOP_BUILD)/layout.png,$(TOP_BUILD)/final.def $(TOP_CONFIG) flow/picture.tcl,$(TOP_PNR_ENV) DEF=$(TOP_BUILD)/final.def PICTURE=$(TOP_BUILD)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl,$(TOP_BUILD)/logs/picture.log)
	cp $(TOP_BUILD)/layout.png runs/$(TOP)_layout.png

# Hold the placed top to its floorplan and scan targets
check-top: place-top
	$(TOP_PNR_ENV) DEF=$(TOP_BUILD)/placed.def $(PNR) flow/top_check_floorplan.tcl

# Constraints and taps of the placed top
early-top: place-top
	signoff run -j $(THREADS) signoff/$(TOP).toml --early $(TOP_BUILD)/placed.def

# Prove the synthesized top equal to its RTL, the slices as black boxes
equiv-top: synth-top
	$(call equivalence,$(TOP),$(TOP_RTL),$(TOP_NETLIST),$(TOP_BUILD)/synth/stages,,$(TOP_BUILD)/equivalence,$(SLICE),clk apb_clk)

# Prove the placed top, scan included, equal to its RTL
equiv-placed-top: place-top
	$(call equivalence,$(TOP),$(TOP_RTL),$(TOP_BUILD)/placed.v,$(TOP_BUILD)/synth/stages,,$(TOP_BUILD)/equivalence_placed,$(SLICE),clk apb_clk)

clean-top:
	rm -rf $(TOP_BUILD)
