# ---------------------------------------------------------------------------
# mask_set.mk  mask set of a metal-only ECO from two GDS files
# ---------------------------------------------------------------------------
# START_GDS is the layout before the ECO, by default release 1.3's final
# GDS, the start of the ring reply change. ECO_GDS and ECO_DEF are the ECO's
# layout and must be given, and SPARE_MAP is its spare mapping.
ECO_GDS          ?=
ECO_DEF          ?=
MASK_SET_REPORT  ?= $(BUILD_ROOT)/mask_set/mask_set.rpt
MASK_SET_CASES    = $(BUILD_ROOT)/mask_set/cases
MASK_SET_THREADS  = 4

MASK_SET = $(PYTHON_EXE) flow/mask_set.py --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --tech $(LAYER_TECH) \
  --top $(DESIGN) --threads $(MASK_SET_THREADS)

.PHONY: mask-set mask-set-selftest

mask-set:
	@test -n "$(ECO_GDS)" -a -n "$(ECO_DEF)" || { echo "mask-set: give ECO_GDS and ECO_DEF, the ECO's layout"; exit 1; }
	@mkdir -p $(dir $(MASK_SET_REPORT))
	$(MASK_SET) --start $(START_GDS) --eco $(ECO_GDS) --def $(ECO_DEF) --map $(SPARE_MAP) --out $(MASK_SET_REPORT)

# ---------------------------------------------------------------------------
# Self-test on the start layout alone
# ---------------------------------------------------------------------------
# The copies are planted in the start GDS, against its own DEF and a mapping
# of the case builder. Each case gives its exit status and a line that the
# report must print.
MASK_SET_CASE_LIST = self:0:"PASS no layer changed" \
  via_mapped:0:"PASS mask set: M1 V1" \
  m5_changed:0:"PASS mask set: M5" \
  cell_moved:1:"below M1 changed" \
  m1_added:1:"M1 changed off the via enclosures of mapped pins" \
  via_unmapped:1:"M1 changed off the via enclosures of mapped pins" \
  m8_changed:1:"M8 and M9 must not" \
  unknown_layer:1:"layer 63/0 cannot be classified" \
  other_top:1:"no top cell $(DESIGN)" \
  truncated:1:"cannot read" \
  missing:1:"no such file" \
  bad_map:1:"unknown edit swap"

mask-set-selftest:
	@mkdir -p $(MASK_SET_CASES)
	$(PYTHON_EXE) tests/cases/mask_set_cases.py $(START_GDS) $(START_DEF) $(MASK_SET_CASES) $(TECH_LEF) $(SC_LEFS)
	@status=0; \
	for case in $(MASK_SET_CASE_LIST); do \
	  name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%%:*}; line=$${rest#*:}; \
	  layout=$(MASK_SET_CASES)/$$name.gds; map=$(MASK_SET_CASES)/spare_map.tsv; log=$(MASK_SET_CASES)/$$name.log; \
	  case $$name in self) layout=$(START_GDS);; bad_map) layout=$(START_GDS); map=$(MASK_SET_CASES)/bad_map.tsv;; esac; \
	  $(MASK_SET) --start $(START_GDS) --eco $$layout --def $(START_DEF) --map $$map > $$log 2>&1; result=$$?; \
	  if [ $$result -ne $$expected ]; then \
	    echo "selftest: $$name exited $$result, expected $$expected"; tail -5 $$log; status=1; \
	  elif ! grep -qF "$$line" $$log; then \
	    echo "selftest: $$name exited $$result without \"$$line\""; tail -5 $$log; status=1; \
	  else \
	    echo "selftest: $$name exited $$result: $$(grep -F "$$line" $$log | head -1 | cut -c1-110)" \
	      "($$(grep -o 'compared in .*' $$log || echo stopped before the XOR))"; \
	  fi; \
	done; \
	exit $$status
