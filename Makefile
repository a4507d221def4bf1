# ---------------------------------------------------------------------------
# Makefile  build of the dlrx block
# ---------------------------------------------------------------------------
include flow/config.mk
include tools/tools.mk
include tools/checks.mk

BUILD_ROOT     := build
BUILD_DIR      := $(BUILD_ROOT)/$(DESIGN)
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_DIR := $(CURDIR)/flow
PYTHON_EXE     ?= python3

SYNTH_DIR      := $(BUILD_DIR)/synth
FLOORPLAN_DIR  := $(BUILD_DIR)/floorplan
PLACE_DIR      := $(BUILD_DIR)/place

SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN)_synth.v
FLOORPLAN_DB   := $(FLOORPLAN_DIR)/floorplan.odb
FLOORPLAN_DEF  := $(FLOORPLAN_DIR)/floorplan.def
PLACED_DB      := $(PLACE_DIR)/placed.odb
PLACED_DEF     := $(PLACE_DIR)/placed.def
CTS_DIR        := $(BUILD_DIR)/cts
ROUTE_DIR      := $(BUILD_DIR)/route
START_DIR      := $(BUILD_DIR)/final
FINAL_DIR      := $(BUILD_DIR)/ring_reply/final
CTS_DB         := $(CTS_DIR)/cts.odb
CTS_DEF        := $(CTS_DIR)/cts.def
ROUTED_DB      := $(ROUTE_DIR)/routed.odb
ROUTED_DEF     := $(ROUTE_DIR)/routed.def
START_DB       := $(START_DIR)/final.odb
START_DEF      := $(START_DIR)/final.def
START_NETLIST  := $(START_DIR)/final.v
START_GDS      := $(START_DIR)/final.gds
FINAL_DB       := $(FINAL_DIR)/final.odb
FINAL_DEF      := $(FINAL_DIR)/final.def
FINAL_NETLIST  := $(FINAL_DIR)/final.v
FINAL_GDS      := $(FINAL_DIR)/final.gds
LAYOUT_PICTURE := runs/layout.png
RING_MAP       := eco/ring-reply/spare_map.tsv

.PHONY: all synth floorplan place cts route eco gds picture ci-flow equiv early check-floorplan check-floorplan-selftest clean FORCE ci ci-function ci-function-eco2 ci-units ci-early ci-early-eco2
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
# Sources of the layout base
# ---------------------------------------------------------------------------
# The layout stages below build release 1.3's layout, the start of the
# metal-only ring reply change. Its RTL is the RTL of the block with each
# file of eco/ring-reply/base patched back to release 1.3, written to
# build/dlrx/base_src. A hunk that does not apply exactly stops the build.
BASE_SRC       := $(BUILD_DIR)/base_src
BASE_PATCHES   := $(sort $(shell find eco/ring-reply/base -name '*.patch'))
BASE_SOURCES   := $(patsubst eco/ring-reply/base/%.patch,$(BASE_SRC)/%,$(BASE_PATCHES))
BASE_RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(filter $(BASE_SRC)/$(file),$(BASE_SOURCES)),$(BASE_SRC)/$(file),$(file)))

$(BASE_SRC)/%: eco/ring-reply/base/%.patch % FORCE
	@mkdir -p $(@D)
	@patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $* $< > $@.next \
	  || { rm -f $@.next; echo "$<: does not apply to $*"; exit 1; }
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: patched"; fi

# ---------------------------------------------------------------------------
# Synthesis of the layout base
# ---------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(BASE_SOURCES) FORCE
	$(call stamp,$(BASE_RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_VARS) TOOL_VERSIONS)

$(SYNTH_NETLIST): RTL_FILES := $(BASE_RTL_FILES)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(SYNTH_DIR))

# ---------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, power grid and scan flops
# ---------------------------------------------------------------------------
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(PIN_TABLE),$(FLOORPLAN_VARS) TOOL_VERSIONS)

$(FLOORPLAN_DB) $(FLOORPLAN_DEF) &: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR),$(abspath $(SYNTH_NETLIST)))

# ---------------------------------------------------------------------------
# Placement: global placement, scan chains, repair, detailed placement
# ---------------------------------------------------------------------------
place: $(PLACED_DB)

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SDC_FILE) flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl flow/report.tcl,$(PLACE_VARS) TOOL_VERSIONS)

$(PLACED_DB) $(PLACED_DEF) $(PLACE_DIR)/placed.v &: $(PLACE_DIR)/inputs.sha
	$(call run_layout,flow/place.tcl,$(PLACE_DIR),$(abspath $(FLOORPLAN_DB)))
	@cat $(PLACE_DIR)/timing_summary.rpt

# ---------------------------------------------------------------------------
# Clock trees and repair at SS and FF
# ---------------------------------------------------------------------------
cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha: $(PLACED_DB) FORCE
	$(call stamp,$(PLACED_DB) $(SDC_FILE) flow/setup.tcl flow/clock.tcl flow/cts.tcl flow/scan.tcl flow/report.tcl $(CLOCK_BALANCE_HOOK),$(CTS_VARS) TOOL_VERSIONS)

$(CTS_DB) $(CTS_DEF) &: private export CORNERS = $(TIMING_CORNERS)
$(CTS_DB) $(CTS_DEF) &: $(CTS_DIR)/inputs.sha
	$(call run_layout,flow/cts.tcl,$(CTS_DIR),$(abspath $(PLACED_DB)))
	@cat $(CTS_DIR)/timing_summary.rpt

# ---------------------------------------------------------------------------
# Routing: global route and its judgement, detailed route, fill
# ---------------------------------------------------------------------------
route: $(ROUTED_DB)

$(ROUTE_DIR)/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SDC_FILE) flow/setup.tcl flow/clock.tcl flow/route.tcl flow/report.tcl $(LAYOUT_HOOKS),$(ROUTE_VARS) TOOL_VERSIONS)

$(ROUTED_DB) $(ROUTED_DEF) &: private export CORNERS = $(TIMING_CORNERS)
$(ROUTED_DB) $(ROUTED_DEF) &: $(ROUTE_DIR)/inputs.sha
	$(call run_layout,flow/route.tcl,$(ROUTE_DIR),$(abspath $(CTS_DB)))
	@cat $(ROUTE_DIR)/timing_summary.rpt

# ---------------------------------------------------------------------------
# ECO on the routed design and the final views
# ---------------------------------------------------------------------------
eco: $(START_DB)

$(START_DIR)/inputs.sha: $(ROUTED_DB) FORCE
	$(call stamp,$(ROUTED_DB) $(ROUTED_DEF) $(SDC_FILE) flow/setup.tcl flow/clock.tcl flow/eco.tcl flow/report.tcl flow/run_coupling.py $(LAYOUT_HOOKS) $(ECO_ROUTE_HOOK),$(FINAL_VARS) TOOL_VERSIONS)

# The pass-through runs coupled on both sides are found on the routed DEF
# and routed again by the stage.
$(START_DB) $(START_DEF) $(START_NETLIST) &: private export CORNERS = $(TIMING_CORNERS)
$(START_DB) $(START_DEF) $(START_NETLIST) &: private export COUPLED_RUNS = $(abspath $(START_DIR)/coupled_runs.txt)
$(START_DB) $(START_DEF) $(START_NETLIST) &: $(START_DIR)/inputs.sha
	python3 flow/run_coupling.py --def $(ROUTED_DEF) --layers $(RUN_COUPLING_LAYERS) --limit $(RUN_COUPLING_LIMIT) \
	  --out $(START_DIR)/coupled_runs.txt > $(START_DIR)/coupled_runs.rpt
	@head -12 $(START_DIR)/coupled_runs.rpt
	$(call run_layout,flow/eco.tcl,$(START_DIR),$(abspath $(ROUTED_DB)))
	@cat $(START_DIR)/timing_summary.rpt

# ---------------------------------------------------------------------------
# Metal-only ring reply change, whose result is the final layout
# ---------------------------------------------------------------------------
include eco/ring-reply.mk

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------
gds: $(FINAL_GDS)

$(START_GDS): $(START_DEF) flow/gds.py
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
$(START_GDS) $(FINAL_GDS):
	$(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN) --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --black-box $(MACRO_NAMES) --out $@

picture: $(LAYOUT_PICTURE)

# Display controls and labels work only with -gui. The cell outlines take
# about 900 kB in full colour, and a palette of 32 colours brings the
# picture to about 200 kB.
$(LAYOUT_PICTURE): $(FINAL_DEF) flow/picture.tcl
	STAGE_INPUT=$(abspath $(FINAL_DEF)) PICTURE=$(abspath $(FINAL_DIR)/layout.png) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_settings -exit -no_init -no_splash flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	magick $(FINAL_DIR)/layout.png +dither -colors 32 -define png:exclude-chunks=date,time PNG8:$@

# ---------------------------------------------------------------------------
# Placed instances by class, of the final DEF unless CLASS_DEF= names another
# ---------------------------------------------------------------------------
# The count reads the layout as it stands and rebuilds nothing.
CLASS_DEF ?= $(FINAL_DEF)

.PHONY: instance-classes
instance-classes:
	python3 flow/instance_classes.py --def $(CLASS_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --lib $(SLOW_LIB_FILES) --hold-cells $(HOLD_CELLS) --spare-prefix $(SPARE_PREFIX)

# ---------------------------------------------------------------------------
# Sign-off power by the same classes
# ---------------------------------------------------------------------------
# The split reads the power table of a sign-off run as it stands. The
# configuration gives the macro power that the sign-off adds to the
# Liberty view of each macro.
POWER_TABLE  ?= $(BUILD_ROOT)/signoff/$(DESIGN)/power/instances.tsv
POWER_REPORT ?= $(BUILD_ROOT)/signoff/$(DESIGN)/report.json
POWER_CONFIG ?= signoff/$(DESIGN).toml
POWER_CASES   = $(BUILD_ROOT)/power_split_cases
POWER_SPLIT   = python3 flow/power_split.py --config $(POWER_CONFIG) --def $(CLASS_DEF) \
  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --lib $(SLOW_LIB_FILES) --hold-cells $(HOLD_CELLS) --spare-prefix $(SPARE_PREFIX)

.PHONY: power-split power-split-selftest
power-split:
	$(POWER_SPLIT) --table $(POWER_TABLE) --report $(POWER_REPORT)

# The unchanged table must pass, and every planted case must stop the split
# with its own message.
power-split-selftest:
	@mkdir -p $(POWER_CASES)
	python3 tests/cases/power_table_cases.py $(POWER_TABLE) $(POWER_REPORT) $(POWER_CASES)
	@$(POWER_SPLIT) --table $(POWER_TABLE) --report $(POWER_REPORT) > $(POWER_CASES)/unchanged.log 2>&1 \
	  && echo "selftest: the unchanged table passed" \
	  || { tail -3 $(POWER_CASES)/unchanged.log; echo "selftest: the unchanged table failed"; exit 1; }
	@for case in bad_line:"not a number" short_line:"fields instead of" missing_row:"missing from" \
	    extra_row:"not placed in" off_total:"does not add up" no_table:"No such file"; do \
	  name=$${case%%:*}; table=$(POWER_CASES)/$$name.tsv; report=$(POWER_REPORT); \
	  if [ $$name = off_total ]; then table=$(POWER_TABLE); report=$(POWER_CASES)/off_total.json; fi; \
	  if $(POWER_SPLIT) --table $$table --report $$report > $(POWER_CASES)/$$name.log 2>&1; \
	    then echo "selftest: $$name passed"; exit 1; fi; \
	  grep "^power_split: .*$${case#*:}" $(POWER_CASES)/$$name.log \
	    || { echo "selftest: $$name failed for another reason"; tail -3 $(POWER_CASES)/$$name.log; exit 1; }; \
	  echo "selftest: $$name was caught"; \
	done

# ---------------------------------------------------------------------------
# Power estimate of a stage's database on the workload
# ---------------------------------------------------------------------------
# The layout tool simulates the database's netlist with the ports of the
# workload run and reports power at TT on placement wire estimates, as
# ESTIMATE_DB (the placed database unless given) stands. The scale brings
# the estimate to the sign-off's figure, by release 1.2's calibration.
ESTIMATE_DB   ?= $(PLACED_DB)
ESTIMATE_NAME ?= $(notdir $(basename $(ESTIMATE_DB)))
ESTIMATE_DIR   = $(BUILD_ROOT)/power/$(ESTIMATE_NAME)

.PHONY: power-estimate
power-estimate: port-vcd
	$(call run_layout,flow/power_estimate.tcl,$(ESTIMATE_DIR),$(abspath $(ESTIMATE_DB)))
	python3 flow/power_estimate.py --table $(ESTIMATE_DIR)/instances.tsv --scale $(POWER_ESTIMATE_SCALE) \
	  --def $(basename $(ESTIMATE_DB)).def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --lib $(SLOW_LIB_FILES) --hold-cells $(HOLD_CELLS) --spare-prefix $(SPARE_PREFIX) | tee $(ESTIMATE_DIR)/classes.rpt

# ---------------------------------------------------------------------------
# Placement and clock-tree stages again, with instance lists between steps
# ---------------------------------------------------------------------------
# The lists tell the placer's own buffers from those of the repairs, and the
# electrical repair of the clock-tree stage from its setup repair. A stage
# repeats an earlier run only at that run's thread count.
STEPS_FLOORPLAN ?= $(FLOORPLAN_DB)
STEPS_PLACED    ?= $(PLACED_DB)

.PHONY: place-steps cts-steps
place-steps: private export STEPS_STAGE = $(FLOW_DIR)/place.tcl
place-steps:
	$(call run_layout,flow/stage_steps.tcl,$(BUILD_DIR)/place_steps,$(abspath $(STEPS_FLOORPLAN)))

cts-steps: private export STEPS_STAGE = $(FLOW_DIR)/cts.tcl
cts-steps: private export CORNERS = $(TIMING_CORNERS)
cts-steps:
	$(call run_layout,flow/stage_steps.tcl,$(BUILD_DIR)/cts_steps,$(abspath $(STEPS_PLACED)))

# ---------------------------------------------------------------------------
# Synthesized nets at their placed positions
# ---------------------------------------------------------------------------
# The floorplan's netlist with every cell where the placed DEF has it, as
# the placer and the repairs found the nets before they buffered them.
ORIGINAL_PLACED ?= $(PLACED_DEF)
ORIGINAL_DIR     = $(BUILD_DIR)/original_nets

.PHONY: original-nets
original-nets: private export ORIGINAL_PLACED := $(abspath $(ORIGINAL_PLACED))
original-nets:
	$(call run_layout,flow/original_nets.tcl,$(ORIGINAL_DIR),$(abspath $(FLOORPLAN_DB)))

# ---------------------------------------------------------------------------
# Repair and slew buffers by inserter, reason, net class and unit
# ---------------------------------------------------------------------------
# Reads the step lists of place-steps and cts-steps, the stage DEFs, the
# original nets and the power table of a sign-off run, and rebuilds
# nothing. BUFFER_ECO names an ECO level whose final layout follows the
# base one.
BUFFER_ECO    ?=
BUFFER_DEF     = $(if $(BUFFER_ECO),$(BUILD_ROOT)/$(BUFFER_ECO)/final/final.def,$(FINAL_DEF))
BUFFER_STAGES  = place=$(BUILD_DIR)/place_steps cts=$(BUILD_DIR)/cts_steps route=$(ROUTED_DEF) \
                 final=$(FINAL_DEF) $(if $(BUFFER_ECO),eco=$(BUFFER_DEF))
BUFFER_POWER  ?= $(BUILD_ROOT)/signoff/$(or $(BUFFER_ECO),$(DESIGN))/power/instances.tsv

BUFFER_SPLIT   = python3 flow/buffer_classes.py --def $(BUFFER_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
  --lib $(SLOW_LIB_FILES) --hold-cells $(HOLD_CELLS) --original-sinks $(ORIGINAL_DIR)/original_sinks.tsv \
  --sdc $(SDC_FILE) --slew-margin $(SLEW_MARGIN) --cap-margin $(CAP_MARGIN)
BUFFER_CASES   = $(BUILD_DIR)/selftest/buffer_classes

.PHONY: buffer-classes buffer-classes-selftest
buffer-classes:
	@echo "Generated by flow/buffer_classes.py with make -s buffer-classes$(if $(BUFFER_ECO), BUFFER_ECO=$(BUFFER_ECO))"
	@$(BUFFER_SPLIT) --stage $(BUFFER_STAGES) --original-nets $(ORIGINAL_DIR)/original_nets.tsv --table $(BUFFER_POWER)

# The unchanged inputs must pass, and each planted fault must stop the split
# with its own message.
buffer-classes-selftest:
	@mkdir -p $(BUFFER_CASES)
	python3 tests/cases/buffer_cases.py $(BUILD_DIR)/cts_steps $(ORIGINAL_DIR)/original_nets.tsv $(BUFFER_POWER) $(BUFFER_CASES)
	@$(BUFFER_SPLIT) --stage $(BUFFER_STAGES) --original-nets $(ORIGINAL_DIR)/original_nets.tsv --table $(BUFFER_POWER) \
	  > $(BUFFER_CASES)/unchanged.log 2>&1 \
	  && echo "selftest: the unchanged inputs passed" \
	  || { tail -3 $(BUFFER_CASES)/unchanged.log; echo "selftest: the unchanged inputs failed"; exit 1; }
	@for case in moved_start:"does not start from" bad_original:"not a number" missing_power:"is missing from"; do \
	  name=$${case%%:*}; stages="$(BUFFER_STAGES)"; originals=$(ORIGINAL_DIR)/original_nets.tsv; table=$(BUFFER_POWER); \
	  case $$name in \
	    moved_start) stages=$$(echo "$$stages" | sed "s#cts=[^ ]*#cts=$(BUFFER_CASES)/moved_start#");; \
	    bad_original) originals=$(BUFFER_CASES)/bad_original.tsv;; \
	    missing_power) table=$(BUFFER_CASES)/missing_power.tsv;; \
	  esac; \
	  if $(BUFFER_SPLIT) --stage $$stages --original-nets $$originals --table $$table > $(BUFFER_CASES)/$$name.log 2>&1; \
	    then echo "selftest: $$name passed"; exit 1; fi; \
	  grep "^buffer_classes: .*$${case#*:}" $(BUFFER_CASES)/$$name.log \
	    || { echo "selftest: $$name failed for another reason"; tail -3 $(BUFFER_CASES)/$$name.log; exit 1; }; \
	  echo "selftest: $$name was caught"; \
	done

# ---------------------------------------------------------------------------
# Supply grid trials
# ---------------------------------------------------------------------------
# The grid of the current settings, rebuilt on the routed layout, and the
# sign-off's drop check with the chip's feed points moved by FEED_DX and
# FEED_DY um. Each trial takes its own folder, GRID_TRIAL.
GRID_TRIAL    ?= trial
FEED_DX       ?= 0
FEED_DY       ?= 0
GRID_TRIAL_DIR = $(BUILD_DIR)/grid_trial/$(GRID_TRIAL)
FEED_CASE      = dx$(FEED_DX)_dy$(FEED_DY)

.PHONY: grid-trial feed-offset feed-offsets

grid-trial:
	$(call run_layout,flow/grid_trial.tcl,$(GRID_TRIAL_DIR),$(abspath $(FINAL_DEF)))

# The twelve alignments of the integration notes, section 5.2: x steps of
# 10 um, and y mid-way between M8 straps with two or three bump rows.
FEED_ALIGNMENTS = 0:0.89 0:3.89 0:21.89 0:24.89 10:3.89 10:24.89 20:0.89 20:3.89 20:21.89 20:24.89 30:3.89 30:21.89
FEED_JOBS       = 4
FEED_THREADS    = 3

feed-offsets:
	@printf '%s\n' $(FEED_ALIGNMENTS) | xargs -P $(FEED_JOBS) -I{} sh -c 'alignment={}; \
	  $(MAKE) --no-print-directory feed-offset GRID_TRIAL=$(GRID_TRIAL) FEED_DX=$${alignment%%:*} FEED_DY=$${alignment#*:} \
	  NUM_THREADS=$(FEED_THREADS) > /dev/null'; status=$$?; \
	python3 flow/feed_table.py $(GRID_TRIAL); exit $$status

# Without GRID_TRIAL the final layout itself is judged.
feed-offset:
	@layout=$(if $(filter trial,$(GRID_TRIAL)),$(FINAL_DEF),$(GRID_TRIAL_DIR)/grid.def); \
	  mkdir -p $(BUILD_ROOT)/feed/$(GRID_TRIAL); \
	  python3 flow/feed_offsets.py $$layout $(FEED_DX) $(FEED_DY) $(BUILD_ROOT)/feed/$(GRID_TRIAL)/$(FEED_CASE).toml && \
	  signoff run $(BUILD_ROOT)/feed/$(GRID_TRIAL)/$(FEED_CASE).toml --only ir -j $(NUM_THREADS) \
	    --out $(BUILD_ROOT)/signoff/feed-$(GRID_TRIAL)-$(FEED_CASE) > $(BUILD_ROOT)/feed/$(GRID_TRIAL)/$(FEED_CASE).log 2>&1; \
	  status=$$?; grep -E "ir_drop|SIGNOFF" $(BUILD_ROOT)/feed/$(GRID_TRIAL)/$(FEED_CASE).log; exit $$status

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
ci-flow: place check-floorplan

check-floorplan: $(PLACED_DEF) $(FLOORPLAN_DEF)
	python3 flow/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF)

# The check must fail on a placed design with one macro turned, on one whose
# first chained flop carries the spare prefix, and on channels one M3 track
# short of their facing pins, by one pitch of width or one more supply via
# column, while passing both channels at the limit. A floorplan without its
# via definitions must stop it.
check-floorplan-selftest: $(PLACED_DEF) $(FLOORPLAN_DEF)
	@mkdir -p $(BUILD_DIR)/selftest
	python3 tests/cases/turned_macro.py $(PLACED_DEF) $(BUILD_DIR)/selftest/turned_macro.def
	@python3 flow/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(BUILD_DIR)/selftest/turned_macro.def \
	  > $(BUILD_DIR)/selftest/turned_macro.log; \
	if grep "^MISS W0 orientation" $(BUILD_DIR)/selftest/turned_macro.log; \
	  then echo "selftest: the turned macro was caught"; \
	  else echo "selftest: the turned macro passed"; exit 1; fi
	python3 tests/cases/spare_on_chain.py $(PLACED_DEF) $(BUILD_DIR)/selftest/spare_on_chain.def $(SPARE_PREFIX)
	@python3 flow/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(BUILD_DIR)/selftest/spare_on_chain.def \
	  > $(BUILD_DIR)/selftest/spare_on_chain.log; \
	if grep "^MISS .*spare flops on a chain" $(BUILD_DIR)/selftest/spare_on_chain.log; \
	  then echo "selftest: the spare flop on a chain was caught"; \
	  else echo "selftest: the spare flop on a chain passed"; exit 1; fi
	python3 tests/cases/channel_cases.py $(FLOORPLAN_DEF) $(BUILD_DIR)/selftest
	@for case in at_limit:ok one_short:MISS extra_stack:MISS; do \
	  name=channels_$${case%:*}; \
	  python3 flow/check_floorplan.py --floorplan $(BUILD_DIR)/selftest/$$name.def --placed $(PLACED_DEF) \
	    | grep "channel [AB] " | tee $(BUILD_DIR)/selftest/$$name.log; \
	  test $$(grep -c "^$${case#*:} " $(BUILD_DIR)/selftest/$$name.log) -eq 2 \
	    || { echo "selftest: $$name is not $${case#*:} in both channels"; exit 1; }; \
	done
	@python3 flow/check_floorplan.py --floorplan $(BUILD_DIR)/selftest/channels_without_vias.def --placed $(PLACED_DEF) \
	  > $(BUILD_DIR)/selftest/channels_without_vias.log \
	  && { echo "selftest: the floorplan without vias passed"; exit 1; }; \
	grep "^MISS cannot read" $(BUILD_DIR)/selftest/channels_without_vias.log

# ---------------------------------------------------------------------------
# Own layout checks, on the final database unless DB= names another
# ---------------------------------------------------------------------------
# Each check runs even when an earlier one failed. An item names a script
# under checks/ with its corner, or the scan simulation of the netlist that
# was written with the database.
DB         ?= $(FINAL_DB)
NETLIST    ?= $(basename $(DB)).v
CHECKS_OUT  = $(BUILD_ROOT)/checks/$(notdir $(basename $(DB)))
# Release 1.1 holds every clock transition to 43 ps, below the limit of 45 ps,
# so that the gated roots keep a margin.
export CHECK_CLOCK_TRANSITION_PS = 43

OWN_CHECKS  = clock_trunks:SS clock_trunks:TT clock_trunks:FF cell_mix clock_skew:SS clock_skew:FF macro_spans:SS scan_shift \
              spares

# The spare check reads the DEF written beside the database, the placement
# stage's planned list and the route stage's congestion report. A change
# made on spares names its mapping in SPARE_MAP, and the spare check, the
# scan simulation and the hand-off check then hold the layout to it.
SPARE_MAP        ?= $(RING_MAP)
SPARE_LIST       = $(PLACE_DIR)/spares.tsv
SPARE_DEF        = $(basename $(DB)).def
SPARE_CONGESTION = $(ROUTE_DIR)/congestion.rpt
SPARE_CHECK_BASE = python3 checks/spares.py --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --prefix $(SPARE_PREFIX) --design $(DESIGN)
SPARE_CHECK      = $(SPARE_CHECK_BASE) $(if $(SPARE_MAP),--map $(SPARE_MAP))

.PHONY: own-checks scan-selftest spares-selftest

own-checks:
	@mkdir -p $(CHECKS_OUT)
	@export CHECK_FLOORPLAN=$(FLOORPLAN_DB); failed=""; \
	for item in $(OWN_CHECKS); do \
	  name=$${item%%:*}; corner=$$(echo $$item | sed -n 's/.*://p'); \
	  echo "=== $$item"; \
	  if [ $$name = scan_shift ]; then \
	    ( $(call run_scan,$(NETLIST),$(CHECKS_OUT)/scan,$(SPARE_MAP)) ) || failed="$$failed $$item"; \
	  elif [ $$name = spares ]; then \
	    $(SPARE_CHECK) --list $(SPARE_LIST) --def $(SPARE_DEF) --congestion $(SPARE_CONGESTION) \
	      > $(CHECKS_OUT)/spares.log 2>&1 || failed="$$failed $$item"; \
	    cat $(CHECKS_OUT)/spares.log; \
	  else \
	    ( $(call run_check,checks/$$name.tcl,$(DB),$$corner,$(CHECKS_OUT)/$$name$$corner.log) ) || failed="$$failed $$item"; \
	  fi; \
	done; \
	[ -z "$$failed" ] && echo "own checks: all passed" || { echo "own checks failed:$$failed"; exit 1; }

# The scan simulation must fail on a chain with one link tied low, and its
# capture part on clock gates whose test enable comes from scan_mode. A
# spare flop spliced into a chain must pass with one flop more on that chain
# when the mapping lists it, and stop the trace when it does not.
SCAN_CASES = $(CHECKS_OUT)/scan_cases

scan-selftest:
	@mkdir -p $(SCAN_CASES)
	@python3 tests/cases/broken_chain.py $(NETLIST) $(SCAN_CASES)/broken_chain.v
	@( $(call run_scan,$(SCAN_CASES)/broken_chain.v,$(SCAN_CASES)/broken_chain,$(SPARE_MAP)) ); \
	if grep -q '^FIGURE scan_failed_chains [1-9]' $(SCAN_CASES)/broken_chain/scan.log; \
	  then echo "selftest: the broken chain was caught"; \
	  else echo "selftest: the broken chain was not caught"; exit 1; fi
	@python3 tests/cases/gates_on_scan_mode.py $(NETLIST) $(SCAN_CASES)/gates_on_scan_mode.v
	@( $(call run_scan,$(SCAN_CASES)/gates_on_scan_mode.v,$(SCAN_CASES)/gates_on_scan_mode,$(SPARE_MAP)) ); \
	if grep -q '^FIGURE capture_gated_flops_changed [1-9]' $(SCAN_CASES)/gates_on_scan_mode/scan.log; \
	  then echo "selftest: the gates on scan_mode were caught"; \
	  else echo "selftest: the gates on scan_mode were not caught"; exit 1; fi
	@rm -f $(SCAN_CASES)/spliced_spare.*
	@python3 tests/cases/spliced_spare.py $(NETLIST) $(SCAN_CASES) --prefix $(SPARE_PREFIX) \
	  $(if $(SPARE_MAP),--map $(SPARE_MAP)) > $(SCAN_CASES)/spliced_spare.txt; \
	status=$$?; cat $(SCAN_CASES)/spliced_spare.txt; [ $$status -eq 0 ]
	@set -- $$(sed -n 's/^expect chain \([0-9]*\) of \([0-9]*\) flops$$/\1 \2/p' $(SCAN_CASES)/spliced_spare.txt); \
	[ $$# -eq 2 ] || { echo "selftest: no chain length expected for the spliced spare"; exit 1; }; \
	( $(call run_scan,$(SCAN_CASES)/spliced_spare.v,$(SCAN_CASES)/spliced_listed,$(SCAN_CASES)/spliced_spare.tsv) ) \
	  && grep -q -E "^$$1 +[a-z_]+ +$$2 " $(SCAN_CASES)/spliced_listed/chains.txt \
	  && echo "selftest: the listed spliced spare passed, chain $$1 with $$2 flops" \
	  || { echo "selftest: the listed spliced spare did not pass with chain $$1 at $$2 flops"; exit 1; }
	@( $(call run_scan,$(SCAN_CASES)/spliced_spare.v,$(SCAN_CASES)/spliced_unlisted,$(SPARE_MAP)) ); \
	if grep -q '^FAIL chain [0-9]* runs through the spare flop' $(SCAN_CASES)/spliced_unlisted/chains.txt; \
	  then echo "selftest: the unlisted spliced spare was caught"; \
	  else echo "selftest: the unlisted spliced spare was not caught"; exit 1; fi

# The spare check must fail on a DEF with one spare flop removed and on one
# with a gate's input taken off its tie, each with its own message, and must
# stop on a DEF cut off and on a missing list, while the DEF itself passes.
# With a mapping it must also fail on a mapped input left on its tie, a kept
# input off its tie and an unused spare changed, and stop on a mapping that
# cannot be read. Without SPARE_MAP these cases run on a copy of the DEF
# with one spare flop spliced into a chain.
SPARE_CASES   = $(CHECKS_OUT)/spare_cases
MAPPED_CASES  = $(SPARE_CASES)/mapped
MAPPED_DEF    = $(if $(SPARE_MAP),$(SPARE_DEF),$(MAPPED_CASES)/spliced_spare.def)
MAPPED_MAP    = $(or $(SPARE_MAP),$(MAPPED_CASES)/spliced_spare.tsv)
SPARE_FAULTS  = spare_removed:"^MISS .* is missing from the DEF" input_untied:"^MISS .* is not tied to" \
                cut_off:"^FAIL cannot read .*cut_off.def" no_list:"^FAIL cannot read the planned list"
MAPPED_FAULTS = $(SPARE_FAULTS) still_tied:"^MISS used input .* is still on its tie net" \
                keep_untied:"^MISS left-over input .* is off its tie net" \
                unused_changed:"^MISS unused spare changed: .* output Y is not open" \
                bad_map:"^FAIL .*bad_map.tsv:[0-9]+: "

# $(call spare_faults,FOLDER,DEF,MAP,FAULTS), where a case takes its own DEF
# or mapping from FOLDER when it has one
define spare_faults
rm -f $(1)/no_list.tsv; \
for case in $(4); do \
  name=$${case%%:*}; def=$(1)/$$name.def; map=$(1)/$$name.tsv; list=$(SPARE_LIST); \
  [ -f $$def ] || def=$(2); [ -f $$map ] || map=$(3); \
  [ $$name != no_list ] || list=$(1)/no_list.tsv; \
  if $(SPARE_CHECK_BASE) --list $$list --def $$def $${map:+--map $$map} > $(1)/$$name.log 2>&1; \
    then echo "selftest: $$name passed"; exit 1; fi; \
  grep -E "$${case#*:}" $(1)/$$name.log \
    || { echo "selftest: $$name failed for another reason"; tail -3 $(1)/$$name.log; exit 1; }; \
  echo "selftest: $$name was caught"; \
done
endef

spares-selftest:
	@rm -rf $(MAPPED_CASES)
	@mkdir -p $(MAPPED_CASES)
ifeq ($(SPARE_MAP),)
	@python3 tests/cases/spare_cases.py $(SPARE_DEF) $(SPARE_LIST) $(SPARE_CASES)
	@$(SPARE_CHECK) --list $(SPARE_LIST) --def $(SPARE_DEF) > $(SPARE_CASES)/unchanged.log 2>&1 \
	  && echo "selftest: $(SPARE_DEF) passed" \
	  || { tail -3 $(SPARE_CASES)/unchanged.log; echo "selftest: $(SPARE_DEF) failed"; exit 1; }
	@$(call spare_faults,$(SPARE_CASES),$(SPARE_DEF),,$(SPARE_FAULTS))
	@python3 tests/cases/spliced_spare.py $(NETLIST) $(MAPPED_CASES) --prefix $(SPARE_PREFIX) --def $(SPARE_DEF)
endif
	@python3 tests/cases/spare_cases.py $(MAPPED_DEF) $(SPARE_LIST) $(MAPPED_CASES) --map $(MAPPED_MAP)
	@$(SPARE_CHECK_BASE) --list $(SPARE_LIST) --def $(MAPPED_DEF) --map $(MAPPED_MAP) > $(MAPPED_CASES)/unchanged.log 2>&1 \
	  && echo "selftest: $(MAPPED_DEF) passed with $(MAPPED_MAP)" \
	  || { tail -3 $(MAPPED_CASES)/unchanged.log; echo "selftest: $(MAPPED_DEF) failed with $(MAPPED_MAP)"; exit 1; }
	@$(call spare_faults,$(MAPPED_CASES),$(MAPPED_DEF),$(MAPPED_MAP),$(MAPPED_FAULTS))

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
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS = ci-function ci-function-eco2 ci-units sim-xcheck proofs ci-flow check-floorplan-selftest equiv ci-early ci-early-eco2
CI_LOGS  = $(BUILD_ROOT)/ci

# Threads of each step, for the lanes below. The shared build and equiv take
# the flow's NUM_THREADS (8), and sim-xcheck, ci-flow and
# check-floorplan-selftest one each.
CI_FUNCTION_THREADS      = 3
CI_FUNCTION_ECO2_THREADS = 3
CI_EARLY_THREADS         = 6
CI_UNITS_THREADS         = 3
CI_PROOF_JOBS            = 2

.PHONY: ci-steps ci-shared $(CI_STEPS:%=ci-step-%)

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) ci-steps || echo "ci: the steps stopped early"
	@echo "=== shared build ($$(cat $(CI_LOGS)/shared.seconds) s)"; cat $(CI_LOGS)/shared.log
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step ($$(cat $(CI_LOGS)/$$step.seconds 2>/dev/null) s)"; \
	  cat $(CI_LOGS)/$$step.log 2>/dev/null; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Shared build and lanes
# ---------------------------------------------------------------------------
# The placed database and the patched copies of release 1.4 with their
# netlist are built once, first. The steps that read them then take them as
# made (-o), so that no two steps build them at once. Should the shared build
# fail, those steps run one at a time and build what they need themselves.
# A step's make is given the flags without the lanes' jobserver, since the
# sign-off command and the unit benches run makes of their own with -j.
CI_SHARED = $(FLOORPLAN_DB) $(FLOORPLAN_DEF) $(PLACED_DB) $(PLACED_DEF) $(PLACE_DIR)/placed.v \
            $(ECO2_SOURCES) $(ECO2_SYNTH_NETLIST)
CI_MAKE   = env MAKEFLAGS='$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))' $(MAKE) --no-print-directory PROOF_JOBS=$(CI_PROOF_JOBS)
CI_FREE   = ci-function ci-units sim-xcheck

define ci_status
echo $$? > $(CI_LOGS)/$(1).status; \
echo $$(( $$(date +%s) - start )) > $(CI_LOGS)/$(1).seconds
endef

ci-steps: $(CI_STEPS:%=ci-step-%)

ci-shared:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(CI_MAKE) -k eco2-synth place > $(CI_LOGS)/shared.log 2>&1 && touch $(CI_LOGS)/shared.passed; \
	$(call ci_status,shared)

$(CI_FREE:%=ci-step-%): ci-step-%:
	@start=$$(date +%s); \
	$(CI_MAKE) $* > $(CI_LOGS)/$*.log 2>&1; \
	$(call ci_status,$*)

$(filter-out $(CI_FREE:%=ci-step-%),$(CI_STEPS:%=ci-step-%)): ci-step-%: ci-shared
	@start=$$(date +%s); \
	if [ -f $(CI_LOGS)/shared.passed ]; then \
	  $(CI_MAKE) $(addprefix -o ,$(CI_SHARED)) $* > $(CI_LOGS)/$*.log 2>&1; \
	else \
	  flock $(CI_LOGS)/alone.lock $(CI_MAKE) $* > $(CI_LOGS)/$*.log 2>&1; \
	fi; \
	$(call ci_status,$*)

# Each lane's steps run one after another, and the lanes side by side:
#   8 threads  shared build, equiv, ci-early (6) beside check-floorplan-selftest
#              and ci-flow (1), then ci-early-eco2
#   4 threads  proofs, two at a time, the longest first
#   3 threads  ci-units, sim-xcheck, ci-function-eco2, ci-function
ci-step-ci-early ci-step-check-floorplan-selftest: ci-step-equiv
ci-step-ci-flow: ci-step-check-floorplan-selftest
ci-step-ci-early-eco2: ci-step-ci-early
ci-step-sim-xcheck: ci-step-ci-units
ci-step-ci-function-eco2: ci-step-sim-xcheck
ci-step-ci-function: ci-step-ci-function-eco2

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------
ci-function:
	signoff run signoff/dlrx.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_THREADS) --out $(BUILD_ROOT)/signoff/ci-function

# The same checks of the patched copies of release 1.4, and the early run on
# their synthesized netlist, which CI does not place
ci-function-eco2: eco2-sources
	signoff run signoff/$(ECO2_NAME).toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_ECO2_THREADS) \
	  --out $(BUILD_ROOT)/signoff/ci-function-eco2

ci-early-eco2: eco2-synth
	signoff run signoff/$(ECO2_NAME).toml --early $(ECO2_SYNTH_NETLIST) -j $(CI_EARLY_THREADS) --out $(BUILD_ROOT)/signoff/ci-early-eco2

ci-units:
	UNITS_BUILD=$(BUILD_ROOT)/units UNITS_THREADS=$(CI_UNITS_THREADS) tests/units/run_units.sh

ci-early: $(PLACED_DEF)
	signoff run signoff/dlrx.toml --early $(PLACED_DEF) -j $(CI_EARLY_THREADS) --out $(BUILD_ROOT)/signoff/ci-early

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
include flow/handoff.mk

# ---------------------------------------------------------------------------
# Picture with the spare cells marked
# ---------------------------------------------------------------------------
# The floorplan view of the layout picture, with every spare cell and tie of
# the hand-off list boxed and each control region framed.
SPARE_PICTURE = runs/layout_spares.png

.PHONY: spares-picture
spares-picture: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(FINAL_DEF) $(HANDOFF_SPARES) flow/picture.tcl flow/eco_picture.tcl
	awk '!/^#/ { print $$1, $$3 }' $(HANDOFF_SPARES) > $(FINAL_DIR)/spare_cells.txt
	STAGE_INPUT=$(abspath $(FINAL_DEF)) PICTURE=$(abspath $(FINAL_DIR)/layout_spares.png) \
	  MARKED_CELLS=$(abspath $(FINAL_DIR)/spare_cells.txt) MARK_LABEL="spare cells and ties" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_settings -exit -no_init -no_splash flow/eco_picture.tcl > $(FINAL_DIR)/spares_picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/spares_picture.log; exit 1; }
	magick $(FINAL_DIR)/layout_spares.png +dither -colors 32 -define png:exclude-chunks=date,time PNG8:$@

# ---------------------------------------------------------------------------
# Four-state bench runs
# ---------------------------------------------------------------------------
include tools/sim.mk

# ---------------------------------------------------------------------------
# ECO dlrx-eco2 (release 1.4) on the routed database of release 1.3
# ---------------------------------------------------------------------------
include eco/dlrx-eco2.mk

# ---------------------------------------------------------------------------
# Protocol models (outside CI) and formal proofs (in CI)
# ---------------------------------------------------------------------------
include model/model.mk
include proofs/proofs.mk

# ---------------------------------------------------------------------------
# Change report between two layouts and its self-test, outside CI
# ---------------------------------------------------------------------------
include flow/layout_changes.mk

# ---------------------------------------------------------------------------
# Mask set of a metal-only ECO and its self-test, outside CI
# ---------------------------------------------------------------------------
include flow/mask_set.mk

# ---------------------------------------------------------------------------
# Whole sign-off, outside CI
# ---------------------------------------------------------------------------
# Rebuilds what changed up to the GDS and the hand-off views, then runs the
# sign-off command, the own checks, the self-tests of the scan and spare
# checks, and the mask set and change report of the ring reply change. Each
# runs even when another fails. The ECO level dlrx-eco2 follows, on the
# block's final database, with its own sign-off configuration.
.PHONY: signoff signoff-dlrx
signoff: signoff-dlrx
	$(MAKE) --no-print-directory signoff-eco2

signoff-dlrx: $(RING_SYNTH_NETLIST) $(FINAL_GDS) ring-timing $(LAYOUT_PICTURE) ring-picture spares-picture handoff
	@status=0; \
	signoff run signoff/dlrx.toml -j $(NUM_THREADS) --out $(BUILD_ROOT)/signoff/dlrx || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-selftest || status=1; \
	$(MAKE) --no-print-directory spares-selftest || status=1; \
	$(MAKE) --no-print-directory ring-mask-set || status=1; \
	$(MAKE) --no-print-directory ring-changes || status=1; \
	exit $$status

# The release bars of the sign-off command, with nothing open, and the checks
# of the hand-off views, after the whole sign-off of both levels
.PHONY: release
release: signoff
	signoff run signoff/dlrx.toml --release -j $(NUM_THREADS) --out $(BUILD_ROOT)/signoff/release
	$(MAKE) --no-print-directory handoff-check handoff-check-selftest clock-report lef-check lef-check-selftest
	signoff run signoff/$(ECO2_NAME).toml --release -j $(NUM_THREADS) --out $(BUILD_ROOT)/signoff/release-eco2
	$(MAKE) --no-print-directory eco2-handoff-check eco2-handoff-check-selftest eco2-clock-report eco2-lef-check

# ---------------------------------------------------------------------------
# Registers by the loads on their output nets
# ---------------------------------------------------------------------------
# Loads are sink pins counted through the buffers and inverters of
# synthesis. The column next holds the loads one gate further on, where a
# select register reaches its multiplexer through a decoder, and
# NET_LOADS_SORT=next orders the list by it. The netlist is read as it
# stands and nothing is rebuilt.
NET_LOADS_NETLIST ?= $(SYNTH_NETLIST)
NET_LOADS_COUNT   ?= 30
NET_LOADS_SORT    ?= loads
NET_LOADS          = python3 flow/net_loads.py --lib $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) --design design.json
NET_LOADS_CASES    = $(BUILD_DIR)/selftest/net_loads

.PHONY: net-loads net-loads-selftest

net-loads:
	@$(NET_LOADS) --netlist $(NET_LOADS_NETLIST) --count $(NET_LOADS_COUNT) --sort $(NET_LOADS_SORT)

# The report must refuse a netlist cut off inside a statement and one with
# a cell that no library holds, and pass the netlist itself.
net-loads-selftest:
	@mkdir -p $(NET_LOADS_CASES)
	@head -n 2000 $(NET_LOADS_NETLIST) > $(NET_LOADS_CASES)/cut_off.v
	@sed '0,/ DFFHQNx1_ASAP7_75t_R /s// DFFHQNx9_ASAP7_75t_R /' $(NET_LOADS_NETLIST) > $(NET_LOADS_CASES)/unknown_cell.v
	@for case in cut_off unknown_cell; do \
	  if $(NET_LOADS) --netlist $(NET_LOADS_CASES)/$$case.v > $(NET_LOADS_CASES)/$$case.log 2>&1; \
	    then echo "selftest: the $$case netlist passed"; exit 1; \
	    else echo "selftest: the $$case netlist was refused ($$(tail -1 $(NET_LOADS_CASES)/$$case.log))"; fi; \
	done
	@$(NET_LOADS) --netlist $(NET_LOADS_NETLIST) --count 1 > $(NET_LOADS_CASES)/netlist.log \
	  || { echo "selftest: the netlist itself was refused"; exit 1; }
	@echo "selftest: the netlist itself passed"
