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
HANDOFF_GDS      = $(HANDOFF_DIR)/$(DESIGN).gds
HANDOFF_VARS     = SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES RCX_RULES TAP_CELL FILL_CELLS

# Constraints of each mode at each corner
SDC_CORNERS       = SS TT FF
sdc_views         = $(foreach corner,$(SDC_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(corner).sdc)
HANDOFF_SDC_VIEWS = $(call sdc_views,func) $(call sdc_views,shift)

# Setup at SS, hold at SS and FF, in both modes
HANDOFF_TIMING_DIR = $(HANDOFF_DIR)/timing
HANDOFF_TIMING     = $(foreach mode,func shift,$(addprefix $(HANDOFF_TIMING_DIR)/$(mode)_,SS/setup.rpt SS/hold.rpt FF/hold.rpt))

.PHONY: handoff

HANDOFF_SPARES   = $(HANDOFF_DIR)/$(DESIGN)_spares.txt

handoff: $(HANDOFF_SS_VIEWS) $(HANDOFF_FF_VIEWS) $(HANDOFF_GDS) $(HANDOFF_SDC_VIEWS) $(HANDOFF_TIMING) \
    $(HANDOFF_DIR)/clock_trunks.rpt $(HANDOFF_SPARES)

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
# Layout as built
# ---------------------------------------------------------------------------
$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Name, master, region and place of every spare and tie, written by the
# spare check from the final DEF and the placement stage's planned list, and
# only when the check passes. With SPARE_MAP a last column marks the spares
# that the change uses.
$(HANDOFF_SPARES): $(FINAL_DEF) $(SPARE_LIST) $(SPARE_CONGESTION) $(SPARE_MAP) checks/spares.py
	@mkdir -p $(@D)
	@rm -f $@
	@$(SPARE_CHECK) --list $(SPARE_LIST) --def $(FINAL_DEF) --congestion $(SPARE_CONGESTION) --handoff $@ \
	  > $(HANDOFF_DIR)/spares.log 2>&1 || { cat $(HANDOFF_DIR)/spares.log; exit 1; }
	@echo "spare list -> $@"

# ---------------------------------------------------------------------------
# Standalone constraints, one session a mode and corner
# ---------------------------------------------------------------------------
# The port delays of the constraints count from the register that the
# sign-off's helper finds nearest the mean clock arrival. Each session reads
# the constraints with the helper on the final layout and writes them with
# that register's clock pin in place of the helper. The register differs
# between corners, so each corner gets its own view. ASAP7 has one set of
# extraction rules, so TT is resolved on the SS parasitics.
HANDOFF_SDC_DIR           = $(HANDOFF_DIR)/sdc
HANDOFF_SOURCE_func       = $(SDC_FILE)
HANDOFF_SOURCE_shift      = $(SHIFT_SDC_FILE)
HANDOFF_SDC_SPEF_SS       = $(HANDOFF_DIR)/$(DESIGN)_SS.spef
HANDOFF_SDC_SPEF_TT       = $(HANDOFF_DIR)/$(DESIGN)_SS.spef
HANDOFF_SDC_SPEF_FF       = $(HANDOFF_DIR)/$(DESIGN)_FF.spef
export SIGNOFF_SDC_HELPER = /opt/signoff/sdc.tcl

$(HANDOFF_SDC_DIR)/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(SDC_FILE) $(SHIFT_SDC_FILE) $(SIGNOFF_SDC_HELPER) flow/handoff_sdc.tcl,SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES TOOL_VERSIONS)

$(HANDOFF_SDC_VIEWS): export HANDOFF_MODE = $(firstword $(subst _, ,$*))
$(HANDOFF_SDC_VIEWS): export HANDOFF_CORNER = $(lastword $(subst _, ,$*))
$(HANDOFF_SDC_VIEWS): export HANDOFF_SOURCE_SDC = $(HANDOFF_SOURCE_$(HANDOFF_MODE))
$(HANDOFF_SDC_VIEWS): export HANDOFF_SPEF = $(HANDOFF_SDC_SPEF_$(HANDOFF_CORNER))

$(HANDOFF_SDC_VIEWS): $(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_SDC_DIR)/inputs.sha $(HANDOFF_DIR)/$(DESIGN)_SS.spef $(HANDOFF_DIR)/$(DESIGN)_FF.spef
	@rm -f $@
	$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_SDC_DIR)/$*,$(abspath $(FINAL_DB)))
	@mv $(HANDOFF_SDC_DIR)/$*/$(@F) $@
	@sed -n '/^# Reference registers/,/^$$/p' $@

# ---------------------------------------------------------------------------
# Derated timing on the extracted parasitics
# ---------------------------------------------------------------------------
# One layout session for each mode and corner, with the corner's SPEF and
# the mode's constraints as handed off.
$(HANDOFF_TIMING_DIR)/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/handoff_timing.tcl,SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES TOOL_VERSIONS)

$(HANDOFF_TIMING_DIR)/%_SS/setup.rpt $(HANDOFF_TIMING_DIR)/%_SS/hold.rpt: export HANDOFF_CORNER = SS
$(HANDOFF_TIMING_DIR)/%_FF/hold.rpt: export HANDOFF_CORNER = FF
$(HANDOFF_TIMING_DIR)/%/hold.rpt $(HANDOFF_TIMING_DIR)/%_SS/setup.rpt: export HANDOFF_MODE = $(firstword $(subst _, ,$*))
$(HANDOFF_TIMING_DIR)/%/hold.rpt $(HANDOFF_TIMING_DIR)/%_SS/setup.rpt: export HANDOFF_SDC = $(HANDOFF_DIR)/$(DESIGN)_$(HANDOFF_MODE)_$(HANDOFF_CORNER).sdc
$(HANDOFF_TIMING_DIR)/%/hold.rpt $(HANDOFF_TIMING_DIR)/%_SS/setup.rpt: export HANDOFF_SPEF = $(HANDOFF_DIR)/$(DESIGN)_$(HANDOFF_CORNER).spef

$(HANDOFF_TIMING_DIR)/%_SS/setup.rpt $(HANDOFF_TIMING_DIR)/%_SS/hold.rpt: $(HANDOFF_TIMING_DIR)/inputs.sha \
    $(HANDOFF_DIR)/$(DESIGN)_%_SS.sdc $(HANDOFF_DIR)/$(DESIGN)_SS.spef
	$(call run_layout,flow/handoff_timing.tcl,$(@D),$(abspath $(FINAL_DB)))
	@sed -n '/^Slack by clock/,/^$$/p' $(@D)/setup.rpt $(@D)/hold.rpt

$(HANDOFF_TIMING_DIR)/%_FF/hold.rpt: $(HANDOFF_TIMING_DIR)/inputs.sha $(HANDOFF_DIR)/$(DESIGN)_%_FF.sdc $(HANDOFF_DIR)/$(DESIGN)_FF.spef
	$(call run_layout,flow/handoff_timing.tcl,$(@D),$(abspath $(FINAL_DB)))
	@sed -n '/^Slack by clock/,/^$$/p' $@

# ---------------------------------------------------------------------------
# Clock trunk report
# ---------------------------------------------------------------------------
# The trunk check runs at SS, TT and FF and leaves its tables beside its
# logs. The wire by layer is the same at every corner and is taken from SS.
# A miss of the check still gives a report, whose last line judges the trunk
# layers; a check that stops before its tables gives none.
TRUNK_DIR = $(HANDOFF_DIR)/clock_trunks

.PHONY: clock-report

clock-report: $(HANDOFF_DIR)/clock_trunks.rpt

$(HANDOFF_DIR)/clock_trunks.rpt: $(FINAL_DB) $(SDC_FILE) checks/clock_trunks.tcl checks/load.tcl
	@mkdir -p $(TRUNK_DIR)
	@for corner in SS TT FF; do \
	  rm -f $(TRUNK_DIR)/$$corner.layers $(TRUNK_DIR)/$$corner.transitions $(TRUNK_DIR)/$$corner.insertion $(TRUNK_DIR)/$$corner.verdict; \
	  echo "clock trunks at $$corner -> $(TRUNK_DIR)"; \
	  ( CHECK_TRUNK_TABLE=$(TRUNK_DIR)/$$corner \
	    $(call run_check,checks/clock_trunks.tcl,$(FINAL_DB),$$corner,$(TRUNK_DIR)/clock_trunks$$corner.log) ) > /dev/null; \
	  [ -s $(TRUNK_DIR)/$$corner.transitions ] \
	    || { echo "clock trunks at $$corner wrote no tables:"; grep -E '^(FAIL|MISS)' $(TRUNK_DIR)/clock_trunks$$corner.log; exit 1; }; \
	done
	@{ echo "Clock trunks of $(DESIGN) in $(FINAL_DB)"; echo; \
	   cat $(TRUNK_DIR)/SS.layers; echo; \
	   echo "Worst clock transitions at SS, TT and FF"; \
	   cat $(TRUNK_DIR)/SS.transitions; tail -q -n +2 $(TRUNK_DIR)/TT.transitions $(TRUNK_DIR)/FF.transitions; echo; \
	   echo "Clock insertion at the flops at SS, midway between early and late, and the latest late arrival"; \
	   cat $(TRUNK_DIR)/SS.insertion; echo; \
	   cat $(TRUNK_DIR)/SS.verdict; } > $@
	@sed -n '/^Worst clock transitions/,$$p' $@

# ---------------------------------------------------------------------------
# Checks of the views
# ---------------------------------------------------------------------------
# Port arcs are compared with the timing folder of the last sign-off run.
SIGNOFF_TIMING ?= $(BUILD_ROOT)/signoff/dlrx/timing
HANDOFF_CHECK = $(PYTHON_EXE) checks/handoff_views.py --design $(DESIGN) --interface doc/interface.rst \
  --lef $(HANDOFF_DIR)/$(DESIGN).lef --netlist $(HANDOFF_DIR)/$(DESIGN).v \
  --lib-ss $(HANDOFF_DIR)/$(DESIGN)_SS.lib --lib-ff $(HANDOFF_DIR)/$(DESIGN)_FF.lib \
  --spef-ss $(HANDOFF_DIR)/$(DESIGN)_SS.spef --spef-ff $(HANDOFF_DIR)/$(DESIGN)_FF.spef \
  --gds $(HANDOFF_DIR)/$(DESIGN).gds --def $(FINAL_DEF) \
  --sdc-func $(call sdc_views,func) --sdc-shift $(call sdc_views,shift) \
  --source-func $(SDC_FILE) --source-shift $(SHIFT_SDC_FILE) --signoff $(SIGNOFF_TIMING) \
  --kit-ss $(firstword $(SLOW_LIB_FILES)) --kit-ff $(firstword $(FAST_LIB_FILES)) \
  --kit-registers $(foreach lib,$(SLOW_LIB_FILES),$(if $(findstring _SEQ_,$(lib)),$(lib))) \
  --cell-lefs $(SC_LEFS) $(MACRO_LEFS) --macro-lefs $(MACRO_LEFS) --macros $(MACRO_NAMES) \
  --layer-tech $(LAYER_TECH) --pin-layer-hor $(PIN_LAYER_HOR) --pin-layer-ver $(PIN_LAYER_VER) \
  --spares $(HANDOFF_SPARES) --spare-prefix $(SPARE_PREFIX) $(if $(SPARE_MAP),--spare-map $(SPARE_MAP))

.PHONY: handoff-check handoff-check-selftest

handoff-check: handoff
	@$(HANDOFF_CHECK)

# Each check must fail on a view with one fault planted.
handoff-check-selftest: handoff
	@$(HANDOFF_CHECK) --selftest $(HANDOFF_DIR)/selftest

# ---------------------------------------------------------------------------
# Outline and pins of the LEF against release 1.2's
# ---------------------------------------------------------------------------
# Each pin keeps release 1.2's side, layer and place, so the LEF's outline
# and pin shapes must equal the table that the floorplan places them from.
# The self-test moves one pin to another layer in a copy, which must differ.
LEF_CASES = $(BUILD_DIR)/selftest/lef

.PHONY: lef-check lef-check-selftest
lef-check: $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(LEF_CASES)
	@python3 flow/lef_pins.py $< | grep -v '^#' > $(LEF_CASES)/pins.txt
	@grep -v '^#' $(PIN_TABLE) | diff - $(LEF_CASES)/pins.txt > $(LEF_CASES)/pins.diff \
	  && echo "LEF outline and $$(grep -c '^pin' $(LEF_CASES)/pins.txt) pin shapes equal release 1.2's" \
	  || { head -5 $(LEF_CASES)/pins.diff; echo "LEF outline or pins differ from release 1.2's"; exit 1; }

lef-check-selftest: $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(LEF_CASES)
	@sed '0,/LAYER M5 ;/s//LAYER M4 ;/' $< > $(LEF_CASES)/changed_pin.lef
	@python3 flow/lef_pins.py $(LEF_CASES)/changed_pin.lef | grep -v '^#' > $(LEF_CASES)/changed_pin.txt
	@if grep -v '^#' $(PIN_TABLE) | diff -q - $(LEF_CASES)/changed_pin.txt > /dev/null; \
	  then echo "selftest: the LEF with a pin on another layer passed"; exit 1; \
	  else echo "selftest: the LEF with a pin on another layer was told apart"; fi
