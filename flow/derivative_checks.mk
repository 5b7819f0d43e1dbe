# Own checks of the 512-connection derivative

DERIVATIVE_CHECKS = $(CHECKS)/derivative

# Run the release checks' own targets on the derivative
# Naming the derivative's levels moves every build folder, view, sign-off run and report
# that those targets read. The top keeps release 1.x's constraints, which the derivative
# is built and signed off with, and its crossing load is measured with the update's rules.
DERIVATIVE_CHECK_VARIABLES = SLICE=$(SLICE_512) TOP=$(TOP_512) CHECKS=$(DERIVATIVE_CHECKS) RCX_RULES=$(ECO_RULES) \
  FLAT_FUNC_SDC=$(TOP_FUNC_SDC) FLAT_SHIFT_SDC=$(FLAT_SHIFT_SDC)

.PHONY: check-512 check-flat-timing-512 check-cells-512 check-ir-sum-512 check-scan-512 check-xprop-512 \
  check-banned-512 check-512-selftest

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

# Every part runs even when one before it fails
check-512:
	@failed=0; \
	$(SUBMAKE) check-flat-timing-512 || failed=1; \
	$(SUBMAKE) check-cells-512 || failed=1; \
	$(SUBMAKE) check-ir-sum-512 || failed=1; \
	$(SUBMAKE) check-scan-512 || failed=1; \
	$(SUBMAKE) check-xprop-512 || failed=1; \
	$(SUBMAKE) check-banned-512 || failed=1; \
	$(call verdict,own checks of the 512-connection derivative)

# Self-test: the banned count on a slice with one banned master put in, the IR sum on
# release 1.x's reports, then the release self-test's flat timing and scan cases on the
# derivative's layouts
check-512-selftest: SELFTEST = $(DERIVATIVE_CHECKS)/selftest
check-512-selftest:
	@mkdir -p $(SELFTEST)
	@failed=0; \
	sed '0,/ INVx1_ASAP7_75t_L / s// INVx1_ASAP7_75t_SL /' $(SLICE_512_CHECK_DEF) > $(SELFTEST)/banned.def || failed=1; \
	$(call expect_failure,banned,^FAIL 1 banned instances of class slvt_x1 in $(SLICE_512),$(SUBMAKE) check-banned-512 \
	  BANNED_512=$(SELFTEST)/banned SLICE_512_CHECK_DEF=$(SELFTEST)/banned.def); \
	$(call expect_failure,ir_level,is not a report of $(SLICE_512),$(SUBMAKE) check-ir-sum-512 \
	  SLICE_IR_REPORT=tests/cases/ir_slice_report.json TOP_IR_REPORT=tests/cases/ir_top_report.json); \
	$(SUBMAKE) check-selftest-flat $(DERIVATIVE_CHECK_VARIABLES) || failed=1; \
	$(SUBMAKE) check-selftest-scan $(DERIVATIVE_CHECK_VARIABLES) || failed=1; \
	$(call verdict,self-test of the derivative's checks)
