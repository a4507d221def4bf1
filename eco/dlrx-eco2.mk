# ---------------------------------------------------------------------------
# dlrx-eco2.mk  metal-only ECO dlrx-eco2 on release 1.3
# ---------------------------------------------------------------------------
ECO2_NAME     := dlrx-eco2
ECO2_BUILD    := $(BUILD_ROOT)/$(ECO2_NAME)
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_DESIGN   := eco/$(ECO2_NAME)/design.json

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# Each file eco/dlrx-eco2/PATH.patch is a unified diff against PATH of
# release 1.3, written to build/dlrx-eco2/src/PATH. The copy is replaced
# only when its content changes, and a hunk that does not apply exactly
# stops the build.
ECO2_PATCHES  := $(sort $(shell find eco/$(ECO2_NAME) -name '*.patch'))
ECO2_SOURCES  := $(patsubst eco/$(ECO2_NAME)/%.patch,$(ECO2_SRC)/%,$(ECO2_PATCHES))

.PHONY: eco2-sources
eco2-sources: $(ECO2_SOURCES)

$(ECO2_SRC)/%: eco/$(ECO2_NAME)/%.patch % FORCE
	@mkdir -p $(@D)
	@patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $* $< > $@.next \
	  || { rm -f $@.next; echo "$<: does not apply to $*"; exit 1; }
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: patched"; fi

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------
# Release 1.3's script and settings on the RTL that the ECO's design file
# names. The netlist is the reference of the equivalence check, and none of
# its cells is placed.
ECO2_RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_SYNTH_DIR     := $(ECO2_BUILD)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN)_synth.v

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_DIR)/inputs.sha: $(ECO2_SOURCES) FORCE
	$(call stamp,$(ECO2_RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_VARS) TOOL_VERSIONS)

$(ECO2_SYNTH_NETLIST): RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(ECO2_SYNTH_DIR))

# ---------------------------------------------------------------------------
# Metal-only stage on release 1.3's final database
# ---------------------------------------------------------------------------
# The mapping's net edits, a scratch session that routes the changed nets
# with every other wire held, the splice of their wiring into the patched
# DEF, the database read back from that DEF, and a timing round in a
# session of its own. Cells, places and fill stay as release 1.3 has them.
ECO2_MAP       := eco/$(ECO2_NAME)/spare_map.tsv
ECO2_EDIT_DIR  := $(ECO2_BUILD)/edit
ECO2_ROUTE_DIR := $(ECO2_BUILD)/route
ECO2_FINAL_DIR := $(ECO2_BUILD)/final
ECO2_CHANGED   := $(ECO2_EDIT_DIR)/changed_nets.txt

ECO2_FINAL_DB      := $(ECO2_FINAL_DIR)/final.odb
ECO2_FINAL_DEF     := $(ECO2_FINAL_DIR)/final.def
ECO2_FINAL_NETLIST := $(ECO2_FINAL_DIR)/final.v
ECO2_FINAL_GDS     := $(ECO2_FINAL_DIR)/final.gds

# Aims of the changed nets in the timing round, in ps: the data transition
# target of the ECO less 6 ps for the flow's extraction, the setup target
# of +50 ps, and hold 1 ps over its target of +2 ps.
export ECO2_SLEW_AIM  = 70
export ECO2_SETUP_AIM = 50
export ECO2_HOLD_AIM  = 3
ECO2_VARS = ECO2_SLEW_AIM ECO2_SETUP_AIM ECO2_HOLD_AIM

.PHONY: eco2 eco2-gds eco2-timing
eco2: $(ECO2_FINAL_DB)

$(ECO2_EDIT_DIR)/inputs.sha: $(FINAL_DB) $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DB) $(FINAL_DEF) $(ECO2_MAP) flow/dlrx_eco2_edit.tcl flow/dlrx_eco2_route.tcl flow/dlrx_eco2_final.tcl flow/def_splice.py,SPARE_PREFIX MIN_ROUTING_LAYER MAX_ROUTING_LAYER TAP_CELL FILL_CELLS NUM_THREADS TOOL_VERSIONS)

$(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_CHANGED) &: private export ECO2_MAP := $(abspath $(ECO2_MAP))
$(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_CHANGED) &: private export ECO2_CHANGED_NETS := $(abspath $(ECO2_CHANGED))
$(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_CHANGED) &: $(ECO2_EDIT_DIR)/inputs.sha
	$(call run_layout,flow/dlrx_eco2_edit.tcl,$(ECO2_EDIT_DIR),$(abspath $(FINAL_DB)))
	@grep "FLW-0212" $(ECO2_EDIT_DIR)/dlrx_eco2_edit.log
	$(call run_layout,flow/dlrx_eco2_route.tcl,$(ECO2_ROUTE_DIR),$(abspath $(ECO2_EDIT_DIR)/patched.def))
	@grep -E "FLW-0222|Number of violations" $(ECO2_ROUTE_DIR)/dlrx_eco2_route.log | tail -2
	@mkdir -p $(ECO2_FINAL_DIR)
	python3 flow/def_splice.py --start $(FINAL_DEF) --patched $(ECO2_EDIT_DIR)/patched.def \
	  --routed $(ECO2_ROUTE_DIR)/routed.def --changed $(ECO2_CHANGED) --out $(ECO2_FINAL_DEF)
	$(call run_layout,flow/dlrx_eco2_final.tcl,$(ECO2_FINAL_DIR),$(abspath $(ECO2_FINAL_DEF)))

# Timing of the written database, outside the stage's outputs
eco2-timing: $(ECO2_FINAL_DIR)/timing/timing_summary.rpt

$(ECO2_FINAL_DIR)/timing/timing_summary.rpt: private export CORNERS = $(TIMING_CORNERS)
$(ECO2_FINAL_DIR)/timing/timing_summary.rpt: private export ECO2_CHANGED_NETS := $(abspath $(ECO2_CHANGED))
$(ECO2_FINAL_DIR)/timing/timing_summary.rpt: $(ECO2_FINAL_DB) flow/dlrx_eco2_timing.tcl
	$(call run_layout,flow/dlrx_eco2_timing.tcl,$(ECO2_FINAL_DIR)/timing,$(abspath $(ECO2_FINAL_DB)))
	@cat $@
	@grep "FLW-0231" $(ECO2_FINAL_DIR)/timing/dlrx_eco2_timing.log

eco2-gds: $(ECO2_FINAL_GDS)

$(ECO2_FINAL_GDS): $(ECO2_FINAL_DEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO2_FINAL_DEF) --top $(DESIGN) --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --black-box $(MACRO_NAMES) --out $@

# ---------------------------------------------------------------------------
# Load and slew of the mapping's nets, before any route
# ---------------------------------------------------------------------------
# Wire at the signal capacitance of the timing setup over 1.3 times each
# net's half perimeter, 60 ps at every driver's inputs, and the SS views.
ECO2_ESTIMATE = python3 flow/eco_estimate.py --map $(ECO2_MAP) --def $(FINAL_DEF) \
  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --lib $(SLOW_LIB_FILES) --wire-cap 0.173 \
  --limit 76 --clock-limit 43 --clock-nets clknet_leaf_51_clk

.PHONY: eco2-estimate
eco2-estimate:
	@echo "Generated by flow/eco_estimate.py with make -s eco2-estimate"
	@$(ECO2_ESTIMATE)
