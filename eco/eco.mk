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
