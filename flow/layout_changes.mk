# ---------------------------------------------------------------------------
# layout_changes.mk  change report and picture of the ECO
# ---------------------------------------------------------------------------
# The report reads both DEFs as they stand and rebuilds nothing. FINAL_DEF
# names release 1.1's final layout in the rest of the build, so the ECO's
# layout is its default for these targets alone; a FINAL_DEF given on the
# command line still overrides it.
START_DEF            ?= $(BUILD_ROOT)/$(DESIGN)/final/final.def
CHANGES_FINAL_DEF     = $(BUILD_ROOT)/dlrx-eco1/final/final.def
CHANGES_REPORT       ?= $(BUILD_ROOT)/dlrx-eco1/layout_changes.rpt
CHANGES_CASES         = $(BUILD_ROOT)/layout_changes/cases
CHANGE_NAMES         ?= 0

LAYOUT_CHANGES = python3 flow/layout_changes.py --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
  --fill-cells $(FILL_CELLS) 'DECAP*' --tap-cells $(TAP_CELL)

.PHONY: layout-changes layout-changes-selftest

layout-changes: FINAL_DEF = $(CHANGES_FINAL_DEF)
layout-changes:
	@mkdir -p $(dir $(CHANGES_REPORT))
	$(LAYOUT_CHANGES) --start $(START_DEF) --final $(FINAL_DEF) $(if $(filter 1,$(CHANGE_NAMES)),--names) \
	  --out $(CHANGES_REPORT)
	@cat $(CHANGES_REPORT)

# ---------------------------------------------------------------------------
# Self-test on the start layout alone
# ---------------------------------------------------------------------------
# The layout against itself and each planted copy must give exactly the
# figures of its .expect file: the summary, the layers whose signal wire
# length changed, and the names. Each damaged copy must be refused with its
# own message.
CHANGE_FIGURES = awk 'NF == 0 { part = "" } /^(Summary|Names)$$/ { part = $$1 } \
  /^Wire length of the NETS/ { part = "wire" } \
  part == "wire" && $$1 ~ /^M[0-9]/ && $$4 != "0" { print "wire", $$1, $$4 } \
  part == "Summary" || part == "Names" { $$1 = $$1; print }'

layout-changes-selftest:
	@mkdir -p $(CHANGES_CASES)
	python3 tests/cases/layout_change_cases.py $(START_DEF) $(CHANGES_CASES) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
	@for case in self planted fill_swap; do \
	  layout=$(CHANGES_CASES)/$$case.def; [ $$case = self ] && layout=$(START_DEF); \
	  $(LAYOUT_CHANGES) --names --start $(START_DEF) --final $$layout --out $(CHANGES_CASES)/$$case.rpt \
	    2> $(CHANGES_CASES)/$$case.log || { cat $(CHANGES_CASES)/$$case.log; echo "selftest: $$case was refused"; exit 1; }; \
	  $(CHANGE_FIGURES) $(CHANGES_CASES)/$$case.rpt > $(CHANGES_CASES)/$$case.found; \
	  diff $(CHANGES_CASES)/$$case.expect $(CHANGES_CASES)/$$case.found \
	    || { echo "selftest: $$case gave other figures"; exit 1; }; \
	  echo "selftest: $$case gave exactly the expected figures ($$(grep -o 'compared in .*' $(CHANGES_CASES)/$$case.rpt))"; \
	done
	@for case in truncated:"file ends inside NETS" unknown_component:"unknown statement + SPARE in component" \
	    unknown_net:"unknown statement + SPARE in net" no_nets:"no NETS" other_design:"different designs" \
	    other_units:"different units"; do \
	  name=$${case%%:*}; \
	  if $(LAYOUT_CHANGES) --start $(START_DEF) --final $(CHANGES_CASES)/$$name.def \
	      --out $(CHANGES_CASES)/$$name.rpt > $(CHANGES_CASES)/$$name.log 2>&1; \
	    then echo "selftest: $$name was read"; exit 1; fi; \
	  grep -F "$${case#*:}" $(CHANGES_CASES)/$$name.log \
	    || { echo "selftest: $$name was refused for another reason"; tail -3 $(CHANGES_CASES)/$$name.log; exit 1; }; \
	  echo "selftest: $$name was refused"; \
	done

# ---------------------------------------------------------------------------
# Picture of the ECO's layout with its new cells marked
# ---------------------------------------------------------------------------
# The ECO stage lists the cells it added, one instance name a line, in
# ECO_CELLS. The view and palette are those of the picture target.
ECO1_PICTURE     ?= runs/layout_eco1.png
ECO1_PICTURE_DEF ?= $(BUILD_ROOT)/dlrx-eco1/final/final.def
ECO1_PICTURE_DIR ?= $(BUILD_ROOT)/dlrx-eco1/picture
ECO_CELLS        ?= $(BUILD_ROOT)/dlrx-eco1/final/eco_cells.txt

.PHONY: eco1-picture
eco1-picture: $(ECO1_PICTURE)

$(ECO1_PICTURE): $(ECO1_PICTURE_DEF) $(ECO_CELLS) flow/picture.tcl flow/eco_picture.tcl
	@mkdir -p $(ECO1_PICTURE_DIR) $(@D)
	STAGE_INPUT=$(abspath $(ECO1_PICTURE_DEF)) ECO_CELLS=$(abspath $(ECO_CELLS)) \
	  PICTURE=$(abspath $(ECO1_PICTURE_DIR))/layout_eco1.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_settings -exit -no_init -no_splash flow/eco_picture.tcl > $(ECO1_PICTURE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO1_PICTURE_DIR)/picture.log; exit 1; }
	magick $(ECO1_PICTURE_DIR)/layout_eco1.png +dither -colors 32 -define png:exclude-chunks=date,time PNG8:$@
