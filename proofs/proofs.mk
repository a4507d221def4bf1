# ---------------------------------------------------------------------------
# proofs.mk  formal proofs of the dlrx units
# ---------------------------------------------------------------------------
PROOF_BUILD := build/proofs
PROOFS      := phy_fifo_hold replay_timer access-done counter-gate wdata-alloc-reset wdata-owed-bit5 error-summary error-mask

.PHONY: proofs $(PROOFS:%=proof-%)

# Each proof runs on its own, since one already takes two solver processes
proofs:
	@failed=""; \
	for proof in $(PROOFS); do \
	  $(MAKE) --no-print-directory proof-$$proof || failed="$$failed $$proof"; \
	done; \
	[ -z "$$failed" ] && echo "proofs: all passed" || { echo "proofs failed:$$failed"; exit 1; }

# One task of a .sby file, which passes when sby ends with the status given.
# A proof that ends undecided (UNKNOWN, TIMEOUT, ERROR) therefore fails.
define sby_task
	@mkdir -p $(PROOF_BUILD)
	@start=$$(date +%s); \
	sby -f proofs/$(1).sby $(2) --prefix $(PROOF_BUILD)/$(1) > $(PROOF_BUILD)/$(1)_$(2).log 2>&1; \
	status=$$(cut -d' ' -f1 $(PROOF_BUILD)/$(1)_$(2)/status 2>/dev/null); \
	grep -E 'summary: +(failed assertion|reached cover)' $(PROOF_BUILD)/$(1)_$(2).log | sed 's/.*summary: */  /' | head -3; \
	echo "$(1) $(2): $${status:-ERROR} in $$(( $$(date +%s) - start )) s, must be $(3)"; \
	[ "$$status" = "$(3)" ]
endef

# ---------------------------------------------------------------------------
# Mutated copies
# ---------------------------------------------------------------------------
$(PROOF_BUILD)/dlrx_phy_fifo_mutant.sv: rtl/dlrx_phy_fifo.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_phy_fifo_mutant \
	  --find 'hold_age[0] && write_hold' --replace "hold_age[0] && 1'b1"

$(PROOF_BUILD)/dlrx_replay_mutant.sv: rtl/dlrx_replay.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_replay_mutant \
	  --find "discarding_q & (timer_q != '0)" --replace "discarding_q & 1'b1"

# Counter 3 of the register unit with its gate enable at 1, and the twin's
# copy with the enable at 0
COUNTER_GATE_FIND := .enable      (!rst_sync_n || counter_clear[i] || increment_present[i]),

$(PROOF_BUILD)/dlrx_regs_gate_open.sv: rtl/dlrx_regs.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_regs_mutant \
	  --find "$(COUNTER_GATE_FIND)" --replace ".enable      ((i == 3) || !rst_sync_n || counter_clear[i] || increment_present[i]),"

$(PROOF_BUILD)/dlrx_regs_gate_shut.sv: rtl/dlrx_regs.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_regs_mutant \
	  --find "$(COUNTER_GATE_FIND)" --replace ".enable      ((i != 3) && (!rst_sync_n || counter_clear[i] || increment_present[i])),"

# Write-data buffer with alloc_ptr reset to 256, both copies without the
# unit's concurrent assertions
WDATA_CHECKS := property p_single_port;

$(PROOF_BUILD)/dlrx_wdata_buf_original.sv: rtl/dlrx_wdata_buf.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_wdata_buf_original --cut-from "  $(WDATA_CHECKS)"

$(PROOF_BUILD)/dlrx_wdata_buf_mutant.sv: rtl/dlrx_wdata_buf.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_wdata_buf_mutant --cut-from "  $(WDATA_CHECKS)" \
	  --find "alloc_ptr     <= '0;" --replace "alloc_ptr     <= 9'h100;"

# Write-data buffer with bit 5 of the next owed_q at 0
OWED_NEXT := owed_q + {8'd0, slot_freed} + {6'd0, credit_return} - {8'd0, owed_q != '0}

$(PROOF_BUILD)/dlrx_wdata_buf_owed.sv: rtl/dlrx_wdata_buf.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_wdata_buf_mutant --cut-from "  $(WDATA_CHECKS)" \
	  --find "owed_q     <= $(OWED_NEXT);" --replace "owed_q     <= ($(OWED_NEXT)) & 9'h1DF;"

# ---------------------------------------------------------------------------
# Mutant 3, u_phy_fifo.hold_age
# ---------------------------------------------------------------------------
proof-phy_fifo_hold: $(PROOF_BUILD)/dlrx_phy_fifo_mutant.sv
	$(call sby_task,phy_fifo_hold,proof,PASS)
	$(call sby_task,phy_fifo_hold,twin,FAIL)

# ---------------------------------------------------------------------------
# Replay timer counting on from 0
# ---------------------------------------------------------------------------
# The twin's trace ends in a wait with the timer at 0. Holding its last
# inputs, the simulation must see the mutant's repeated request once its
# timer has wrapped round from 65535. The clock is an input of the trace, so
# the trace is continued by 65,600 cycles of two steps each.
TIMER_TWIN  := $(PROOF_BUILD)/replay_timer_twin
TIMER_TRACE := $(TIMER_TWIN)/engine_0/trace0_running.yw
TIMER_SIM   := read_rtlil $(TIMER_TWIN)/model/design.il; chformal -assume -remove; chformal -lower; \
               sim -r $(TIMER_TRACE) -assert

proof-replay_timer: $(PROOF_BUILD)/dlrx_replay_mutant.sv
	$(call sby_task,replay_timer,proof,PASS)
	$(call sby_task,replay_timer,twin,PASS)
	@start=$$(date +%s); \
	python3 proofs/extend_witness.py $(TIMER_TWIN)/engine_0/trace0.yw $(TIMER_TRACE) --clock clk --steps 131200 \
	  && yosys -q -l $(TIMER_TWIN)/wrap.log -p "$(TIMER_SIM)" > /dev/null 2>&1; \
	step=$$(grep -B1 '^Failed assertion same_outputs' $(TIMER_TWIN)/wrap.log | sed -n 's/^Simulating cycle \([0-9]*\)\./\1/p'); \
	echo "replay_timer twin simulation: $${step:+ports apart at step $$step (clk cycle $$((step / 2))), }$$(( $$(date +%s) - start )) s, must part"; \
	[ -n "$$step" ]

# ---------------------------------------------------------------------------
# Mutant 27, the gate of counter 3 held open
# ---------------------------------------------------------------------------
proof-counter-gate: $(PROOF_BUILD)/dlrx_regs_gate_open.sv $(PROOF_BUILD)/dlrx_regs_gate_shut.sv
	$(call sby_task,counter_gate,proof,PASS)
	$(call sby_task,counter_gate,twin,FAIL)

# ---------------------------------------------------------------------------
# alloc_ptr of the write-data buffer reset to 256
# ---------------------------------------------------------------------------
proof-wdata-alloc-reset: $(PROOF_BUILD)/dlrx_wdata_buf_original.sv $(PROOF_BUILD)/dlrx_wdata_buf_mutant.sv
	$(call sby_task,wdata_alloc_reset,proof,PASS)
	$(call sby_task,wdata_alloc_reset,twin,FAIL)

# ---------------------------------------------------------------------------
# Bit 5 of the write-data buffer's owed_q lost
# ---------------------------------------------------------------------------
proof-wdata-owed-bit5: $(PROOF_BUILD)/dlrx_wdata_buf_original.sv $(PROOF_BUILD)/dlrx_wdata_buf_owed.sv
	$(call sby_task,wdata_owed_bit5,proof,PASS)
	$(call sby_task,wdata_owed_bit5,twin,FAIL)

# ---------------------------------------------------------------------------
# Mutant 2, u_regs.access_done
# ---------------------------------------------------------------------------
include proofs/access_done.mk

# ---------------------------------------------------------------------------
# ERROR_SUMMARY of release 1.2
# ---------------------------------------------------------------------------
include proofs/error_summary.mk

# ---------------------------------------------------------------------------
# ERROR_MASK of release 1.4 (dlrx-eco2)
# ---------------------------------------------------------------------------
include proofs/error_mask.mk
