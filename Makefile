# Sandfly-CCE build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place-slice

include tools/flow.mk

# The top level's stages
include flow/top.mk

# The project's own checks beside sign-off
include flow/checks.mk

# The late kit update's ECO
include eco/eco.mk

# The functional ECOs of releases 1.1, 1.2 and 1.4
include tools/eco.mk
include eco/functional.mk
include eco/ring_range.mk
include eco/send_reset.mk

# The 512-connection derivative
include tools/derivative.mk
include flow/derivative.mk
include flow/derivative_checks.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS

# Slow corner in three flavours, RVT first for its units, SRAM last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach flavour,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeregfile_128x64.lib
export LIBERTY := $(strip $(SLOW_LIBS))

# Fast and typical corners, with the SRAM's only view in each
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
export FAST_LIBERTY := $(strip $(FAST_LIBS))
export TYPICAL_LIBERTY := $(strip $(TYPICAL_LIBS))

# Run a stage unless the sum of its inputs equals the one kept beside its output.
# A stage's inputs include the previous stage's output, so a change runs on down the
# flow only as far as the outputs change. File dates play no part. An older release's copy
# of a changed source counts under its own path in rtl/ or tb/, so that the release's
# stages keep the sums they were built with.
# A GDS carries the time at which it was written, so a stage that writes one clears those
# dates, and a GDS that a later stage reads gives it the same sum in every build. The
# clearing stays out of the sum, so that the stages of the earlier releases keep theirs.
# $(call stage,OUTPUT,INPUT FILES,COMMAND,LOG)
define stage
	@mkdir -p $(dir $(1)) $(dir $(4))
	@sum=$$( (sha256sum $(2); echo '$(3)') | sed 's|$(RELEASE_1_0)/||g; s|$(RELEASE_1_1)/||g; s|$(RELEASE_1_3)/||g' | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$sum" = "$$(cat $(1).inputs 2>/dev/null)" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(1).inputs; \
	  echo "Making $(1), log in $(4)"; \
	  ( $(3) ) > $(4) 2>&1 || { tail -20 $(4); exit 1; }; \
	  [ -f $(1) ] || { echo "$(1) was not written"; exit 1; }; \
	  $(if $(filter %.gds,$(1)),python3 scripts/gds_clear_dates.py $(1) >> $(4) 2>&1 || { tail -1 $(4); exit 1; };) \
	  echo "$$sum" > $(1).inputs; \
	fi
endef

# Sources of the RTL as it stands, and of releases 1.0, 1.1 and 1.3 for the layouts that the
# ECOs start from
# make writes an older release's copy of each source that changed since, from its patch in eco/.
# Release 1.2's RTL and bench are release 1.3's.
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RELEASE_CHANGED = rtl/cce_slice.sv rtl/cce_top.sv tb/cce_model_pkg.sv tb/cce_tb.sv tb/cce_tb_traffic_pkg.sv
RELEASE_1_0 = build/release_1_0
RELEASE_1_0_RTL = $(foreach file,$(RTL),$(if $(filter $(file),$(RELEASE_CHANGED)),$(RELEASE_1_0)/$(file),$(file)))
RELEASE_1_1 = build/release_1_1
RELEASE_1_1_RTL = $(foreach file,$(RTL),$(if $(filter $(file),$(RELEASE_CHANGED)),$(RELEASE_1_1)/$(file),$(file)))
RELEASE_1_3 = build/release_1_3
RELEASE_1_3_RTL = $(foreach file,$(RTL),$(if $(filter $(file),$(RELEASE_CHANGED)),$(RELEASE_1_3)/$(file),$(file)))

# Write a release's copy in a folder of its own and rename it, since CI's steps ask for it side by side
# $(call release_sources,RELEASE,FOLDER,PATCH)
define release_sources
	@if (cd $(2) 2> /dev/null && sha256sum --quiet -c $(CURDIR)/$(3:.patch=.sha256) 2> /dev/null); then \
	  echo "Release $(1)'s sources in $(2) are up to date"; \
	else \
	  mkdir -p $(dir $(2)) && copy=$$(mktemp -d $(2).XXXXXX) && \
	  cp --parents $(RELEASE_CHANGED) $$copy/ && \
	  patch -s -p1 -d $$copy < $(3) && \
	  (cd $$copy && sha256sum --quiet -c $(CURDIR)/$(3:.patch=.sha256)) || \
	    { rm -rf $$copy; echo "FAIL release $(1)'s sources differ from the released ones"; exit 1; }; \
	  rm -rf $(2); mv -T $$copy $(2) 2> /dev/null || rm -rf $$copy; \
	  echo "Wrote release $(1)'s $(RELEASE_CHANGED) into $(2)"; \
	fi
endef

# Write a patch again after a change to a source that it covers, from the commit that holds
# the release's sources, and check that it gives them back
# $(call release_patch,RELEASE,FOLDER,PATCH,COMMIT)
define release_patch
	@rm -f $(3).new
	@for file in $(RELEASE_CHANGED); do \
	  git show $(4):$$file > $(2).$$(basename $$file).old && \
	  { diff -u --label a/$$file --label b/$$file $$file $(2).$$(basename $$file).old >> $(3).new; \
	    [ $$? -le 1 ]; } && rm $(2).$$(basename $$file).old || exit 1; \
	done
	@mv $(3).new $(3)
	@rm -rf $(2) && mkdir -p $(2) && for file in $(RELEASE_CHANGED); do \
	  mkdir -p $(2)/$$(dirname $$file) && git show $(4):$$file > $(2)/$$file || exit 1; done
	@cd $(2) && sha256sum $(RELEASE_CHANGED) > $(CURDIR)/$(3:.patch=.sha256)
	@echo "Wrote $(3) and its sums from commit $(4)"
	@rm -rf $(2)
endef

# Release 1.0's RTL freeze, release 1.1's (the last commit before the ring range fix) and
# release 1.3's
RELEASE_1_0_COMMIT = fad5a96
RELEASE_1_1_COMMIT = 9408180
RELEASE_1_3_COMMIT = 10c9663
.PHONY: release-1.0-sources release-1.1-sources release-1.3-sources release-1.0-patch release-1.1-patch \
  release-1.3-patch
release-1.0-sources:
	$(call release_sources,1.0,$(RELEASE_1_0),eco/release_1_0.patch)

release-1.1-sources:
	$(call release_sources,1.1,$(RELEASE_1_1),eco/release_1_1.patch)

release-1.3-sources:
	$(call release_sources,1.3,$(RELEASE_1_3),eco/release_1_3.patch)

release-1.0-patch:
	$(call release_patch,1.0,$(RELEASE_1_0),eco/release_1_0.patch,$(RELEASE_1_0_COMMIT))
	@$(MAKE) --no-print-directory release-1.0-sources

release-1.1-patch:
	$(call release_patch,1.1,$(RELEASE_1_1),eco/release_1_1.patch,$(RELEASE_1_1_COMMIT))
	@$(MAKE) --no-print-directory release-1.1-sources

release-1.3-patch:
	$(call release_patch,1.3,$(RELEASE_1_3),eco/release_1_3.patch,$(RELEASE_1_3_COMMIT))
	@$(MAKE) --no-print-directory release-1.3-sources

# Slice
SLICE := cce_slice
SLICE_BUILD ?= build/$(SLICE)
SLICE_RTL ?= $(RELEASE_1_0_RTL)
SLICE_FUNC_SDC := constraints/$(SLICE)_func.sdc
SLICE_SHIFT_SDC := constraints/$(SLICE)_shift.sdc
SLICE_CONFIG := flow/$(SLICE).cfg.tcl
SLICE_NETLIST := $(SLICE_BUILD)/synth/$(SLICE).v
CONNECTIONS ?= 256

SLICE_SYNTH_ENV := DESIGN_TOP=$(SLICE) SYNTH_DIR=$(SLICE_BUILD)/synth SYNTH_SDC=$(SLICE_FUNC_SDC) \
  DESIGN_RTL="$(SLICE_RTL)" CONNECTIONS=$(CONNECTIONS)
SLICE_PNR_ENV := FLOW_CONFIG=$(SLICE_CONFIG) BUILD_DIR=$(SLICE_BUILD) NETLIST=$(SLICE_NETLIST) \
  CONNECTIONS=$(CONNECTIONS)

.PHONY: synth-slice floorplan-slice pdn-slice scan-slice global-place-slice stitch-slice place-slice \
  cts-slice route-slice final-slice views-slice picture-slice \
  check-slice test-check-slice early-slice equiv-slice equiv-placed-slice clean-slice

# $(call slice_stage,OUTPUT,INPUT,SCRIPT)
slice_stage = $(call stage,$(SLICE_BUILD)/$(1),$(2) $(SLICE_CONFIG) $(SLICE_FUNC_SDC) flow/$(3).tcl $(PNR_FILES) $(SLOW_LIBS),$(SLICE_PNR_ENV) $(PNR) flow/$(3).tcl,$(SLICE_BUILD)/logs/$(3).log)

synth-slice: release-1.0-sources
	$(call stage,$(SLICE_NETLIST),$(SLICE_RTL) $(SLICE_FUNC_SDC) $(SYNTH_FILES) $(SLOW_LIBS),$(SLICE_SYNTH_ENV) $(SYNTH),$(SLICE_BUILD)/logs/synth.log)
	@grep -h "^cells\|^area\|^worst" $(SLICE_BUILD)/synth/results.rpt || true

floorplan-slice: synth-slice
	$(call slice_stage,floorplan.odb,$(SLICE_NETLIST),floorplan)

pdn-slice: floorplan-slice
	$(call slice_stage,pdn.odb,$(SLICE_BUILD)/floorplan.odb,pdn)

scan-slice: pdn-slice
	$(call slice_stage,scan.odb,$(SLICE_BUILD)/pdn.odb,scan_insert)

global-place-slice: scan-slice
	$(call slice_stage,place.odb,$(SLICE_BUILD)/scan.odb,place)

stitch-slice: global-place-slice
	$(call slice_stage,stitch.odb,$(SLICE_BUILD)/place.odb,scan_stitch)

place-slice: stitch-slice
	$(call slice_stage,placed.def,$(SLICE_BUILD)/stitch.odb,detail_place)
	@cat $(SLICE_BUILD)/reports/placed_summary.rpt

cts-slice: place-slice
	$(call slice_stage,cts.odb,$(SLICE_BUILD)/placed.odb $(FAST_LIBS),cts)
	@cat $(SLICE_BUILD)/reports/cts_summary.rpt

route-slice: cts-slice
	$(call slice_stage,routed.odb,$(SLICE_BUILD)/cts.odb $(FAST_LIBS),route)
	@cat $(SLICE_BUILD)/reports/routed_summary.rpt

# Stream the final DEF with the kit's cell layouts, the SRAM staying an empty abstract
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
SLICE_GDS_MERGE := python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(SLICE_BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(SLICE_BUILD) && \
  GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=$(SLICE) -rd in_def=$(SLICE_BUILD)/final.def \
    -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(SLICE_BUILD)/klayout.lyt \
    -rd out_file=$(SLICE_BUILD)/final.gds -r $(FLOW_HOME)/util/def2stream.py

final-slice: route-slice
	$(call slice_stage,final.def,$(SLICE_BUILD)/routed.odb $(FAST_LIBS),final)
	$(call stage,$(SLICE_BUILD)/final.gds,$(SLICE_BUILD)/final.def $(KIT_LEFS) $(KIT_GDS),$(SLICE_GDS_MERGE),$(SLICE_BUILD)/logs/gds.log)
	@cat $(SLICE_BUILD)/reports/final_summary.rpt

# Write the top's views of the slice, one corner a session
SLICE_VIEWS := $(SLICE_BUILD)/views
views-slice: final-slice
	$(call stage,$(SLICE_VIEWS)/$(SLICE)_slow.lib,$(SLICE_BUILD)/final.def $(SLICE_CONFIG) $(SLICE_FUNC_SDC) flow/views.tcl $(PNR_FILES) $(SLOW_LIBS),$(SLICE_PNR_ENV) CORNER=slow $(PNR) flow/views.tcl,$(SLICE_BUILD)/logs/views_slow.log)
	$(call stage,$(SLICE_VIEWS)/$(SLICE)_fast.lib,$(SLICE_BUILD)/final.def $(SLICE_CONFIG) $(SLICE_FUNC_SDC) flow/views.tcl $(PNR_FILES) $(FAST_LIBS),$(SLICE_PNR_ENV) CORNER=fast $(PNR) flow/views.tcl,$(SLICE_BUILD)/logs/views_fast.log)
	$(call stage,$(SLICE_VIEWS)/$(SLICE)_typical.lib,$(SLICE_BUILD)/final.def $(SLICE_CONFIG) $(SLICE_FUNC_SDC) flow/views.tcl $(PNR_FILES) $(TYPICAL_LIBS),$(SLICE_PNR_ENV) CORNER=typical $(PNR) flow/views.tcl,$(SLICE_BUILD)/logs/views_typical.log)
	@ls $(SLICE_VIEWS)

# Hand-off views of each level and configuration: GDS, abstract, timing models, netlist,
# parasitics and constraints by mode, in build/handoff. The kit has one set of extraction
# rules, so the parasitics of the three corners are one extraction. The abstracts and
# timing models are also committed in views/, which sign-off compares with each rebuild.
HANDOFF = build/handoff
HANDOFF_CORNERS = SS:slow TT:typical FF:fast
HANDOFF_HEADER = s/generated-by: [^*]*/written by make views from the routed layout /

# $(call mode_sdc,LEVEL BUILD,LEVEL ENV,LEVEL,MODE)
mode_sdc = $(call stage,$(1)/views/$(3)_$(4).sdc,$(1)/final.def $(1)/views/$(3).spef constraints/$(3)_$(4).sdc flow/mode_sdc.tcl $(PNR_FILES) $(SLOW_LIBS),$(2) MODE=$(4) MODE_SDC=constraints/$(3)_$(4).sdc $(PNR) flow/mode_sdc.tcl,$(1)/logs/sdc_$(4).log)

# $(call handoff,LEVEL BUILD,LEVEL,CONFIGURATION)
handoff = rm -rf $(HANDOFF)/$(3)/$(2) && mkdir -p $(HANDOFF)/$(3)/$(2) && \
  cp $(1)/final.gds $(HANDOFF)/$(3)/$(2)/$(2).gds && \
  for view in $(2).lef $(2).v $(2)_func.sdc $(2)_shift.sdc; do \
    sed '1$(HANDOFF_HEADER)' $(1)/views/$$view > $(HANDOFF)/$(3)/$(2)/$$view || exit 1; \
  done && \
  for pair in $(HANDOFF_CORNERS); do \
    sed '1$(HANDOFF_HEADER)' $(1)/views/$(2)_$${pair\#*:}.lib > $(HANDOFF)/$(3)/$(2)/$(2)_$${pair%:*}.lib && \
    cp $(1)/views/$(2).spef $(HANDOFF)/$(3)/$(2)/$(2)_$${pair%:*}.spef || exit 1; \
  done && \
  ls $(HANDOFF)/$(3)/$(2)

.PHONY: views handoff-frozen handoff-eco commit-views
views: handoff-frozen handoff-eco handoff-eco2 handoff-eco3 handoff-512 handoff-eco4 handoff-512-eco

handoff-frozen: views-slice views-top
	$(call mode_sdc,$(SLICE_BUILD),$(SLICE_PNR_ENV),$(SLICE),func)
	$(call mode_sdc,$(SLICE_BUILD),$(SLICE_PNR_ENV),$(SLICE),shift)
	$(call mode_sdc,$(TOP_BUILD),$(TOP_PNR_ENV),$(TOP),func)
	$(call mode_sdc,$(TOP_BUILD),$(TOP_PNR_ENV),$(TOP),shift)
	@$(call handoff,$(SLICE_BUILD),$(SLICE),frozen)
	@$(call handoff,$(TOP_BUILD),$(TOP),frozen)

handoff-eco: views-slice-eco views-top-eco
	$(call mode_sdc,$(SLICE_ECO_BUILD),$(SLICE_ECO_ENV),$(SLICE),func)
	$(call mode_sdc,$(SLICE_ECO_BUILD),$(SLICE_ECO_ENV),$(SLICE),shift)
	$(call mode_sdc,$(TOP_ECO_BUILD),$(TOP_ECO_ENV),$(TOP),func)
	$(call mode_sdc,$(TOP_ECO_BUILD),$(TOP_ECO_ENV),$(TOP),shift)
	@$(call handoff,$(SLICE_ECO_BUILD),$(SLICE),eco)
	@$(call handoff,$(TOP_ECO_BUILD),$(TOP),eco)

# Copy the abstracts and timing models into views/, after a change that moves them
commit-views: views
	@for pair in frozen:$(SLICE) frozen:$(TOP) eco:$(SLICE) eco:$(TOP) eco2:$(SLICE) eco2:$(TOP) eco3:$(SLICE) eco3:$(TOP) \
	    512:$(SLICE_512) 512:$(TOP_512) eco4:$(SLICE) eco4:$(TOP) 512_eco:$(SLICE_512) 512_eco:$(TOP_512); do \
	  configuration=$${pair%%:*}; level=$${pair#*:}; \
	  mkdir -p views/$$configuration/$$level && \
	  cp $(HANDOFF)/$$configuration/$$level/*.lef $(HANDOFF)/$$configuration/$$level/*.lib views/$$configuration/$$level/ || exit 1; \
	done
	@git status --short views

# Draw the routed slice for the README
picture-slice: final-slice
	$(call stage,$(SLICE_BUILD)/layout.png,$(SLICE_BUILD)/final.def $(SLICE_CONFIG) flow/picture.tcl,$(SLICE_PNR_ENV) DEF=$(SLICE_BUILD)/final.def PICTURE=$(SLICE_BUILD)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl,$(SLICE_BUILD)/logs/picture.log)
	cp $(SLICE_BUILD)/layout.png runs/$(SLICE)_layout.png

# Hold the placed slice to its floorplan and scan targets
check-slice: place-slice
	$(SLICE_PNR_ENV) DEF=$(SLICE_BUILD)/placed.def $(PNR) flow/check_floorplan.tcl

# The check must fail on a layout with a pin moved off its edge
test-check-slice: place-slice
	@mkdir -p $(SLICE_BUILD)/tests
	@python3 tests/cases/move_pin.py $(SLICE_BUILD)/placed.def $(SLICE_BUILD)/tests/pin_moved.def ev_ready
	@if $(SLICE_PNR_ENV) DEF=$(SLICE_BUILD)/tests/pin_moved.def $(PNR) flow/check_floorplan.tcl \
	    > $(SLICE_BUILD)/tests/pin_moved.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a moved pin"; exit 1; \
	elif grep -q "FAIL pin ev_ready" $(SLICE_BUILD)/tests/pin_moved.log; then \
	  echo "PASS: the floorplan check caught the moved pin"; \
	else \
	  tail -5 $(SLICE_BUILD)/tests/pin_moved.log; echo "FAIL: the floorplan check failed for another reason"; exit 1; \
	fi

# Constraints and taps of the placed slice
early-slice: place-slice
	signoff run -j $(THREADS) signoff/$(SLICE).toml --early $(SLICE_BUILD)/placed.def

# Prove the synthesized slice equal to its RTL
equiv-slice: synth-slice
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_NETLIST),$(SLICE_BUILD)/synth/stages,CONNECTIONS=$(CONNECTIONS),$(SLICE_BUILD)/equivalence)

# Prove the placed slice, scan included, equal to its RTL
equiv-placed-slice: place-slice
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BUILD)/placed.v,$(SLICE_BUILD)/synth/stages,CONNECTIONS=$(CONNECTIONS),$(SLICE_BUILD)/equivalence_placed)

clean-slice:
	rm -rf $(SLICE_BUILD)

# Power sources of both levels' IR-drop checks, from the top's power grid
POWER_SOURCES = signoff/cce_slice.sources.toml signoff/cce_top.sources.toml
.PHONY: power-sources
power-sources: pdn-top
	$(call stage,signoff/cce_slice.sources.toml,$(TOP_BUILD)/pdn.odb flow/power_sources.tcl $(TOP_CONFIG),$(TOP_PNR_ENV) \
	  TOP_PDN_DB=$(TOP_BUILD)/pdn.odb SLICE_SOURCES=signoff/cce_slice.sources.toml TOP_SOURCES=signoff/cce_top.sources.toml \
	  $(PNR) flow/power_sources.tcl,$(TOP_BUILD)/logs/power_sources.log)

# Continuous integration, a target a step; .ci/run runs them side by side where they
# don't depend on one another, and counts them
CI_OUT = build/ci
CI_STEPS = ci-kit-update ci-slice-function ci-top-function ci-slice-place ci-slice-equivalence ci-slice-early \
  ci-top-early ci-slice-eco4-synthesis ci-512-slice-function ci-512-top-function ci-512-slice-place \
  ci-512-slice-equivalence ci-512-slice-early ci-512-top-early ci-512-top-place
.PHONY: ci $(CI_STEPS)

ci: $(CI_STEPS)

# The late kit update's banned list and scaled rules, which release 1.4's configurations
# name in their corners; the other steps start once this is done
ci-kit-update: eco-kit

# Bench, coverage and mutants on the RTL of release 1.4
# The four levels run side by side on 16 jobs in all. A mutant's runs go one after another on
# one job, so each level gets jobs by its mutant work. The derivative's slice has about 60% of
# its top's, but its mutant bench takes the longest to build, so it gets nearly as many jobs.
CI_SLICE_JOBS ?= 2
CI_TOP_JOBS ?= 3
CI_512_SLICE_JOBS ?= 5
CI_512_TOP_JOBS ?= 6

ci-slice-function: sram-power-view
	signoff run signoff/cce_slice_eco4.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice_function -j $(CI_SLICE_JOBS)

ci-top-function: sram-power-view
	signoff run signoff/cce_top_eco4.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function -j $(CI_TOP_JOBS)

# The slice through placement from release 1.0's RTL, the start of every released layout,
# held to its floorplan and scan targets
ci-slice-place: place-slice check-slice test-check-slice

ci-slice-equivalence: equiv-placed-slice

# Constraints and taps of each level
ci-slice-early: place-slice
	signoff run signoff/cce_slice.toml --early $(SLICE_BUILD)/placed.def --out $(CI_OUT)/slice_early -j $(THREADS)

ci-top-early: synth-top
	signoff run signoff/cce_top.toml --early $(TOP_NETLIST) --out $(CI_OUT)/top_early -j $(THREADS)

# The ECO's syntheses of the release 1.4 RTL, proved equal to it
ci-slice-eco4-synthesis: equiv-synth-slice-eco4

# The 512-connection derivative: bench, coverage and mutants of both levels, the slice
# through placement held to its floorplan and proved equal to the RTL, the early
# sign-off of both levels, and the top through placement held to its floorplan
ci-512-slice-function: derivative-eco-sources sram-power-view
	signoff run signoff/cce_slice_512_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice_512_function -j $(CI_512_SLICE_JOBS)

ci-512-top-function: derivative-eco-sources sram-power-view
	signoff run signoff/cce_top_512_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_512_function -j $(CI_512_TOP_JOBS)

ci-512-slice-place: place-slice-512 check-slice-512 test-check-slice-512

ci-512-slice-equivalence: equiv-placed-slice-512

ci-512-slice-early: place-slice-512
	signoff run signoff/cce_slice_512.toml --early $(SLICE_512_BUILD)/placed.def --out $(CI_OUT)/slice_512_early -j $(THREADS)

ci-512-top-early: synth-top-512
	signoff run signoff/cce_top_512.toml --early $(TOP_512_NETLIST) --out $(CI_OUT)/top_512_early -j $(THREADS)

# The derivative's top through placement, held to its floorplan and scan targets
ci-512-top-place: place-top-512 check-top-512 test-check-top-512

.PHONY: print-ci-steps
print-ci-steps:
	@echo $(CI_STEPS)

# Sign-off of release 1.4 from RTL to GDS, at 256 and 512 connections, then the project's own
# checks beside it.
# Release 1.0's to 1.3's layouts are rebuilt as the bases of the ECOs, with the stage sums
# they were built with, but no longer signed off here: their RTL has the faults that the
# later releases fix. signoff-release-1.0, signoff-release-1.1 and signoff-release-1.3 run
# their sign-off. Each part runs even when one before it fails, and the target fails if any
# did. SIGNOFF_FLAGS = --release applies the release bars.
# The layouts, and every other file that both connection counts read, are built first, the
# two ECO chains side by side on THREADS cores each. The sign-off runs and the checks that
# read them then go one after another, and beside them the proofs, the four-state run and
# the self-tests, on SIDE_THREADS cores.
SIGNOFF_CHAIN = signoff-slice-eco4 signoff-top-eco4 check-eco4 signoff-slice-512-eco signoff-top-512-eco \
  check-512-eco check-512-eco-selftest
SIGNOFF_SIDE = equiv-slice-eco4 equiv-top-eco4 check-selftest check-eco4-selftest equiv-slice-512-eco equiv-top-512-eco
SIGNOFF_LAYOUTS = handoff-eco4 handoff-512-eco power-sources-512 sram-power-view $(CELL_MODELS)
RELEASE_1_0_PARTS = signoff-slice signoff-top signoff-slice-eco signoff-top-eco \
  check-flat-timing check-cells check-ir-sum check-scan check-xprop check-eco
RELEASE_1_1_PARTS = signoff-slice-eco2 signoff-top-eco2 check-eco2 equiv-slice-eco2 check-xprop check-eco2-selftest
RELEASE_1_3_PARTS = signoff-slice-eco3 signoff-top-eco3 check-eco3 signoff-slice-512 signoff-top-512 check-512 \
  check-512-selftest equiv-slice-eco3 check-xprop check-eco3-selftest equiv-slice-512 equiv-top-512
SIGNOFF_JOBS ?= $(THREADS)
SIDE_THREADS ?= 4
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-chain signoff-side signoff-layouts signoff-release-1.0 signoff-release-1.1 signoff-release-1.3 \
  layouts-release-1.0 layouts-release-1.1 layouts-release-1.3 \
  $(filter signoff-%,$(SIGNOFF_CHAIN) $(RELEASE_1_0_PARTS) $(RELEASE_1_1_PARTS) $(RELEASE_1_3_PARTS))

signoff:
	@failed=0; \
	$(MAKE) -k -j 2 signoff-layouts || failed=1; \
	$(MAKE) -k -j 2 signoff-chain signoff-side || failed=1; \
	if [ $$failed = 0 ]; then echo "make signoff: every part passed"; else echo "make signoff: a part failed"; fi; \
	exit $$failed

# The two ECO chains share no stage after release 1.3's layouts, so make runs them two at a time
signoff-layouts: $(SIGNOFF_LAYOUTS)

signoff-chain:
	$(MAKE) -k -j 1 $(SIGNOFF_CHAIN)

signoff-side:
	$(MAKE) -k -j 1 THREADS=$(SIDE_THREADS) $(SIGNOFF_SIDE)

signoff-release-1.0:
	$(MAKE) -k $(RELEASE_1_0_PARTS) XPROP_RTL="$(RELEASE_1_0_RTL)"

signoff-release-1.1: release-1.1-sources
	$(MAKE) -k $(RELEASE_1_1_PARTS) XPROP_RTL="$(RELEASE_1_1_RTL)"

# Release 1.3: release 1.2's layouts at 256 connections and the derivative at 512, one
# sign-off run at a time
signoff-release-1.3: release-1.3-sources layouts-release-1.3
	$(MAKE) -k -j 1 $(RELEASE_1_3_PARTS) XPROP_RTL="$(RELEASE_1_3_RTL)"

layouts-release-1.0: handoff-frozen handoff-eco

layouts-release-1.1: layouts-release-1.0 handoff-eco2

layouts-release-1.3: layouts-release-1.1 handoff-eco3 layouts-512 power-sources-512 $(CELL_MODELS)

signoff-slice-eco3: handoff-eco3
	signoff run signoff/$(SLICE)_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco3: handoff-eco3 signoff-slice-eco3
	signoff run signoff/$(TOP)_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-slice-eco2: handoff-eco2 release-1.1-sources
	signoff run signoff/$(SLICE)_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco2: handoff-eco2 release-1.1-sources signoff-slice-eco2
	signoff run signoff/$(TOP)_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.0's sign-off, as it was run for that release
signoff-slice: handoff-frozen
	signoff run signoff/$(SLICE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: handoff-frozen signoff-slice
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-slice-eco: handoff-eco
	signoff run signoff/$(SLICE)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco: handoff-eco signoff-slice-eco
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
