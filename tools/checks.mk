# ---------------------------------------------------------------------------
# checks.mk  laypnr and poppy commands of the own layout checks
# ---------------------------------------------------------------------------
SIM_TOOL     ?= poppy
CHECK_THREADS = 3

# laypnr's own lines (libraries read, notes and warnings) stay in the log.
CHECK_NOISE = ^(\[(INFO|WARNING) [A-Z]+-[0-9]+\]|read |wrote |generated-by)

# ---------------------------------------------------------------------------
# One check script: $(call run_check,SCRIPT,DATABASE,CORNER,LOG)
# ---------------------------------------------------------------------------
# A shell fragment whose status is the script's, so that a script that stops
# on an error fails too. CORNER may be empty; the report beside the log takes
# the script's long tables.
define run_check
CHECK_DB=$(2) CHECK_CORNER=$(3) CHECK_REPORT=$(basename $(4)).rpt \
  $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(CHECK_THREADS) $(1) > $(4) 2>&1; \
status=$$?; grep -v -E '$(CHECK_NOISE)' $(4); [ $$status -eq 0 ]
endef

# ---------------------------------------------------------------------------
# Scan shift and capture simulation: $(call run_scan,NETLIST,FOLDER,MAP)
# ---------------------------------------------------------------------------
# The kit ships RVT models only. The LVT and SLVT cells get copies with their
# names, without the shared primitives, which the RVT files already define.
# The simulator runs without specify blocks, so every cell is zero-delay.
# MAP names a change's spare mapping, whose spare flops are traced as scan
# flops. It may be left empty.
SCAN_CELL_DIR    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS = $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)

define run_scan
mkdir -p $(2)/cells; rm -f $(2)/scan.log; \
for vt in L SL; do \
  for model in $(SCAN_CELL_MODELS); do \
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$model \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(2)/cells/$$(basename $$model .v)_$$vt.v; \
  done; \
done; \
ls $(SCAN_CELL_MODELS) $(SCAN_CELL_DIR)/empty.v $(2)/cells/*.v model/macros/*.sv $(1) \
  tests/scan/scan_shift_tb.sv > $(2)/files.f; \
python3 tests/scan/scan_chains.py $(1) --spare-prefix $(SPARE_PREFIX) $(if $(3),--spare-map $(3)) \
  --include $(2)/scan_netlist.svh > $(2)/chains.txt \
  && $(SIM_TOOL) sim -f $(2)/files.f --top scan_shift_tb --timescale 1ns/1ps -nospecify +incdir+$(2) \
       --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(2)/scan.log 2>&1; \
status=$$?; \
grep -E '^(FAIL|[0-9]+ of [0-9]+ scan flops|[0-9]+ .*begins at)' $(2)/chains.txt; \
[ ! -f $(2)/scan.log ] || grep -E '^(ERROR|shift|capture|FIGURE|SCAN)' $(2)/scan.log || tail -5 $(2)/scan.log; \
[ $$status -eq 0 ] && grep -q '^SCAN PASS$$' $(2)/scan.log
endef
