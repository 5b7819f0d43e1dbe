# Release 1.4: the send's ring range and the slices' reset registers as a functional ECO on
# release 1.3's layouts

SLICE_ECO4_BUILD = build/$(SLICE)_eco4
TOP_ECO4_BUILD = build/$(TOP)_eco4
SLICE_ECO4_VIEWS = $(SLICE_ECO4_BUILD)/views
SLICE_ECO4_NETLIST = $(SLICE_ECO4_BUILD)/synth/$(SLICE).v
SLICE_ECO4_ENV = $(subst BUILD_DIR=$(SLICE_BUILD),BUILD_DIR=$(SLICE_ECO4_BUILD),$(SLICE_PNR_ENV))
TOP_ECO4_ENV = $(subst BUILD_DIR=$(TOP_BUILD),BUILD_DIR=$(TOP_ECO4_BUILD),$(subst $(SLICE_VIEWS)/,$(SLICE_ECO4_VIEWS)/,$(TOP_PNR_ENV)))
SLICE_ECO4_GDS_MERGE = $(subst $(SLICE_BUILD)/,$(SLICE_ECO4_BUILD)/,$(SLICE_GDS_MERGE))
TOP_ECO4_GDS_MERGE = $(subst $(TOP_BUILD)/,$(TOP_ECO4_BUILD)/,$(subst $(SLICE_BUILD)/,$(SLICE_ECO4_BUILD)/,$(TOP_GDS_MERGE)))

.PHONY: synth-slice-eco4 synth-slice-eco4-like

# Synthesize the new RTL with the banned masters barred, for the patch
SLICE_ECO4_SYNTH_ENV = $(subst $(SLICE_ECO2_BUILD)/,$(SLICE_ECO4_BUILD)/,$(subst $(RELEASE_1_1_RTL),$(RTL),$(SLICE_ECO2_SYNTH_ENV)))
synth-slice-eco4: eco-kit
	$(call stage,$(SLICE_ECO4_NETLIST),$(RTL) $(SLICE_FUNC_SDC) $(SYNTH_ECO_FILES) $(SLOW_LIBS) $(BANNED_CELLS),$(SLICE_ECO4_SYNTH_ENV) $(SYNTH_ECO),$(SLICE_ECO4_BUILD)/logs/synth.log)
	@grep -h "^cells\|^area" $(SLICE_ECO4_BUILD)/synth/results.rpt

# Synthesize it again as the frozen synthesis did, for sign-off's equivalence check
SLICE_ECO4_LIKE_NETLIST = $(SLICE_ECO4_BUILD)/synth_like/$(SLICE).v
SLICE_ECO4_LIKE_ENV = $(subst $(SLICE_ECO2_BUILD)/synth_like,$(SLICE_ECO4_BUILD)/synth_like,$(subst $(RELEASE_1_1_RTL),$(RTL),$(SLICE_ECO2_LIKE_ENV)))
synth-slice-eco4-like: choices-slice
	$(call stage,$(SLICE_ECO4_LIKE_NETLIST),$(RTL) $(SLICE_FUNC_SDC) $(SYNTH_ECO_FILES) $(SLOW_LIBS) $(SLICE_CHOICES),$(SLICE_ECO4_LIKE_ENV) $(SYNTH_ECO),$(SLICE_ECO4_BUILD)/logs/synth_like.log)
	@grep -h "^cells\|^area" $(SLICE_ECO4_BUILD)/synth_like/results.rpt

.PHONY: patch-slice-eco4 final-slice-eco4 views-slice-eco4 equiv-synth-slice-eco4 equiv-slice-eco4 \
  synth-top-eco4 synth-top-eco4-like patch-top-eco4 final-top-eco4 views-top-eco4 equiv-synth-top-eco4 \
  equiv-top-eco4 handoff-eco4

# Swap the reset register for its new form, then find the changed endpoints against the
# swapped netlist and copy their new logic
# The register swap comes first so that the functional patch sees the same registers in
# both netlists, and holds every endpoint but the listed ones to be unchanged.
SLICE_ECO4_PATCH = $(SLICE_ECO4_BUILD)/patch.tcl
SLICE_ECO4_SWAPS = eco/send_reset_slice.swaps
SLICE_ECO4_ENDPOINTS = eco/send_reset.endpoints
patch-slice-eco4: synth-slice-eco4 final-slice-eco3
	$(call stage,$(SLICE_ECO4_PATCH),$(SLICE_ECO4_NETLIST) $(SLICE_ECO3_VIEWS)/$(SLICE).v eco/register_swap.py eco/functional_patch.py $(SLICE_ECO4_SWAPS) $(SLICE_ECO4_ENDPOINTS) $(SLOW_LIBS),mkdir -p $(SLICE_ECO4_BUILD)/reports && python3 eco/register_swap.py --new $(SLICE_ECO4_NETLIST) --old $(SLICE_ECO3_VIEWS)/$(SLICE).v --lib $(LIBERTY) --swaps $(SLICE_ECO4_SWAPS) --prefix eco_reset --out-netlist $(SLICE_ECO4_BUILD)/swapped.v --out-patch $(SLICE_ECO4_BUILD)/swap.tcl && python3 eco/functional_patch.py --new $(SLICE_ECO4_NETLIST) --old $(SLICE_ECO4_BUILD)/swapped.v --lib $(LIBERTY) --ignore-port "scan_out*" --endpoints $(SLICE_ECO4_ENDPOINTS) --prefix eco_send --out $(SLICE_ECO4_BUILD)/send.tcl --report $(SLICE_ECO4_BUILD)/reports/patch.rpt && cat $(SLICE_ECO4_BUILD)/send.tcl $(SLICE_ECO4_BUILD)/swap.tcl > $(SLICE_ECO4_PATCH),$(SLICE_ECO4_BUILD)/logs/patch.log)
	@grep -v "^  " $(SLICE_ECO4_BUILD)/reports/patch.rpt
	@tail -1 $(SLICE_ECO4_BUILD)/reports/patch.rpt | grep -qx PASS || { echo "FAIL: the patch differs from the new netlist"; exit 1; }

# Insert the patch into release 1.3's routed slice, then write its final database
final-slice-eco4: patch-slice-eco4 synth-slice-eco4-like
	$(call stage,$(SLICE_ECO4_BUILD)/eco.def,$(SLICE_ECO3_BUILD)/final.odb $(SLICE_ECO4_PATCH) $(SLICE_CONFIG) $(SLICE_FUNC_SDC) $(ECO2_FILES),mkdir -p $(SLICE_ECO4_BUILD)/reports && cp $(SLICE_ECO3_BUILD)/final.odb $(SLICE_ECO4_BUILD)/start.odb && $(SLICE_ECO4_ENV) $(call eco_env,$(SLICE_ECO4_BUILD)) ECO_DB=$(SLICE_ECO4_BUILD)/start.odb PATCH=$(SLICE_ECO4_PATCH) $(PNR) eco/functional.tcl,$(SLICE_ECO4_BUILD)/logs/eco.log)
	@cat $(SLICE_ECO4_BUILD)/reports/eco_summary.rpt
	@tail -1 $(SLICE_ECO4_BUILD)/reports/eco_summary.rpt | grep -qx PASS || { echo "FAIL: the ECO of $(SLICE_ECO4_BUILD) misses a target"; exit 1; }
	$(call stage,$(SLICE_ECO4_BUILD)/final.def,$(SLICE_ECO4_BUILD)/eco.def $(SLICE_CONFIG) $(ECO_FINAL_FILES),$(SLICE_ECO4_ENV) ECO_RULES=$(ECO_RULES) $(PNR) eco/final.tcl,$(SLICE_ECO4_BUILD)/logs/final.log)
	$(call stage,$(SLICE_ECO4_BUILD)/final.gds,$(SLICE_ECO4_BUILD)/final.def $(KIT_LEFS) $(KIT_GDS),$(SLICE_ECO4_GDS_MERGE),$(SLICE_ECO4_BUILD)/logs/gds.log)

# Prove the ECO slice equal to the new RTL in two steps, as releases 1.1 and 1.2 do
equiv-synth-slice-eco4: synth-slice-eco4 synth-slice-eco4-like
	$(call equivalence,$(SLICE),$(RTL),$(SLICE_ECO4_NETLIST),$(SLICE_ECO4_BUILD)/synth/stages,CONNECTIONS=$(CONNECTIONS),$(SLICE_ECO4_BUILD)/equivalence_synth)
	$(call equivalence,$(SLICE),$(RTL),$(SLICE_ECO4_LIKE_NETLIST),$(SLICE_ECO4_BUILD)/synth_like/stages,CONNECTIONS=$(CONNECTIONS),$(SLICE_ECO4_BUILD)/equivalence_synth_like)

equiv-slice-eco4: equiv-synth-slice-eco4 final-slice-eco4
	$(call netlist_equivalence,$(SLICE),$(SLICE_ECO4_NETLIST),$(SLICE_ECO4_VIEWS)/$(SLICE).v,$(SLICE_ECO4_BUILD)/equivalence_synth/in/reference.v.boxes,$(SLICE_ECO4_BUILD)/equivalence)

# Write the top's views of the ECO slice, one corner a session
SLICE_ECO4_VIEW_FILES = $(SLICE_ECO4_BUILD)/final.def $(SLICE_CONFIG) $(SLICE_FUNC_SDC) flow/views.tcl $(PNR_FILES)
views-slice-eco4: final-slice-eco4
	$(call stage,$(SLICE_ECO4_VIEWS)/$(SLICE)_slow.lib,$(SLICE_ECO4_VIEW_FILES) $(SLOW_LIBS),$(SLICE_ECO4_ENV) CORNER=slow $(PNR) flow/views.tcl,$(SLICE_ECO4_BUILD)/logs/views_slow.log)
	$(call stage,$(SLICE_ECO4_VIEWS)/$(SLICE)_fast.lib,$(SLICE_ECO4_VIEW_FILES) $(FAST_LIBS),$(SLICE_ECO4_ENV) CORNER=fast $(PNR) flow/views.tcl,$(SLICE_ECO4_BUILD)/logs/views_fast.log)
	$(call stage,$(SLICE_ECO4_VIEWS)/$(SLICE)_typical.lib,$(SLICE_ECO4_VIEW_FILES) $(TYPICAL_LIBS),$(SLICE_ECO4_ENV) CORNER=typical $(PNR) flow/views.tcl,$(SLICE_ECO4_BUILD)/logs/views_typical.log)

# Top: synthesize the new RTL with the banned masters barred, for the register swap, and
# again with the top's released settings, for sign-off's synthesized netlist
# Only the slice's pins are read from its view, which the ECO leaves as they were.
TOP_ECO4_NETLIST = $(TOP_ECO4_BUILD)/synth/$(TOP).v
TOP_ECO4_SYNTH_ENV = DESIGN_TOP=$(TOP) SYNTH_DIR=$(TOP_ECO4_BUILD)/synth SYNTH_SDC=$(TOP_FUNC_SDC) \
  DESIGN_RTL="$(RTL)" MACRO_LIBERTY=$(SLICE_ECO3_VIEWS)/$(SLICE)_slow.lib BLACKBOXES=$(SLICE) BANNED_CELLS=$(BANNED_CELLS)
synth-top-eco4: eco-kit views-slice-eco3
	$(call stage,$(TOP_ECO4_NETLIST),$(RTL) $(TOP_FUNC_SDC) $(SYNTH_DERIVATIVE_FILES) $(BANNED_CELLS) $(SLOW_LIBS) $(SLICE_ECO3_VIEWS)/$(SLICE)_slow.lib,$(TOP_ECO4_SYNTH_ENV) $(SYNTH_DERIVATIVE),$(TOP_ECO4_BUILD)/logs/synth.log)
	@grep -h "^cells\|^area" $(TOP_ECO4_BUILD)/synth/results.rpt

TOP_ECO4_LIKE_NETLIST = $(TOP_ECO4_BUILD)/synth_like/$(TOP).v
TOP_ECO4_LIKE_ENV = DESIGN_TOP=$(TOP) SYNTH_DIR=$(TOP_ECO4_BUILD)/synth_like SYNTH_SDC=$(TOP_FUNC_SDC) \
  DESIGN_RTL="$(RTL)" MACRO_LIBERTY=$(SLICE_ECO3_VIEWS)/$(SLICE)_slow.lib BLACKBOXES=$(SLICE)
synth-top-eco4-like: views-slice-eco3
	$(call stage,$(TOP_ECO4_LIKE_NETLIST),$(RTL) $(TOP_FUNC_SDC) $(SYNTH_TOP_FILES) $(SLOW_LIBS) $(SLICE_ECO3_VIEWS)/$(SLICE)_slow.lib,$(TOP_ECO4_LIKE_ENV) $(SYNTH_TOP),$(TOP_ECO4_BUILD)/logs/synth_like.log)
	@grep -h "^cells\|^area" $(TOP_ECO4_BUILD)/synth_like/results.rpt

# Swap the top's register that passes the reset to the slices
# Nothing else of the top changes, so the patch is the swap alone.
TOP_ECO4_PATCH = $(TOP_ECO4_BUILD)/patch.tcl
TOP_ECO4_SWAPS = eco/send_reset_top.swaps
patch-top-eco4: synth-top-eco4 final-top-eco3
	$(call stage,$(TOP_ECO4_PATCH),$(TOP_ECO4_NETLIST) $(TOP_ECO3_BUILD)/views/$(TOP).v eco/register_swap.py eco/functional_patch.py $(TOP_ECO4_SWAPS) $(SLOW_LIBS) $(SLICE_ECO3_VIEWS)/$(SLICE)_slow.lib,mkdir -p $(TOP_ECO4_BUILD)/reports && python3 eco/register_swap.py --new $(TOP_ECO4_NETLIST) --old $(TOP_ECO3_BUILD)/views/$(TOP).v --lib $(LIBERTY) $(SLICE_ECO3_VIEWS)/$(SLICE)_slow.lib --swaps $(TOP_ECO4_SWAPS) --prefix eco_reset --out-netlist $(TOP_ECO4_BUILD)/swapped.v --out-patch $(TOP_ECO4_BUILD)/swap.tcl && printf 'set patch_nets {}\nset patch_cells {}\nset patch_rewires {}\nset patch_removed {}\n' > $(TOP_ECO4_PATCH) && cat $(TOP_ECO4_BUILD)/swap.tcl >> $(TOP_ECO4_PATCH),$(TOP_ECO4_BUILD)/logs/patch.log)

# Insert the swap into release 1.3's routed top, timed with the new slice views
final-top-eco4: patch-top-eco4 views-slice-eco4 synth-top-eco4-like
	$(call stage,$(TOP_ECO4_BUILD)/eco.def,$(TOP_ECO3_BUILD)/final.odb $(TOP_ECO4_PATCH) $(TOP_CONFIG) $(TOP_FUNC_SDC) $(ECO2_FILES) $(SLICE_ECO4_VIEWS)/$(SLICE).lef $(SLICE_ECO4_VIEWS)/$(SLICE)_slow.lib $(SLICE_ECO4_VIEWS)/$(SLICE)_fast.lib,mkdir -p $(TOP_ECO4_BUILD)/reports && cp $(TOP_ECO3_BUILD)/final.odb $(TOP_ECO4_BUILD)/start.odb && $(TOP_ECO4_ENV) $(call eco_env,$(TOP_ECO4_BUILD)) ECO_DB=$(TOP_ECO4_BUILD)/start.odb PATCH=$(TOP_ECO4_PATCH) $(PNR) eco/functional.tcl,$(TOP_ECO4_BUILD)/logs/eco.log)
	@cat $(TOP_ECO4_BUILD)/reports/eco_summary.rpt
	@tail -1 $(TOP_ECO4_BUILD)/reports/eco_summary.rpt | grep -qx PASS || { echo "FAIL: the ECO of $(TOP_ECO4_BUILD) misses a target"; exit 1; }
	$(call stage,$(TOP_ECO4_BUILD)/final.def,$(TOP_ECO4_BUILD)/eco.def $(TOP_CONFIG) $(ECO_FINAL_FILES) $(SLICE_ECO4_VIEWS)/$(SLICE).lef,$(TOP_ECO4_ENV) ECO_RULES=$(ECO_RULES) $(PNR) eco/final.tcl,$(TOP_ECO4_BUILD)/logs/final.log)
	$(call stage,$(TOP_ECO4_BUILD)/final.gds,$(TOP_ECO4_BUILD)/final.def $(SLICE_ECO4_BUILD)/final.gds $(SLICE_ECO4_VIEWS)/$(SLICE).lef $(KIT_LEFS) $(KIT_GDS),$(TOP_ECO4_GDS_MERGE),$(TOP_ECO4_BUILD)/logs/gds.log)

# Prove the top's syntheses equal to its RTL, the slices as black boxes, and the ECO top
# equal to the synthesis it was swapped from, register by register
equiv-synth-top-eco4: synth-top-eco4 synth-top-eco4-like
	$(call equivalence,$(TOP),$(RTL),$(TOP_ECO4_NETLIST),$(TOP_ECO4_BUILD)/synth/stages,,$(TOP_ECO4_BUILD)/equivalence_synth,$(SLICE),clk apb_clk)
	$(call equivalence,$(TOP),$(RTL),$(TOP_ECO4_LIKE_NETLIST),$(TOP_ECO4_BUILD)/synth_like/stages,,$(TOP_ECO4_BUILD)/equivalence_synth_like,$(SLICE),clk apb_clk)

equiv-top-eco4: equiv-synth-top-eco4 final-top-eco4
	$(call netlist_equivalence,$(TOP),$(TOP_ECO4_NETLIST),$(TOP_ECO4_BUILD)/views/$(TOP).v,$(TOP_ECO4_BUILD)/equivalence_synth/in/reference.v.boxes,$(TOP_ECO4_BUILD)/equivalence)

# Write the ECO top's own views, one corner a session
TOP_ECO4_VIEW_ENV = $(TOP_ECO4_ENV) SLICE_TYPICAL_LIBERTY=$(SLICE_ECO4_VIEWS)/$(SLICE)_typical.lib
TOP_ECO4_VIEW_FILES = $(TOP_ECO4_BUILD)/final.def $(TOP_CONFIG) $(TOP_FUNC_SDC) flow/views.tcl flow/top_views.tcl $(PNR_FILES) \
  $(SLICE_ECO4_VIEWS)/$(SLICE)_slow.lib $(SLICE_ECO4_VIEWS)/$(SLICE)_fast.lib $(SLICE_ECO4_VIEWS)/$(SLICE)_typical.lib
views-top-eco4: final-top-eco4
	$(call stage,$(TOP_ECO4_BUILD)/views/$(TOP)_slow.lib,$(TOP_ECO4_VIEW_FILES) $(SLOW_LIBS),$(TOP_ECO4_VIEW_ENV) CORNER=slow $(PNR) flow/top_views.tcl,$(TOP_ECO4_BUILD)/logs/views_slow.log)
	$(call stage,$(TOP_ECO4_BUILD)/views/$(TOP)_fast.lib,$(TOP_ECO4_VIEW_FILES) $(FAST_LIBS),$(TOP_ECO4_VIEW_ENV) CORNER=fast $(PNR) flow/top_views.tcl,$(TOP_ECO4_BUILD)/logs/views_fast.log)
	$(call stage,$(TOP_ECO4_BUILD)/views/$(TOP)_typical.lib,$(TOP_ECO4_VIEW_FILES) $(TYPICAL_LIBS),$(TOP_ECO4_VIEW_ENV) CORNER=typical $(PNR) flow/top_views.tcl,$(TOP_ECO4_BUILD)/logs/views_typical.log)

# Hand-off views of release 1.4's 256-connection levels
handoff-eco4: views-slice-eco4 views-top-eco4
	$(call mode_sdc,$(SLICE_ECO4_BUILD),$(SLICE_ECO4_ENV),$(SLICE),func)
	$(call mode_sdc,$(SLICE_ECO4_BUILD),$(SLICE_ECO4_ENV),$(SLICE),shift)
	$(call mode_sdc,$(TOP_ECO4_BUILD),$(TOP_ECO4_ENV),$(TOP),func)
	$(call mode_sdc,$(TOP_ECO4_BUILD),$(TOP_ECO4_ENV),$(TOP),shift)
	@$(call handoff,$(SLICE_ECO4_BUILD),$(SLICE),eco4)
	@$(call handoff,$(TOP_ECO4_BUILD),$(TOP),eco4)

# The 512-connection derivative: the same change as a functional ECO on release 1.3's
# derivative layouts, from level modules that make writes from the new RTL
DERIVATIVE_ECO_RTL_DIR = build/derivative_eco/rtl
SLICE_512_ECO_SOURCE = $(DERIVATIVE_ECO_RTL_DIR)/$(SLICE_512).sv
TOP_512_ECO_SOURCE = $(DERIVATIVE_ECO_RTL_DIR)/$(TOP_512).sv
RTL_512_ECO = $(filter-out rtl/cce_slice.sv rtl/cce_top.sv,$(RTL)) $(SLICE_512_ECO_SOURCE) $(TOP_512_ECO_SOURCE)
SLICE_512_ECO_BUILD = build/$(SLICE_512)_eco
TOP_512_ECO_BUILD = build/$(TOP_512)_eco
SLICE_512_ECO_VIEWS = $(SLICE_512_ECO_BUILD)/views
SLICE_512_ECO_NETLIST = $(SLICE_512_ECO_BUILD)/synth/$(SLICE_512).v
TOP_512_ECO_NETLIST = $(TOP_512_ECO_BUILD)/synth/$(TOP_512).v
SLICE_512_ECO_ENV = $(subst BUILD_DIR=$(SLICE_512_BUILD),BUILD_DIR=$(SLICE_512_ECO_BUILD),$(SLICE_512_ENV))
TOP_512_ECO_ENV = $(subst BUILD_DIR=$(TOP_512_BUILD),BUILD_DIR=$(TOP_512_ECO_BUILD),$(subst $(SLICE_512_VIEWS)/,$(SLICE_512_ECO_VIEWS)/,$(TOP_512_ENV)))

.PHONY: derivative-eco-sources synth-slice-512-eco patch-slice-512-eco final-slice-512-eco views-slice-512-eco \
  equiv-synth-slice-512-eco equiv-slice-512-eco synth-top-512-eco patch-top-512-eco final-top-512-eco \
  views-top-512-eco equiv-synth-top-512-eco equiv-top-512-eco handoff-512-eco

derivative-eco-sources:
	@mkdir -p $(DERIVATIVE_ECO_RTL_DIR)
	$(call write_level,rtl/cce_slice.sv,$(SLICE_512_ECO_SOURCE),$(SLICE_512_RENAME),3)
	$(call write_level,rtl/cce_top.sv,$(TOP_512_ECO_SOURCE),$(TOP_512_RENAME),10)

# Synthesize both levels as the derivative was synthesized, from the new RTL
SLICE_512_ECO_SYNTH_ENV = $(subst $(SLICE_512_BUILD)/,$(SLICE_512_ECO_BUILD)/,$(subst $(RTL_512),$(RTL_512_ECO),$(SLICE_512_SYNTH_ENV)))
synth-slice-512-eco: derivative-eco-sources derivative-kit
	$(call stage,$(SLICE_512_ECO_NETLIST),$(RTL_512_ECO) $(SLICE_FUNC_SDC) $(SYNTH_DERIVATIVE_FILES) $(BANNED_CELLS) $(SLOW_LIBS),$(SLICE_512_ECO_SYNTH_ENV) $(SYNTH_DERIVATIVE),$(SLICE_512_ECO_BUILD)/logs/synth.log)
	@grep -h "^cells\|^area" $(SLICE_512_ECO_BUILD)/synth/results.rpt

# The slice's old views serve the top's synthesis, since the ECO keeps the slice's pins
TOP_512_ECO_SYNTH_ENV = $(subst SYNTH_DIR=$(TOP_512_BUILD)/synth,SYNTH_DIR=$(TOP_512_ECO_BUILD)/synth,$(subst $(RTL_512),$(RTL_512_ECO),$(TOP_512_SYNTH_ENV)))
synth-top-512-eco: derivative-eco-sources views-slice-512 synth-top-512
	$(call stage,$(TOP_512_ECO_NETLIST),$(RTL_512_ECO) $(TOP_512_SYNTH_SDC) $(SYNTH_DERIVATIVE_FILES) $(BANNED_CELLS) $(SLOW_LIBS) $(SLICE_512_SLOW_LIB),$(TOP_512_ECO_SYNTH_ENV) $(SYNTH_DERIVATIVE),$(TOP_512_ECO_BUILD)/logs/synth.log)
	@grep -h "^cells\|^area" $(TOP_512_ECO_BUILD)/synth/results.rpt

# Swap the reset registers and patch the slice's changed endpoints, as at 256 connections
SLICE_512_ECO_PATCH = $(SLICE_512_ECO_BUILD)/patch.tcl
patch-slice-512-eco: synth-slice-512-eco final-slice-512
	$(call stage,$(SLICE_512_ECO_PATCH),$(SLICE_512_ECO_NETLIST) $(SLICE_512_VIEWS)/$(SLICE_512).v eco/register_swap.py eco/functional_patch.py $(SLICE_ECO4_SWAPS) $(SLICE_ECO4_ENDPOINTS) $(SLOW_LIBS),mkdir -p $(SLICE_512_ECO_BUILD)/reports && python3 eco/register_swap.py --new $(SLICE_512_ECO_NETLIST) --old $(SLICE_512_VIEWS)/$(SLICE_512).v --lib $(LIBERTY) --swaps $(SLICE_ECO4_SWAPS) --prefix eco_reset --out-netlist $(SLICE_512_ECO_BUILD)/swapped.v --out-patch $(SLICE_512_ECO_BUILD)/swap.tcl && python3 eco/functional_patch.py --new $(SLICE_512_ECO_NETLIST) --old $(SLICE_512_ECO_BUILD)/swapped.v --lib $(LIBERTY) --ignore-port "scan_out*" --endpoints $(SLICE_ECO4_ENDPOINTS) --prefix eco_send --out $(SLICE_512_ECO_BUILD)/send.tcl --report $(SLICE_512_ECO_BUILD)/reports/patch.rpt && cat $(SLICE_512_ECO_BUILD)/send.tcl $(SLICE_512_ECO_BUILD)/swap.tcl > $(SLICE_512_ECO_PATCH),$(SLICE_512_ECO_BUILD)/logs/patch.log)
	@grep -v "^  " $(SLICE_512_ECO_BUILD)/reports/patch.rpt
	@tail -1 $(SLICE_512_ECO_BUILD)/reports/patch.rpt | grep -qx PASS || { echo "FAIL: the patch differs from the new netlist"; exit 1; }

TOP_512_ECO_PATCH = $(TOP_512_ECO_BUILD)/patch.tcl
patch-top-512-eco: synth-top-512-eco final-top-512
	$(call stage,$(TOP_512_ECO_PATCH),$(TOP_512_ECO_NETLIST) $(TOP_512_VIEWS)/$(TOP_512).v eco/register_swap.py eco/functional_patch.py $(TOP_ECO4_SWAPS) $(SLOW_LIBS) $(SLICE_512_SLOW_LIB),mkdir -p $(TOP_512_ECO_BUILD)/reports && python3 eco/register_swap.py --new $(TOP_512_ECO_NETLIST) --old $(TOP_512_VIEWS)/$(TOP_512).v --lib $(LIBERTY) $(SLICE_512_SLOW_LIB) --swaps $(TOP_ECO4_SWAPS) --prefix eco_reset --out-netlist $(TOP_512_ECO_BUILD)/swapped.v --out-patch $(TOP_512_ECO_BUILD)/swap.tcl && printf 'set patch_nets {}\nset patch_cells {}\nset patch_rewires {}\nset patch_removed {}\n' > $(TOP_512_ECO_PATCH) && cat $(TOP_512_ECO_BUILD)/swap.tcl >> $(TOP_512_ECO_PATCH),$(TOP_512_ECO_BUILD)/logs/patch.log)

# Insert the patches into release 1.3's routed derivative, the top timed with the new slice views
SLICE_512_ECO_FILES = $(SLICE_512_FILES) $(ECO2_FILES)
final-slice-512-eco: patch-slice-512-eco
	$(call stage,$(SLICE_512_ECO_BUILD)/eco.def,$(SLICE_512_BUILD)/final.odb $(SLICE_512_ECO_PATCH) $(SLICE_512_ECO_FILES),mkdir -p $(SLICE_512_ECO_BUILD)/reports && cp $(SLICE_512_BUILD)/final.odb $(SLICE_512_ECO_BUILD)/start.odb && $(SLICE_512_ECO_ENV) $(call eco_env,$(SLICE_512_ECO_BUILD)) ECO_DB=$(SLICE_512_ECO_BUILD)/start.odb PATCH=$(SLICE_512_ECO_PATCH) $(PNR) eco/functional.tcl,$(SLICE_512_ECO_BUILD)/logs/eco.log)
	@cat $(SLICE_512_ECO_BUILD)/reports/eco_summary.rpt
	@tail -1 $(SLICE_512_ECO_BUILD)/reports/eco_summary.rpt | grep -qx PASS || { echo "FAIL: the ECO of $(SLICE_512_ECO_BUILD) misses a target"; exit 1; }
	$(call stage,$(SLICE_512_ECO_BUILD)/final.def,$(SLICE_512_ECO_BUILD)/eco.def $(SLICE_512_FILES) $(ECO_FINAL_FILES),$(SLICE_512_ECO_ENV) ECO_RULES=$(ECO_RULES) $(PNR) eco/final.tcl,$(SLICE_512_ECO_BUILD)/logs/final.log)
	$(call stage,$(SLICE_512_ECO_BUILD)/final.gds,$(SLICE_512_ECO_BUILD)/final.def $(KIT_LEFS) $(KIT_GDS),$(call derivative_gds,$(SLICE_512_ECO_BUILD),$(SLICE_512)),$(SLICE_512_ECO_BUILD)/logs/gds.log)

SLICE_512_ECO_VIEW_FILES = $(SLICE_512_ECO_BUILD)/final.def $(SLICE_512_FILES) flow/views.tcl
views-slice-512-eco: final-slice-512-eco
	$(call stage,$(SLICE_512_ECO_VIEWS)/$(SLICE_512)_slow.lib,$(SLICE_512_ECO_VIEW_FILES),$(SLICE_512_ECO_ENV) CORNER=slow $(PNR) flow/views.tcl,$(SLICE_512_ECO_BUILD)/logs/views_slow.log)
	$(call stage,$(SLICE_512_ECO_VIEWS)/$(SLICE_512)_fast.lib,$(SLICE_512_ECO_VIEW_FILES) $(FAST_LIBS),$(SLICE_512_ECO_ENV) CORNER=fast $(PNR) flow/views.tcl,$(SLICE_512_ECO_BUILD)/logs/views_fast.log)
	$(call stage,$(SLICE_512_ECO_VIEWS)/$(SLICE_512)_typical.lib,$(SLICE_512_ECO_VIEW_FILES) $(TYPICAL_LIBS),$(SLICE_512_ECO_ENV) CORNER=typical $(PNR) flow/views.tcl,$(SLICE_512_ECO_BUILD)/logs/views_typical.log)

TOP_512_ECO_FILES = $(TOP_512_CONFIG) $(TOP_CONFIG) $(TOP_FUNC_SDC) $(KIT_UPDATE_FILES) $(ECO2_FILES) \
  $(SLICE_512_ECO_VIEWS)/$(SLICE_512).lef $(SLICE_512_ECO_VIEWS)/$(SLICE_512)_slow.lib $(SLICE_512_ECO_VIEWS)/$(SLICE_512)_fast.lib
final-top-512-eco: patch-top-512-eco views-slice-512-eco
	$(call stage,$(TOP_512_ECO_BUILD)/eco.def,$(TOP_512_BUILD)/final.odb $(TOP_512_ECO_PATCH) $(TOP_512_ECO_FILES),mkdir -p $(TOP_512_ECO_BUILD)/reports && cp $(TOP_512_BUILD)/final.odb $(TOP_512_ECO_BUILD)/start.odb && $(TOP_512_ECO_ENV) $(call eco_env,$(TOP_512_ECO_BUILD)) ECO_DB=$(TOP_512_ECO_BUILD)/start.odb PATCH=$(TOP_512_ECO_PATCH) $(PNR) eco/functional.tcl,$(TOP_512_ECO_BUILD)/logs/eco.log)
	@cat $(TOP_512_ECO_BUILD)/reports/eco_summary.rpt
	@tail -1 $(TOP_512_ECO_BUILD)/reports/eco_summary.rpt | grep -qx PASS || { echo "FAIL: the ECO of $(TOP_512_ECO_BUILD) misses a target"; exit 1; }
	$(call stage,$(TOP_512_ECO_BUILD)/final.def,$(TOP_512_ECO_BUILD)/eco.def $(TOP_512_ECO_FILES) $(ECO_FINAL_FILES),$(TOP_512_ECO_ENV) ECO_RULES=$(ECO_RULES) $(PNR) eco/final.tcl,$(TOP_512_ECO_BUILD)/logs/final.log)
	$(call stage,$(TOP_512_ECO_BUILD)/final.gds,$(TOP_512_ECO_BUILD)/final.def $(SLICE_512_ECO_BUILD)/final.gds $(SLICE_512_ECO_VIEWS)/$(SLICE_512).lef $(KIT_LEFS) $(KIT_GDS),$(call derivative_gds,$(TOP_512_ECO_BUILD),$(TOP_512),$(SLICE_512_ECO_VIEWS)/$(SLICE_512).lef,$(SLICE_512_ECO_BUILD)/final.gds),$(TOP_512_ECO_BUILD)/logs/gds.log)

TOP_512_ECO_VIEW_ENV = $(TOP_512_ECO_ENV) SLICE_TYPICAL_LIBERTY=$(SLICE_512_ECO_VIEWS)/$(SLICE_512)_typical.lib
TOP_512_ECO_VIEW_FILES = $(TOP_512_ECO_BUILD)/final.def $(TOP_512_ECO_FILES) flow/views.tcl flow/top_views.tcl \
  $(SLICE_512_ECO_VIEWS)/$(SLICE_512)_typical.lib
views-top-512-eco: final-top-512-eco
	$(call stage,$(TOP_512_ECO_BUILD)/views/$(TOP_512)_slow.lib,$(TOP_512_ECO_VIEW_FILES) $(SLOW_LIBS),$(TOP_512_ECO_VIEW_ENV) CORNER=slow $(PNR) flow/top_views.tcl,$(TOP_512_ECO_BUILD)/logs/views_slow.log)
	$(call stage,$(TOP_512_ECO_BUILD)/views/$(TOP_512)_fast.lib,$(TOP_512_ECO_VIEW_FILES) $(FAST_LIBS),$(TOP_512_ECO_VIEW_ENV) CORNER=fast $(PNR) flow/top_views.tcl,$(TOP_512_ECO_BUILD)/logs/views_fast.log)
	$(call stage,$(TOP_512_ECO_BUILD)/views/$(TOP_512)_typical.lib,$(TOP_512_ECO_VIEW_FILES) $(TYPICAL_LIBS),$(TOP_512_ECO_VIEW_ENV) CORNER=typical $(PNR) flow/top_views.tcl,$(TOP_512_ECO_BUILD)/logs/views_typical.log)

# Prove both syntheses equal to the new RTL and each ECO level equal to its synthesis
equiv-synth-slice-512-eco: synth-slice-512-eco
	$(call equivalence,$(SLICE_512),$(RTL_512_ECO),$(SLICE_512_ECO_NETLIST),$(SLICE_512_ECO_BUILD)/synth/stages,CONNECTIONS=$(CONNECTIONS_512),$(SLICE_512_ECO_BUILD)/equivalence_synth)

equiv-slice-512-eco: equiv-synth-slice-512-eco final-slice-512-eco
	$(call netlist_equivalence,$(SLICE_512),$(SLICE_512_ECO_NETLIST),$(SLICE_512_ECO_VIEWS)/$(SLICE_512).v,$(SLICE_512_ECO_BUILD)/equivalence_synth/in/reference.v.boxes,$(SLICE_512_ECO_BUILD)/equivalence)

equiv-synth-top-512-eco: synth-top-512-eco
	$(call equivalence,$(TOP_512),$(RTL_512_ECO),$(TOP_512_ECO_NETLIST),$(TOP_512_ECO_BUILD)/synth/stages,,$(TOP_512_ECO_BUILD)/equivalence_synth,$(SLICE_512),clk apb_clk)

equiv-top-512-eco: equiv-synth-top-512-eco final-top-512-eco
	$(call netlist_equivalence,$(TOP_512),$(TOP_512_ECO_NETLIST),$(TOP_512_ECO_BUILD)/views/$(TOP_512).v,$(TOP_512_ECO_BUILD)/equivalence_synth/in/reference.v.boxes,$(TOP_512_ECO_BUILD)/equivalence)

# Hand-off views of release 1.4's derivative levels
handoff-512-eco: views-slice-512-eco views-top-512-eco
	$(call mode_sdc_512,$(SLICE_512_ECO_BUILD),$(SLICE_512_ECO_ENV),$(SLICE_512),func,$(SLICE))
	$(call mode_sdc_512,$(SLICE_512_ECO_BUILD),$(SLICE_512_ECO_ENV),$(SLICE_512),shift,$(SLICE))
	$(call mode_sdc_512,$(TOP_512_ECO_BUILD),$(TOP_512_ECO_ENV),$(TOP_512),func,$(TOP))
	$(call mode_sdc_512,$(TOP_512_ECO_BUILD),$(TOP_512_ECO_ENV),$(TOP_512),shift,$(TOP))
	@$(call handoff,$(SLICE_512_ECO_BUILD),$(SLICE_512),512_eco)
	@$(call handoff,$(TOP_512_ECO_BUILD),$(TOP_512),512_eco)

# Own checks on the release 1.4 layouts
# Each reads the sign-off run's layout, netlist and parasitics where one exists, and else
# the ECO flow's own.
ECO4_CHECKS = $(CHECKS)/eco4
SLICE_ECO4_CHECK_DEF = $(call signoff_or,$(SLICE)_eco4,layout/final.def,$(SLICE_ECO4_BUILD)/final.def)
TOP_ECO4_CHECK_DEF = $(call signoff_or,$(TOP)_eco4,layout/final.def,$(TOP_ECO4_BUILD)/final.def)
ECO4_CHECK_VARIABLES = \
  SLICE_CHECK_NETLIST=$(call signoff_or,$(SLICE)_eco4,layout/final.v,$(SLICE_ECO4_VIEWS)/$(SLICE).v) \
  SLICE_CHECK_SPEF_SLOW=$(call signoff_or,$(SLICE)_eco4,parasitics/SS.spef,$(SLICE_ECO4_VIEWS)/$(SLICE).spef) \
  SLICE_CHECK_SPEF_FAST=$(call signoff_or,$(SLICE)_eco4,parasitics/FF.spef,$(SLICE_ECO4_VIEWS)/$(SLICE).spef) \
  SLICE_CHECK_DEF=$(SLICE_ECO4_CHECK_DEF) \
  TOP_CHECK_NETLIST=$(call signoff_or,$(TOP)_eco4,layout/final.v,$(TOP_ECO4_BUILD)/views/$(TOP).v) \
  TOP_CHECK_SPEF_SLOW=$(call signoff_or,$(TOP)_eco4,parasitics/SS.spef,$(TOP_ECO4_BUILD)/views/$(TOP).spef) \
  TOP_CHECK_SPEF_FAST=$(call signoff_or,$(TOP)_eco4,parasitics/FF.spef,$(TOP_ECO4_BUILD)/views/$(TOP).spef) \
  TOP_CHECK_DEF=$(TOP_ECO4_CHECK_DEF)

.PHONY: check-eco4 check-eco4-compare check-eco4-flat-timing check-eco4-cells check-eco4-ir-sum check-eco4-scan \
  check-eco4-xprop check-eco4-selftest equiv-eco4-unpatched equiv-eco4-swapped

# Banned instances and the share of cells touched, against release 1.3's layouts
check-eco4-compare:
	@mkdir -p $(ECO4_CHECKS)
	@failed=0; \
	python3 scripts/eco_compare.py --level $(SLICE) --frozen $(SLICE_ECO3_BUILD)/final.def --eco $(SLICE_ECO4_CHECK_DEF) \
	  --banned $(BANNED_CELLS) --touched-limit $(ECO2_TOUCHED_LIMIT) 2>&1 | tee $(ECO4_CHECKS)/compare_$(SLICE).log || failed=1; \
	python3 scripts/eco_compare.py --level $(TOP) --frozen $(TOP_ECO3_BUILD)/final.def --eco $(TOP_ECO4_CHECK_DEF) \
	  --banned $(BANNED_CELLS) --touched-limit $(ECO2_TOUCHED_LIMIT) 2>&1 | tee $(ECO4_CHECKS)/compare_$(TOP).log || failed=1; \
	$(call verdict,release 1.4 against release 1.3's layouts)

check-eco4-flat-timing:
	@$(SUBMAKE) check-flat-timing FLAT=$(ECO4_CHECKS)/flat_timing CROSSING=$(ECO4_CHECKS)/crossing \
	  RCX_RULES=$(ECO_RULES) $(ECO4_CHECK_VARIABLES)

check-eco4-cells: CELLS = $(ECO4_CHECKS)/cells
check-eco4-cells:
	@mkdir -p $(CELLS)
	@failed=0; \
	$(call check_cells,$(SLICE),eco4,$(SLICE_ECO4_CHECK_DEF)); \
	$(call check_cells,$(TOP),eco4,$(TOP_ECO4_CHECK_DEF)); \
	$(call verdict,cells of the release 1.4 layouts)

check-eco4-ir-sum:
	@$(SUBMAKE) check-ir-sum SLICE_IR_REPORT=$(SIGNOFF_RUNS)/$(SLICE)_eco4/report.json \
	  TOP_IR_REPORT=$(SIGNOFF_RUNS)/$(TOP)_eco4/report.json

check-eco4-scan: $(CELL_MODELS)
	@$(SUBMAKE) check-scan SCAN=$(ECO4_CHECKS)/scan $(ECO4_CHECK_VARIABLES)

check-eco4-xprop:
	@$(SUBMAKE) check-xprop XPROP=$(ECO4_CHECKS)/xprop

# Each SRAM counts 5 mW in the slice's sign-off power report
# $(call sram_power,RUN,SRAMS)
sram_power = python3 scripts/sram_power_check.py --run $(SIGNOFF_RUNS)/$(1) --count $(2) --mw 5.0

.PHONY: check-eco4-sram-power check-512-eco-sram-power
check-eco4-sram-power:
	@$(call sram_power,$(SLICE)_eco4,6)

check-512-eco-sram-power:
	@$(call sram_power,$(SLICE_512)_eco,10)

check-eco4:
	@failed=0; \
	$(SUBMAKE) check-eco4-compare || failed=1; \
	$(SUBMAKE) check-eco4-flat-timing || failed=1; \
	$(SUBMAKE) check-eco4-cells || failed=1; \
	$(SUBMAKE) check-eco4-ir-sum || failed=1; \
	$(SUBMAKE) check-eco4-scan || failed=1; \
	$(SUBMAKE) check-eco4-xprop || failed=1; \
	$(SUBMAKE) check-eco4-sram-power || failed=1; \
	$(call verdict,own checks of the release 1.4 layouts)

# Self-test: the ECO's own checks must each fail on a bad input
ECO4_SELFTEST = $(CHECKS)/selftest_eco4
check-eco4-selftest: SELFTEST = $(ECO4_SELFTEST)
check-eco4-selftest:
	@mkdir -p $(SELFTEST)
	@failed=0; \
	$(call expect_failure,unpatched_netlist,NOT-EQUIVALENT,$(SUBMAKE) equiv-eco4-unpatched); \
	$(call expect_failure,swapped_unpatched,points that differ.*stage_stamp,$(SUBMAKE) equiv-eco4-swapped); \
	printf 'rst$$_DFF_P_=rst$$_DFF_PX_\n' > $(SELFTEST)/missing.swaps; \
	$(call expect_failure,missing_register,^FAIL no register rst,python3 eco/register_swap.py \
	  --new $(SLICE_ECO4_NETLIST) --old $(SLICE_ECO3_VIEWS)/$(SLICE).v --lib $(LIBERTY) --swaps $(SELFTEST)/missing.swaps \
	  --prefix eco_reset --out-netlist $(SELFTEST)/missing.v --out-patch $(SELFTEST)/missing.tcl); \
	$(call expect_failure,unswapped_register,^FAIL endpoints of the new netlist that the old one lacks,python3 eco/functional_patch.py \
	  --new $(SLICE_ECO4_NETLIST) --old $(SLICE_ECO3_VIEWS)/$(SLICE).v --lib $(LIBERTY) --ignore-port "scan_out*" \
	  --endpoints $(SLICE_ECO4_ENDPOINTS) --out $(SELFTEST)/unswapped.tcl --report $(SELFTEST)/unswapped.rpt); \
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /_ASAP7_75t_/ && /PLACED/ && ++count % 50 == 0 { sub(/PLACED \( [0-9]+/, "PLACED ( 0") } { print }' \
	  $(SLICE_ECO4_CHECK_DEF) > $(SELFTEST)/moved_cells.def || failed=1; \
	$(call expect_failure,moved_cells,^FAIL .* standard cells touched,python3 scripts/eco_compare.py --level $(SLICE) \
	  --frozen $(SLICE_ECO3_BUILD)/final.def --eco $(SELFTEST)/moved_cells.def --banned $(BANNED_CELLS) \
	  --touched-limit $(ECO2_TOUCHED_LIMIT)); \
	rm -f $(SELFTEST)/moved_cells.def; \
	$(call expect_failure,sram_power,^FAIL u_ring.g_sram.0..u_sram.u_macro counts 4.4341 mW,python3 scripts/sram_power_check.py \
	  --run tests/cases/sram_power_liberty --count 2 --mw 5.0); \
	$(call verdict,self-test of the release 1.4 checks)

# Release 1.3's routed netlist against the new synthesis, as it was and with the registers
# swapped but the send's logic unpatched
equiv-eco4-unpatched:
	$(call netlist_equivalence,$(SLICE),$(SLICE_ECO4_NETLIST),$(SLICE_ECO3_VIEWS)/$(SLICE).v,$(SLICE_ECO4_BUILD)/equivalence_synth/in/reference.v.boxes,$(ECO4_SELFTEST)/unpatched)

equiv-eco4-swapped:
	$(call netlist_equivalence,$(SLICE),$(SLICE_ECO4_NETLIST),$(SLICE_ECO4_BUILD)/swapped.v,$(SLICE_ECO4_BUILD)/equivalence_synth/in/reference.v.boxes,$(ECO4_SELFTEST)/swapped)

# Own checks of the derivative's release 1.4 layouts, as release 1.3's checks run on them
ECO_512_CHECKS = $(CHECKS)/derivative_eco
SLICE_512_ECO_CHECK_DEF = $(call signoff_or,$(SLICE_512)_eco,layout/final.def,$(SLICE_512_ECO_BUILD)/final.def)
TOP_512_ECO_CHECK_DEF = $(call signoff_or,$(TOP_512)_eco,layout/final.def,$(TOP_512_ECO_BUILD)/final.def)
ECO_512_CHECK_VARIABLES = SLICE=$(SLICE_512) TOP=$(TOP_512) CHECKS=$(ECO_512_CHECKS) RCX_RULES=$(ECO_RULES) \
  FLAT_FUNC_SDC=$(TOP_FUNC_SDC) FLAT_SHIFT_SDC=$(FLAT_SHIFT_SDC) \
  SLICE_BUILD=$(SLICE_512_ECO_BUILD) TOP_BUILD=$(TOP_512_ECO_BUILD) \
  SLICE_CHECK_NETLIST=$(call signoff_or,$(SLICE_512)_eco,layout/final.v,$(SLICE_512_ECO_VIEWS)/$(SLICE_512).v) \
  SLICE_CHECK_SPEF_SLOW=$(call signoff_or,$(SLICE_512)_eco,parasitics/SS.spef,$(SLICE_512_ECO_VIEWS)/$(SLICE_512).spef) \
  SLICE_CHECK_SPEF_FAST=$(call signoff_or,$(SLICE_512)_eco,parasitics/FF.spef,$(SLICE_512_ECO_VIEWS)/$(SLICE_512).spef) \
  SLICE_CHECK_DEF=$(SLICE_512_ECO_CHECK_DEF) \
  TOP_CHECK_NETLIST=$(call signoff_or,$(TOP_512)_eco,layout/final.v,$(TOP_512_ECO_BUILD)/views/$(TOP_512).v) \
  TOP_CHECK_SPEF_SLOW=$(call signoff_or,$(TOP_512)_eco,parasitics/SS.spef,$(TOP_512_ECO_BUILD)/views/$(TOP_512).spef) \
  TOP_CHECK_SPEF_FAST=$(call signoff_or,$(TOP_512)_eco,parasitics/FF.spef,$(TOP_512_ECO_BUILD)/views/$(TOP_512).spef) \
  TOP_CHECK_DEF=$(TOP_512_ECO_CHECK_DEF)

.PHONY: check-512-eco check-512-eco-compare check-512-eco-cells check-512-eco-selftest equiv-512-eco-unpatched

check-512-eco-compare:
	@mkdir -p $(ECO_512_CHECKS)
	@failed=0; \
	python3 scripts/eco_compare.py --level $(SLICE_512) --frozen $(SLICE_512_BUILD)/final.def --eco $(SLICE_512_ECO_CHECK_DEF) \
	  --banned $(BANNED_CELLS) --touched-limit $(ECO2_TOUCHED_LIMIT) 2>&1 | tee $(ECO_512_CHECKS)/compare_$(SLICE_512).log || failed=1; \
	python3 scripts/eco_compare.py --level $(TOP_512) --frozen $(TOP_512_BUILD)/final.def --eco $(TOP_512_ECO_CHECK_DEF) \
	  --banned $(BANNED_CELLS) --touched-limit $(ECO2_TOUCHED_LIMIT) 2>&1 | tee $(ECO_512_CHECKS)/compare_$(TOP_512).log || failed=1; \
	$(call verdict,the derivative's release 1.4 against release 1.3's layouts)

# Cells of both levels; the top reads the derivative slice's abstract
check-512-eco-cells: CELLS = $(ECO_512_CHECKS)/cells
check-512-eco-cells: CELL_LEFS = $(KIT_LEFS) $(SLICE_512_ECO_VIEWS)/$(SLICE_512).lef
check-512-eco-cells:
	@mkdir -p $(CELLS)
	@failed=0; \
	$(call check_cells,$(SLICE_512),eco,$(SLICE_512_ECO_CHECK_DEF)); \
	$(call check_cells,$(TOP_512),eco,$(TOP_512_ECO_CHECK_DEF)); \
	$(call verdict,cells of the derivative's release 1.4 layouts)

# Every part runs even when one before it fails
check-512-eco: derivative-eco-sources $(CELL_MODELS)
	@failed=0; \
	$(SUBMAKE) check-512-eco-compare || failed=1; \
	$(SUBMAKE) check-flat-timing $(ECO_512_CHECK_VARIABLES) || failed=1; \
	$(SUBMAKE) check-512-eco-cells || failed=1; \
	$(SUBMAKE) check-ir-sum $(ECO_512_CHECK_VARIABLES) SLICE_IR_REPORT=$(SIGNOFF_RUNS)/$(SLICE_512)_eco/report.json \
	  TOP_IR_REPORT=$(SIGNOFF_RUNS)/$(TOP_512)_eco/report.json || failed=1; \
	$(SUBMAKE) check-scan $(ECO_512_CHECK_VARIABLES) || failed=1; \
	$(SUBMAKE) check-xprop $(ECO_512_CHECK_VARIABLES) XPROP_RTL="$(RTL_512_ECO)" || failed=1; \
	$(SUBMAKE) check-banned-512 BANNED_512=$(ECO_512_CHECKS)/banned SLICE_512_CHECK_DEF=$(SLICE_512_ECO_CHECK_DEF) \
	  TOP_512_CHECK_DEF=$(TOP_512_ECO_CHECK_DEF) || failed=1; \
	$(SUBMAKE) check-spares-512 SPARES_512=$(ECO_512_CHECKS)/spares SLICE_512_CHECK_DEF=$(SLICE_512_ECO_CHECK_DEF) \
	  TOP_512_CHECK_DEF=$(TOP_512_ECO_CHECK_DEF) || failed=1; \
	$(SUBMAKE) check-512-eco-sram-power || failed=1; \
	$(call verdict,own checks of the derivative's release 1.4 layouts)

# Self-test: the unpatched slice against the new synthesis, a moved cell, a banned master,
# and the spare cells', flat timing's and scan's cases on the new layouts
check-512-eco-selftest: SELFTEST = $(ECO_512_CHECKS)/selftest
check-512-eco-selftest:
	@mkdir -p $(SELFTEST)
	@failed=0; \
	$(call expect_failure,unpatched_netlist,NOT-EQUIVALENT,$(SUBMAKE) equiv-512-eco-unpatched); \
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /_ASAP7_75t_/ && /PLACED/ && ++count % 50 == 0 { sub(/PLACED \( [0-9]+/, "PLACED ( 0") } { print }' \
	  $(SLICE_512_ECO_CHECK_DEF) > $(SELFTEST)/moved_cells.def || failed=1; \
	$(call expect_failure,moved_cells,^FAIL .* standard cells touched,python3 scripts/eco_compare.py --level $(SLICE_512) \
	  --frozen $(SLICE_512_BUILD)/final.def --eco $(SELFTEST)/moved_cells.def --banned $(BANNED_CELLS) \
	  --touched-limit $(ECO2_TOUCHED_LIMIT)); \
	rm -f $(SELFTEST)/moved_cells.def; \
	sed '0,/ INVx1_ASAP7_75t_L / s// INVx1_ASAP7_75t_SL /' $(SLICE_512_ECO_CHECK_DEF) > $(SELFTEST)/banned.def || failed=1; \
	$(call expect_failure,banned,^FAIL 1 banned instances of class slvt_x1 in $(SLICE_512),$(SUBMAKE) check-banned-512 \
	  BANNED_512=$(SELFTEST)/banned SLICE_512_CHECK_DEF=$(SELFTEST)/banned.def); \
	rm -f $(SELFTEST)/banned.def; \
	$(SUBMAKE) check-spares-512-selftest SELFTEST=$(SELFTEST) SLICE_512_CHECK_DEF=$(SLICE_512_ECO_CHECK_DEF) || failed=1; \
	$(SUBMAKE) check-selftest-flat $(ECO_512_CHECK_VARIABLES) || failed=1; \
	$(SUBMAKE) check-selftest-scan $(ECO_512_CHECK_VARIABLES) || failed=1; \
	$(call verdict,self-test of the derivative's release 1.4 checks)

equiv-512-eco-unpatched:
	$(call netlist_equivalence,$(SLICE_512),$(SLICE_512_ECO_NETLIST),$(SLICE_512_VIEWS)/$(SLICE_512).v,$(SLICE_512_ECO_BUILD)/equivalence_synth/in/reference.v.boxes,$(ECO_512_CHECKS)/selftest/unpatched)

# The SRAM's Liberty view without internal power, which the release 1.4 slices' sign-off
# reads so that each SRAM counts the 5 mW that their configurations give
SRAM_POWER_VIEW = build/power/fakeregfile_128x64.lib
.PHONY: sram-power-view signoff-slice-eco4 signoff-top-eco4 signoff-slice-512-eco signoff-top-512-eco
sram-power-view:
	$(call stage,$(SRAM_POWER_VIEW),$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib scripts/sram_power_view.py,python3 scripts/sram_power_view.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SRAM_POWER_VIEW),build/power/logs/view.log)

# Sign-off of release 1.4
# Each top's run takes its slices' power from the slice's own run, so it follows it.
signoff-slice-eco4: handoff-eco4 sram-power-view
	signoff run signoff/$(SLICE)_eco4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco4: handoff-eco4 sram-power-view signoff-slice-eco4
	signoff run signoff/$(TOP)_eco4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-slice-512-eco: handoff-512-eco power-sources-512 sram-power-view
	signoff run signoff/$(SLICE_512)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-512-eco: handoff-512-eco power-sources-512 sram-power-view signoff-slice-512-eco
	signoff run signoff/$(TOP_512)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Draw the release 1.4 slice for the README, the ECO's cells marked
.PHONY: picture-slice-eco4
picture-slice-eco4: final-slice-eco4
	$(call stage,$(SLICE_ECO4_BUILD)/layout.png,$(SLICE_ECO4_BUILD)/final.def $(SLICE_CONFIG) eco/picture.tcl,$(SLICE_ECO4_ENV) DEF=$(SLICE_ECO4_BUILD)/final.def PICTURE=$(SLICE_ECO4_BUILD)/layout.png MARKED_CELLS='eco_send*' QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit eco/picture.tcl,$(SLICE_ECO4_BUILD)/logs/picture.log)
	cp $(SLICE_ECO4_BUILD)/layout.png runs/$(SLICE)_eco4_layout.png
