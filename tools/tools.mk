# ---------------------------------------------------------------------------
# tools.mk  gatesyn, laypnr and eqcheck commands of the build
# ---------------------------------------------------------------------------
SYNTH_TOOL  = gatesyn
LAYOUT_TOOL = laypnr
EQUIV_TOOL  = eqcheck

# Versions join the stage stamps, so that a new tool redoes its stages.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null; $(LAYOUT_TOOL) --version 2>/dev/null | head -1; $(EQUIV_TOOL) --version 2>/dev/null)

# ---------------------------------------------------------------------------
# Layout hooks
# ---------------------------------------------------------------------------
# Scripts of laypnr's own commands that the layout stages source where they
# name them. They join the stamps of those stages.
export CLOCK_LAYERS_HOOK = $(CURDIR)/tools/hooks/clock_layers.tcl
export EXTRACT_HOOK      = $(CURDIR)/tools/hooks/extract.tcl
export POWER_PROFILE_HOOK = $(CURDIR)/tools/hooks/power_profile.tcl
export CLOCK_BALANCE_HOOK = $(CURDIR)/tools/hooks/clock_balance.tcl
export ECO_ROUTE_HOOK     = $(CURDIR)/tools/hooks/eco_route.tcl
LAYOUT_HOOKS = $(CLOCK_LAYERS_HOOK) $(EXTRACT_HOOK)

# ---------------------------------------------------------------------------
# Synthesis: $(call run_synthesis,FOLDER)
# ---------------------------------------------------------------------------
# The RTL is copied first, and the copy is what synthesis reads and what the
# equivalence check proves against, so that an edit during a run splits
# neither.
define run_synthesis
	@rm -rf $(1)/rtl && mkdir -p $(1)/rtl
	@cp $(RTL_FILES) $(1)/rtl/
	@echo "synthesis -> $(1)"
	@SYNTH_DIR=$(1) RTL_FILES="$(addprefix $(1)/rtl/,$(notdir $(RTL_FILES)))" \
	  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(1)/synth.log
endef

# ---------------------------------------------------------------------------
# Layout: $(call run_layout,SCRIPT,STAGE FOLDER,INPUT)
# ---------------------------------------------------------------------------
define run_layout
	@mkdir -p $(2)
	@echo "$(1) -> $(2)"
	@STAGE_DIR=$(2) STAGE_INPUT=$(3) \
	  $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(NUM_THREADS) $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1 \
	  || { grep -E "ERROR|Error" $(2)/$(notdir $(basename $(1))).log | tail -20; exit 1; }
endef

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL, scan held off
# ---------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below.
EQUIV_DIR   = $(realpath $(BUILD_ROOT))/$(DESIGN)/equiv
EQUIV_LIBS  = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
EQUIV_WALL  = 3600
EQUIV_RESET_CYCLES = 8

# $(call run_equivalence,PLACED DATABASE,SYNTHESIS FOLDER)
define run_equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence -> $(EQUIV_DIR)"
	@$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(NUM_THREADS) --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v \
	  $(addprefix $(2)/rtl/,$(notdir $(RTL_FILES))) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@STAGE_DIR=$(EQUIV_DIR)/in STAGE_INPUT=$(1) \
	  $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(NUM_THREADS) flow/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@cp -r $(2)/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/$(DESIGN)_func.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [clk, phy_clk, ring_clk]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "reset: {rst_n: 0, phy_rst_n: 0, ring_rst_n: 0}"; \
	   echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(NUM_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef
comma := ,
empty :=
space := $(empty) $(empty)
