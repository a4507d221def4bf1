# ---------------------------------------------------------------------------
# sim.mk  four-state testbench runs with poppy
# ---------------------------------------------------------------------------
SIM_TOOL    ?= poppy
SIM_DIR     ?= build/bench/poppy
SIM_SEED    ?= 1
SIM_TOP     := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
SIM_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_RUNS    := $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: sim-xcheck sim-bench sim-files

# Design files, macro models, the kit's clock-gate cell, then the bench
sim-files:
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  print("\n".join(d["files"] + ["model/macros/%s.sv" % m for m in d["macros"]] \
	                  + [sys.argv[1]] + d["bench"]["files"]))' $(SIM_CELLS) > $(SIM_DIR)/files.f

# One run in the shell variable run. It passes when the simulator exits 0 and
# the last BENCH line is BENCH PASS.
define sim_run
	$(SIM_TOOL) sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps \
	  +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$run.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/$$run.log | tail -1); \
	grep -E '^(ERROR|FIGURE)' $(SIM_DIR)/$$run.log | head -10; \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	  echo "$$run: pass"; \
	else \
	  grep -E 'ProcAssertFail|Time:' $(SIM_DIR)/$$run.log | head -6; \
	  echo "$$run: FAIL (exit $$status, $${verdict:-no verdict}), log $(SIM_DIR)/$$run.log"; \
	  failed=$$((failed + 1)); \
	fi
endef

sim-xcheck: sim-files
	@failed=0; run=xcheck; $(sim_run); [ $$failed -eq 0 ]

sim-bench: sim-files
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  $(sim_run); \
	done; \
	echo "four-state runs: $$failed failed"; [ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Port dump of the workload for power estimates
# ---------------------------------------------------------------------------
PORT_VCD_DIR = build/power
export PORT_VCD       = $(abspath $(PORT_VCD_DIR))/workload_ports.vcd
export PORT_VCD_SCOPE = $(SIM_TOP)/dut

.PHONY: port-vcd
port-vcd: $(PORT_VCD)

$(PORT_VCD): $(RTL_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') tests/power/port_dump.sv
	@$(MAKE) --no-print-directory sim-files SIM_DIR=$(PORT_VCD_DIR)
	$(SIM_TOOL) sim -f $(PORT_VCD_DIR)/files.f tests/power/port_dump.sv --top $(SIM_TOP) --top port_dump \
	  --seed $(SIM_SEED) --timescale 1ns/1ps +test=workload +period_ns=$(SIM_PERIOD) +port_vcd=$@ \
	  > $(PORT_VCD_DIR)/workload.log 2>&1 || { tail -5 $(PORT_VCD_DIR)/workload.log; exit 1; }
	@grep -qx 'BENCH PASS' $(PORT_VCD_DIR)/workload.log || { tail -5 $(PORT_VCD_DIR)/workload.log; exit 1; }
