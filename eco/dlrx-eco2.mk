# ---------------------------------------------------------------------------
# dlrx-eco2.mk  metal-only ECO dlrx-eco2 on the block's layout
# ---------------------------------------------------------------------------
ECO2_NAME     := dlrx-eco2
ECO2_BUILD    := $(BUILD_ROOT)/$(ECO2_NAME)
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_DESIGN   := eco/$(ECO2_NAME)/design.json

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# Each file eco/dlrx-eco2/PATH.patch is a unified diff against PATH of the
# block, written to build/dlrx-eco2/src/PATH. The copy is replaced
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
# Metal-only stage on the block's final database
# ---------------------------------------------------------------------------
# The mapping's net edits, a scratch session that routes the changed nets
# with every other wire held, the splice of their wiring into the patched
# DEF, the database read back from that DEF, and a timing round in a
# session of its own. Cells, places and fill stay as the block has them.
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
ECO2_SLEW_AIM  = 70
ECO2_SETUP_AIM = 50
ECO2_HOLD_AIM  = 3

.PHONY: eco2 eco2-gds eco2-timing
eco2: $(ECO2_FINAL_DB)

$(ECO2_EDIT_DIR)/inputs.sha: $(FINAL_DB) $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DB) $(FINAL_DEF) $(ECO2_MAP) flow/spare_eco_edit.tcl flow/spare_eco_route.tcl flow/spare_eco_final.tcl flow/def_splice.py,SPARE_PREFIX MIN_ROUTING_LAYER MAX_ROUTING_LAYER TAP_CELL FILL_CELLS NUM_THREADS TOOL_VERSIONS)

$(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_CHANGED) &: private export ECO_MAP := $(abspath $(ECO2_MAP))
$(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_CHANGED) &: private export ECO_NET_PREFIX := eco2_
$(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_CHANGED) &: private export ECO_CHANGED_NETS := $(abspath $(ECO2_CHANGED))
$(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_CHANGED) &: private export ECO_WIRES := $(abspath $(ECO2_FINAL_DIR)/wires.txt)
$(ECO2_FINAL_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_CHANGED) &: $(ECO2_EDIT_DIR)/inputs.sha
	$(call run_layout,flow/spare_eco_edit.tcl,$(ECO2_EDIT_DIR),$(abspath $(FINAL_DB)))
	@grep "FLW-0212" $(ECO2_EDIT_DIR)/spare_eco_edit.log
	$(call run_layout,flow/spare_eco_route.tcl,$(ECO2_ROUTE_DIR),$(abspath $(ECO2_EDIT_DIR)/patched.def))
	@grep -E "FLW-0222|Number of violations" $(ECO2_ROUTE_DIR)/spare_eco_route.log | tail -2
	@mkdir -p $(ECO2_FINAL_DIR)
	python3 flow/def_splice.py --start $(FINAL_DEF) --patched $(ECO2_EDIT_DIR)/patched.def \
	  --routed $(ECO2_ROUTE_DIR)/routed.def --changed $(ECO2_CHANGED) --out $(ECO2_FINAL_DEF) \
	  --wires $(ECO2_FINAL_DIR)/wires.txt
	$(call run_layout,flow/spare_eco_final.tcl,$(ECO2_FINAL_DIR),$(abspath $(ECO2_EDIT_DIR)/patched.odb))
	@grep -v '^#' $(ECO2_FINAL_DEF) > $(ECO2_FINAL_DIR)/final.body
	@grep -v '^#' $(ECO2_FINAL_DIR)/check.def | cmp -s - $(ECO2_FINAL_DIR)/final.body \
	  && echo "the database's own DEF reads as the spliced DEF" \
	  || { echo "the database's own DEF differs from the spliced DEF"; exit 1; }

# Timing of the written database, outside the stage's outputs
eco2-timing: $(ECO2_FINAL_DIR)/timing/timing_summary.rpt

$(ECO2_FINAL_DIR)/timing/timing_summary.rpt: private export CORNERS = $(TIMING_CORNERS)
$(ECO2_FINAL_DIR)/timing/timing_summary.rpt: private export ECO_CHANGED_NETS := $(abspath $(ECO2_CHANGED))
$(ECO2_FINAL_DIR)/timing/timing_summary.rpt: private export ECO_SLEW_AIM := $(ECO2_SLEW_AIM)
$(ECO2_FINAL_DIR)/timing/timing_summary.rpt: private export ECO_SETUP_AIM := $(ECO2_SETUP_AIM)
$(ECO2_FINAL_DIR)/timing/timing_summary.rpt: private export ECO_HOLD_AIM := $(ECO2_HOLD_AIM)
$(ECO2_FINAL_DIR)/timing/timing_summary.rpt: $(ECO2_FINAL_DB) flow/spare_eco_timing.tcl
	$(call run_layout,flow/spare_eco_timing.tcl,$(ECO2_FINAL_DIR)/timing,$(abspath $(ECO2_FINAL_DB)))
	@cat $@
	@grep "FLW-0231" $(ECO2_FINAL_DIR)/timing/spare_eco_timing.log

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

# ---------------------------------------------------------------------------
# Hand-off views, own checks and picture of dlrx-eco2
# ---------------------------------------------------------------------------
# The block's rules run again in a make of their own, pointed at the ECO's
# layout and folders, with both mappings in SPARE_MAP. The ECO's layout is
# taken as made (-o), so that the second make never runs the block's stages
# on it. The spare check reads release 1.3's planned list and congestion
# report.
ECO2_HANDOFF_DIR  := $(ECO2_BUILD)/handoff
ECO2_MAPS         := $(ECO2_BUILD)/spare_maps.tsv
ECO2_CHECKS_OUT   := $(BUILD_ROOT)/checks/$(ECO2_NAME)
ECO2_SIGNOFF_OUT  := $(BUILD_ROOT)/signoff/$(ECO2_NAME)
ECO2_SUBMAKE       = $(MAKE) --no-print-directory -o $(ECO2_FINAL_DB) -o $(ECO2_FINAL_DEF) -o $(ECO2_FINAL_NETLIST) -o $(ECO2_FINAL_GDS) \
  FINAL_DB=$(ECO2_FINAL_DB) FINAL_DEF=$(ECO2_FINAL_DEF) FINAL_GDS=$(ECO2_FINAL_GDS) LEF_CASES=$(ECO2_BUILD)/selftest/lef \
  HANDOFF_DIR=$(ECO2_HANDOFF_DIR) SIGNOFF_TIMING=$(ECO2_SIGNOFF_OUT)/timing SPARE_MAP=$(ECO2_MAPS) \
  SPARE_LIST=$(SPARE_LIST) SPARE_CONGESTION=$(SPARE_CONGESTION) CHECKS_OUT=$(ECO2_CHECKS_OUT) DB=$(ECO2_FINAL_DB)

.PHONY: eco2-maps eco2-handoff eco2-handoff-check eco2-handoff-check-selftest eco2-clock-report eco2-own-checks \
        eco2-scan-selftest eco2-spares-selftest eco2-lef-check eco2-picture

# Rows of both changes under one header, ring reply first
eco2-maps: $(ECO2_MAPS)

$(ECO2_MAPS): $(RING_MAP) $(ECO2_MAP)
	@mkdir -p $(@D)
	@awk -F'\t' '/^#/ || NF == 0 { next } $$1 == "edit" { if (header++) next } { print }' $^ > $@.next
	@mv $@.next $@

eco2-handoff: $(ECO2_FINAL_DB) $(ECO2_FINAL_GDS) $(ECO2_MAPS)
	$(ECO2_SUBMAKE) handoff

eco2-handoff-check: eco2-handoff
	$(ECO2_SUBMAKE) handoff-check

eco2-handoff-check-selftest: eco2-handoff
	$(ECO2_SUBMAKE) handoff-check-selftest

eco2-clock-report: $(ECO2_FINAL_DB) $(ECO2_MAPS)
	$(ECO2_SUBMAKE) clock-report

eco2-own-checks: $(ECO2_FINAL_DB) $(ECO2_MAPS)
	$(ECO2_SUBMAKE) own-checks

eco2-scan-selftest: $(ECO2_FINAL_DB) $(ECO2_MAPS)
	$(ECO2_SUBMAKE) scan-selftest

eco2-spares-selftest: $(ECO2_FINAL_DB) $(ECO2_MAPS)
	$(ECO2_SUBMAKE) spares-selftest

# The change keeps the block's abstract: its LEF must equal the block's
# byte for byte, obstructions included, and keep release 1.2's pins. The
# self-test plants one changed pin layer in a copy.
ECO2_LEF_CASES := $(ECO2_BUILD)/selftest

eco2-lef-check: eco2-handoff handoff
	@cmp $(HANDOFF_DIR)/$(DESIGN).lef $(ECO2_HANDOFF_DIR)/$(DESIGN).lef \
	  && echo "LEF of $(ECO2_NAME) equals $(DESIGN)'s ($$(wc -l < $(HANDOFF_DIR)/$(DESIGN).lef) lines)" \
	  || { echo "LEF of $(ECO2_NAME) differs from $(DESIGN)'s"; exit 1; }
	@mkdir -p $(ECO2_LEF_CASES)
	@sed '0,/LAYER M5 ;/s//LAYER M4 ;/' $(ECO2_HANDOFF_DIR)/$(DESIGN).lef > $(ECO2_LEF_CASES)/changed_pin.lef
	@if cmp -s $(HANDOFF_DIR)/$(DESIGN).lef $(ECO2_LEF_CASES)/changed_pin.lef; \
	  then echo "selftest: the LEF with a changed pin layer was not told apart"; exit 1; \
	  else echo "selftest: the LEF with a changed pin layer was told apart"; fi
	$(ECO2_SUBMAKE) lef-check lef-check-selftest

# Whole layout with the used spares boxed, and a detail of the regs cluster
# with the changed nets highlighted
ECO2_PICTURE        = runs/layout_eco2.png
ECO2_PICTURE_DETAIL = runs/layout_eco2_detail.png

eco2-picture: $(ECO2_PICTURE) $(ECO2_PICTURE_DETAIL)

$(ECO2_PICTURE) $(ECO2_PICTURE_DETAIL) &: $(ECO2_FINAL_DEF) $(ECO2_MAP) flow/picture.tcl flow/eco_picture.tcl flow/spare_eco_picture.tcl
	awk -F'\t' '$$1 ~ /^(join|drive)$$/ && $$2 ~ /^$(SPARE_PREFIX)/ { print $$2, "ERROR_MASK" }' $(ECO2_MAP) | sort -u > $(ECO2_FINAL_DIR)/used_spares.txt
	cp $(ECO2_CHANGED) $(ECO2_FINAL_DIR)/changed_nets.txt
	STAGE_INPUT=$(abspath $(ECO2_FINAL_DEF)) PICTURE=$(abspath $(ECO2_FINAL_DIR)/layout_eco2.png) \
	  PICTURE_DETAIL=$(abspath $(ECO2_FINAL_DIR)/layout_eco2_detail.png) \
	  MARKED_CELLS=$(abspath $(ECO2_FINAL_DIR)/used_spares.txt) MARKED_NETS=$(abspath $(ECO2_FINAL_DIR)/changed_nets.txt) \
	  MARK_LABEL="spares used by the change" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_settings -exit -no_init -no_splash flow/spare_eco_picture.tcl > $(ECO2_FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO2_FINAL_DIR)/picture.log; exit 1; }
	magick $(ECO2_FINAL_DIR)/layout_eco2.png +dither -colors 32 -define png:exclude-chunks=date,time PNG8:$(ECO2_PICTURE)
	magick $(ECO2_FINAL_DIR)/layout_eco2_detail.png +dither -colors 32 -define png:exclude-chunks=date,time PNG8:$(ECO2_PICTURE_DETAIL)

# ---------------------------------------------------------------------------
# Change report against the block's layout
# ---------------------------------------------------------------------------
.PHONY: eco2-changes
eco2-changes: $(ECO2_FINAL_DEF)
	$(MAKE) --no-print-directory layout-changes START_DEF=$(FINAL_DEF) CHANGES_FINAL_DEF=$(ECO2_FINAL_DEF) \
	  CHANGES_REPORT=$(ECO2_BUILD)/changes/changes.rpt CHANGE_NAMES=1

# ---------------------------------------------------------------------------
# Drop of the ECO's layout with the feed grid moved
# ---------------------------------------------------------------------------
# As feed-offset, on a copy of the ECO's configuration; the table is read by
# flow/feed_table.py with the trial name eco2.
.PHONY: eco2-feed-offset eco2-feed-offsets
eco2-feed-offset:
	@mkdir -p $(BUILD_ROOT)/feed/eco2
	@python3 flow/feed_offsets.py $(ECO2_FINAL_DEF) $(FEED_DX) $(FEED_DY) $(BUILD_ROOT)/feed/eco2/$(FEED_CASE).toml \
	  signoff/$(ECO2_NAME).toml && \
	  signoff run $(BUILD_ROOT)/feed/eco2/$(FEED_CASE).toml --only ir -j $(NUM_THREADS) \
	    --out $(BUILD_ROOT)/signoff/feed-eco2-$(FEED_CASE) > $(BUILD_ROOT)/feed/eco2/$(FEED_CASE).log 2>&1; \
	  status=$$?; grep -E "ir_drop|SIGNOFF" $(BUILD_ROOT)/feed/eco2/$(FEED_CASE).log; exit $$status

eco2-feed-offsets:
	@printf '%s\n' $(FEED_ALIGNMENTS) | xargs -P $(FEED_JOBS) -I{} sh -c 'alignment={}; \
	  $(MAKE) --no-print-directory eco2-feed-offset FEED_DX=$${alignment%%:*} FEED_DY=$${alignment#*:} \
	  NUM_THREADS=$(FEED_THREADS) > /dev/null'; status=$$?; \
	python3 flow/feed_table.py eco2; exit $$status

# ---------------------------------------------------------------------------
# Mask set against the block's GDS
# ---------------------------------------------------------------------------
ECO2_MASK_SET = $(ECO2_BUILD)/mask_set/mask_set.rpt

.PHONY: eco2-mask-set
eco2-mask-set: $(FINAL_GDS) $(ECO2_FINAL_GDS)
	$(MAKE) --no-print-directory mask-set START_GDS=$(FINAL_GDS) ECO_GDS=$(ECO2_FINAL_GDS) ECO_DEF=$(ECO2_FINAL_DEF) \
	  SPARE_MAP=$(ECO2_MAP) MASK_SET_REPORT=$(ECO2_MASK_SET)

# ---------------------------------------------------------------------------
# Whole sign-off of dlrx-eco2
# ---------------------------------------------------------------------------
# The sign-off command on the ECO's configuration, then the own checks, the
# self-tests of the scan, spare and mask-set checks, the change report and
# the mask set. Each runs even when another fails.
.PHONY: signoff-eco2
signoff-eco2: eco2-sources $(ECO2_SYNTH_NETLIST) $(ECO2_FINAL_GDS) eco2-timing eco2-picture eco2-handoff
	@status=0; \
	signoff run signoff/$(ECO2_NAME).toml -j $(NUM_THREADS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	$(MAKE) --no-print-directory eco2-scan-selftest || status=1; \
	$(MAKE) --no-print-directory eco2-spares-selftest || status=1; \
	$(MAKE) --no-print-directory eco2-mask-set || status=1; \
	$(MAKE) --no-print-directory mask-set-selftest START_GDS=$(FINAL_GDS) START_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory eco2-changes || status=1; \
	exit $$status
