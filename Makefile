# ---------------------------------------------------------------------------
# Makefile  build of the dlrx block
# ---------------------------------------------------------------------------
include flow/config.mk
include tools/tools.mk

BUILD_ROOT     := build
BUILD_DIR      := $(BUILD_ROOT)/$(DESIGN)
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_DIR := $(CURDIR)/flow

SYNTH_DIR      := $(BUILD_DIR)/synth
FLOORPLAN_DIR  := $(BUILD_DIR)/floorplan
PLACE_DIR      := $(BUILD_DIR)/place

SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN)_synth.v
FLOORPLAN_DB   := $(FLOORPLAN_DIR)/floorplan.odb
FLOORPLAN_DEF  := $(FLOORPLAN_DIR)/floorplan.def
PLACED_DB      := $(PLACE_DIR)/placed.odb
PLACED_DEF     := $(PLACE_DIR)/placed.def

.PHONY: all synth floorplan place ci-flow equiv early check-floorplan check-floorplan-selftest clean FORCE ci ci-function ci-units ci-early
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp holds the sums of a stage's input files and the values of its
# settings, and is rewritten only when these change. A stage is therefore
# redone when the content of its inputs changes, and never for a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@D): inputs changed"; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_VARS) TOOL_VERSIONS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(SYNTH_DIR))

# ---------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, power grid and scan flops
# ---------------------------------------------------------------------------
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl,$(FLOORPLAN_VARS) TOOL_VERSIONS)

$(FLOORPLAN_DB) $(FLOORPLAN_DEF) &: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR),$(abspath $(SYNTH_NETLIST)))

# ---------------------------------------------------------------------------
# Placement: global placement, scan chains, repair, detailed placement
# ---------------------------------------------------------------------------
place: $(PLACED_DB)

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SDC_FILE) flow/setup.tcl flow/place.tcl flow/scan.tcl flow/report.tcl,$(PLACE_VARS) TOOL_VERSIONS)

$(PLACED_DB) $(PLACED_DEF) $(PLACE_DIR)/placed.v &: $(PLACE_DIR)/inputs.sha
	$(call run_layout,flow/place.tcl,$(PLACE_DIR),$(abspath $(FLOORPLAN_DB)))
	@cat $(PLACE_DIR)/timing_summary.rpt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
ci-flow: place check-floorplan

check-floorplan: $(PLACED_DEF) $(FLOORPLAN_DEF)
	python3 flow/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF)

# The check must fail on a placed design with one macro turned.
check-floorplan-selftest: $(PLACED_DEF) $(FLOORPLAN_DEF)
	@mkdir -p $(BUILD_DIR)/selftest
	python3 tests/cases/turned_macro.py $(PLACED_DEF) $(BUILD_DIR)/selftest/turned_macro.def
	@if python3 flow/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(BUILD_DIR)/selftest/turned_macro.def; \
	  then echo "selftest: the turned macro passed"; exit 1; \
	  else echo "selftest: the turned macro was caught"; fi

equiv: $(PLACED_DB)
	$(call run_equivalence,$(abspath $(PLACED_DB)),$(abspath $(SYNTH_DIR)))

early: $(PLACED_DEF)
	signoff run signoff/dlrx.toml --early $(PLACED_DEF) --out $(BUILD_ROOT)/signoff/early

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Each step runs even when an earlier one failed, and the last line counts
# them. Sign-off's function checks and its early run each get their own
# output folder, because a run empties its folder first.
CI_FUNCTION_CHECKS = lock,design,bench
CI_STEPS = ci-function ci-units ci-flow check-floorplan-selftest equiv ci-early

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run signoff/dlrx.toml --only $(CI_FUNCTION_CHECKS) -j $(NUM_THREADS) --out $(BUILD_ROOT)/signoff/ci-function

ci-units:
	UNITS_BUILD=$(BUILD_ROOT)/units tests/units/run_units.sh

ci-early: $(PLACED_DEF)
	signoff run signoff/dlrx.toml --early $(PLACED_DEF) --out $(BUILD_ROOT)/signoff/ci-early
