# ---------------------------------------------------------------------------
# tracker_pair.mk  flit assembly and tracker mutants
# ---------------------------------------------------------------------------
TRACKER_PAIR_COPIES := $(addprefix $(PROOF_BUILD)/, dlrx_flit_asm_copy.sv dlrx_flit_asm_runlen.sv \
                         dlrx_flit_asm_runlen_twin.sv dlrx_flit_asm_low_load.sv dlrx_replay_copy.sv dlrx_replay_candidate.sv \
                         dlrx_replay_candidate_twin.sv dlrx_replay_withdraw.sv)

.PHONY: proof-tracker-pair

# The unchanged copies stand beside a mutant of the other unit
$(PROOF_BUILD)/dlrx_flit_asm_copy.sv: rtl/dlrx_flit_asm.sv proofs/mutate.py proofs/tracker_pair.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_flit_asm_mutant --find "endmodule" --replace "endmodule"

$(PROOF_BUILD)/dlrx_replay_copy.sv: rtl/dlrx_replay.sv proofs/mutate.py proofs/tracker_pair.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_replay_mutant --find "endmodule" --replace "endmodule"

$(PROOF_BUILD)/dlrx_flit_asm_runlen.sv: rtl/dlrx_flit_asm.sv proofs/mutate.py proofs/tracker_pair.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_flit_asm_mutant \
	  --find "if (word_runlen <= 3'(MAX_RUNLEN))" --replace "if (word_runlen <= 3'(MAX_RUNLEN ^ 1))"

$(PROOF_BUILD)/dlrx_flit_asm_runlen_twin.sv: rtl/dlrx_flit_asm.sv proofs/mutate.py proofs/tracker_pair.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_flit_asm_mutant \
	  --find "assign remaining_now = realign ? realign_count : remaining_q;" \
	  --replace "assign remaining_now = remaining_q;"

$(PROOF_BUILD)/dlrx_flit_asm_low_load.sv: rtl/dlrx_flit_asm.sv proofs/mutate.py proofs/tracker_pair.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_flit_asm_mutant \
	  --find "(kind == KIND_DATA0) | (kind == KIND_CTRL0)" --replace "({kind[2], 1'b1, kind[0]} == KIND_DATA0) | (kind == KIND_CTRL0)"

$(PROOF_BUILD)/dlrx_replay_candidate.sv: rtl/dlrx_replay.sv proofs/mutate.py proofs/tracker_pair.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_replay_mutant \
	  --find "assign candidate    = s2_candidate & discarding_q;" --replace "assign candidate    = s2_candidate & 1'b1;"

$(PROOF_BUILD)/dlrx_replay_candidate_twin.sv: rtl/dlrx_replay.sv proofs/mutate.py proofs/tracker_pair.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_replay_mutant \
	  --find "assign candidate    = s2_candidate & discarding_q;" --replace "assign candidate    = 1'b1 & discarding_q;"

$(PROOF_BUILD)/dlrx_replay_withdraw.sv: rtl/dlrx_replay.sv proofs/mutate.py proofs/tracker_pair.mk
	@mkdir -p $(@D)
	python3 proofs/mutate.py $< $@ --module dlrx_replay_mutant \
	  --find "data_withdraw = stray & s2_data;" --replace "data_withdraw = stray & 1'b1;"

proof-tracker-pair: $(TRACKER_PAIR_COPIES)
	$(call sby_task,tracker_pair,candidate,PASS)
	$(call sby_task,tracker_pair,candidate_twin,FAIL)
	$(call sby_task,tracker_pair,withdraw,PASS)
	$(call sby_task,tracker_pair,withdraw_twin,FAIL)
	$(call sby_task,tracker_pair,runlen,PASS)
	$(call sby_task,tracker_pair,runlen_twin,FAIL)
	$(call sby_task,tracker_pair,low_load,PASS)
	$(call sby_task,tracker_pair,low_load_twin,FAIL)
