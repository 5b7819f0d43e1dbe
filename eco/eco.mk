# Late kit update ECO

ECO_KIT = build/eco
BANNED_CELLS = $(ECO_KIT)/banned_cells.txt
ECO_RULES = $(ECO_KIT)/rcx_patterns.rules
ECO_ESTIMATES = $(ECO_KIT)/setRC.tcl
KIT_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KIT_ESTIMATES = $(PLATFORM_DIR)/setRC.tcl

.PHONY: eco-kit eco-rules-check test-eco-rules-check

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
