# ---------------------------------------------------------------------------
# dlrx-eco2.mk  metal-only ECO dlrx-eco2 on release 1.3
# ---------------------------------------------------------------------------
ECO2_NAME     := dlrx-eco2
ECO2_BUILD    := $(BUILD_ROOT)/$(ECO2_NAME)
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_DESIGN   := eco/$(ECO2_NAME)/design.json

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# Each file eco/dlrx-eco2/PATH.patch is a unified diff against PATH of
# release 1.3, written to build/dlrx-eco2/src/PATH. The copy is replaced
# only when its content changes, and a hunk that does not apply exactly
# stops the build.
ECO2_PATCHES  := $(sort $(shell find eco/$(ECO2_NAME) -name '*.patch'))
ECO2_SOURCES  := $(patsubst eco/$(ECO2_NAME)/%.patch,$(ECO2_SRC)/%,$(ECO2_PATCHES))

.PHONY: eco2-sources
eco2-sources: $(ECO2_SOURCES)

$(ECO2_SRC)/%: eco/$(ECO2_NAME)/%.patch % FORCE
	@mkdir -p $(@D)
	@patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $* $< > $@.next \
	  || { rm -f $@.next; echo "$<: does not apply to $*"; exit 1; }
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: patched"; fi

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------
# Release 1.3's script and settings on the RTL that the ECO's design file
# names. The netlist is the reference of the equivalence check, and none of
# its cells is placed.
ECO2_RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_SYNTH_DIR     := $(ECO2_BUILD)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN)_synth.v

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_DIR)/inputs.sha: $(ECO2_SOURCES) FORCE
	$(call stamp,$(ECO2_RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_VARS) TOOL_VERSIONS)

$(ECO2_SYNTH_NETLIST): RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(ECO2_SYNTH_DIR))
