# Tool commands and options

# The layouts repeat exactly at a fixed thread count
THREADS ?= 8

# Synthesis
SYNTH = gatesyn tools/synth.tcl
SYNTH_FILES = tools/synth.tcl tools/flow.mk

# Synthesis of the top, with the slices as black boxes
SYNTH_TOP = gatesyn tools/synth_top.tcl
SYNTH_TOP_FILES = tools/synth_top.tcl tools/flow.mk

# Layout, one stage a run
PNR = laypnr -exit
PNR_FILES = tools/flow.mk

# Reference and equivalence
REFERENCE = gatesyn ref
EQUIV = eqcheck --config

# Simulation
SIM = poppy sim

# Prove a netlist equal to its RTL, with scan shift held off and the scan outputs left out
# Black boxes are compared at their pins. With a second clock the handshake rule is off,
# so glitches and crossings are left to the crossing check.
# $(call equivalence,TOP,RTL FILES,NETLIST,STAGES FOLDER,PARAMETERS,WORK FOLDER[,BLACK BOXES,CLOCKS])
define equivalence
	@rm -rf $(6) && mkdir -p $(6)/in
	@echo "Writing the reference of $(1) without its scan outputs"
	@$(REFERENCE) --threads $(THREADS) --top $(1) $(foreach lib,$(LIBERTY),--lib $(lib)) $(foreach parameter,$(5),-G $(parameter)) \
	  $(foreach box,$(7),--blackbox $(box)) --remove-port scan_out --findings $(6)/in/findings.txt -o $(6)/in/reference.v $(2) > $(6)/reference.log 2>&1 || { tail -5 $(6)/reference.log; exit 1; }
	@python3 tools/strip_ports.py $(3) $(6)/in/netlist.v scan_out
	@cp -r $(4) $(6)/in/stages
	@( echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBERTY),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(or $(8),clk),'$(clock)'))]"; \
	  $(if $(word 2,$(or $(8),clk)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log" ) > $(6)/job.yaml
	@echo "Proving $(3) equal to the reference, log in $(6)/equivalence.log"
	@cd "$$(realpath $(6))" && $(EQUIV) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(6)/run.log
endef
comma := ,

# Four-state run of a bench from X, with no random start state
# $(call xprop_sim,BENCH TOP,FILES,PLUSARGS)
xprop_sim = poppy sim --threads 1 --top $(1) $(2) $(3)

# Netlist simulation with Verilator's options: build, then run
# $(call shift_sim,BENCH TOP,FILES,BUILD FOLDER,THREADS)
shift_sim = ( poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(4) --top-module $(1) -Mdir $(3) $(2) \
  > $(3).log 2>&1 || { tail -20 $(3).log; false; } ) && $(3)/V$(1)

# Keep a layout script's own lines, without the tool's notes and its lines on files read and written
PNR_PROGRESS = sed -u -e '/^\[INFO /d' -e '/^\[WARNING /d' -e '/generated-by: /d'
