# Release 1.2: the ring range fix as a functional ECO on release 1.1's layouts

SLICE_ECO3_BUILD = build/$(SLICE)_eco3
TOP_ECO3_BUILD = build/$(TOP)_eco3
SLICE_ECO3_VIEWS = $(SLICE_ECO3_BUILD)/views
SLICE_ECO3_NETLIST = $(SLICE_ECO3_BUILD)/synth/$(SLICE).v
SLICE_ECO3_ENV = $(subst BUILD_DIR=$(SLICE_BUILD),BUILD_DIR=$(SLICE_ECO3_BUILD),$(SLICE_PNR_ENV))
TOP_ECO3_ENV = $(subst BUILD_DIR=$(TOP_BUILD),BUILD_DIR=$(TOP_ECO3_BUILD),$(subst $(SLICE_VIEWS)/,$(SLICE_ECO3_VIEWS)/,$(TOP_PNR_ENV)))
SLICE_ECO3_GDS_MERGE = $(subst $(SLICE_BUILD)/,$(SLICE_ECO3_BUILD)/,$(SLICE_GDS_MERGE))
TOP_ECO3_GDS_MERGE = $(subst $(TOP_BUILD)/,$(TOP_ECO3_BUILD)/,$(subst $(SLICE_BUILD)/,$(SLICE_ECO3_BUILD)/,$(TOP_GDS_MERGE)))
ECO3_ENDPOINTS = eco/ring_range.endpoints

.PHONY: synth-slice-eco3 synth-slice-eco3-like patch-slice-eco3 final-slice-eco3 views-slice-eco3 \
  final-top-eco3 views-top-eco3 handoff-eco3 equiv-slice-eco3 equiv-synth-slice-eco3 picture-slice-eco3

# Synthesize the new RTL with the banned masters barred, for the patch
SLICE_ECO3_SYNTH_ENV = $(subst $(SLICE_ECO2_BUILD)/,$(SLICE_ECO3_BUILD)/,$(subst $(RELEASE_1_1_RTL),$(RELEASE_1_3_RTL),$(SLICE_ECO2_SYNTH_ENV)))
synth-slice-eco3: eco-kit release-1.3-sources
	$(call stage,$(SLICE_ECO3_NETLIST),$(RELEASE_1_3_RTL) $(SLICE_FUNC_SDC) $(SYNTH_ECO_FILES) $(SLOW_LIBS) $(BANNED_CELLS),$(SLICE_ECO3_SYNTH_ENV) $(SYNTH_ECO),$(SLICE_ECO3_BUILD)/logs/synth.log)
	@grep -h "^cells\|^area" $(SLICE_ECO3_BUILD)/synth/results.rpt

# Synthesize it again as the frozen synthesis did, for sign-off's equivalence check, as
# release 1.1 does
SLICE_ECO3_LIKE_NETLIST = $(SLICE_ECO3_BUILD)/synth_like/$(SLICE).v
SLICE_ECO3_LIKE_ENV = $(subst $(SLICE_ECO2_BUILD)/synth_like,$(SLICE_ECO3_BUILD)/synth_like,$(subst $(RELEASE_1_1_RTL),$(RELEASE_1_3_RTL),$(SLICE_ECO2_LIKE_ENV)))
synth-slice-eco3-like: choices-slice release-1.3-sources
	$(call stage,$(SLICE_ECO3_LIKE_NETLIST),$(RELEASE_1_3_RTL) $(SLICE_FUNC_SDC) $(SYNTH_ECO_FILES) $(SLOW_LIBS) $(SLICE_CHOICES),$(SLICE_ECO3_LIKE_ENV) $(SYNTH_ECO),$(SLICE_ECO3_BUILD)/logs/synth_like.log)
	@grep -h "^cells\|^area" $(SLICE_ECO3_BUILD)/synth_like/results.rpt

# Find the changed endpoints against release 1.1's routed netlist and copy their new logic
SLICE_ECO3_PATCH = $(SLICE_ECO3_BUILD)/patch.tcl
patch-slice-eco3: synth-slice-eco3 final-slice-eco2
	$(call stage,$(SLICE_ECO3_PATCH),$(SLICE_ECO3_NETLIST) $(SLICE_ECO2_VIEWS)/$(SLICE).v eco/functional_patch.py $(ECO3_ENDPOINTS) $(SLOW_LIBS),python3 eco/functional_patch.py --new $(SLICE_ECO3_NETLIST) --old $(SLICE_ECO2_VIEWS)/$(SLICE).v --lib $(LIBERTY) --ignore-port "scan_out*" --endpoints $(ECO3_ENDPOINTS) --prefix eco_range --out $(SLICE_ECO3_PATCH) --report $(SLICE_ECO3_BUILD)/reports/patch.rpt,$(SLICE_ECO3_BUILD)/logs/patch.log)
	@grep -v "^  " $(SLICE_ECO3_BUILD)/reports/patch.rpt
	@tail -1 $(SLICE_ECO3_BUILD)/reports/patch.rpt | grep -qx PASS || { echo "FAIL: the patch differs from the new netlist"; exit 1; }

# Insert the patch into release 1.1's routed slice, then write its final database
final-slice-eco3: patch-slice-eco3 synth-slice-eco3-like
	$(call stage,$(SLICE_ECO3_BUILD)/eco.def,$(SLICE_ECO2_BUILD)/final.odb $(SLICE_ECO3_PATCH) $(SLICE_CONFIG) $(SLICE_FUNC_SDC) $(ECO2_FILES),mkdir -p $(SLICE_ECO3_BUILD)/reports && cp $(SLICE_ECO2_BUILD)/final.odb $(SLICE_ECO3_BUILD)/start.odb && $(SLICE_ECO3_ENV) $(call eco_env,$(SLICE_ECO3_BUILD)) ECO_DB=$(SLICE_ECO3_BUILD)/start.odb PATCH=$(SLICE_ECO3_PATCH) $(PNR) eco/functional.tcl,$(SLICE_ECO3_BUILD)/logs/eco.log)
	@cat $(SLICE_ECO3_BUILD)/reports/eco_summary.rpt
	@tail -1 $(SLICE_ECO3_BUILD)/reports/eco_summary.rpt | grep -qx PASS || { echo "FAIL: the ECO of $(SLICE_ECO3_BUILD) misses a target"; exit 1; }
	$(call stage,$(SLICE_ECO3_BUILD)/final.def,$(SLICE_ECO3_BUILD)/eco.def $(SLICE_CONFIG) $(ECO_FINAL_FILES),$(SLICE_ECO3_ENV) ECO_RULES=$(ECO_RULES) $(PNR) eco/final.tcl,$(SLICE_ECO3_BUILD)/logs/final.log)
	$(call stage,$(SLICE_ECO3_BUILD)/final.gds,$(SLICE_ECO3_BUILD)/final.def $(KIT_LEFS) $(KIT_GDS),$(SLICE_ECO3_GDS_MERGE),$(SLICE_ECO3_BUILD)/logs/gds.log)

# Prove the ECO slice equal to the new RTL in two steps, as release 1.1 does
equiv-synth-slice-eco3: synth-slice-eco3 synth-slice-eco3-like
	$(call equivalence,$(SLICE),$(RELEASE_1_3_RTL),$(SLICE_ECO3_NETLIST),$(SLICE_ECO3_BUILD)/synth/stages,CONNECTIONS=$(CONNECTIONS),$(SLICE_ECO3_BUILD)/equivalence_synth)
	$(call equivalence,$(SLICE),$(RELEASE_1_3_RTL),$(SLICE_ECO3_LIKE_NETLIST),$(SLICE_ECO3_BUILD)/synth_like/stages,CONNECTIONS=$(CONNECTIONS),$(SLICE_ECO3_BUILD)/equivalence_synth_like)

equiv-slice-eco3: equiv-synth-slice-eco3 final-slice-eco3
	$(call netlist_equivalence,$(SLICE),$(SLICE_ECO3_NETLIST),$(SLICE_ECO3_VIEWS)/$(SLICE).v,$(SLICE_ECO3_BUILD)/equivalence_synth/in/reference.v.boxes,$(SLICE_ECO3_BUILD)/equivalence)

# Write the top's views of the ECO slice, one corner a session
SLICE_ECO3_VIEW_FILES = $(SLICE_ECO3_BUILD)/final.def $(SLICE_CONFIG) $(SLICE_FUNC_SDC) flow/views.tcl $(PNR_FILES)
views-slice-eco3: final-slice-eco3
	$(call stage,$(SLICE_ECO3_VIEWS)/$(SLICE)_slow.lib,$(SLICE_ECO3_VIEW_FILES) $(SLOW_LIBS),$(SLICE_ECO3_ENV) CORNER=slow $(PNR) flow/views.tcl,$(SLICE_ECO3_BUILD)/logs/views_slow.log)
	$(call stage,$(SLICE_ECO3_VIEWS)/$(SLICE)_fast.lib,$(SLICE_ECO3_VIEW_FILES) $(FAST_LIBS),$(SLICE_ECO3_ENV) CORNER=fast $(PNR) flow/views.tcl,$(SLICE_ECO3_BUILD)/logs/views_fast.log)
	$(call stage,$(SLICE_ECO3_VIEWS)/$(SLICE)_typical.lib,$(SLICE_ECO3_VIEW_FILES) $(TYPICAL_LIBS),$(SLICE_ECO3_ENV) CORNER=typical $(PNR) flow/views.tcl,$(SLICE_ECO3_BUILD)/logs/views_typical.log)

# Time release 1.1's routed top again with the new slice views, and repair only what that
# calls for
final-top-eco3: views-slice-eco3 final-top-eco2
	$(call stage,$(TOP_ECO3_BUILD)/eco.def,$(TOP_ECO2_BUILD)/final.odb $(TOP_CONFIG) $(TOP_FUNC_SDC) eco/retime.tcl eco/layout_procs.tcl $(ECO2_FILES) $(SLICE_ECO3_VIEWS)/$(SLICE).lef $(SLICE_ECO3_VIEWS)/$(SLICE)_slow.lib $(SLICE_ECO3_VIEWS)/$(SLICE)_fast.lib,mkdir -p $(TOP_ECO3_BUILD)/reports && cp $(TOP_ECO2_BUILD)/final.odb $(TOP_ECO3_BUILD)/start.odb && $(TOP_ECO3_ENV) $(call eco_env,$(TOP_ECO3_BUILD)) ECO_DB=$(TOP_ECO3_BUILD)/start.odb $(PNR) eco/retime.tcl,$(TOP_ECO3_BUILD)/logs/eco.log)
	@cat $(TOP_ECO3_BUILD)/reports/eco_summary.rpt
	@tail -1 $(TOP_ECO3_BUILD)/reports/eco_summary.rpt | grep -qx PASS || { echo "FAIL: the ECO of $(TOP_ECO3_BUILD) misses a target"; exit 1; }
	$(call stage,$(TOP_ECO3_BUILD)/final.def,$(TOP_ECO3_BUILD)/eco.def $(TOP_CONFIG) $(ECO_FINAL_FILES) $(SLICE_ECO3_VIEWS)/$(SLICE).lef,$(TOP_ECO3_ENV) ECO_RULES=$(ECO_RULES) $(PNR) eco/final.tcl,$(TOP_ECO3_BUILD)/logs/final.log)
	$(call stage,$(TOP_ECO3_BUILD)/final.gds,$(TOP_ECO3_BUILD)/final.def $(SLICE_ECO3_BUILD)/final.gds $(SLICE_ECO3_VIEWS)/$(SLICE).lef $(KIT_LEFS) $(KIT_GDS),$(TOP_ECO3_GDS_MERGE),$(TOP_ECO3_BUILD)/logs/gds.log)

# Write the ECO top's own views, one corner a session
TOP_ECO3_VIEW_ENV = $(TOP_ECO3_ENV) SLICE_TYPICAL_LIBERTY=$(SLICE_ECO3_VIEWS)/$(SLICE)_typical.lib
TOP_ECO3_VIEW_FILES = $(TOP_ECO3_BUILD)/final.def $(TOP_CONFIG) $(TOP_FUNC_SDC) flow/views.tcl flow/top_views.tcl $(PNR_FILES) \
  $(SLICE_ECO3_VIEWS)/$(SLICE)_slow.lib $(SLICE_ECO3_VIEWS)/$(SLICE)_fast.lib $(SLICE_ECO3_VIEWS)/$(SLICE)_typical.lib
views-top-eco3: final-top-eco3
	$(call stage,$(TOP_ECO3_BUILD)/views/$(TOP)_slow.lib,$(TOP_ECO3_VIEW_FILES) $(SLOW_LIBS),$(TOP_ECO3_VIEW_ENV) CORNER=slow $(PNR) flow/top_views.tcl,$(TOP_ECO3_BUILD)/logs/views_slow.log)
	$(call stage,$(TOP_ECO3_BUILD)/views/$(TOP)_fast.lib,$(TOP_ECO3_VIEW_FILES) $(FAST_LIBS),$(TOP_ECO3_VIEW_ENV) CORNER=fast $(PNR) flow/top_views.tcl,$(TOP_ECO3_BUILD)/logs/views_fast.log)
	$(call stage,$(TOP_ECO3_BUILD)/views/$(TOP)_typical.lib,$(TOP_ECO3_VIEW_FILES) $(TYPICAL_LIBS),$(TOP_ECO3_VIEW_ENV) CORNER=typical $(PNR) flow/top_views.tcl,$(TOP_ECO3_BUILD)/logs/views_typical.log)

# Hand-off views of release 1.2
handoff-eco3: views-slice-eco3 views-top-eco3
	$(call mode_sdc,$(SLICE_ECO3_BUILD),$(SLICE_ECO3_ENV),$(SLICE),func)
	$(call mode_sdc,$(SLICE_ECO3_BUILD),$(SLICE_ECO3_ENV),$(SLICE),shift)
	$(call mode_sdc,$(TOP_ECO3_BUILD),$(TOP_ECO3_ENV),$(TOP),func)
	$(call mode_sdc,$(TOP_ECO3_BUILD),$(TOP_ECO3_ENV),$(TOP),shift)
	@$(call handoff,$(SLICE_ECO3_BUILD),$(SLICE),eco3)
	@$(call handoff,$(TOP_ECO3_BUILD),$(TOP),eco3)

# Own checks on the release 1.2 layouts
# Each reads the sign-off run's layout, netlist and parasitics where one exists, and else
# the ECO flow's own.
ECO3_CHECKS = $(CHECKS)/eco3
SLICE_ECO3_CHECK_DEF = $(call signoff_or,$(SLICE)_eco3,layout/final.def,$(SLICE_ECO3_BUILD)/final.def)
TOP_ECO3_CHECK_DEF = $(call signoff_or,$(TOP)_eco3,layout/final.def,$(TOP_ECO3_BUILD)/final.def)
ECO3_CHECK_VARIABLES = \
  SLICE_CHECK_NETLIST=$(call signoff_or,$(SLICE)_eco3,layout/final.v,$(SLICE_ECO3_VIEWS)/$(SLICE).v) \
  SLICE_CHECK_SPEF_SLOW=$(call signoff_or,$(SLICE)_eco3,parasitics/SS.spef,$(SLICE_ECO3_VIEWS)/$(SLICE).spef) \
  SLICE_CHECK_SPEF_FAST=$(call signoff_or,$(SLICE)_eco3,parasitics/FF.spef,$(SLICE_ECO3_VIEWS)/$(SLICE).spef) \
  SLICE_CHECK_DEF=$(SLICE_ECO3_CHECK_DEF) \
  TOP_CHECK_NETLIST=$(call signoff_or,$(TOP)_eco3,layout/final.v,$(TOP_ECO3_BUILD)/views/$(TOP).v) \
  TOP_CHECK_SPEF_SLOW=$(call signoff_or,$(TOP)_eco3,parasitics/SS.spef,$(TOP_ECO3_BUILD)/views/$(TOP).spef) \
  TOP_CHECK_SPEF_FAST=$(call signoff_or,$(TOP)_eco3,parasitics/FF.spef,$(TOP_ECO3_BUILD)/views/$(TOP).spef) \
  TOP_CHECK_DEF=$(TOP_ECO3_CHECK_DEF)

.PHONY: check-eco3 check-eco3-compare check-eco3-flat-timing check-eco3-cells check-eco3-ir-sum check-eco3-scan

# Banned instances, the share of cells touched, and macros and slices in place, against
# release 1.1's layouts
check-eco3-compare:
	@mkdir -p $(ECO3_CHECKS)
	@failed=0; \
	python3 scripts/eco_compare.py --level $(SLICE) --frozen $(SLICE_ECO2_BUILD)/final.def --eco $(SLICE_ECO3_CHECK_DEF) \
	  --banned $(BANNED_CELLS) --touched-limit $(ECO2_TOUCHED_LIMIT) 2>&1 | tee $(ECO3_CHECKS)/compare_$(SLICE).log || failed=1; \
	python3 scripts/eco_compare.py --level $(TOP) --frozen $(TOP_ECO2_BUILD)/final.def --eco $(TOP_ECO3_CHECK_DEF) \
	  --banned $(BANNED_CELLS) --touched-limit $(ECO2_TOUCHED_LIMIT) 2>&1 | tee $(ECO3_CHECKS)/compare_$(TOP).log || failed=1; \
	if cmp -s $(TOP_ECO2_BUILD)/final.def $(TOP_ECO3_BUILD)/final.def; then \
	  echo "the top's layout equals release 1.1's"; \
	else \
	  echo "FAIL the top's layout differs from release 1.1's"; failed=1; \
	fi; \
	$(call verdict,release 1.2 against release 1.1's layouts)

check-eco3-flat-timing:
	@$(SUBMAKE) check-flat-timing FLAT=$(ECO3_CHECKS)/flat_timing CROSSING=$(ECO3_CHECKS)/crossing \
	  RCX_RULES=$(ECO_RULES) $(ECO3_CHECK_VARIABLES)

check-eco3-cells: CELLS = $(ECO3_CHECKS)/cells
check-eco3-cells:
	@mkdir -p $(CELLS)
	@failed=0; \
	$(call check_cells,$(SLICE),eco3,$(SLICE_ECO3_CHECK_DEF)); \
	$(call check_cells,$(TOP),eco3,$(TOP_ECO3_CHECK_DEF)); \
	$(call verdict,cells of the release 1.2 layouts)

check-eco3-ir-sum:
	@$(SUBMAKE) check-ir-sum SLICE_IR_REPORT=$(SIGNOFF_RUNS)/$(SLICE)_eco3/report.json \
	  TOP_IR_REPORT=$(SIGNOFF_RUNS)/$(TOP)_eco3/report.json

check-eco3-scan: $(CELL_MODELS)
	@$(SUBMAKE) check-scan SCAN=$(ECO3_CHECKS)/scan $(ECO3_CHECK_VARIABLES)

check-eco3:
	@failed=0; \
	$(SUBMAKE) check-eco3-compare || failed=1; \
	$(SUBMAKE) check-eco3-flat-timing || failed=1; \
	$(SUBMAKE) check-eco3-cells || failed=1; \
	$(SUBMAKE) check-eco3-ir-sum || failed=1; \
	$(SUBMAKE) check-eco3-scan || failed=1; \
	$(call verdict,own checks of the release 1.2 layouts)

# Self-test: the ECO's own checks must each fail on a bad input
ECO3_SELFTEST = $(CHECKS)/selftest_eco3
.PHONY: check-eco3-selftest equiv-eco3-unpatched
check-eco3-selftest: SELFTEST = $(ECO3_SELFTEST)
check-eco3-selftest:
	@mkdir -p $(SELFTEST)
	@failed=0; \
	$(call expect_failure,unpatched_netlist,NOT-EQUIVALENT,$(SUBMAKE) equiv-eco3-unpatched); \
	$(call expect_failure,unchanged_design,^FAIL no endpoint changed,python3 eco/functional_patch.py \
	  --new $(SLICE_ECO2_VIEWS)/$(SLICE).v --old $(SLICE_ECO2_VIEWS)/$(SLICE).v --lib $(LIBERTY) --ignore-port "scan_out*" \
	  --out $(ECO3_SELFTEST)/unchanged.tcl --report $(ECO3_SELFTEST)/unchanged.rpt); \
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /_ASAP7_75t_/ && /PLACED/ && ++count % 50 == 0 { sub(/PLACED \( [0-9]+/, "PLACED ( 0") } { print }' \
	  $(SLICE_ECO3_CHECK_DEF) > $(ECO3_SELFTEST)/moved_cells.def || failed=1; \
	$(call expect_failure,moved_cells,^FAIL .* standard cells touched,python3 scripts/eco_compare.py --level $(SLICE) \
	  --frozen $(SLICE_ECO2_BUILD)/final.def --eco $(ECO3_SELFTEST)/moved_cells.def --banned $(BANNED_CELLS) \
	  --touched-limit $(ECO2_TOUCHED_LIMIT)); \
	$(call expect_failure,top_layout_changed,^FAIL the top's layout differs,$(SUBMAKE) check-eco3-compare \
	  ECO3_CHECKS=$(ECO3_SELFTEST)/compare TOP_ECO2_BUILD=$(TOP_BUILD)); \
	$(call expect_failure,spacing_release_1_1,^FAIL,python3 scripts/sample_spacing.py --max-connections 8 \
	  --judge "release 1.1"); \
	$(call verdict,self-test of the release 1.2 checks)

# Release 1.1's routed netlist, without the patch, against the new synthesis
equiv-eco3-unpatched:
	$(call netlist_equivalence,$(SLICE),$(SLICE_ECO3_NETLIST),$(SLICE_ECO2_VIEWS)/$(SLICE).v,$(SLICE_ECO3_BUILD)/equivalence_synth/in/reference.v.boxes,$(ECO3_SELFTEST)/unpatched)

# Draw the release 1.2 slice for the README, the ECO's cells marked
picture-slice-eco3: final-slice-eco3
	$(call stage,$(SLICE_ECO3_BUILD)/layout.png,$(SLICE_ECO3_BUILD)/final.def $(SLICE_CONFIG) eco/picture.tcl,$(SLICE_ECO3_ENV) DEF=$(SLICE_ECO3_BUILD)/final.def PICTURE=$(SLICE_ECO3_BUILD)/layout.png MARKED_CELLS='eco_range*' QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit eco/picture.tcl,$(SLICE_ECO3_BUILD)/logs/picture.log)
	cp $(SLICE_ECO3_BUILD)/layout.png runs/$(SLICE)_eco3_layout.png
