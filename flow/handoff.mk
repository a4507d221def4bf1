# ---------------------------------------------------------------------------
# handoff.mk  views of the block for the chip level
# ---------------------------------------------------------------------------
# The rules below name the stage paths in their targets, so this file must be
# included after the Makefile has set them.
ifndef FINAL_DB
$(error handoff.mk is included before FINAL_DB is set)
endif

HANDOFF_DIR      = $(BUILD_DIR)/handoff
HANDOFF_SS_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.lef .v _SS.lib _SS.spef)
HANDOFF_FF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN),_FF.lib _FF.spef)
HANDOFF_COPIES   = $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds _func.sdc _shift.sdc)
HANDOFF_VARS     = SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES RCX_RULES TAP_CELL FILL_CELLS

.PHONY: handoff

handoff: $(HANDOFF_SS_VIEWS) $(HANDOFF_FF_VIEWS) $(HANDOFF_COPIES)

$(HANDOFF_DIR)/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(SDC_FILE) flow/handoff.tcl,$(HANDOFF_VARS) TOOL_VERSIONS)

# ---------------------------------------------------------------------------
# One layout session a corner
# ---------------------------------------------------------------------------
# Each session works in a folder of its own, and its views are moved up when
# it has ended. The old views go first, so that a failed session leaves none
# from an earlier database. FF waits for SS.
$(HANDOFF_SS_VIEWS) &: export HANDOFF_CORNER = SS
$(HANDOFF_SS_VIEWS) &: $(HANDOFF_DIR)/inputs.sha
	@rm -f $(HANDOFF_SS_VIEWS)
	$(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/SS,$(abspath $(FINAL_DB)))
	@mv $(addprefix $(HANDOFF_DIR)/SS/,$(notdir $(HANDOFF_SS_VIEWS))) $(HANDOFF_DIR)/

$(HANDOFF_FF_VIEWS) &: export HANDOFF_CORNER = FF
$(HANDOFF_FF_VIEWS) &: $(HANDOFF_DIR)/inputs.sha | $(HANDOFF_SS_VIEWS)
	@rm -f $(HANDOFF_FF_VIEWS)
	$(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/FF,$(abspath $(FINAL_DB)))
	@mv $(addprefix $(HANDOFF_DIR)/FF/,$(notdir $(HANDOFF_FF_VIEWS))) $(HANDOFF_DIR)/

# ---------------------------------------------------------------------------
# Layout and constraints as built
# ---------------------------------------------------------------------------
$(HANDOFF_DIR)/$(DESIGN).gds:       $(FINAL_GDS)
$(HANDOFF_DIR)/$(DESIGN)_func.sdc:  $(SDC_FILE)
$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(SHIFT_SDC_FILE)

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@
