# Tool commands of the functional ECO

# Synthesis of changed RTL with the late kit update's banned masters barred, following the
# choices of the frozen synthesis, which the second command records
SYNTH_ECO = gatesyn tools/synth_eco.tcl
SYNTH_ECO_FILES = tools/synth_eco.tcl tools/eco.mk
SYNTH_CHOICES = gatesyn tools/synth_choices.tcl
SYNTH_CHOICES_FILES = tools/synth_choices.tcl tools/synth.tcl tools/eco.mk

# Prove an ECO netlist equal to the netlist it was patched from, register by register
# The SRAMs are compared at their pins, by the boxes that the RTL proof wrote. The routed
# netlist's scan chains read register outputs on scan inputs that the synthesized netlist
# lacks, which the rule against new clock and reset readers would refuse, so that rule is
# off; with scan shift held off those pins select nothing, and the RTL proof keeps the rule.
# $(call netlist_equivalence,TOP,GOLDEN NETLIST,CANDIDATE NETLIST,BOXES,WORK FOLDER)
define netlist_equivalence
	@rm -rf $(5) && mkdir -p $(5)/in
	@python3 tools/strip_ports.py $(2) $(5)/in/golden.v scan_out
	@python3 tools/strip_ports.py $(3) $(5)/in/netlist.v scan_out
	@cp $(4) $(5)/in/boxes.v
	@( echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/boxes.v']"; \
	  echo "  - ['in/netlist.v', 'in/boxes.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBERTY),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: false"; \
	  echo "clock: ['clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log" ) > $(5)/job.yaml
	@echo "Proving $(3) equal to $(2), register by register, log in $(5)/equivalence.log"
	@cd "$$(realpath $(5))" && $(EQUIV) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(5)/run.log
endef
