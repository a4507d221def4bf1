# ---------------------------------------------------------------------------
# layout_changes.mk  change report between two layouts
# ---------------------------------------------------------------------------
# The report reads both DEFs as they stand and rebuilds nothing. START_DEF
# is the layout before a change, by default release 1.3's final one, and
# CHANGES_FINAL_DEF the layout after it, which must be given.
CHANGES_FINAL_DEF    ?=
CHANGES_REPORT       ?= $(BUILD_ROOT)/layout_changes/changes.rpt
CHANGES_CASES         = $(BUILD_ROOT)/layout_changes/cases
CHANGE_NAMES         ?= 0

LAYOUT_CHANGES = python3 flow/layout_changes.py --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
  --fill-cells $(FILL_CELLS) 'DECAP*' --tap-cells $(TAP_CELL)

.PHONY: layout-changes layout-changes-selftest

layout-changes:
	@test -n "$(CHANGES_FINAL_DEF)" || { echo "layout-changes: give CHANGES_FINAL_DEF, the layout after the change"; exit 1; }
	@mkdir -p $(dir $(CHANGES_REPORT))
	$(LAYOUT_CHANGES) --start $(START_DEF) --final $(CHANGES_FINAL_DEF) $(if $(filter 1,$(CHANGE_NAMES)),--names) \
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
