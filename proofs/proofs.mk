# ---------------------------------------------------------------------------
# proofs.mk  formal proofs of the dlrx units
# ---------------------------------------------------------------------------
PROOF_BUILD := build/proofs
# The longest proof comes first, so that the others run beside it
PROOFS      := wdata-owed-bit5 tracker-pair wdata-alloc-reset wr-queue-entry phy_fifo_hold replay_timer \
               replay_timer_idle access-done counter-gate error-summary error-mask stage-overrun

.PHONY: proofs $(PROOFS:%=proof-%)

# Proofs run PROOF_JOBS at a time, and each takes about two solver
# processes. Every proof writes its own log, and the logs are printed in the
# list's order once all have ended. A proof without a status has failed.
PROOF_JOBS ?= 2
PROOF_LOGS := $(PROOF_BUILD)/logs

proofs:
	@rm -rf $(PROOF_LOGS) && mkdir -p $(PROOF_LOGS)
	@printf '%s\n' $(PROOFS) | xargs -P $(PROOF_JOBS) -I{} sh -c \
	  '$(MAKE) --no-print-directory proof-{} > $(PROOF_LOGS)/{}.log 2>&1; echo $$? > $(PROOF_LOGS)/{}.status'
	@failed=""; \
	for proof in $(PROOFS); do \
	  cat $(PROOF_LOGS)/$$proof.log; \
	  [ "$$(cat $(PROOF_LOGS)/$$proof.status 2>/dev/null)" = 0 ] || failed="$$failed $$proof"; \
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

# The timer counting outside a wait as well, and the twin's copy that counts
# only there
$(PROOF_BUILD)/dlrx_replay_timer_idle.sv: rtl/dlrx_replay.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_replay_mutant \
	  --find "discarding_q & (timer_q != '0)" --replace "1'b1 & (timer_q != '0)"

$(PROOF_BUILD)/dlrx_replay_timer_busy.sv: rtl/dlrx_replay.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_replay_mutant \
	  --find "discarding_q & (timer_q != '0)" --replace "!discarding_q & (timer_q != '0)"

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

# The unpacker and the command queue end in simulation assertions, which the
# proof's reader does not take, so their copies stop at the Checks title
$(PROOF_BUILD)/checks_cut/%.sv: rtl/%.sv proofs/proofs.mk
	@mkdir -p $(@D)
	sed '/^  \/\/ Checks$$/,/^endmodule/{/^endmodule/!d}' $< > $@

# Write queue entry 5 read with bit 1 at 1
$(PROOF_BUILD)/dlrx_cmd_queue_mutant.sv: $(PROOF_BUILD)/checks_cut/dlrx_cmd_queue.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_cmd_queue_mutant \
	  --find "assign entry_q[e] = data_q;" --replace "assign entry_q[e] = (e == 5) ? (data_q | WIDTH'(2)) : data_q;"

# Staging overrun flag that a core reset leaves as it is, and that follows
# open during the reset as it does after it
$(PROOF_BUILD)/dlrx_stage_buf_mutant.sv: $(PROOF_BUILD)/checks_cut/dlrx_stage_buf.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_stage_buf_mutant \
	  --find "overrun       <= 1'b0;" --replace "if (open) overrun <= has_commands & !room;"

# The same two copies of the register unit of release 1.4
COUNTER_GATE_ECO2 := $(PROOF_BUILD)/eco2

$(COUNTER_GATE_ECO2)/dlrx_regs_gate_open.sv: $(ECO2_SRC)/rtl/dlrx_regs.sv proofs/mutate.py proofs/proofs.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_regs_mutant \
	  --find "$(COUNTER_GATE_FIND)" --replace ".enable      ((i == 3) || !rst_sync_n || counter_clear[i] || increment_present[i]),"

$(COUNTER_GATE_ECO2)/dlrx_regs_gate_shut.sv: $(ECO2_SRC)/rtl/dlrx_regs.sv proofs/mutate.py proofs/proofs.mk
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
# Replay timer counting outside a wait (draw 6's mutant 95 at dlrx-eco2)
# ---------------------------------------------------------------------------
proof-replay_timer_idle: $(PROOF_BUILD)/dlrx_replay_timer_idle.sv $(PROOF_BUILD)/dlrx_replay_timer_busy.sv
	$(call sby_task,replay_timer_idle,proof,PASS)
	$(call sby_task,replay_timer_idle,twin,FAIL)

# ---------------------------------------------------------------------------
# Mutant 27, the gate of counter 3 held open
# ---------------------------------------------------------------------------
proof-counter-gate: $(PROOF_BUILD)/dlrx_regs_gate_open.sv $(PROOF_BUILD)/dlrx_regs_gate_shut.sv \
                    $(COUNTER_GATE_ECO2)/dlrx_regs_gate_open.sv $(COUNTER_GATE_ECO2)/dlrx_regs_gate_shut.sv
	$(call sby_task,counter_gate,proof,PASS)
	$(call sby_task,counter_gate,twin,FAIL)
	$(call sby_task,counter_gate,proof_eco2,PASS)
	$(call sby_task,counter_gate,twin_eco2,FAIL)

# ---------------------------------------------------------------------------
# Write queue entry 5, bit 1 stuck at 1
# ---------------------------------------------------------------------------
proof-wr-queue-entry: $(PROOF_BUILD)/dlrx_cmd_queue_mutant.sv $(PROOF_BUILD)/checks_cut/dlrx_cmd_queue.sv \
                      $(PROOF_BUILD)/checks_cut/dlrx_unpack.sv
	$(call sby_task,wr_queue_entry,proof,PASS)
	$(call sby_task,wr_queue_entry,twin,FAIL)

# ---------------------------------------------------------------------------
# Staging overrun flag without its core reset
# ---------------------------------------------------------------------------
proof-stage-overrun: $(PROOF_BUILD)/dlrx_stage_buf_mutant.sv $(PROOF_BUILD)/checks_cut/dlrx_stage_buf.sv
	$(call sby_task,stage_overrun,proof,PASS)
	$(call sby_task,stage_overrun,twin,FAIL)

# ---------------------------------------------------------------------------
# Flit assembly and tracker mutants
# ---------------------------------------------------------------------------
include proofs/tracker_pair.mk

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
