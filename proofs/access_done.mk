# ---------------------------------------------------------------------------
# access_done.mk  proof that mutant 2 changes no port
# ---------------------------------------------------------------------------
ACCESS_DONE_DIR    := build/proofs/access_done
ACCESS_DONE_MUTANT := $(ACCESS_DONE_DIR)/dlrx_regs_mutant.sv
ACCESS_DONE_ECO2   := $(ACCESS_DONE_DIR)/eco2/dlrx_regs_mutant.sv

.PHONY: proof-access-done

# The mutant holds rst_sync_n, the core-ready synchronizer's input, at 1 in
# the logic of access_done, so the flop takes access_valid during a reset too.
# The reset line must be found exactly once, or the proof is about other RTL.
define access_done_mutant
	@mkdir -p $(@D)
	@test "$$(grep -c "access_done <= 1'b0;" $<)" = 1 \
	  || { echo "access_done: the reset of access_done is not found once in $<"; exit 1; }
	sed -e "s/access_done <= 1'b0;/access_done <= access_valid;/" \
	  -e 's/^module dlrx_regs /module dlrx_regs_mutant /' $< > $@.next
	@grep -q '^module dlrx_regs_mutant ' $@.next \
	  || { echo "access_done: no module header in $<"; exit 1; }
	@mv $@.next $@
endef

$(ACCESS_DONE_MUTANT): rtl/dlrx_regs.sv proofs/access_done.mk
	$(access_done_mutant)

# The register unit of release 1.4, with ERROR_MASK
$(ACCESS_DONE_ECO2): $(ECO2_SRC)/rtl/dlrx_regs.sv proofs/access_done.mk
	$(access_done_mutant)

# One task of the .sby file, which passes when sby ends with the status given.
# A proof that ends undecided (UNKNOWN, TIMEOUT, ERROR) therefore fails.
define access_done_task
	@start=$$(date +%s); \
	sby -f -j 2 -d $(ACCESS_DONE_DIR)/$(1) proofs/access_done.sby $(1) > $(ACCESS_DONE_DIR)/$(1).log 2>&1; \
	status=$$(cut -d' ' -f1 $(ACCESS_DONE_DIR)/$(1)/status 2>/dev/null); \
	grep -E 'summary: +(failed assertion|reached cover)' $(ACCESS_DONE_DIR)/$(1).log | sed 's/.*summary: */  /'; \
	echo "access_done $(1): $${status:-ERROR} in $$(( $$(date +%s) - start )) s, must be $(2)"; \
	[ "$$status" = "$(2)" ]
endef

proof-access-done: $(ACCESS_DONE_MUTANT) $(ACCESS_DONE_ECO2) $(PROOF_BUILD)/checks_cut/dlrx_ring_node.sv
	$(call access_done_task,proof,PASS)
	$(call access_done_task,twin,FAIL)
	$(call access_done_task,reach,PASS)
	$(call access_done_task,proof_eco2,PASS)
	$(call access_done_task,twin_eco2,FAIL)
	$(call access_done_task,reach_eco2,PASS)
