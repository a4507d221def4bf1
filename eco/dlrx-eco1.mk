# ---------------------------------------------------------------------------
# dlrx-eco1.mk  patched sources of the dlrx-eco1 ECO
# ---------------------------------------------------------------------------
# Each file eco/dlrx-eco1/PATH.patch is a unified diff against PATH of
# release 1.1, and its result is written to build/dlrx-eco1/src/PATH. The
# copy is replaced only when its content changes, so the stages that read it
# are redone for new content alone. A hunk that does not apply exactly stops
# the build.
ECO1_NAME     := dlrx-eco1
ECO1_BUILD    := $(BUILD_ROOT)/$(ECO1_NAME)
ECO1_SRC      := $(ECO1_BUILD)/src
ECO1_PATCHES  := $(sort $(shell find eco/$(ECO1_NAME) -name '*.patch'))
ECO1_SOURCES  := $(patsubst eco/$(ECO1_NAME)/%.patch,$(ECO1_SRC)/%,$(ECO1_PATCHES))

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)

$(ECO1_SRC)/%: eco/$(ECO1_NAME)/%.patch % FORCE
	@mkdir -p $(@D)
	@patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $* $< > $@.next \
	  || { rm -f $@.next; echo "$<: does not apply to $*"; exit 1; }
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: patched"; fi

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------
# The same script and settings as release 1.1's, on the RTL that the ECO's
# design file names.
ECO1_DESIGN        := eco/$(ECO1_NAME)/design.json
ECO1_RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_SYNTH_DIR     := $(ECO1_BUILD)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(DESIGN)_synth.v

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_DIR)/inputs.sha: $(ECO1_SOURCES) FORCE
	$(call stamp,$(ECO1_RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_VARS) TOOL_VERSIONS)

$(ECO1_SYNTH_NETLIST): RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(ECO1_SYNTH_DIR))

# ---------------------------------------------------------------------------
# Cones of the changed registers
# ---------------------------------------------------------------------------
# Release 1.1's synthesis and the patched one are compared register by
# register, and the cones of those that changed or are new are listed for
# the layout stage.
ECO1_CONES_DIR := $(ECO1_BUILD)/cones
ECO1_CONES     := $(ECO1_CONES_DIR)/cones.tcl

.PHONY: eco1-cones
eco1-cones: $(ECO1_CONES)

$(ECO1_CONES_DIR)/inputs.sha: $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) flow/eco_cones.py flow/net_loads.py,SLOW_LIB_FILES MACRO_LIB_FILES)

$(ECO1_CONES): $(ECO1_CONES_DIR)/inputs.sha
	python3 flow/eco_cones.py --base $(SYNTH_NETLIST) --patched $(ECO1_SYNTH_NETLIST) \
	  --lib $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) --patch $@ --report $(ECO1_CONES_DIR)/cones.rpt

# ---------------------------------------------------------------------------
# ECO stage on release 1.1's final database
# ---------------------------------------------------------------------------
# Setup and hold that the stage repairs to, in ps, at the flow's own
# extraction. Release 1.1 reads +50.9 ps of setup there and +59.9 ps at
# sign-off, so 45 ps here keeps the sign-off target of +50 ps in hand. Hold
# keeps 1 ps over the target of +2 ps, and stays under the +4.5 ps of release 1.1 at FF, so that no start path is padded.
export ECO1_SETUP_TARGET = 45
export ECO1_HOLD_TARGET  = 3
ECO1_VARS = ECO1_SETUP_TARGET ECO1_HOLD_TARGET

ECO1_FINAL_DIR     := $(ECO1_BUILD)/final
ECO1_FINAL_DB      := $(ECO1_FINAL_DIR)/final.odb
ECO1_FINAL_DEF     := $(ECO1_FINAL_DIR)/final.def
ECO1_FINAL_NETLIST := $(ECO1_FINAL_DIR)/final.v
ECO1_FINAL_GDS     := $(ECO1_FINAL_DIR)/final.gds

.PHONY: eco1 eco1-gds
eco1: $(ECO1_FINAL_DB)

$(ECO1_FINAL_DIR)/inputs.sha: $(FINAL_DB) $(ECO1_CONES) FORCE
	$(call stamp,$(FINAL_DB) $(ECO1_CONES) $(SDC_FILE) flow/setup.tcl flow/clock.tcl flow/dlrx_eco1.tcl flow/report.tcl $(LAYOUT_HOOKS),$(ROUTE_VARS) $(ECO1_VARS) TOOL_VERSIONS)

$(ECO1_FINAL_DB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST) &: private export CORNERS = $(TIMING_CORNERS)
$(ECO1_FINAL_DB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST) &: private export ECO1_CONES_FILE = $(abspath $(ECO1_CONES))
$(ECO1_FINAL_DB) $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST) &: $(ECO1_FINAL_DIR)/inputs.sha
	$(call run_layout,flow/dlrx_eco1.tcl,$(ECO1_FINAL_DIR),$(abspath $(FINAL_DB)))
	@cat $(ECO1_FINAL_DIR)/timing_summary.rpt

eco1-gds: $(ECO1_FINAL_GDS)

$(ECO1_FINAL_GDS): $(ECO1_FINAL_DEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO1_FINAL_DEF) --top $(DESIGN) --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --black-box $(MACRO_NAMES) --out $@

# ---------------------------------------------------------------------------
# Hand-off views, own checks and picture of dlrx-eco1
# ---------------------------------------------------------------------------
# The release 1.1 rules run again in a make of their own, pointed at the
# ECO's layout and folders. The ECO's layout is taken as made (-o), so that
# the second make never runs release 1.1's stages on it.
ECO1_HANDOFF_DIR  := $(ECO1_BUILD)/handoff
ECO1_CHECKS_OUT   := $(BUILD_ROOT)/checks/$(ECO1_NAME)
ECO1_SIGNOFF_OUT  := $(BUILD_ROOT)/signoff/$(ECO1_NAME)
ECO1_SUBMAKE       = $(MAKE) --no-print-directory -o $(ECO1_FINAL_DB) -o $(ECO1_FINAL_DEF) -o $(ECO1_FINAL_NETLIST) -o $(ECO1_FINAL_GDS) \
  FINAL_DB=$(ECO1_FINAL_DB) FINAL_DEF=$(ECO1_FINAL_DEF) FINAL_GDS=$(ECO1_FINAL_GDS) \
  HANDOFF_DIR=$(ECO1_HANDOFF_DIR) SIGNOFF_TIMING=$(ECO1_SIGNOFF_OUT)/timing

.PHONY: eco1-handoff eco1-handoff-check eco1-handoff-check-selftest eco1-clock-report eco1-own-checks eco1-scan-selftest eco1-lef-check

eco1-handoff: $(ECO1_FINAL_DB) $(ECO1_FINAL_GDS)
	$(ECO1_SUBMAKE) handoff

eco1-handoff-check: eco1-handoff
	$(ECO1_SUBMAKE) handoff-check

eco1-handoff-check-selftest: eco1-handoff
	$(ECO1_SUBMAKE) handoff-check-selftest

eco1-clock-report: $(ECO1_FINAL_DB)
	$(ECO1_SUBMAKE) clock-report

eco1-own-checks: $(ECO1_FINAL_DB)
	$(MAKE) --no-print-directory -o $(ECO1_FINAL_DB) own-checks DB=$(ECO1_FINAL_DB) CHECKS_OUT=$(ECO1_CHECKS_OUT)

eco1-scan-selftest: $(ECO1_FINAL_DB)
	$(MAKE) --no-print-directory -o $(ECO1_FINAL_DB) scan-selftest DB=$(ECO1_FINAL_DB) CHECKS_OUT=$(ECO1_CHECKS_OUT)

# The ECO keeps the block's abstract: its LEF must equal release 1.1's byte
# for byte. The self-test plants one changed pin layer in a copy.
ECO1_LEF_CASES := $(ECO1_BUILD)/selftest

eco1-lef-check: eco1-handoff handoff
	@cmp $(HANDOFF_DIR)/$(DESIGN).lef $(ECO1_HANDOFF_DIR)/$(DESIGN).lef \
	  && echo "LEF of $(ECO1_NAME) equals release 1.1's ($$(wc -l < $(HANDOFF_DIR)/$(DESIGN).lef) lines)" \
	  || { echo "LEF of $(ECO1_NAME) differs from release 1.1's"; exit 1; }
	@mkdir -p $(ECO1_LEF_CASES)
	@sed '0,/LAYER M5 ;/s//LAYER M4 ;/' $(ECO1_HANDOFF_DIR)/$(DESIGN).lef > $(ECO1_LEF_CASES)/changed_pin.lef
	@if cmp -s $(HANDOFF_DIR)/$(DESIGN).lef $(ECO1_LEF_CASES)/changed_pin.lef; \
	  then echo "selftest: the LEF with a changed pin layer was not told apart"; exit 1; \
	  else echo "selftest: the LEF with a changed pin layer was told apart"; fi

# ---------------------------------------------------------------------------
# Drop of the ECO's layout with the feed grid moved
# ---------------------------------------------------------------------------
# As feed-offset, on a copy of the ECO's configuration; the table is read
# by flow/feed_table.py with the trial name eco1.
.PHONY: eco1-feed-offset
eco1-feed-offset:
	@mkdir -p $(BUILD_ROOT)/feed/eco1
	@python3 flow/feed_offsets.py $(ECO1_FINAL_DEF) $(FEED_DX) $(FEED_DY) $(BUILD_ROOT)/feed/eco1/$(FEED_CASE).toml \
	  signoff/$(ECO1_NAME).toml && \
	  signoff run $(BUILD_ROOT)/feed/eco1/$(FEED_CASE).toml --only ir -j $(NUM_THREADS) \
	    --out $(BUILD_ROOT)/signoff/feed-eco1-$(FEED_CASE) > $(BUILD_ROOT)/feed/eco1/$(FEED_CASE).log 2>&1; \
	  status=$$?; grep -E "ir_drop|SIGNOFF" $(BUILD_ROOT)/feed/eco1/$(FEED_CASE).log; exit $$status

# ---------------------------------------------------------------------------
# Self-test of the cone comparison
# ---------------------------------------------------------------------------
# Release 1.1's synthesis against itself must change no register, and the
# comparison must refuse a patched netlist cut off inside a statement and
# one in which the logic of an output port changed.
ECO1_CONE_CASES := $(ECO1_BUILD)/selftest/cones
ECO1_CONES_RUN   = python3 flow/eco_cones.py --base $(SYNTH_NETLIST) --lib $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)

.PHONY: eco1-cones-selftest
eco1-cones-selftest: $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST)
	@mkdir -p $(ECO1_CONE_CASES)
	@$(ECO1_CONES_RUN) --patched $(SYNTH_NETLIST) --patch $(ECO1_CONE_CASES)/same.tcl \
	  --report $(ECO1_CONE_CASES)/same.rpt > $(ECO1_CONE_CASES)/same.log 2>&1 \
	  && grep -q '^registers changed   0$$' $(ECO1_CONE_CASES)/same.rpt \
	  && grep -q '^registers added     0$$' $(ECO1_CONE_CASES)/same.rpt \
	  && echo "selftest: release 1.1 against itself changed no register" \
	  || { echo "selftest: release 1.1 against itself changed registers"; exit 1; }
	@head -c 3000000 $(ECO1_SYNTH_NETLIST) > $(ECO1_CONE_CASES)/cut_off.v
	@sed '/^  NOR2x1_ASAP7_75t_SL [^ ]* ($$/{N;s/^  NOR2x1\(_ASAP7_75t_SL [^ ]* (\n    \.Y(frm_proto_err),\)/  OR2x2\1/}' \
	  $(ECO1_SYNTH_NETLIST) > $(ECO1_CONE_CASES)/output_changed.v
	@! cmp -s $(ECO1_SYNTH_NETLIST) $(ECO1_CONE_CASES)/output_changed.v \
	  || { echo "selftest: the driver of frm_proto_err was not found to change"; exit 1; }
	@for case in cut_off:"ends inside a statement" output_changed:"logic of output frm_proto_err changed"; do \
	  name=$${case%%:*}; \
	  if $(ECO1_CONES_RUN) --patched $(ECO1_CONE_CASES)/$$name.v --patch $(ECO1_CONE_CASES)/$$name.tcl \
	      --report $(ECO1_CONE_CASES)/$$name.rpt > $(ECO1_CONE_CASES)/$$name.log 2>&1; \
	    then echo "selftest: the $$name netlist was read"; exit 1; fi; \
	  grep -q "$${case#*:}" $(ECO1_CONE_CASES)/$$name.log \
	    || { echo "selftest: the $$name netlist was refused for another reason"; tail -2 $(ECO1_CONE_CASES)/$$name.log; exit 1; }; \
	  echo "selftest: the $$name netlist was refused"; \
	done
