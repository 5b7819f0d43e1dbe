# Own checks of the 512-connection derivative

DERIVATIVE_CHECKS = $(CHECKS)/derivative

# Run the release checks' own targets on the derivative
# Naming the derivative's levels moves every build folder, view, sign-off run and report
# that those targets read. The top keeps release 1.x's constraints, which the derivative
# is built and signed off with, and its crossing load is measured with the update's rules.
DERIVATIVE_CHECK_VARIABLES = SLICE=$(SLICE_512) TOP=$(TOP_512) CHECKS=$(DERIVATIVE_CHECKS) RCX_RULES=$(ECO_RULES) \
  FLAT_FUNC_SDC=$(TOP_FUNC_SDC) FLAT_SHIFT_SDC=$(FLAT_SHIFT_SDC)

.PHONY: check-512 check-flat-timing-512 check-cells-512 check-ir-sum-512 check-scan-512 check-xprop-512 \
  check-banned-512 check-spares-512 check-512-selftest check-spares-512-selftest

# Flat timing of both modes at both corners, with the crossing load
check-flat-timing-512:
	@$(SUBMAKE) check-flat-timing $(DERIVATIVE_CHECK_VARIABLES)

# Slice placed and routed, the top, and the engine's routed cells
check-cells-512:
	@$(SUBMAKE) check-cells $(DERIVATIVE_CHECK_VARIABLES)

check-ir-sum-512:
	@$(SUBMAKE) check-ir-sum $(DERIVATIVE_CHECK_VARIABLES)

check-scan-512:
	@$(SUBMAKE) check-scan $(DERIVATIVE_CHECK_VARIABLES)

check-xprop-512: derivative-sources
	@$(SUBMAKE) check-xprop $(DERIVATIVE_CHECK_VARIABLES) XPROP_RTL="$(RTL_512)"

# Banned instances of both levels
BANNED_512 = $(DERIVATIVE_CHECKS)/banned
SLICE_512_CHECK_DEF = $(call signoff_or,$(SLICE_512),layout/final.def,$(SLICE_512_BUILD)/final.def)
TOP_512_CHECK_DEF = $(call signoff_or,$(TOP_512),layout/final.def,$(TOP_512_BUILD)/final.def)

# $(call banned_count,LEVEL,DEF)
banned_count = python3 scripts/banned_count.py --level $(1) --def $(2) --banned $(BANNED_CELLS) 2>&1 \
  | tee $(BANNED_512)/$(1).log || failed=1

check-banned-512:
	@mkdir -p $(BANNED_512)
	@failed=0; \
	$(call banned_count,$(SLICE_512),$(SLICE_512_CHECK_DEF)); \
	$(call banned_count,$(TOP_512),$(TOP_512_CHECK_DEF)); \
	$(call verdict,banned instances of the derivative)

# Spare cells of both levels
# Each level's options give its expected groups, gates, flip-flops and groups without
# flip-flops. The top's column of groups in the central channel has no room for flip-flops
# between the slices' halos, so its 20 groups hold gates only.
SPARES_512 = $(DERIVATIVE_CHECKS)/spares
SLICE_512_SPARES = --groups 45 --gates 765 --flops 90 --short 0
TOP_512_SPARES = --groups 60 --gates 1020 --flops 80 --short 20

# $(call spare_cells_run,LEVEL,DEF,EXPECTED COUNTS[,SETTINGS])
spare_cells_run = python3 scripts/spare_cells_check.py --level $(1) --def $(2) --config $(or $(4),flow/$(1).cfg.tcl) \
  --lef $(KIT_LEFS) --banned $(BANNED_CELLS) $(3)

# $(call spare_cells,LEVEL,DEF,EXPECTED COUNTS)
spare_cells = $(call spare_cells_run,$(1),$(2),$(3)) 2>&1 | tee $(SPARES_512)/$(1).log || failed=1

check-spares-512:
	@mkdir -p $(SPARES_512)
	@failed=0; \
	$(call spare_cells,$(SLICE_512),$(SLICE_512_CHECK_DEF),$(SLICE_512_SPARES)); \
	$(call spare_cells,$(TOP_512),$(TOP_512_CHECK_DEF),$(TOP_512_SPARES)); \
	$(call verdict,spare cells of the derivative)

# Self-test of the spare cells: a fault planted in a copy of the slice, a truncated copy,
# the release slice without spares and a missing layout
# Each copy is as large as the slice's layout, so it is deleted after its case.
# $(call spare_fault,FAULT,EXPECTED LINE)
spare_fault = python3 tests/cases/tamper_spares.py $(1) $(SLICE_512_CHECK_DEF) $(SELFTEST)/spares_$(1).def \
    > $(SELFTEST)/spares_$(1)_planted.log 2>&1 || failed=1; \
  $(call expect_failure,spares_$(1),$(2),$(call spare_cells_run,$(SLICE_512),$(SELFTEST)/spares_$(1).def,$(SLICE_512_SPARES))); \
  rm -f $(SELFTEST)/spares_$(1).def

check-spares-512-selftest: SELFTEST = $(DERIVATIVE_CHECKS)/selftest
check-spares-512-selftest:
	@mkdir -p $(SELFTEST)
	@failed=0; \
	$(call spare_fault,input,^FAIL spare_[0-9_]*nand2x1_[0-9]* B is not on tie net); \
	$(call spare_fault,output,^FAIL spare_[0-9_]*invx1_[0-9]* Y drives); \
	$(call spare_fault,flop,^FAIL spare_[0-9_]* has a flip-flop count of 1); \
	$(call spare_fault,clock,^FAIL spare_[0-9_]*dffhqnx1_[0-9]* CLK is on tie net); \
	$(call spare_fault,banned,^FAIL spare_[0-9_]*invx1_[0-9]* has the banned master INVx1_ASAP7_75t_SL); \
	$(call spare_fault,distance,^FAIL spare_[0-9_]*bufx2_[0-9]* lies [0-9.]* um from); \
	size=$$(stat -c %s $(SLICE_512_CHECK_DEF)) && \
	  head -c $$((size / 2)) $(SLICE_512_CHECK_DEF) > $(SELFTEST)/spares_truncated.def || failed=1; \
	$(call expect_failure,spares_truncated,^FAIL [A-Z]* of .* has no END line,$(call spare_cells_run,$(SLICE_512),$(SELFTEST)/spares_truncated.def,$(SLICE_512_SPARES))); \
	rm -f $(SELFTEST)/spares_truncated.def; \
	$(call expect_failure,spares_none,^FAIL no spare cell in $(SLICE),$(call spare_cells_run,$(SLICE),$(SLICE_CHECK_DEF),$(SLICE_512_SPARES),$(SLICE_512_CONFIG))); \
	$(call expect_failure,spares_missing,^FAIL missing input,$(call spare_cells_run,$(SLICE_512),$(SELFTEST)/spares_missing.def,$(SLICE_512_SPARES))); \
	$(call verdict,self-test of the spare cells check)

# Every part runs even when one before it fails
check-512:
	@failed=0; \
	$(SUBMAKE) check-flat-timing-512 || failed=1; \
	$(SUBMAKE) check-cells-512 || failed=1; \
	$(SUBMAKE) check-ir-sum-512 || failed=1; \
	$(SUBMAKE) check-scan-512 || failed=1; \
	$(SUBMAKE) check-xprop-512 || failed=1; \
	$(SUBMAKE) check-banned-512 || failed=1; \
	$(SUBMAKE) check-spares-512 || failed=1; \
	$(call verdict,own checks of the 512-connection derivative)

# Self-test: the banned count on a slice with one banned master put in, the IR sum on
# release 1.x's reports, the spare cells' cases, then the release self-test's flat timing
# and scan cases on the derivative's layouts
check-512-selftest: SELFTEST = $(DERIVATIVE_CHECKS)/selftest
check-512-selftest:
	@mkdir -p $(SELFTEST)
	@failed=0; \
	sed '0,/ INVx1_ASAP7_75t_L / s// INVx1_ASAP7_75t_SL /' $(SLICE_512_CHECK_DEF) > $(SELFTEST)/banned.def || failed=1; \
	$(call expect_failure,banned,^FAIL 1 banned instances of class slvt_x1 in $(SLICE_512),$(SUBMAKE) check-banned-512 \
	  BANNED_512=$(SELFTEST)/banned SLICE_512_CHECK_DEF=$(SELFTEST)/banned.def); \
	$(call expect_failure,ir_level,is not a report of $(SLICE_512),$(SUBMAKE) check-ir-sum-512 \
	  SLICE_IR_REPORT=tests/cases/ir_slice_report.json TOP_IR_REPORT=tests/cases/ir_top_report.json); \
	$(SUBMAKE) check-spares-512-selftest || failed=1; \
	$(SUBMAKE) check-selftest-flat $(DERIVATIVE_CHECK_VARIABLES) || failed=1; \
	$(SUBMAKE) check-selftest-scan $(DERIVATIVE_CHECK_VARIABLES) || failed=1; \
	$(call verdict,self-test of the derivative's checks)
