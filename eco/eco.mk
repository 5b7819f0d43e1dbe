# Late kit update ECO

ECO_KIT = build/eco
BANNED_CELLS = $(ECO_KIT)/banned_cells.txt
ECO_RULES = $(ECO_KIT)/rcx_patterns.rules
ECO_ESTIMATES = $(ECO_KIT)/setRC.tcl
KIT_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KIT_ESTIMATES = $(PLATFORM_DIR)/setRC.tcl

.PHONY: eco-kit eco-rules-check test-eco-rules-check eco-dry-slice eco-dry-top equiv-eco-dry-slice equiv-eco-dry-top \
  test-eco-verdict

# Banned masters, scaled extraction rules and estimates
eco-kit:
	$(call stage,$(BANNED_CELLS),eco/banned_cells.py $(SLOW_LIBS),python3 eco/banned_cells.py --out $(BANNED_CELLS) $(SLOW_LIBS),$(ECO_KIT)/logs/banned_cells.log)
	@tail -3 $(ECO_KIT)/logs/banned_cells.log
	$(call stage,$(ECO_RULES),eco/scale_rules.py $(KIT_RULES) $(KIT_ESTIMATES),python3 eco/scale_rules.py --rules $(KIT_RULES) --estimates $(KIT_ESTIMATES) --out-rules $(ECO_RULES) --out-estimates $(ECO_ESTIMATES),$(ECO_KIT)/logs/scale_rules.log)
	@cat $(ECO_KIT)/logs/scale_rules.log

# Extract the routed slice with the kit's rules and with the given ones, and compare
# $(call rules_check,RULES,ESTIMATES,FOLDER)
define rules_check
	@mkdir -p $(3)
	@echo "Extracting $(SLICE_BUILD)/final.odb with the kit's rules and with $(1)"
	@$(SLICE_PNR_ENV) DB=$(SLICE_BUILD)/final.odb RULES=$(KIT_RULES) SPEF=$(3)/kit.spef $(PNR) eco/extract.tcl \
	  > $(3)/kit.log 2>&1 || { tail -5 $(3)/kit.log; exit 1; }
	@$(SLICE_PNR_ENV) DB=$(SLICE_BUILD)/final.odb RULES=$(1) SPEF=$(3)/scaled.spef $(PNR) eco/extract.tcl \
	  > $(3)/scaled.log 2>&1 || { tail -5 $(3)/scaled.log; exit 1; }
	@python3 eco/check_rules.py --base-spef $(3)/kit.spef --scaled-spef $(3)/scaled.spef \
	  --base-estimates $(KIT_ESTIMATES) --scaled-estimates $(2) 2>&1 | tee $(3)/check.log
endef

eco-rules-check: eco-kit final-slice
	$(call rules_check,$(ECO_RULES),$(ECO_ESTIMATES),$(ECO_KIT)/check)

# The check must fail on the kit's own, unscaled files
test-eco-rules-check: final-slice
	@mkdir -p $(ECO_KIT)/selftest
	@if $(SUBMAKE) eco-rules-check-unscaled > $(ECO_KIT)/selftest/run.log 2>&1; then \
	  echo "FAIL: the rules check passed the unscaled rules"; exit 1; \
	elif grep -q "^FAIL total capacitance rose by 1.00000" $(ECO_KIT)/selftest/run.log; then \
	  echo "PASS: the rules check caught the unscaled rules"; \
	else \
	  tail -5 $(ECO_KIT)/selftest/run.log; echo "FAIL: the rules check failed for another reason"; exit 1; \
	fi

.PHONY: eco-rules-check-unscaled
eco-rules-check-unscaled:
	$(call rules_check,$(KIT_RULES),$(KIT_ESTIMATES),$(ECO_KIT)/selftest)

# Dry run of the ECO on a copy of a level's final database
ECO_FILES = eco/eco.tcl $(BANNED_CELLS) $(ECO_RULES) $(ECO_ESTIMATES) $(PNR_FILES) $(SLOW_LIBS) $(FAST_LIBS)
ECO_TIMING_FILES = eco/eco_timing.tcl $(ECO_ESTIMATES) $(PNR_FILES) $(SLOW_LIBS) $(FAST_LIBS)
eco_env = ECO_DIR=$(1) ECO_DB=$(1)/routed.odb BANNED_CELLS=$(BANNED_CELLS) ECO_RULES=$(ECO_RULES) \
  ECO_ESTIMATES=$(ECO_ESTIMATES)

# $(call eco_dry,LEVEL ENVIRONMENT,LEVEL BUILD,CONFIG,FUNCTIONAL SDC,SHIFT SDC,EXTRA INPUTS)
define eco_dry
	$(call stage,$(2)/eco_dry/eco.def,$(2)/final.odb $(3) $(4) $(ECO_FILES) $(6),cp $(2)/final.odb $(2)/eco_dry/routed.odb && $(1) $(call eco_env,$(2)/eco_dry) $(PNR) eco/eco.tcl,$(2)/eco_dry/logs/eco.log)
	$(call stage,$(2)/eco_dry/reports/func_before.rpt,$(2)/eco_dry/eco.def $(3) $(4) $(ECO_TIMING_FILES) $(6),$(1) $(call eco_timing_env,$(2),routed.odb,before.spef,$(4),func_before) $(PNR) eco/eco_timing.tcl,$(2)/eco_dry/logs/func_before.log)
	$(call stage,$(2)/eco_dry/reports/shift_before.rpt,$(2)/eco_dry/eco.def $(3) $(5) $(ECO_TIMING_FILES) $(6),$(1) $(call eco_timing_env,$(2),routed.odb,before.spef,$(5),shift_before) $(PNR) eco/eco_timing.tcl,$(2)/eco_dry/logs/shift_before.log)
	$(call stage,$(2)/eco_dry/reports/func_after.rpt,$(2)/eco_dry/eco.def $(3) $(4) $(ECO_TIMING_FILES) $(6),$(1) $(call eco_timing_env,$(2),eco.odb,eco.spef,$(4),func_after) $(PNR) eco/eco_timing.tcl,$(2)/eco_dry/logs/func_after.log)
	$(call stage,$(2)/eco_dry/reports/shift_after.rpt,$(2)/eco_dry/eco.def $(3) $(5) $(ECO_TIMING_FILES) $(6),$(1) $(call eco_timing_env,$(2),eco.odb,eco.spef,$(5),shift_after) $(PNR) eco/eco_timing.tcl,$(2)/eco_dry/logs/shift_after.log)
	@cat $(2)/eco_dry/reports/eco_summary.rpt $(foreach run,func_before func_after shift_before shift_after,$(2)/eco_dry/reports/$(run).rpt)
	@tail -1 $(2)/eco_dry/reports/eco_summary.rpt | grep -qx PASS || { echo "FAIL: the ECO of $(2) misses a target"; exit 1; }
endef

# $(call eco_timing_env,LEVEL BUILD,DATABASE,PARASITICS,SDC,LABEL)
eco_timing_env = DB=$(1)/eco_dry/$(2) SPEF=$(1)/eco_dry/$(3) SDC=$(4) LABEL=$(5) REPORT=$(1)/eco_dry/reports/$(5).rpt \
  ECO_ESTIMATES=$(ECO_ESTIMATES)

eco-dry-slice: eco-kit final-slice
	$(call eco_dry,$(SLICE_PNR_ENV),$(SLICE_BUILD),$(SLICE_CONFIG),$(SLICE_FUNC_SDC),$(SLICE_SHIFT_SDC))

# The top is timed with the slice's current views
eco-dry-top: eco-kit final-top
	$(call eco_dry,$(TOP_PNR_ENV),$(TOP_BUILD),$(TOP_CONFIG),$(TOP_FUNC_SDC),constraints/$(TOP)_shift.sdc,$(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB))

# Prove the slice after the dry run, scan included, equal to its RTL
equiv-eco-dry-slice: eco-dry-slice
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BUILD)/eco_dry/eco.v,$(SLICE_BUILD)/synth/stages,CONNECTIONS=$(CONNECTIONS),$(SLICE_BUILD)/eco_dry/equivalence)

# Prove the top after the dry run equal to its RTL, the slices as black boxes
equiv-eco-dry-top: eco-dry-top
	$(call equivalence,$(TOP),$(TOP_RTL),$(TOP_BUILD)/eco_dry/eco.v,$(TOP_BUILD)/synth/stages,,$(TOP_BUILD)/eco_dry/equivalence,$(SLICE),clk apb_clk)

# The ECO's verdict must fail on a slice whose cells are all RVT, which misses setup by far
ECO_SELFTEST = $(ECO_KIT)/selftest_verdict
test-eco-verdict: eco-kit final-slice
	@mkdir -p $(ECO_SELFTEST)
	@sed 's/_ASAP7_75t_S\?L /_ASAP7_75t_R /' $(SLICE_BUILD)/final.def > $(ECO_SELFTEST)/all_rvt.def
	@echo "Running the ECO on $(ECO_SELFTEST)/all_rvt.def"
	@$(SLICE_PNR_ENV) $(call eco_env,$(ECO_SELFTEST)) ECO_DB=$(ECO_SELFTEST)/all_rvt.def $(PNR) eco/eco.tcl \
	  > $(ECO_SELFTEST)/eco.log 2>&1 || { tail -5 $(ECO_SELFTEST)/eco.log; echo "FAIL: the ECO stopped"; exit 1; }
	@if tail -1 $(ECO_SELFTEST)/reports/eco_summary.rpt | grep -q "^FAIL.*setup missed"; then \
	  echo "PASS: the ECO's verdict caught the setup miss: $$(tail -1 $(ECO_SELFTEST)/reports/eco_summary.rpt)"; \
	else \
	  tail -3 $(ECO_SELFTEST)/reports/eco_summary.rpt; echo "FAIL: the ECO's verdict passed an all-RVT slice"; exit 1; \
	fi

# ECO configuration of each level
# The ECO starts from the frozen routed database, which make rebuilds from the frozen RTL
# and scripts. The slice goes first, and the top's ECO reads the slice's ECO views.
SLICE_ECO_BUILD = build/$(SLICE)_eco
TOP_ECO_BUILD = build/$(TOP)_eco
SLICE_ECO_VIEWS = $(SLICE_ECO_BUILD)/views
SLICE_ECO_ENV = $(subst BUILD_DIR=$(SLICE_BUILD),BUILD_DIR=$(SLICE_ECO_BUILD),$(SLICE_PNR_ENV))
TOP_ECO_ENV = $(subst BUILD_DIR=$(TOP_BUILD),BUILD_DIR=$(TOP_ECO_BUILD),$(subst $(SLICE_VIEWS)/,$(SLICE_ECO_VIEWS)/,$(TOP_PNR_ENV)))
SLICE_ECO_GDS_MERGE = $(subst $(SLICE_BUILD)/,$(SLICE_ECO_BUILD)/,$(SLICE_GDS_MERGE))
TOP_ECO_GDS_MERGE = $(subst $(TOP_BUILD)/,$(TOP_ECO_BUILD)/,$(subst $(SLICE_BUILD)/,$(SLICE_ECO_BUILD)/,$(TOP_GDS_MERGE)))
ECO_FINAL_FILES = eco/final.tcl $(ECO_RULES) $(PNR_FILES) $(SLOW_LIBS)

.PHONY: final-slice-eco views-slice-eco final-top-eco views-top-eco

# $(call eco_level,LEVEL ENVIRONMENT,FROZEN BUILD,ECO BUILD,CONFIG,EXTRA INPUTS)
define eco_level
	$(call stage,$(3)/eco.def,$(2)/final.odb $(4) $(ECO_FILES) $(5),mkdir -p $(3) && cp $(2)/final.odb $(3)/frozen.odb && $(1) $(call eco_env,$(3)) ECO_DB=$(3)/frozen.odb $(PNR) eco/eco.tcl,$(3)/logs/eco.log)
	@cat $(3)/reports/eco_summary.rpt
	@tail -1 $(3)/reports/eco_summary.rpt | grep -qx PASS || { echo "FAIL: the ECO of $(3) misses a target"; exit 1; }
	$(call stage,$(3)/final.def,$(3)/eco.def $(4) $(ECO_FINAL_FILES) $(5),$(1) ECO_RULES=$(ECO_RULES) $(PNR) eco/final.tcl,$(3)/logs/final.log)
endef

final-slice-eco: eco-kit final-slice
	$(call eco_level,$(SLICE_ECO_ENV),$(SLICE_BUILD),$(SLICE_ECO_BUILD),$(SLICE_CONFIG))
	$(call stage,$(SLICE_ECO_BUILD)/final.gds,$(SLICE_ECO_BUILD)/final.def $(KIT_LEFS) $(KIT_GDS),$(SLICE_ECO_GDS_MERGE),$(SLICE_ECO_BUILD)/logs/gds.log)

# Write the top's views of the ECO slice, one corner a session
SLICE_ECO_VIEW_FILES = $(SLICE_ECO_BUILD)/final.def $(SLICE_CONFIG) $(SLICE_FUNC_SDC) flow/views.tcl $(PNR_FILES)
views-slice-eco: final-slice-eco
	$(call stage,$(SLICE_ECO_VIEWS)/$(SLICE)_slow.lib,$(SLICE_ECO_VIEW_FILES) $(SLOW_LIBS),$(SLICE_ECO_ENV) CORNER=slow $(PNR) flow/views.tcl,$(SLICE_ECO_BUILD)/logs/views_slow.log)
	$(call stage,$(SLICE_ECO_VIEWS)/$(SLICE)_fast.lib,$(SLICE_ECO_VIEW_FILES) $(FAST_LIBS),$(SLICE_ECO_ENV) CORNER=fast $(PNR) flow/views.tcl,$(SLICE_ECO_BUILD)/logs/views_fast.log)
	$(call stage,$(SLICE_ECO_VIEWS)/$(SLICE)_typical.lib,$(SLICE_ECO_VIEW_FILES) $(TYPICAL_LIBS),$(SLICE_ECO_ENV) CORNER=typical $(PNR) flow/views.tcl,$(SLICE_ECO_BUILD)/logs/views_typical.log)

final-top-eco: eco-kit final-top views-slice-eco
	$(call eco_level,$(TOP_ECO_ENV),$(TOP_BUILD),$(TOP_ECO_BUILD),$(TOP_CONFIG),$(SLICE_ECO_VIEWS)/$(SLICE).lef $(SLICE_ECO_VIEWS)/$(SLICE)_slow.lib $(SLICE_ECO_VIEWS)/$(SLICE)_fast.lib)
	$(call stage,$(TOP_ECO_BUILD)/final.gds,$(TOP_ECO_BUILD)/final.def $(SLICE_ECO_BUILD)/final.gds $(SLICE_ECO_VIEWS)/$(SLICE).lef $(KIT_LEFS) $(KIT_GDS),$(TOP_ECO_GDS_MERGE),$(TOP_ECO_BUILD)/logs/gds.log)

# Write the ECO top's own views, one corner a session
TOP_ECO_VIEW_ENV = $(TOP_ECO_ENV) SLICE_TYPICAL_LIBERTY=$(SLICE_ECO_VIEWS)/$(SLICE)_typical.lib
TOP_ECO_VIEW_FILES = $(TOP_ECO_BUILD)/final.def $(TOP_CONFIG) $(TOP_FUNC_SDC) flow/views.tcl flow/top_views.tcl $(PNR_FILES) \
  $(SLICE_ECO_VIEWS)/$(SLICE)_slow.lib $(SLICE_ECO_VIEWS)/$(SLICE)_fast.lib $(SLICE_ECO_VIEWS)/$(SLICE)_typical.lib
views-top-eco: final-top-eco
	$(call stage,$(TOP_ECO_BUILD)/views/$(TOP)_slow.lib,$(TOP_ECO_VIEW_FILES) $(SLOW_LIBS),$(TOP_ECO_VIEW_ENV) CORNER=slow $(PNR) flow/top_views.tcl,$(TOP_ECO_BUILD)/logs/views_slow.log)
	$(call stage,$(TOP_ECO_BUILD)/views/$(TOP)_fast.lib,$(TOP_ECO_VIEW_FILES) $(FAST_LIBS),$(TOP_ECO_VIEW_ENV) CORNER=fast $(PNR) flow/top_views.tcl,$(TOP_ECO_BUILD)/logs/views_fast.log)
	$(call stage,$(TOP_ECO_BUILD)/views/$(TOP)_typical.lib,$(TOP_ECO_VIEW_FILES) $(TYPICAL_LIBS),$(TOP_ECO_VIEW_ENV) CORNER=typical $(PNR) flow/top_views.tcl,$(TOP_ECO_BUILD)/logs/views_typical.log)

# Own checks on the ECO layouts
# Each reads the ECO sign-off run's layout, netlist and parasitics where one exists, and
# else the ECO flow's own, as the frozen checks do.
ECO_CHECKS = $(CHECKS)/eco
SLICE_ECO_CHECK_DEF = $(call signoff_or,$(SLICE)_eco,layout/final.def,$(SLICE_ECO_BUILD)/final.def)
TOP_ECO_CHECK_DEF = $(call signoff_or,$(TOP)_eco,layout/final.def,$(TOP_ECO_BUILD)/final.def)
ECO_CHECK_VARIABLES = \
  SLICE_CHECK_NETLIST=$(call signoff_or,$(SLICE)_eco,layout/final.v,$(SLICE_ECO_VIEWS)/$(SLICE).v) \
  SLICE_CHECK_SPEF_SLOW=$(call signoff_or,$(SLICE)_eco,parasitics/SS.spef,$(SLICE_ECO_VIEWS)/$(SLICE).spef) \
  SLICE_CHECK_SPEF_FAST=$(call signoff_or,$(SLICE)_eco,parasitics/FF.spef,$(SLICE_ECO_VIEWS)/$(SLICE).spef) \
  SLICE_CHECK_DEF=$(SLICE_ECO_CHECK_DEF) \
  TOP_CHECK_NETLIST=$(call signoff_or,$(TOP)_eco,layout/final.v,$(TOP_ECO_BUILD)/views/$(TOP).v) \
  TOP_CHECK_SPEF_SLOW=$(call signoff_or,$(TOP)_eco,parasitics/SS.spef,$(TOP_ECO_BUILD)/views/$(TOP).spef) \
  TOP_CHECK_SPEF_FAST=$(call signoff_or,$(TOP)_eco,parasitics/FF.spef,$(TOP_ECO_BUILD)/views/$(TOP).spef) \
  TOP_CHECK_DEF=$(TOP_ECO_CHECK_DEF)

.PHONY: check-eco check-eco-compare check-eco-flat-timing check-eco-cells check-eco-ir-sum check-eco-scan

# Banned instances, the share of other cells touched, and macros and slices in place
check-eco-compare:
	@mkdir -p $(ECO_CHECKS)
	@failed=0; \
	python3 scripts/eco_compare.py --level $(SLICE) --frozen $(SLICE_CHECK_DEF) --eco $(SLICE_ECO_CHECK_DEF) \
	  --banned $(BANNED_CELLS) 2>&1 | tee $(ECO_CHECKS)/compare_$(SLICE).log || failed=1; \
	python3 scripts/eco_compare.py --level $(TOP) --frozen $(TOP_CHECK_DEF) --eco $(TOP_ECO_CHECK_DEF) \
	  --banned $(BANNED_CELLS) 2>&1 | tee $(ECO_CHECKS)/compare_$(TOP).log || failed=1; \
	$(call verdict,ECO against the frozen layouts)

# Flat timing on the ECO views, with the update's rules for the crossing load as well
check-eco-flat-timing:
	@$(SUBMAKE) check-flat-timing FLAT=$(ECO_CHECKS)/flat_timing CROSSING=$(ECO_CHECKS)/crossing \
	  RCX_RULES=$(ECO_RULES) $(ECO_CHECK_VARIABLES)

check-eco-cells: CELLS = $(ECO_CHECKS)/cells
check-eco-cells:
	@mkdir -p $(CELLS)
	@failed=0; \
	$(call check_cells,$(SLICE),eco,$(SLICE_ECO_CHECK_DEF)); \
	$(call check_cells,$(TOP),eco,$(TOP_ECO_CHECK_DEF)); \
	$(call verdict,cells of the ECO layouts)

check-eco-ir-sum:
	@$(SUBMAKE) check-ir-sum SLICE_IR_REPORT=$(SIGNOFF_RUNS)/$(SLICE)_eco/report.json \
	  TOP_IR_REPORT=$(SIGNOFF_RUNS)/$(TOP)_eco/report.json

check-eco-scan: $(CELL_MODELS)
	@$(SUBMAKE) check-scan SCAN=$(ECO_CHECKS)/scan $(ECO_CHECK_VARIABLES)

check-eco:
	@failed=0; \
	$(SUBMAKE) check-eco-compare || failed=1; \
	$(SUBMAKE) check-eco-flat-timing || failed=1; \
	$(SUBMAKE) check-eco-cells || failed=1; \
	$(SUBMAKE) check-eco-ir-sum || failed=1; \
	$(SUBMAKE) check-eco-scan || failed=1; \
	$(call verdict,own checks of the ECO layouts)
