# Own sign-off checks

CHECKS = build/checks
CHECK_THREADS = 4
CHECK_TIME_LIMIT = timeout 1800
SIGNOFF_RUNS = build/signoff
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-crossing check-flat-timing check-cells check-cells-slice check-cells-top check-ir-sum check-scan check-scan-slice \
  check-scan-top check-xprop check-selftest check-selftest-flat check-selftest-scan

# A full sign-off run's layout, netlist and parasitics where one exists, else the flow's own
# $(call signoff_or,LEVEL,FILE IN THE RUN,FILE OF THE FLOW)
signoff_or = $(if $(wildcard $(SIGNOFF_RUNS)/$(1)/layout/final.v),$(SIGNOFF_RUNS)/$(1)/$(2),$(3))

SLICE_CHECK_NETLIST = $(call signoff_or,$(SLICE),layout/final.v,$(SLICE_VIEWS)/$(SLICE).v)
SLICE_CHECK_SPEF_SLOW = $(call signoff_or,$(SLICE),parasitics/SS.spef,$(SLICE_VIEWS)/$(SLICE).spef)
SLICE_CHECK_SPEF_FAST = $(call signoff_or,$(SLICE),parasitics/FF.spef,$(SLICE_VIEWS)/$(SLICE).spef)
SLICE_CHECK_DEF = $(call signoff_or,$(SLICE),layout/final.def,$(SLICE_BUILD)/final.def)
TOP_CHECK_NETLIST = $(call signoff_or,$(TOP),layout/final.v,$(TOP_BUILD)/views/$(TOP).v)
TOP_CHECK_SPEF_SLOW = $(call signoff_or,$(TOP),parasitics/SS.spef,$(TOP_BUILD)/views/$(TOP).spef)
TOP_CHECK_SPEF_FAST = $(call signoff_or,$(TOP),parasitics/FF.spef,$(TOP_BUILD)/views/$(TOP).spef)
TOP_CHECK_DEF = $(call signoff_or,$(TOP),layout/final.def,$(TOP_BUILD)/final.def)

# Close a check on its own verdict: $(call verdict,NAME)
verdict = if [ $$failed = 0 ]; then echo "$(1): every part passed"; echo PASS; \
  else echo "$(1): a part failed"; echo FAIL; exit 1; fi

# Flat timing
# The slow functional session writes the mean insertion that the fast one scales the
# port engines' trees by, so it runs first.
FLAT = $(CHECKS)/flat_timing
FLAT_SESSIONS = func:slow shift:slow func:fast shift:fast
FLAT_FUNC_SDC = $(TOP_FUNC_SDC)
FLAT_SHIFT_SDC = constraints/$(TOP)_shift.sdc

# The top's wires that cross the slices load the nets of both levels, and neither level's
# extraction sees the other. Each such net gets the load that the extraction rules give
# for its crossings, spread over its load pins, in a copy of its level's parasitics.
CROSSING = $(CHECKS)/crossing
CROSSING_LOADS ?= $(CROSSING)/loads.csv
SLICE_INSTANCES = u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# Leave FLAT_CROSSING at 1: 0 times the layouts without the crossing load, for comparison
FLAT_CROSSING ?= 1

check-crossing:
	@mkdir -p $(CROSSING)
	@echo "Measuring the load of the top's wires over the slices"
	@python3 scripts/crossing_load.py measure --top-def $(TOP_CHECK_DEF) --slice-def $(SLICE_CHECK_DEF) \
	  --slice-master $(SLICE) --top-level $(TOP) --tech-lef $(TECH_LEF) --rules $(RCX_RULES) \
	  --out $(CROSSING)/loads.csv --summary $(CROSSING)/summary.txt \
	  2>&1 | tee $(CROSSING)/measure.log
	@grep -qx PASS $(CROSSING)/measure.log

# $(call crossing_spef,LEVEL,SPEF,OUTPUT)
crossing_spef = python3 scripts/crossing_load.py annotate --loads $(CROSSING_LOADS) --level $(1) --spef $(2) \
  --out $(3) > $(3).log 2>&1 && tail -1 $(3).log | grep -qx PASS && head -1 $(3).log || { tail -3 $(3).log; failed=1; }

check-flat-timing:
	@mkdir -p $(FLAT)/spef
	@rm -f $(FLAT)/insertion_mean_slow.txt
	@failed=0; \
	if [ $(FLAT_CROSSING) = 1 ] && [ $(CROSSING_LOADS) = $(CROSSING)/loads.csv ]; then \
	  $(SUBMAKE) check-crossing || failed=1; \
	fi; \
	if [ $(FLAT_CROSSING) = 1 ]; then \
	  echo "Adding the crossing load of $(CROSSING_LOADS) to the parasitics"; \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then slice_spef=$(SLICE_CHECK_SPEF_SLOW); top_spef=$(TOP_CHECK_SPEF_SLOW); \
	    else slice_spef=$(SLICE_CHECK_SPEF_FAST); top_spef=$(TOP_CHECK_SPEF_FAST); fi; \
	    $(call crossing_spef,$(TOP),$$top_spef,$(FLAT)/spef/$(TOP)_$$corner.spef); \
	    for instance in $(SLICE_INSTANCES); do \
	      $(call crossing_spef,$$instance,$$slice_spef,$(FLAT)/spef/$${instance}_$$corner.spef); \
	    done; \
	  done; \
	fi; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%:*}; \
	  corner=$${session#*:}; \
	  if [ $$corner = slow ]; then \
	    libs="$(LIBERTY)"; slice_spef=$(SLICE_CHECK_SPEF_SLOW); top_spef=$(TOP_CHECK_SPEF_SLOW); \
	  else \
	    libs="$(FAST_LIBERTY)"; slice_spef=$(SLICE_CHECK_SPEF_FAST); top_spef=$(TOP_CHECK_SPEF_FAST); \
	  fi; \
	  crossing_loads=$(CROSSING_LOADS); \
	  if [ $(FLAT_CROSSING) = 1 ]; then \
	    slice_spef=$(FLAT)/spef/%s_$$corner.spef; top_spef=$(FLAT)/spef/$(TOP)_$$corner.spef; \
	  else \
	    echo "The crossing load is left out of this run"; \
	  fi; \
	  if [ $$mode = func ]; then sdc=$(FLAT_FUNC_SDC); else sdc=$(FLAT_SHIFT_SDC); fi; \
	  MODE=$$mode CORNER=$$corner LIBS="$$libs" SDC=$$sdc SLICE_SPEF=$$slice_spef TOP_SPEF=$$top_spef CROSSING_LOADS=$$crossing_loads \
	    TOP_LEVEL=$(TOP) SLICE_NETLIST=$(SLICE_CHECK_NETLIST) TOP_NETLIST=$(TOP_CHECK_NETLIST) REPORT_DIR=$(FLAT) \
	    THREADS=$(CHECK_THREADS) $(CHECK_TIME_LIMIT) $(PNR) scripts/flat_timing.tcl 2>&1 | tee $(FLAT)/$${mode}_$$corner.log \
	    | $(PNR_PROGRESS) || failed=1; \
	done; \
	$(call verdict,flat timing)

# Utilization and SLVT share
# The slice's floorplan is sized for 54% on the placed design with scan. The top has no
# target, so its figure is only reported.
CELLS = $(CHECKS)/cells
SLICE_UTILIZATION = 54
CELL_LEFS = $(KIT_LEFS) $(SLICE_VIEWS)/$(SLICE).lef
SLICE_PLACED_DEF = $(SLICE_BUILD)/placed.def
TOP_PLACED_DEF = $(TOP_BUILD)/placed.def

# $(call check_cells,LEVEL,STAGE,DEF,UTILIZATION TARGET)
check_cells = LEVEL=$(1) STAGE=$(2) DEF=$(3) UTILIZATION_TARGET=$(4) LEFS="$(CELL_LEFS)" \
  $(CHECK_TIME_LIMIT) $(PNR) scripts/check_cells.tcl 2>&1 | tee $(CELLS)/$(1)_$(2).log | $(PNR_PROGRESS) || failed=1

check-cells-slice:
	@mkdir -p $(CELLS)
	@failed=0; \
	$(call check_cells,$(SLICE),placed,$(SLICE_PLACED_DEF),$(SLICE_UTILIZATION)); \
	$(call check_cells,$(SLICE),final,$(SLICE_CHECK_DEF)); \
	$(call verdict,cells of $(SLICE))

check-cells-top:
	@mkdir -p $(CELLS)
	@failed=0; \
	$(call check_cells,$(TOP),placed,$(TOP_PLACED_DEF)); \
	$(call check_cells,$(TOP),final,$(TOP_CHECK_DEF)); \
	$(call verdict,cells of $(TOP))

# Count the whole engine's routed cells, eight slices and the top
check-cells:
	@failed=0; \
	$(SUBMAKE) check-cells-slice || failed=1; \
	$(SUBMAKE) check-cells-top || failed=1; \
	slice=$$(sed -n 's/^logic cells \([0-9]*\):.*/\1/p' $(CELLS)/$(SLICE)_final.log); \
	top=$$(sed -n 's/^logic cells \([0-9]*\):.*/\1/p' $(CELLS)/$(TOP)_final.log); \
	if [ -n "$$slice" ] && [ -n "$$top" ]; then \
	  echo "engine cells $$((8 * slice + top)) (8 x $$slice in the slices, $$top in the top)"; \
	else \
	  echo "FAIL no routed cell count of a level"; failed=1; \
	fi; \
	$(call verdict,cells)

# IR drop of the two levels, from their last full sign-off runs
SLICE_IR_REPORT = $(SIGNOFF_RUNS)/$(SLICE)/report.json
TOP_IR_REPORT = $(SIGNOFF_RUNS)/$(TOP)/report.json

check-ir-sum:
	@SLICE_LEVEL=$(SLICE) TOP_LEVEL=$(TOP) SLICE_REPORT=$(SLICE_IR_REPORT) TOP_REPORT=$(TOP_IR_REPORT) tclsh scripts/ir_sum.tcl

# Scan shift through every chain, the slices left as black boxes at the top
SCAN = $(CHECKS)/scan
CELL_SOURCES = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_*.v)) \
  scripts/scan_shift_cells.v
CELL_MODELS = $(foreach flavour,R L SL,$(CHECKS)/cells/asap7_$(flavour).v)
SCAN_MODELS = $(CELL_MODELS) tb/models/fakeregfile_128x64.sv

# Model every flavour's logic cells by the kit's RVT models, and its flops and clock gates
# by the project's own
$(CHECKS)/cells/asap7_%.v: $(CELL_SOURCES)
	@mkdir -p $(@D)
	@echo "Writing the cell models of flavour $*"
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_SOURCES) > $@

# $(call scan_shift,LEVEL,NETLIST,FIRST:LAST CHAIN[,BLACK BOX OPTION])
scan_shift = mkdir -p $(SCAN)/$(1); \
  { python3 scripts/scan_shift.py --netlist $(2) --top $(1) --chains $(3) $(4) --bench $(SCAN)/$(1)/scan_shift_tb.sv && \
    echo "Shifting the chains of $(1)" && \
    $(call shift_sim,scan_shift_tb,$(SCAN)/$(1)/scan_shift_tb.sv $(2) $(SCAN_MODELS),$(SCAN)/$(1)/build,$(CHECK_THREADS)); } \
    2>&1 | tee $(SCAN)/$(1).log || failed=1; \
  grep -qx PASS $(SCAN)/$(1).log || failed=1

check-scan-slice: $(CELL_MODELS)
	@failed=0; \
	$(call scan_shift,$(SLICE),$(SLICE_CHECK_NETLIST),0:3); \
	$(call verdict,scan shift of $(SLICE))

check-scan-top: $(CELL_MODELS)
	@failed=0; \
	$(call scan_shift,$(TOP),$(TOP_CHECK_NETLIST),32:34,--blackbox $(SLICE) $(SLICE_CHECK_NETLIST)); \
	$(call verdict,scan shift of $(TOP))

check-scan:
	@failed=0; \
	$(SUBMAKE) check-scan-slice || failed=1; \
	$(SUBMAKE) check-scan-top || failed=1; \
	$(call verdict,scan shift)

# Control outputs after reset, in four states from X
XPROP = $(CHECKS)/xprop
XPROP_RTL ?= $(RTL)
XPROP_FILES = $(XPROP)/level.svh $(XPROP_RTL) tb/models/fakeregfile_128x64.sv tb/models/icg_cells.sv tests/xprop_tb.sv
XPROP_PLUSARGS =

# The bench names the level under test by the macro that the first file defines
check-xprop:
	@mkdir -p $(XPROP)
	@echo '`define CCE_TOP $(TOP)' > $(XPROP)/level.svh
	@echo "Simulating $(TOP) from X through its resets"
	@failed=0; \
	$(CHECK_TIME_LIMIT) $(call xprop_sim,xprop_tb,$(XPROP_FILES),$(XPROP_PLUSARGS)) 2>&1 | tee $(XPROP)/run.log || failed=1; \
	grep -qx PASS $(XPROP)/run.log || failed=1; \
	$(call verdict,four-state run)

# Self-test: every check must fail on its bad input, and for the expected reason
SELFTEST = $(CHECKS)/selftest

# $(call expect_failure,NAME,EXPECTED LINE,COMMAND)
expect_failure = echo "Self-test $(1)"; \
  if ( $(3) ) > $(SELFTEST)/$(1).log 2>&1; then \
    echo "  the check passed its bad input"; failed=1; \
  elif grep -q "$(2)" $(SELFTEST)/$(1).log; then \
    echo "  failed as expected: $$(grep -m1 "$(2)" $(SELFTEST)/$(1).log)"; \
  else \
    tail -5 $(SELFTEST)/$(1).log; echo "  failed for another reason"; failed=1; \
  fi

# Flat timing on a tight budget, a slow clock pin, a slow port input and a heavy crossing load
check-selftest-flat:
	@mkdir -p $(SELFTEST)
	@failed=0; \
	$(call expect_failure,flat_setup,^FAIL setup,$(SUBMAKE) check-flat-timing FLAT_SESSIONS=func:slow \
	  FLAT=$(SELFTEST)/flat_setup FLAT_FUNC_SDC=tests/cases/cce_top_func_tight.sdc); \
	python3 tests/cases/tamper_netlist.py delay $(TOP_CHECK_NETLIST) $(SELFTEST)/slow_clock.v \
	  --instance u_slice7 --pin clk --buffers 40 || failed=1; \
	$(call expect_failure,flat_insertion,^FAIL insertion,$(SUBMAKE) check-flat-timing FLAT_SESSIONS=func:slow \
	  FLAT=$(SELFTEST)/flat_insertion TOP_CHECK_NETLIST=$(SELFTEST)/slow_clock.v); \
	python3 tests/cases/tamper_netlist.py delay $(TOP_CHECK_NETLIST) $(SELFTEST)/slow_event.v \
	  --instance u_slice0 --pin ev_valid --buffers 60 || failed=1; \
	$(call expect_failure,flat_ports,^FAIL port inputs setup,$(SUBMAKE) check-flat-timing FLAT_SESSIONS=func:slow \
	  FLAT=$(SELFTEST)/flat_ports TOP_CHECK_NETLIST=$(SELFTEST)/slow_event.v); \
	$(SUBMAKE) check-crossing CROSSING=$(SELFTEST)/crossing > $(SELFTEST)/crossing.log 2>&1 || failed=1; \
	awk -F, 'NR == 1 { print; next } { printf "%s,%s,%.4f\n", $$1, $$2, $$3 * 50 }' \
	  $(SELFTEST)/crossing/loads.csv > $(SELFTEST)/heavy_loads.csv || failed=1; \
	$(call expect_failure,flat_crossing,^FAIL setup,$(SUBMAKE) check-flat-timing FLAT_SESSIONS=func:slow \
	  FLAT=$(SELFTEST)/flat_crossing CROSSING_LOADS=$(SELFTEST)/heavy_loads.csv); \
	$(call expect_failure,crossing_level,^FAIL no load of u_slice9,python3 scripts/crossing_load.py annotate \
	  --loads $(SELFTEST)/crossing/loads.csv --level u_slice9 --spef $(TOP_CHECK_SPEF_SLOW) --out $(SELFTEST)/no_level.spef); \
	$(call verdict,self-test of flat timing)

# Scan shift through a cut chain and through a flop held out of shift
check-selftest-scan: $(CELL_MODELS)
	@mkdir -p $(SELFTEST)
	@failed=0; \
	python3 tests/cases/tamper_netlist.py scan-link $(SLICE_CHECK_NETLIST) $(SELFTEST)/scan_link.v || failed=1; \
	$(call expect_failure,scan_link,^FAIL chain,$(SUBMAKE) check-scan-slice \
	  SCAN=$(SELFTEST)/scan_link SLICE_CHECK_NETLIST=$(SELFTEST)/scan_link.v); \
	python3 tests/cases/tamper_netlist.py scan-enable $(SLICE_CHECK_NETLIST) $(SELFTEST)/scan_enable.v || failed=1; \
	$(call expect_failure,scan_enable,expected,$(SUBMAKE) check-scan-slice \
	  SCAN=$(SELFTEST)/scan_enable SLICE_CHECK_NETLIST=$(SELFTEST)/scan_enable.v); \
	$(call verdict,self-test of scan shift)

check-selftest: $(CELL_MODELS)
	@mkdir -p $(SELFTEST)
	@failed=0; \
	$(SUBMAKE) check-selftest-flat || failed=1; \
	sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(SLICE_PLACED_DEF) > $(SELFTEST)/all_slvt.def || failed=1; \
	$(call expect_failure,cells_slvt,^FAIL SLVT,$(SUBMAKE) check-cells-slice CELLS=$(SELFTEST)/cells \
	  SLICE_PLACED_DEF=$(SELFTEST)/all_slvt.def SLICE_CHECK_DEF=$(SELFTEST)/all_slvt.def); \
	$(call expect_failure,ir_over,^FAIL VDD,$(SUBMAKE) check-ir-sum \
	  SLICE_IR_REPORT=tests/cases/ir_slice_report.json TOP_IR_REPORT=tests/cases/ir_top_report.json); \
	$(call expect_failure,ir_missing,^FAIL missing input,$(SUBMAKE) check-ir-sum \
	  SLICE_IR_REPORT=tests/cases/ir_slice_report.json TOP_IR_REPORT=$(SELFTEST)/no_report.json); \
	$(SUBMAKE) check-selftest-scan || failed=1; \
	$(call expect_failure,xprop,is x,$(SUBMAKE) check-xprop XPROP=$(SELFTEST)/xprop XPROP_PLUSARGS=+no_reset); \
	sed '0,/ INVx1_ASAP7_75t_L / s// INVx1_ASAP7_75t_SL /' $(SLICE_ECO_CHECK_DEF) > $(SELFTEST)/eco_banned.def || failed=1; \
	$(call expect_failure,eco_banned,^FAIL 1 banned instances of class slvt_x1,python3 scripts/eco_compare.py \
	  --level $(SLICE) --frozen $(SLICE_CHECK_DEF) --eco $(SELFTEST)/eco_banned.def --banned $(BANNED_CELLS)); \
	sed 's/^\(.*u_ring.g_sram.*fakeregfile_128x64 + FIXED ( \)1080 /\11134 /' $(SLICE_ECO_CHECK_DEF) > $(SELFTEST)/eco_moved.def || failed=1; \
	$(call expect_failure,eco_moved,^FAIL u_ring,python3 scripts/eco_compare.py \
	  --level $(SLICE) --frozen $(SLICE_CHECK_DEF) --eco $(SELFTEST)/eco_moved.def --banned $(BANNED_CELLS)); \
	$(SUBMAKE) test-eco-rules-check || failed=1; \
	$(SUBMAKE) test-eco-verdict || failed=1; \
	$(call verdict,self-test)
