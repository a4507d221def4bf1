# ---------------------------------------------------------------------------
# dlrx-eco1.mk  patched sources of the dlrx-eco1 ECO
# ---------------------------------------------------------------------------
# Each file eco/dlrx-eco1/PATH.patch is a unified diff against PATH of
# release 1.1, and its result is written to build/dlrx-eco1/src/PATH. The
# copy is replaced only when its content changes, so the stages that read it
# are redone for new content alone. A hunk that does not apply exactly stops
# the build.
ECO1_NAME     := dlrx-eco1
ECO1_BUILD    := $(BUILD_ROOT)/$(ECO1_NAME)
ECO1_SRC      := $(ECO1_BUILD)/src
ECO1_PATCHES  := $(sort $(shell find eco/$(ECO1_NAME) -name '*.patch'))
ECO1_SOURCES  := $(patsubst eco/$(ECO1_NAME)/%.patch,$(ECO1_SRC)/%,$(ECO1_PATCHES))

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)

$(ECO1_SRC)/%: eco/$(ECO1_NAME)/%.patch % FORCE
	@mkdir -p $(@D)
	@patch --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $* $< > $@.next \
	  || { rm -f $@.next; echo "$<: does not apply to $*"; exit 1; }
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: patched"; fi
