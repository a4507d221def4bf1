# ---------------------------------------------------------------------------
# error_mask.mk  proof of the ERROR_MASK same-edge rule
# ---------------------------------------------------------------------------
# The rule is proved on the register unit of the dlrx-eco2 patched copy.
ERROR_MASK_DIR  := $(PROOF_BUILD)/error_mask
ERROR_MASK_RTL  := $(ECO2_SRC)/rtl/dlrx_regs.sv
ERROR_MASK_TWIN := $(ERROR_MASK_DIR)/dlrx_regs_mask_lost.sv

MASK_WRITE      := assign error_mask_write = register_write \&\& access_address == ADDRESS_ERROR_MASK;
MASK_LOST       := assign error_mask_write = register_write \&\& access_address == ADDRESS_ERROR_MASK \&\& error_event == 4'"'"'h0;

.PHONY: proof-error-mask

# The twin is the unit with one line changed by sed, found exactly once
$(ERROR_MASK_TWIN): $(ERROR_MASK_RTL) proofs/error_mask.mk
	@mkdir -p $(@D)
	@test "$$(grep -c '$(MASK_WRITE)' $<)" = 1 \
	  || { echo "error_mask: '$(MASK_WRITE)' is not found once in $<"; exit 1; }
	sed -e 's/$(MASK_WRITE)/$(MASK_LOST)/' $< > $@

define error_mask_task
	@start=$$(date +%s); \
	sby -f -j 2 -d $(ERROR_MASK_DIR)/$(1) proofs/error_mask.sby $(1) > $(ERROR_MASK_DIR)/$(1).log 2>&1; \
	status=$$(cut -d' ' -f1 $(ERROR_MASK_DIR)/$(1)/status 2>/dev/null); \
	grep -E 'summary: +(failed assertion|reached cover)' $(ERROR_MASK_DIR)/$(1).log | sed 's/.*summary: */  /'; \
	echo "error_mask $(1): $${status:-ERROR} in $$(( $$(date +%s) - start )) s, must be $(2)"; \
	[ "$$status" = "$(2)" ]
endef

proof-error-mask: $(ERROR_MASK_RTL) $(ERROR_MASK_TWIN)
	$(call error_mask_task,mask_proof,PASS)
	$(call error_mask_task,mask_twin,FAIL)
	$(call error_mask_task,mask_cover,PASS)
