# Release 1.1: the sample stride fix as a functional ECO on the late kit update's layouts

SLICE_ECO2_BUILD = build/$(SLICE)_eco2
TOP_ECO2_BUILD = build/$(TOP)_eco2
SLICE_ECO2_VIEWS = $(SLICE_ECO2_BUILD)/views
SLICE_ECO2_NETLIST = $(SLICE_ECO2_BUILD)/synth/$(SLICE).v
SLICE_ECO2_ENV = $(subst BUILD_DIR=$(SLICE_BUILD),BUILD_DIR=$(SLICE_ECO2_BUILD),$(SLICE_PNR_ENV))
TOP_ECO2_ENV = $(subst BUILD_DIR=$(TOP_BUILD),BUILD_DIR=$(TOP_ECO2_BUILD),$(subst $(SLICE_VIEWS)/,$(SLICE_ECO2_VIEWS)/,$(TOP_PNR_ENV)))
SLICE_ECO2_GDS_MERGE = $(subst $(SLICE_BUILD)/,$(SLICE_ECO2_BUILD)/,$(SLICE_GDS_MERGE))
TOP_ECO2_GDS_MERGE = $(subst $(TOP_BUILD)/,$(TOP_ECO2_BUILD)/,$(subst $(SLICE_BUILD)/,$(SLICE_ECO2_BUILD)/,$(TOP_GDS_MERGE)))
ECO2_ENDPOINTS = eco/sample_stride.endpoints
ECO2_FILES = eco/functional.tcl eco/layout_procs.tcl $(BANNED_CELLS) $(ECO_RULES) $(ECO_ESTIMATES) $(PNR_FILES) \
  $(SLOW_LIBS) $(FAST_LIBS)

.PHONY: synth-slice-eco2 patch-slice-eco2 final-slice-eco2 views-slice-eco2 equiv-slice-eco2 \
  final-top-eco2 views-top-eco2 handoff-eco2

# Run the frozen synthesis again for its choices, which must give the frozen netlist
SLICE_CHOICES = $(SLICE_ECO2_BUILD)/synth_1_0/choices.txt
SLICE_CHOICES_ENV = $(subst SYNTH_DIR=$(SLICE_BUILD)/synth,SYNTH_DIR=$(SLICE_ECO2_BUILD)/synth_1_0,$(SLICE_SYNTH_ENV))
.PHONY: choices-slice
choices-slice: synth-slice
	$(call stage,$(SLICE_CHOICES),$(SLICE_RTL) $(SLICE_FUNC_SDC) $(SYNTH_CHOICES_FILES) $(SLOW_LIBS),$(SLICE_CHOICES_ENV) $(SYNTH_CHOICES),$(SLICE_ECO2_BUILD)/logs/synth_1_0.log)
	@cmp -s $(SLICE_ECO2_BUILD)/synth_1_0/$(SLICE).v $(SLICE_NETLIST) || \
	  { echo "FAIL the frozen synthesis, run again, differs from $(SLICE_NETLIST)"; exit 1; }

# Synthesize the whole slice from the new RTL, banned masters barred, for the patch
SLICE_ECO2_SYNTH_ENV = DESIGN_TOP=$(SLICE) SYNTH_DIR=$(SLICE_ECO2_BUILD)/synth SYNTH_SDC=$(SLICE_FUNC_SDC) \
  DESIGN_RTL="$(RELEASE_1_1_RTL)" CONNECTIONS=$(CONNECTIONS) BANNED_CELLS=$(BANNED_CELLS)
synth-slice-eco2: eco-kit release-1.1-sources
	$(call stage,$(SLICE_ECO2_NETLIST),$(RELEASE_1_1_RTL) $(SLICE_FUNC_SDC) $(SYNTH_ECO_FILES) $(SLOW_LIBS) $(BANNED_CELLS),$(SLICE_ECO2_SYNTH_ENV) $(SYNTH_ECO),$(SLICE_ECO2_BUILD)/logs/synth.log)
	@grep -h "^cells\|^area" $(SLICE_ECO2_BUILD)/synth/results.rpt

# Synthesize it again as the frozen synthesis did, with its cells and each operator built
# as it built it. This netlist is sign-off's synthesized netlist, as the frozen one was for
# the late kit update: its multipliers and encoders have the structure of the layout's,
# which sign-off's equivalence check needs to decide them. Against the first synthesis,
# and against one built alike but with the banned masters barred, it left 65 registers of
# the window arithmetic undecided.
SLICE_ECO2_LIKE_NETLIST = $(SLICE_ECO2_BUILD)/synth_like/$(SLICE).v
SLICE_ECO2_LIKE_ENV = DESIGN_TOP=$(SLICE) SYNTH_DIR=$(SLICE_ECO2_BUILD)/synth_like SYNTH_SDC=$(SLICE_FUNC_SDC) \
  DESIGN_RTL="$(RELEASE_1_1_RTL)" CONNECTIONS=$(CONNECTIONS) LIKE_CHOICES=$(SLICE_CHOICES)
.PHONY: synth-slice-eco2-like
synth-slice-eco2-like: choices-slice release-1.1-sources
	$(call stage,$(SLICE_ECO2_LIKE_NETLIST),$(RELEASE_1_1_RTL) $(SLICE_FUNC_SDC) $(SYNTH_ECO_FILES) $(SLOW_LIBS) $(SLICE_CHOICES),$(SLICE_ECO2_LIKE_ENV) $(SYNTH_ECO),$(SLICE_ECO2_BUILD)/logs/synth_like.log)
	@grep -h "^cells\|^area" $(SLICE_ECO2_BUILD)/synth_like/results.rpt

# Find the changed endpoints and copy their new logic, cut where the layout has it already
SLICE_ECO2_PATCH = $(SLICE_ECO2_BUILD)/patch.tcl
patch-slice-eco2: synth-slice-eco2 final-slice-eco
	$(call stage,$(SLICE_ECO2_PATCH),$(SLICE_ECO2_NETLIST) $(SLICE_ECO_VIEWS)/$(SLICE).v eco/functional_patch.py $(ECO2_ENDPOINTS) $(SLOW_LIBS),python3 eco/functional_patch.py --new $(SLICE_ECO2_NETLIST) --old $(SLICE_ECO_VIEWS)/$(SLICE).v --lib $(LIBERTY) --ignore-port "scan_out*" --endpoints $(ECO2_ENDPOINTS) --out $(SLICE_ECO2_PATCH) --report $(SLICE_ECO2_BUILD)/reports/patch.rpt,$(SLICE_ECO2_BUILD)/logs/patch.log)
	@grep -v "^  " $(SLICE_ECO2_BUILD)/reports/patch.rpt
	@tail -1 $(SLICE_ECO2_BUILD)/reports/patch.rpt | grep -qx PASS || { echo "FAIL: the patch differs from the new netlist"; exit 1; }

# Insert the patch into the late kit update's routed slice, then write its final database
final-slice-eco2: patch-slice-eco2 synth-slice-eco2-like
	$(call stage,$(SLICE_ECO2_BUILD)/eco.def,$(SLICE_ECO_BUILD)/final.odb $(SLICE_ECO2_PATCH) $(SLICE_CONFIG) $(SLICE_FUNC_SDC) $(ECO2_FILES),mkdir -p $(SLICE_ECO2_BUILD)/reports && cp $(SLICE_ECO_BUILD)/final.odb $(SLICE_ECO2_BUILD)/start.odb && $(SLICE_ECO2_ENV) $(call eco_env,$(SLICE_ECO2_BUILD)) ECO_DB=$(SLICE_ECO2_BUILD)/start.odb PATCH=$(SLICE_ECO2_PATCH) $(PNR) eco/functional.tcl,$(SLICE_ECO2_BUILD)/logs/eco.log)
	@cat $(SLICE_ECO2_BUILD)/reports/eco_summary.rpt
	@tail -1 $(SLICE_ECO2_BUILD)/reports/eco_summary.rpt | grep -qx PASS || { echo "FAIL: the ECO of $(SLICE_ECO2_BUILD) misses a target"; exit 1; }
	$(call stage,$(SLICE_ECO2_BUILD)/final.def,$(SLICE_ECO2_BUILD)/eco.def $(SLICE_CONFIG) $(ECO_FINAL_FILES),$(SLICE_ECO2_ENV) ECO_RULES=$(ECO_RULES) $(PNR) eco/final.tcl,$(SLICE_ECO2_BUILD)/logs/final.log)
	$(call stage,$(SLICE_ECO2_BUILD)/final.gds,$(SLICE_ECO2_BUILD)/final.def $(KIT_LEFS) $(KIT_GDS),$(SLICE_ECO2_GDS_MERGE),$(SLICE_ECO2_BUILD)/logs/gds.log)

# Prove the ECO slice, scan held off, equal to the new RTL in two steps: the new
# synthesis equal to the RTL, and the ECO netlist equal to the new synthesis register by
# register. A direct proof against the RTL had not ended after 20 minutes, because the
# synthesis hints no longer describe the logic that the ECO kept.
equiv-slice-eco2: equiv-synth-slice-eco2 final-slice-eco2
	$(call netlist_equivalence,$(SLICE),$(SLICE_ECO2_NETLIST),$(SLICE_ECO2_VIEWS)/$(SLICE).v,$(SLICE_ECO2_BUILD)/equivalence_synth/in/reference.v.boxes,$(SLICE_ECO2_BUILD)/equivalence)

# Write the top's views of the ECO slice, one corner a session
SLICE_ECO2_VIEW_FILES = $(SLICE_ECO2_BUILD)/final.def $(SLICE_CONFIG) $(SLICE_FUNC_SDC) flow/views.tcl $(PNR_FILES)
views-slice-eco2: final-slice-eco2
	$(call stage,$(SLICE_ECO2_VIEWS)/$(SLICE)_slow.lib,$(SLICE_ECO2_VIEW_FILES) $(SLOW_LIBS),$(SLICE_ECO2_ENV) CORNER=slow $(PNR) flow/views.tcl,$(SLICE_ECO2_BUILD)/logs/views_slow.log)
	$(call stage,$(SLICE_ECO2_VIEWS)/$(SLICE)_fast.lib,$(SLICE_ECO2_VIEW_FILES) $(FAST_LIBS),$(SLICE_ECO2_ENV) CORNER=fast $(PNR) flow/views.tcl,$(SLICE_ECO2_BUILD)/logs/views_fast.log)
	$(call stage,$(SLICE_ECO2_VIEWS)/$(SLICE)_typical.lib,$(SLICE_ECO2_VIEW_FILES) $(TYPICAL_LIBS),$(SLICE_ECO2_ENV) CORNER=typical $(PNR) flow/views.tcl,$(SLICE_ECO2_BUILD)/logs/views_typical.log)

# Time the late kit update's routed top again with the new slice views, and repair only
# what that calls for
final-top-eco2: views-slice-eco2 final-top-eco
	$(call stage,$(TOP_ECO2_BUILD)/eco.def,$(TOP_ECO_BUILD)/final.odb $(TOP_CONFIG) $(TOP_FUNC_SDC) eco/retime.tcl eco/layout_procs.tcl $(ECO2_FILES) $(SLICE_ECO2_VIEWS)/$(SLICE).lef $(SLICE_ECO2_VIEWS)/$(SLICE)_slow.lib $(SLICE_ECO2_VIEWS)/$(SLICE)_fast.lib,mkdir -p $(TOP_ECO2_BUILD)/reports && cp $(TOP_ECO_BUILD)/final.odb $(TOP_ECO2_BUILD)/start.odb && $(TOP_ECO2_ENV) $(call eco_env,$(TOP_ECO2_BUILD)) ECO_DB=$(TOP_ECO2_BUILD)/start.odb $(PNR) eco/retime.tcl,$(TOP_ECO2_BUILD)/logs/eco.log)
	@cat $(TOP_ECO2_BUILD)/reports/eco_summary.rpt
	@tail -1 $(TOP_ECO2_BUILD)/reports/eco_summary.rpt | grep -qx PASS || { echo "FAIL: the ECO of $(TOP_ECO2_BUILD) misses a target"; exit 1; }
	$(call stage,$(TOP_ECO2_BUILD)/final.def,$(TOP_ECO2_BUILD)/eco.def $(TOP_CONFIG) $(ECO_FINAL_FILES) $(SLICE_ECO2_VIEWS)/$(SLICE).lef,$(TOP_ECO2_ENV) ECO_RULES=$(ECO_RULES) $(PNR) eco/final.tcl,$(TOP_ECO2_BUILD)/logs/final.log)
	$(call stage,$(TOP_ECO2_BUILD)/final.gds,$(TOP_ECO2_BUILD)/final.def $(SLICE_ECO2_BUILD)/final.gds $(SLICE_ECO2_VIEWS)/$(SLICE).lef $(KIT_LEFS) $(KIT_GDS),$(TOP_ECO2_GDS_MERGE),$(TOP_ECO2_BUILD)/logs/gds.log)

# Write the ECO top's own views, one corner a session
TOP_ECO2_VIEW_ENV = $(TOP_ECO2_ENV) SLICE_TYPICAL_LIBERTY=$(SLICE_ECO2_VIEWS)/$(SLICE)_typical.lib
TOP_ECO2_VIEW_FILES = $(TOP_ECO2_BUILD)/final.def $(TOP_CONFIG) $(TOP_FUNC_SDC) flow/views.tcl flow/top_views.tcl $(PNR_FILES) \
  $(SLICE_ECO2_VIEWS)/$(SLICE)_slow.lib $(SLICE_ECO2_VIEWS)/$(SLICE)_fast.lib $(SLICE_ECO2_VIEWS)/$(SLICE)_typical.lib
views-top-eco2: final-top-eco2
	$(call stage,$(TOP_ECO2_BUILD)/views/$(TOP)_slow.lib,$(TOP_ECO2_VIEW_FILES) $(SLOW_LIBS),$(TOP_ECO2_VIEW_ENV) CORNER=slow $(PNR) flow/top_views.tcl,$(TOP_ECO2_BUILD)/logs/views_slow.log)
	$(call stage,$(TOP_ECO2_BUILD)/views/$(TOP)_fast.lib,$(TOP_ECO2_VIEW_FILES) $(FAST_LIBS),$(TOP_ECO2_VIEW_ENV) CORNER=fast $(PNR) flow/top_views.tcl,$(TOP_ECO2_BUILD)/logs/views_fast.log)
	$(call stage,$(TOP_ECO2_BUILD)/views/$(TOP)_typical.lib,$(TOP_ECO2_VIEW_FILES) $(TYPICAL_LIBS),$(TOP_ECO2_VIEW_ENV) CORNER=typical $(PNR) flow/top_views.tcl,$(TOP_ECO2_BUILD)/logs/views_typical.log)

# Hand-off views of release 1.1
handoff-eco2: views-slice-eco2 views-top-eco2
	$(call mode_sdc,$(SLICE_ECO2_BUILD),$(SLICE_ECO2_ENV),$(SLICE),func)
	$(call mode_sdc,$(SLICE_ECO2_BUILD),$(SLICE_ECO2_ENV),$(SLICE),shift)
	$(call mode_sdc,$(TOP_ECO2_BUILD),$(TOP_ECO2_ENV),$(TOP),func)
	$(call mode_sdc,$(TOP_ECO2_BUILD),$(TOP_ECO2_ENV),$(TOP),shift)
	@$(call handoff,$(SLICE_ECO2_BUILD),$(SLICE),eco2)
	@$(call handoff,$(TOP_ECO2_BUILD),$(TOP),eco2)

# Own checks on the release 1.1 layouts
# Each reads the sign-off run's layout, netlist and parasitics where one exists, and else
# the ECO flow's own.
ECO2_CHECKS = $(CHECKS)/eco2
SLICE_ECO2_CHECK_DEF = $(call signoff_or,$(SLICE)_eco2,layout/final.def,$(SLICE_ECO2_BUILD)/final.def)
TOP_ECO2_CHECK_DEF = $(call signoff_or,$(TOP)_eco2,layout/final.def,$(TOP_ECO2_BUILD)/final.def)
SLICE_ECO_START_DEF = $(SLICE_ECO_BUILD)/final.def
TOP_ECO_START_DEF = $(TOP_ECO_BUILD)/final.def
ECO2_CHECK_VARIABLES = \
  SLICE_CHECK_NETLIST=$(call signoff_or,$(SLICE)_eco2,layout/final.v,$(SLICE_ECO2_VIEWS)/$(SLICE).v) \
  SLICE_CHECK_SPEF_SLOW=$(call signoff_or,$(SLICE)_eco2,parasitics/SS.spef,$(SLICE_ECO2_VIEWS)/$(SLICE).spef) \
  SLICE_CHECK_SPEF_FAST=$(call signoff_or,$(SLICE)_eco2,parasitics/FF.spef,$(SLICE_ECO2_VIEWS)/$(SLICE).spef) \
  SLICE_CHECK_DEF=$(SLICE_ECO2_CHECK_DEF) \
  TOP_CHECK_NETLIST=$(call signoff_or,$(TOP)_eco2,layout/final.v,$(TOP_ECO2_BUILD)/views/$(TOP).v) \
  TOP_CHECK_SPEF_SLOW=$(call signoff_or,$(TOP)_eco2,parasitics/SS.spef,$(TOP_ECO2_BUILD)/views/$(TOP).spef) \
  TOP_CHECK_SPEF_FAST=$(call signoff_or,$(TOP)_eco2,parasitics/FF.spef,$(TOP_ECO2_BUILD)/views/$(TOP).spef) \
  TOP_CHECK_DEF=$(TOP_ECO2_CHECK_DEF)

# The functional ECO may touch under 1% of the standard cells it starts from
ECO2_TOUCHED_LIMIT = 1

.PHONY: check-eco2 check-eco2-compare check-eco2-flat-timing check-eco2-cells check-eco2-ir-sum check-eco2-scan

# Banned instances, the share of cells touched, and macros and slices in place, against
# the late kit update's layouts
check-eco2-compare:
	@mkdir -p $(ECO2_CHECKS)
	@failed=0; \
	python3 scripts/eco_compare.py --level $(SLICE) --frozen $(SLICE_ECO_START_DEF) --eco $(SLICE_ECO2_CHECK_DEF) \
	  --banned $(BANNED_CELLS) --touched-limit $(ECO2_TOUCHED_LIMIT) 2>&1 | tee $(ECO2_CHECKS)/compare_$(SLICE).log || failed=1; \
	python3 scripts/eco_compare.py --level $(TOP) --frozen $(TOP_ECO_START_DEF) --eco $(TOP_ECO2_CHECK_DEF) \
	  --banned $(BANNED_CELLS) --touched-limit $(ECO2_TOUCHED_LIMIT) 2>&1 | tee $(ECO2_CHECKS)/compare_$(TOP).log || failed=1; \
	if cmp -s $(TOP_ECO_START_DEF) $(TOP_ECO2_BUILD)/final.def; then \
	  echo "the top's layout equals the late kit update's"; \
	else \
	  echo "FAIL the top's layout differs from the late kit update's"; failed=1; \
	fi; \
	$(call verdict,release 1.1 against the late kit update's layouts)

# Flat timing with the update's rules for the crossing load as well
check-eco2-flat-timing:
	@$(SUBMAKE) check-flat-timing FLAT=$(ECO2_CHECKS)/flat_timing CROSSING=$(ECO2_CHECKS)/crossing \
	  RCX_RULES=$(ECO_RULES) $(ECO2_CHECK_VARIABLES)

check-eco2-cells: CELLS = $(ECO2_CHECKS)/cells
check-eco2-cells:
	@mkdir -p $(CELLS)
	@failed=0; \
	$(call check_cells,$(SLICE),eco2,$(SLICE_ECO2_CHECK_DEF)); \
	$(call check_cells,$(TOP),eco2,$(TOP_ECO2_CHECK_DEF)); \
	$(call verdict,cells of the release 1.1 layouts)

check-eco2-ir-sum:
	@$(SUBMAKE) check-ir-sum SLICE_IR_REPORT=$(SIGNOFF_RUNS)/$(SLICE)_eco2/report.json \
	  TOP_IR_REPORT=$(SIGNOFF_RUNS)/$(TOP)_eco2/report.json

check-eco2-scan: $(CELL_MODELS)
	@$(SUBMAKE) check-scan SCAN=$(ECO2_CHECKS)/scan $(ECO2_CHECK_VARIABLES)

check-eco2:
	@failed=0; \
	$(SUBMAKE) check-eco2-compare || failed=1; \
	$(SUBMAKE) check-eco2-flat-timing || failed=1; \
	$(SUBMAKE) check-eco2-cells || failed=1; \
	$(SUBMAKE) check-eco2-ir-sum || failed=1; \
	$(SUBMAKE) check-eco2-scan || failed=1; \
	$(call verdict,own checks of the release 1.1 layouts)

# Prove both syntheses of the new RTL equal to it
.PHONY: equiv-synth-slice-eco2
equiv-synth-slice-eco2: synth-slice-eco2 synth-slice-eco2-like
	$(call equivalence,$(SLICE),$(RELEASE_1_1_RTL),$(SLICE_ECO2_NETLIST),$(SLICE_ECO2_BUILD)/synth/stages,CONNECTIONS=$(CONNECTIONS),$(SLICE_ECO2_BUILD)/equivalence_synth)
	$(call equivalence,$(SLICE),$(RELEASE_1_1_RTL),$(SLICE_ECO2_LIKE_NETLIST),$(SLICE_ECO2_BUILD)/synth_like/stages,CONNECTIONS=$(CONNECTIONS),$(SLICE_ECO2_BUILD)/equivalence_synth_like)

# Self-test: the ECO's own checks must each fail on a bad input
ECO2_SELFTEST = $(CHECKS)/selftest_eco2
.PHONY: check-eco2-selftest
check-eco2-selftest: SELFTEST = $(ECO2_SELFTEST)
check-eco2-selftest:
	@mkdir -p $(SELFTEST)
	@failed=0; \
	$(call expect_failure,unpatched_netlist,NOT-EQUIVALENT,$(SUBMAKE) equiv-eco2-unpatched); \
	$(call expect_failure,unchanged_design,^FAIL no endpoint changed,python3 eco/functional_patch.py \
	  --new $(SLICE_ECO_VIEWS)/$(SLICE).v --old $(SLICE_ECO_VIEWS)/$(SLICE).v --lib $(LIBERTY) --ignore-port "scan_out*" \
	  --out $(ECO2_SELFTEST)/unchanged.tcl --report $(ECO2_SELFTEST)/unchanged.rpt); \
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /_ASAP7_75t_/ && /PLACED/ && ++count % 50 == 0 { sub(/PLACED \( [0-9]+/, "PLACED ( 0") } { print }' \
	  $(SLICE_ECO2_CHECK_DEF) > $(ECO2_SELFTEST)/moved_cells.def || failed=1; \
	$(call expect_failure,moved_cells,^FAIL .* standard cells touched,python3 scripts/eco_compare.py --level $(SLICE) \
	  --frozen $(SLICE_ECO_START_DEF) --eco $(ECO2_SELFTEST)/moved_cells.def --banned $(BANNED_CELLS) \
	  --touched-limit $(ECO2_TOUCHED_LIMIT)); \
	$(call expect_failure,top_layout_changed,^FAIL the top's layout differs,$(SUBMAKE) check-eco2-compare \
	  ECO2_CHECKS=$(ECO2_SELFTEST)/compare TOP_ECO_START_DEF=$(TOP_BUILD)/final.def); \
	$(call expect_failure,spacing_release_1_0,^FAIL,python3 scripts/sample_spacing.py --max-connections 8 \
	  --judge "release 1.0"); \
	$(call verdict,self-test of the release 1.1 checks)

# The kit update's netlist, without the patch, against the new synthesis
.PHONY: equiv-eco2-unpatched
equiv-eco2-unpatched:
	$(call netlist_equivalence,$(SLICE),$(SLICE_ECO2_NETLIST),$(SLICE_ECO_VIEWS)/$(SLICE).v,$(SLICE_ECO2_BUILD)/equivalence_synth/in/reference.v.boxes,$(ECO2_SELFTEST)/unpatched)

# Draw the release 1.1 slice for the README, the ECO's cells marked
.PHONY: picture-slice-eco2
picture-slice-eco2: final-slice-eco2
	$(call stage,$(SLICE_ECO2_BUILD)/layout.png,$(SLICE_ECO2_BUILD)/final.def $(SLICE_CONFIG) eco/picture.tcl,$(SLICE_ECO2_ENV) DEF=$(SLICE_ECO2_BUILD)/final.def PICTURE=$(SLICE_ECO2_BUILD)/layout.png MARKED_CELLS='eco_stride*' QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit eco/picture.tcl,$(SLICE_ECO2_BUILD)/logs/picture.log)
	cp $(SLICE_ECO2_BUILD)/layout.png runs/$(SLICE)_eco2_layout.png

# Share and spacing of samples for every count of connections granted in turn, under
# each release's rule; the specification quotes runs/sample_spacing.txt
.PHONY: sample-spacing
sample-spacing:
	python3 scripts/sample_spacing.py --out runs/sample_spacing.txt
