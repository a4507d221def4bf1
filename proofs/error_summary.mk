# ---------------------------------------------------------------------------
# error_summary.mk  proofs of the ERROR_SUMMARY rules (since release 1.2)
# ---------------------------------------------------------------------------
ERROR_SUMMARY_DIR  := $(PROOF_BUILD)/error_summary
ERROR_SUMMARY_RTL  := rtl/dlrx_regs.sv
ERROR_SUMMARY_TWINS = $(ERROR_SUMMARY_DIR)/dlrx_regs_clear_wins.sv \
                      $(ERROR_SUMMARY_DIR)/dlrx_regs_below_saturation.sv \
                      $(ERROR_SUMMARY_DIR)/dlrx_regs_uncleared_counter.sv

.PHONY: proof-error-summary

# ---------------------------------------------------------------------------
# Twins, each with one rule broken
# ---------------------------------------------------------------------------
# Each twin is the unit with one line changed by sed. The line must be
# found exactly once, or the twin would break other RTL.
define error_summary_twin
	@mkdir -p $(@D)
	@test "$$(grep -c '$(1)' $<)" = 1 \
	  || { echo "error_summary: '$(1)' is not found once in $<"; exit 1; }
	sed -e 's/$(1)/$(2)/' $< > $@
endef

SUMMARY_UPDATE    := error_summary <= (error_summary & ~error_clear) | error_event;
SUMMARY_EVENT     := assign error_event = {\(.*\)};

CLEAR_WINS        := error_summary <= (error_summary | error_event) \& ~error_clear;
BELOW_SATURATION  := assign error_event = {\1} \& ~{\&counter[4], \&counter[3], \&counter[1], \&counter[0]};
UNCLEARED_COUNTER := assign error_event = {\1} \& ~{counter_clear[4], counter_clear[3], counter_clear[1], counter_clear[0]};

$(ERROR_SUMMARY_DIR)/dlrx_regs_clear_wins.sv: $(ERROR_SUMMARY_RTL) proofs/error_summary.mk
	$(call error_summary_twin,$(SUMMARY_UPDATE),$(CLEAR_WINS))

$(ERROR_SUMMARY_DIR)/dlrx_regs_below_saturation.sv: $(ERROR_SUMMARY_RTL) proofs/error_summary.mk
	$(call error_summary_twin,$(SUMMARY_EVENT),$(BELOW_SATURATION))

$(ERROR_SUMMARY_DIR)/dlrx_regs_uncleared_counter.sv: $(ERROR_SUMMARY_RTL) proofs/error_summary.mk
	$(call error_summary_twin,$(SUMMARY_EVENT),$(UNCLEARED_COUNTER))

# ---------------------------------------------------------------------------
# Proofs, twins and covers
# ---------------------------------------------------------------------------
# One task of the .sby file, which passes when sby ends with the status given.
# A proof that ends undecided (UNKNOWN, TIMEOUT, ERROR) therefore fails.
define error_summary_task
	@start=$$(date +%s); \
	sby -f -j 2 -d $(ERROR_SUMMARY_DIR)/$(1) proofs/error_summary.sby $(1) > $(ERROR_SUMMARY_DIR)/$(1).log 2>&1; \
	status=$$(cut -d' ' -f1 $(ERROR_SUMMARY_DIR)/$(1)/status 2>/dev/null); \
	grep -E 'summary: +(failed assertion|reached cover)' $(ERROR_SUMMARY_DIR)/$(1).log | sed 's/.*summary: */  /'; \
	echo "error_summary $(1): $${status:-ERROR} in $$(( $$(date +%s) - start )) s, must be $(2)"; \
	[ "$$status" = "$(2)" ]
endef

proof-error-summary: $(ERROR_SUMMARY_RTL) $(ERROR_SUMMARY_TWINS)
	$(call error_summary_task,clear_proof,PASS)
	$(call error_summary_task,clear_twin,FAIL)
	$(call error_summary_task,clear_cover,PASS)
	$(call error_summary_task,saturated_proof,PASS)
	$(call error_summary_task,saturated_twin,FAIL)
	$(call error_summary_task,saturated_cover,PASS)
	$(call error_summary_task,counter_proof,PASS)
	$(call error_summary_task,counter_twin,FAIL)
	$(call error_summary_task,counter_cover,PASS)
