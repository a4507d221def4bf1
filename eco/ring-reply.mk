# ---------------------------------------------------------------------------
# ring-reply.mk  metal-only ring reply change on release 1.3
# ---------------------------------------------------------------------------
RING_BUILD     := $(BUILD_DIR)/ring_reply
RING_EDIT_DIR  := $(RING_BUILD)/edit
RING_ROUTE_DIR := $(RING_BUILD)/route
RING_CHANGED   := $(RING_EDIT_DIR)/changed_nets.txt

# ---------------------------------------------------------------------------
# Synthesis of the block's RTL
# ---------------------------------------------------------------------------
# Release 1.3's script and settings on the RTL of design.json. The netlist is
# the reference of the equivalence check, and none of its cells is placed.
RING_SYNTH_DIR     := $(RING_BUILD)/synth
RING_SYNTH_NETLIST := $(RING_SYNTH_DIR)/$(DESIGN)_synth.v

.PHONY: ring-synth ring ring-timing ring-mask-set ring-changes ring-picture

ring-synth: $(RING_SYNTH_NETLIST)

$(RING_SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_VARS) TOOL_VERSIONS)

$(RING_SYNTH_NETLIST): $(RING_SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(RING_SYNTH_DIR))

# ---------------------------------------------------------------------------
# Metal-only stage on release 1.3's final database
# ---------------------------------------------------------------------------
# The stage of dlrx-eco2 with this change's mapping: net edits, a scratch
# route of the changed nets with every other wire held, the splice of their
# wiring, and the database with the new wires encoded. Its result is the
# final layout of the block.
RING_SLEW_AIM  = 70
RING_SETUP_AIM = 50
RING_HOLD_AIM  = 3

ring: $(FINAL_DB)

$(RING_EDIT_DIR)/inputs.sha: $(START_DB) $(START_DEF) FORCE
	$(call stamp,$(START_DB) $(START_DEF) $(RING_MAP) flow/spare_eco_edit.tcl flow/spare_eco_route.tcl flow/spare_eco_final.tcl flow/def_splice.py,SPARE_PREFIX MIN_ROUTING_LAYER MAX_ROUTING_LAYER TAP_CELL FILL_CELLS NUM_THREADS TOOL_VERSIONS)

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(RING_CHANGED) &: private export ECO_MAP := $(abspath $(RING_MAP))
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(RING_CHANGED) &: private export ECO_NET_PREFIX := ring_
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(RING_CHANGED) &: private export ECO_CHANGED_NETS := $(abspath $(RING_CHANGED))
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(RING_CHANGED) &: private export ECO_WIRES := $(abspath $(FINAL_DIR)/wires.txt)
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(RING_CHANGED) &: $(RING_EDIT_DIR)/inputs.sha
	$(call run_layout,flow/spare_eco_edit.tcl,$(RING_EDIT_DIR),$(abspath $(START_DB)))
	@grep "FLW-0212" $(RING_EDIT_DIR)/spare_eco_edit.log
	$(call run_layout,flow/spare_eco_route.tcl,$(RING_ROUTE_DIR),$(abspath $(RING_EDIT_DIR)/patched.def))
	@grep -E "FLW-0222|Number of violations" $(RING_ROUTE_DIR)/spare_eco_route.log | tail -2
	@mkdir -p $(FINAL_DIR)
	python3 flow/def_splice.py --start $(START_DEF) --patched $(RING_EDIT_DIR)/patched.def \
	  --routed $(RING_ROUTE_DIR)/routed.def --changed $(RING_CHANGED) --out $(FINAL_DEF) \
	  --wires $(FINAL_DIR)/wires.txt
	$(call run_layout,flow/spare_eco_final.tcl,$(FINAL_DIR),$(abspath $(RING_EDIT_DIR)/patched.odb))
	@grep -v '^#' $(FINAL_DEF) > $(FINAL_DIR)/final.body
	@grep -v '^#' $(FINAL_DIR)/check.def | cmp -s - $(FINAL_DIR)/final.body \
	  && echo "the database's own DEF reads as the spliced DEF" \
	  || { echo "the database's own DEF differs from the spliced DEF"; exit 1; }

# Timing of the written database, outside the stage's outputs
ring-timing: $(FINAL_DIR)/timing/timing_summary.rpt

$(FINAL_DIR)/timing/timing_summary.rpt: private export CORNERS = $(TIMING_CORNERS)
$(FINAL_DIR)/timing/timing_summary.rpt: private export ECO_CHANGED_NETS := $(abspath $(RING_CHANGED))
$(FINAL_DIR)/timing/timing_summary.rpt: private export ECO_SLEW_AIM := $(RING_SLEW_AIM)
$(FINAL_DIR)/timing/timing_summary.rpt: private export ECO_SETUP_AIM := $(RING_SETUP_AIM)
$(FINAL_DIR)/timing/timing_summary.rpt: private export ECO_HOLD_AIM := $(RING_HOLD_AIM)
$(FINAL_DIR)/timing/timing_summary.rpt: $(FINAL_DB) flow/spare_eco_timing.tcl
	$(call run_layout,flow/spare_eco_timing.tcl,$(FINAL_DIR)/timing,$(abspath $(FINAL_DB)))
	@cat $@
	@cat $(FINAL_DIR)/timing/changed_nets.rpt
	@grep "FLW-0231" $(FINAL_DIR)/timing/spare_eco_timing.log

# ---------------------------------------------------------------------------
# Mask set and change report against release 1.3
# ---------------------------------------------------------------------------
RING_MASK_SET = $(RING_BUILD)/mask_set/mask_set.rpt

ring-mask-set: $(START_GDS) $(FINAL_GDS)
	$(MAKE) --no-print-directory mask-set START_GDS=$(START_GDS) ECO_GDS=$(FINAL_GDS) ECO_DEF=$(FINAL_DEF) \
	  SPARE_MAP=$(RING_MAP) MASK_SET_REPORT=$(RING_MASK_SET)

ring-changes: $(FINAL_DEF)
	$(MAKE) --no-print-directory layout-changes START_DEF=$(START_DEF) CHANGES_FINAL_DEF=$(FINAL_DEF) \
	  CHANGES_REPORT=$(RING_BUILD)/changes/changes.rpt CHANGE_NAMES=1

# ---------------------------------------------------------------------------
# Detail picture of the change
# ---------------------------------------------------------------------------
# The register cluster with the used spares boxed and the changed nets
# highlighted
RING_PICTURE        = $(FINAL_DIR)/layout_ring.png
RING_PICTURE_DETAIL = runs/layout_ring_reply.png

ring-picture: $(RING_PICTURE_DETAIL)

$(RING_PICTURE_DETAIL): $(FINAL_DEF) $(RING_MAP) flow/picture.tcl flow/eco_picture.tcl flow/spare_eco_picture.tcl
	awk -F'\t' '$$1 ~ /^(join|drive)$$/ && $$2 ~ /^$(SPARE_PREFIX)/ { print $$2, "ring reply" }' $(RING_MAP) | sort -u > $(FINAL_DIR)/used_spares.txt
	STAGE_INPUT=$(abspath $(FINAL_DEF)) PICTURE=$(abspath $(RING_PICTURE)) \
	  PICTURE_DETAIL=$(abspath $(FINAL_DIR)/layout_ring_detail.png) \
	  MARKED_CELLS=$(abspath $(FINAL_DIR)/used_spares.txt) MARKED_NETS=$(abspath $(RING_CHANGED)) \
	  MARK_LABEL="spares used by the change" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_settings -exit -no_init -no_splash flow/spare_eco_picture.tcl > $(FINAL_DIR)/ring_picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/ring_picture.log; exit 1; }
	magick $(FINAL_DIR)/layout_ring_detail.png +dither -colors 32 -define png:exclude-chunks=date,time PNG8:$@
