# Top level

TOP = cce_top
TOP_BUILD ?= build/$(TOP)
TOP_RTL ?= $(SLICE_RTL)
TOP_FUNC_SDC = constraints/$(TOP)_func.sdc
TOP_CONFIG = flow/$(TOP).cfg.tcl
TOP_NETLIST = $(TOP_BUILD)/synth/$(TOP).v

# Early views of the placed slice, until its routed views exist
EARLY_VIEWS = $(TOP_BUILD)/early_views
EARLY_VIEW_LEF = $(EARLY_VIEWS)/$(SLICE).lef
EARLY_VIEW_SLOW = $(EARLY_VIEWS)/$(SLICE)_slow.lib
EARLY_VIEW_FAST = $(EARLY_VIEWS)/$(SLICE)_fast.lib
EARLY_VIEW_TYPICAL = $(EARLY_VIEWS)/$(SLICE)_typical.lib
EARLY_VIEW_FILES = $(SLICE_BUILD)/placed.odb $(SLICE_CONFIG) $(SLICE_FUNC_SDC) flow/top_early_views.tcl $(PNR_FILES)
EARLY_VIEW_ENV = $(SLICE_PNR_ENV) SLICE_DB=$(SLICE_BUILD)/placed.odb VIEW_DIR=$(EARLY_VIEWS)

TOP_SYNTH_ENV = DESIGN_TOP=$(TOP) SYNTH_DIR=$(TOP_BUILD)/synth SYNTH_SDC=$(TOP_FUNC_SDC) \
  DESIGN_RTL="$(TOP_RTL)" MACRO_LIBERTY=$(EARLY_VIEW_SLOW) BLACKBOXES=$(SLICE)
TOP_PNR_ENV = FLOW_CONFIG=$(TOP_CONFIG) BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) \
  SLICE_LEF=$(EARLY_VIEW_LEF) SLICE_LIBERTY=$(EARLY_VIEW_SLOW)

.PHONY: early-views-top synth-top floorplan-top pdn-top scan-top global-place-top stitch-top place-top \
  check-top early-top equiv-top equiv-placed-top clean-top

# $(call top_stage,OUTPUT,INPUT,SCRIPT)
top_stage = $(call stage,$(TOP_BUILD)/$(1),$(2) $(TOP_CONFIG) $(TOP_FUNC_SDC) flow/$(3).tcl $(PNR_FILES) $(SLOW_LIBS) $(EARLY_VIEW_LEF) $(EARLY_VIEW_SLOW),$(TOP_PNR_ENV) $(PNR) flow/$(3).tcl,$(TOP_BUILD)/logs/$(3).log)

# One corner a session, so that the fast view keeps its own clock-to-output
early-views-top: place-slice
	$(call stage,$(EARLY_VIEW_SLOW),$(EARLY_VIEW_FILES) $(SLOW_LIBS),$(EARLY_VIEW_ENV) VIEW_CORNER=slow $(PNR) flow/top_early_views.tcl,$(TOP_BUILD)/logs/early_views_slow.log)
	$(call stage,$(EARLY_VIEW_FAST),$(EARLY_VIEW_FILES) $(FAST_LIBS),$(EARLY_VIEW_ENV) VIEW_CORNER=fast $(PNR) flow/top_early_views.tcl,$(TOP_BUILD)/logs/early_views_fast.log)
	$(call stage,$(EARLY_VIEW_TYPICAL),$(EARLY_VIEW_FILES) $(TYPICAL_LIBS),$(EARLY_VIEW_ENV) VIEW_CORNER=typical $(PNR) flow/top_early_views.tcl,$(TOP_BUILD)/logs/early_views_typical.log)

synth-top: early-views-top
	$(call stage,$(TOP_NETLIST),$(TOP_RTL) $(TOP_FUNC_SDC) $(SYNTH_TOP_FILES) $(SLOW_LIBS) $(EARLY_VIEW_SLOW),$(TOP_SYNTH_ENV) $(SYNTH_TOP),$(TOP_BUILD)/logs/synth.log)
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
